// Directed actions of the top-level testbench, included in tb_top

localparam int ACTIONS_MAX = 64;

int     action_count = 0;
int     action_word  [ACTIONS_MAX];
int     action_period [ACTIONS_MAX];
int     action_user   [ACTIONS_MAX];
string  action_kind  [ACTIONS_MAX];
string  action_arg   [ACTIONS_MAX];
real    action_value [ACTIONS_MAX];
int     action_cut_word [ACTIONS_MAX];
int     action_cut_bit  [ACTIONS_MAX];
int     before_count = 0;
string  before_step  [ACTIONS_MAX];
int     after_count  = 0;
string  after_step   [ACTIONS_MAX];
int     counter_overrides = 0;
string  override_name [16];
longint override_low  [16];
longint override_high [16];
bit     irq_expected = 1'b0;
bit     ws_counts_unknown = 1'b0;
bit     tx_counts_unknown = 1'b0;
int     stall_bit = -1;
real    stall_ns  = 0.0;
realtime tx_relock = 0.0;
string  actions_file = "";

real    skew_setting  [9];
bit     skew_given    [9];
bit     return_fresh  = 1'b0;
real    drift_setting [3];
bit     drift_given   = 1'b0;

// frames that must have left by a stream word
int     sent_by_count = 0;
int     sent_by_period [16];
int     sent_by_user   [16];
int     sent_by_word   [16];

// frames moved to follow the frame before them after a set number of idle
// words, checked in the stream before it starts
int     gap_count = 0;
int     gap_period [16];
int     gap_user   [16];
int     gap_words  [16];
bit     gap_placed [16];

// the period the card's counter must read as the stream starts, or -1
int     stream_period = -1;

// rx resets during the stream, for the rx counters
localparam int RX_RESET_WORDS = 128;

int     rx_reset_words [8];
int     rx_resets = 0;

// domain names in the order of their CONTROL reset bits
function automatic string domain_name(input int index);
  return index == 0 ? "rx" : index == 1 ? "coef" : index == 2 ? "ws" : index == 3 ? "tx" : "eth";
endfunction

function automatic int domain_bit(input string domain);
  for (int i = 0; i < 5; i++)
    if (domain == domain_name(i))
      return 8 + i;
  return -1;
endfunction

function automatic bit load_actions();
  int fd, word, lane, period, user, first_bit, count, cut_word, cut_bit;
  longint low, high;
  string keyword, kind, arg, line, extra;
  real a, b, c, lanes [9];

  for (int i = 0; i < 9; i++)
    skew_given[i] = 1'b0;
  if (!$value$plusargs("actions=%s", actions_file))
    return 1'b1;
  fd = $fopen(actions_file, "r");
  if (fd == 0)
    return 1'b0;
  while (!$feof(fd)) begin
    line = "";
    void'($fgets(line, fd));
    keyword = "";
    if ($sscanf(line, "%s", keyword) < 1 || keyword.substr(0, 0) == "#")
      continue;

    if (keyword == "skew") begin
      if ($sscanf(line, "skew %d %f", lane, a) != 2 || lane < 0 || lane > 8)
        return 1'b0;
      skew_setting[lane] = a;
      skew_given[lane]   = 1'b1;
    end else if (keyword == "drift") begin
      if ($sscanf(line, "drift %f %f %f", a, b, c) != 3)
        return 1'b0;
      drift_setting[0] = a;
      drift_setting[1] = b;
      drift_setting[2] = c;
      drift_given      = 1'b1;
    end else if (keyword == "outage_mode") begin
      if ($sscanf(line, "outage_mode %s", kind) != 1 || (kind != "clock_stop" && kind != "lanes_dead"))
        return 1'b0;
      est_link.outage_lanes_only = kind == "lanes_dead";
    end else if (keyword == "return_fresh") begin
      return_fresh = 1'b1;
    end else if (keyword == "spi_stall") begin
      if ($sscanf(line, "spi_stall %d %f", first_bit, a) != 2)
        return 1'b0;
      stall_bit = first_bit;
      stall_ns  = a;
    end else if (keyword == "at") begin
      if ($sscanf(line, "at %d %s %s", word, kind, arg) != 3 || action_count == ACTIONS_MAX)
        return 1'b0;
      if ((kind == "reset" || kind == "first_cycle") && domain_bit(arg) < 0 && arg != "eth_tx")
        return 1'b0;
      period = -1;
      user   = -1;
      if (kind == "first_cycle" && (arg == "rx" || arg == "coef")
          && $sscanf(line, "at %d %s %s %d %d", word, kind, arg, period, user) != 5)
        return 1'b0;
      if (kind == "retrain" && $sscanf(line, "at %d %s %d", word, kind, period) != 3)
        return 1'b0;
      if (kind == "skews" && $sscanf(arg, "%f,%f,%f,%f,%f,%f,%f,%f,%f", lanes[0], lanes[1], lanes[2], lanes[3],
                                     lanes[4], lanes[5], lanes[6], lanes[7], lanes[8]) != 9)
        return 1'b0;
      if (kind == "window" && arg.atoreal() < 0.0)
        return 1'b0;
      if (kind == "expire_after" && $sscanf(arg, "%d,%d,%d", period, user, first_bit) != 3)
        return 1'b0;

      // a tx reset or PLL loss placed in a frame word (and bit) on the pins
      cut_word = -1;
      cut_bit  = -1;
      if ((kind == "reset" && arg == "tx") || kind == "tx_pll_unlock") begin
        // A short line can make $sscanf return -1 rather than the fields it
        // read, so each form is read on its own.
        extra = "";
        count = 3;
        if ($sscanf(line, "at %d %s %s %s", word, kind, arg, extra) == 4) begin
          if ($sscanf(line, "at %d %s %s %s %d %d", word, kind, arg, extra, cut_word, cut_bit) == 6)
            count = 6;
          else if ($sscanf(line, "at %d %s %s %s %d", word, kind, arg, extra, cut_word) == 5)
            count = 5;
          else
            return 1'b0;
        end
        if (count > 3 && (extra != "cut" || (kind != "reset" && count != 6) || cut_word < 4
                          || cut_word >= NUM_SUBBANDS * 32 + 3 || (count == 6 && (cut_bit < 0 || cut_bit > 3))))
          return 1'b0;
        if (count == 3)
          cut_word = -1;
        if (count < 6)
          cut_bit = -1;
      end
      action_cut_word[action_count] = cut_word;
      action_cut_bit[action_count]  = cut_bit;
      action_period[action_count] = period;
      action_user[action_count]   = user;
      action_word[action_count]  = word;
      action_kind[action_count]  = kind;
      action_arg[action_count]   = arg;
      action_value[action_count] = arg.atoreal();
      if ((kind == "reset" || kind == "first_cycle") && arg == "rx" && rx_resets < 8) begin
        rx_reset_words[rx_resets] = word;
        rx_resets++;
      end
      action_count++;
    end else if (keyword == "either" || keyword == "may_miss") begin
      if ($sscanf(line, "%s %d %d", kind, period, user) != 3)
        return 1'b0;
      wt_link.relax(period, user, keyword == "either");
      if (keyword == "either")
        phy_tx.relax_report(period, user, 1'b0);
    end else if (keyword == "stale") begin
      if ($sscanf(line, "stale %d %d", period, user) != 2)
        return 1'b0;
      wt_link.expect_stand_in(period, user);
      phy_tx.relax_report(period, user, 1'b0);
    end else if (keyword == "absent") begin
      if ($sscanf(line, "absent %d %d", period, user) != 2)
        return 1'b0;
      wt_link.expect_absent(period, user);
      phy_tx.relax_report(period, user, 1'b0);
    end else if (keyword == "gap") begin
      if ($sscanf(line, "gap %d %d %d", period, user, word) != 3 || gap_count == 16 || word < 0)
        return 1'b0;
      gap_period[gap_count] = period;
      gap_user[gap_count]   = user;
      gap_words[gap_count]  = word;
      gap_placed[gap_count] = place_after_gap(period, user, word);
      gap_count++;
    end else if (keyword == "stream_period") begin
      if ($sscanf(line, "stream_period %d", period) != 1 || period < 0 || period > 65535)
        return 1'b0;
      stream_period = period;
    end else if (keyword == "sent_by") begin
      if ($sscanf(line, "sent_by %d %d %d", period, user, word) != 3 || sent_by_count == 16)
        return 1'b0;
      sent_by_period[sent_by_count] = period;
      sent_by_user[sent_by_count]   = user;
      sent_by_word[sent_by_count]   = word;
      sent_by_count++;
    end else if (keyword == "counter") begin
      if (counter_overrides == 16)
        return 1'b0;
      if ($sscanf(line, "counter %s %d %d", kind, low, high) == 3) begin
      end else if ($sscanf(line, "counter %s %d", kind, low) == 2)
        high = low;
      else if ($sscanf(line, "counter %s %s", kind, arg) == 2 && arg == "skip") begin
        low  = -1;
        high = -1;
      end else
        return 1'b0;
      override_name[counter_overrides] = kind;
      override_low[counter_overrides]  = low;
      override_high[counter_overrides] = high;
      counter_overrides++;
    end else if (keyword == "before" || keyword == "after") begin
      if ($sscanf(line, "%s %s", keyword, kind) != 2 || before_count == ACTIONS_MAX
          || after_count == ACTIONS_MAX)
        return 1'b0;
      if (keyword == "before") begin
        before_step[before_count] = kind;
        before_count++;
      end else begin
        after_step[after_count] = kind;
        after_count++;
      end
    end else
      return 1'b0;
  end
  $fclose(fd);
  return 1'b1;
endfunction

// Moves frame (period, user) so that its sync word follows the CRC word of
// the frame before it after that many idle words, which may be fewer than
// four. The frames keep their order and may not overlap.
function automatic bit place_after_gap(input int period, input int user, input int idle_words);
  int f, to, words;

  f = frame_of(period, user);
  if (f < 1 || est_link.frame_kind[f - 1] == "lost" || est_link.frame_kind[f] == "lost")
    return 1'b0;
  words = est_link.frame_words;
  to    = est_link.frame_start[f - 1] + words + idle_words;
  if (f + 1 < est_link.frames && to + words > est_link.frame_start[f + 1])
    return 1'b0;
  if (to + words > est_link.stream_words)
    return 1'b0;
  shift_frame(f, to);
  return 1'b1;
endfunction

// Moves frame f of the stream to start at word to, with idle words where it was
function automatic void shift_frame(input int f, input int to);
  int from, words;

  from  = est_link.frame_start[f];
  words = est_link.frame_words;
  if (to > from)
    for (int i = words - 1; i >= 0; i--)
      est_link.stream[to + i] = est_link.stream[from + i];
  else
    for (int i = 0; i < words; i++)
      est_link.stream[to + i] = est_link.stream[from + i];
  for (int i = from; i < from + words; i++)
    if (i < to || i >= to + words)
      est_link.stream[i] = EST_IDLE;
  est_link.frame_start[f] = to;
endfunction

// Each moved frame must start with its sync word exactly its gap of idle
// words after the last word of the frame before it in the stream.
task automatic check_gaps();
  int wrong, f, start, previous_end;
  string shown;

  wrong = 0;
  shown = "";
  for (int g = 0; g < gap_count; g++) begin
    f = frame_of(gap_period[g], gap_user[g]);
    if (!gap_placed[g] || f < 1) begin
      wrong++;
      note($sformatf("period %0d user %0d: not placed %0d idle words after the frame before it",
                     gap_period[g], gap_user[g], gap_words[g]));
      continue;
    end
    start        = est_link.frame_start[f];
    previous_end = est_link.frame_start[f - 1] + est_link.frame_words;
    if (start - previous_end != gap_words[g] || est_link.stream[start] != EST_SYNC)
      wrong++;
    for (int i = previous_end; i < start; i++)
      if (est_link.stream[i] != EST_IDLE)
        wrong++;
    shown = {shown, $sformatf(" %0d:%0d+%0d", gap_period[g], gap_user[g], start - previous_end)};
  end
  check("frames placed at their idle gaps", wrong == 0,
        $sformatf("%0d frames named, %0d not placed as stated (period:user+idle words%s)", gap_count, wrong, shown));
endtask

task automatic configure_link_actions();
  for (int i = 0; i < 9; i++)
    if (skew_given[i])
      est_link.skew_ns[i] = skew_setting[i];
  if (drift_given) begin
    est_link.offset_ppm      = drift_setting[0];
    est_link.drift_ppm       = drift_setting[1];
    est_link.drift_period_ns = drift_setting[2] * 1000.0;
  end
endtask

// ---------------------------------------------------------------- register bus

logic [31:0] control_value = '0;
bit          spi_busy      = 1'b0;

// start of the last CONTROL write of each reset bit
realtime     control_write_start [5];

task automatic spi_write(input logic [6:0] address, input logic [31:0] value);
  while (spi_busy)
    #(100.0);
  spi_busy = 1'b1;
  host.write(address, value);
  spi_busy = 1'b0;
endtask

task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
  while (spi_busy)
    #(100.0);
  spi_busy = 1'b1;
  host.read(address, value);
  spi_busy = 1'b0;
endtask

// A write takes effect with its last data bit, this many word cycles after
// the transaction starts.
function automatic int spi_write_words();
  return int'((host.select_ns + 80.0 * host.half_ns) * 0.15) + 1;
endfunction

task automatic domain_reset(input string domain);
  while (spi_busy)
    #(100.0);
  control_write_start[domain_bit(domain) - 8] = $realtime;
  spi_write(REG_CONTROL, control_value | (32'h1 << domain_bit(domain)));
endtask

// ---------------------------------------------------------------- Ethernet requests

// Requests made here are built from the case's own write requests, whose
// beams are taken as the bank contents.
logic [7:0] beam_bytes [12288];
bit         beams_found = 1'b0;
int         sequence_number = 200;
int         extra_requests  = 0;
int         extra_refused   = 0;
bit         eth_counts_unknown = 1'b0;

task automatic find_beams();
  int base, beam;
  bit seen [32];

  for (int b = 0; b < 32; b++)
    seen[b] = 1'b0;
  for (int i = 0; i < eth_rx_frames; i++) begin
    base = request_offset[i] + 22;
    if (request_length[i] >= 8 + 14 + 390 + 4 && eth_rx_bytes[base] == 8'd2) begin
      beam = eth_rx_bytes[base + 4];
      if (beam < 32 && !seen[beam]) begin
        seen[beam] = 1'b1;
        for (int n = 0; n < 384; n++)
          beam_bytes[beam * 384 + n] = eth_rx_bytes[base + 6 + n];
      end
    end
  end
  beams_found = 1'b1;
  for (int b = 0; b < 32; b++)
    beams_found &= seen[b];
endtask

function automatic logic [31:0] bank_crc();
  logic [31:0] crc;
  crc = 32'hFFFF_FFFF;
  for (int n = 0; n < 12288; n++)
    crc = eth_crc_step(crc, beam_bytes[n]);
  return ~crc;
endfunction

// Frames an Ethernet payload of payload_length bytes held in scratch[22...],
// with preamble, addresses, padding and FCS; returns the length on the wire.
logic [7:0] scratch [4096];

function automatic int frame_ethernet(input longint destination, input longint source, input int payload_length);
  int length;
  logic [31:0] crc;

  for (int i = 0; i < 7; i++)
    scratch[i] = 8'h55;
  scratch[7] = 8'hD5;
  for (int i = 0; i < 6; i++) begin
    scratch[8 + i]  = destination[47 - 8*i -: 8];
    scratch[14 + i] = source[47 - 8*i -: 8];
  end
  scratch[20] = 8'h88;
  scratch[21] = 8'hB5;
  length = payload_length < 46 ? 46 : payload_length;
  for (int i = payload_length; i < length; i++)
    scratch[22 + i] = 8'h00;
  crc = 32'hFFFF_FFFF;
  for (int i = 8; i < 22 + length; i++)
    crc = eth_crc_step(crc, scratch[i]);
  crc = ~crc;
  for (int i = 0; i < 4; i++)
    scratch[22 + length + i] = crc[8*i +: 8];
  return 22 + length + 4;
endfunction

bit last_reply_matched = 1'b0;

// When set, the next request is sent so that the rising clock edge of its
// last byte falls at this time or up to a byte time before.
realtime request_last_edge = 0.0;

// One upload request and its expected reply, with status NO_REPLY when none
// may come, or optional when a reply may or may not come.
localparam int NO_REPLY = -1;

task automatic upload_request(input int opcode, input int beam_set, input int bank, input int generation,
                              input int beam, input int status, input bit optional, output bit replied);
  int payload, length, replies_before;
  int expected_index;
  logic [31:0] crc;
  logic [7:0] head [4];

  sequence_number = (sequence_number + 1) & 8'hFF;
  head[0] = opcode;
  head[1] = sequence_number;
  head[2] = {4'h0, bank[0], beam_set[2:0]};
  head[3] = generation;
  for (int i = 0; i < 4; i++)
    scratch[22 + i] = head[i];
  payload = 4;
  if (opcode == 2) begin
    scratch[26] = beam;
    scratch[27] = 8'h00;
    for (int n = 0; n < 384; n++)
      scratch[28 + n] = beam_bytes[beam * 384 + n];
    payload = 390;
  end else if (opcode == 3) begin
    crc = bank_crc();
    for (int i = 0; i < 4; i++)
      scratch[26 + i] = crc[31 - 8*i -: 8];
    payload = 8;
  end
  length = frame_ethernet(mac_addr, host_mac, payload);
  for (int i = 0; i < length; i++)
    phy_rx.frame[i] = scratch[i];

  if (status != NO_REPLY) begin
    scratch[22] = opcode | 8'h80;
    for (int i = 1; i < 4; i++)
      scratch[22 + i] = head[i];
    scratch[26] = status;
    void'(frame_ethernet(host_mac, mac_addr, 5));
    for (int i = 0; i < 72; i++)
      phy_tx.stage[i] = scratch[i];
    phy_tx.expect_reply(72, optional);
  end
  expected_index = status != NO_REPLY ? phy_tx.exp_frames - 1 : -1;
  extra_requests++;
  if (status > 0)
    extra_refused++;

  replies_before = phy_tx.replies_seen;
  if (request_last_edge > 0.0)
    phy_rx.send_ending_at(length, request_last_edge);
  else
    phy_rx.send(length);
  request_last_edge = 0.0;
  wait_reply(replies_before + 1, 100_000.0);
  replied = phy_tx.replies_seen > replies_before;
  last_reply_matched = replied && expected_index >= 0 && phy_tx.exp_match[expected_index];
endtask

// An upload of a whole bank: open, 32 writes, commit, each answered OK.
task automatic upload_bank(input int beam_set, input int bank, input int generation, output int failures);
  bit replied;

  failures = 0;
  upload_request(1, beam_set, bank, generation, 0, 0, 1'b0, replied);
  failures += !last_reply_matched;
  for (int beam = 0; beam < 32; beam++) begin
    upload_request(2, beam_set, bank, generation, beam, 0, 1'b0, replied);
    failures += !last_reply_matched;
  end
  upload_request(3, beam_set, bank, generation, 0, 0, 1'b0, replied);
  failures += !last_reply_matched;
endtask

// A domain reset in the background, so the caller can time a transfer
// against it.
string background_domain;
event  background_reset;

initial
  forever begin
    @(background_reset);
    domain_reset(background_domain);
  end

task automatic reset_in_background(input string domain);
  background_domain = domain;
  -> background_reset;
  #0;
endtask

// ---------------------------------------------------------------- steps before and after the stream

task automatic before_stream();
  logic [31:0] value;

  for (int i = 0; i < before_count; i++)
    run_step(before_step[i]);

  // A case whose first frames must meet the counter in a given period reads
  // PERIOD last of all, so that the stream starts right after it.
  if (stream_period >= 0) begin
    spi_read(REG_PERIOD, value);
    check("PERIOD as the stream starts", value == 32'(stream_period),
          $sformatf("reads %0d at %0.1f us, %0d expected", value, $realtime / 1000.0, stream_period));
  end
endtask

task automatic after_stream();
  for (int i = 0; i < after_count; i++)
    run_step(after_step[i]);
endtask

task automatic run_step(input string step);
  $display("step %s at %0.1f us", step, $realtime / 1000.0);
  if (step == "spi_sweep")
    spi_sweep();
  else if (step == "bank_busy")
    bank_busy();
  else if (step == "upload_tx_reset")
    upload_tx_reset();
  else if (step == "upload_abort_ws" || step == "upload_abort_eth")
    upload_abort(step == "upload_abort_ws" ? "ws" : "eth");
  else if (step == "first_cycle_eth" || step == "first_cycle_ws")
    first_cycle_request(step == "first_cycle_eth" ? "eth" : "ws");
  else if (step == "expire_bank")
    expire_bank();
  else if (step == "training_registers")
    training_registers();
  else
    check({"step ", step}, 1'b0, "not known to the testbench");
endtask

// Every register of every domain read at 10 MHz, then a counter of eth rx
// while that domain is held in reset by a stopped RGMII receive clock. A
// CONTROL reset is over before a read can follow its write.
task automatic spi_sweep();
  logic [31:0] value;
  int errors;

  errors = 0;
  for (int address = 0; address < 32; address++) begin
    spi_read(address[6:0], value);
    if ((address == REG_ID && value != CARD_ID)
        || (address == REG_VERSION && value != {16'h0, 8'(NUM_SUBBANDS), 8'd3})
        || (address == REG_CONTROL && value != control_value)
        || (address == REG_STATUS && (value[6:2] != 5'h1F || value[0] != 1'b1 || value[12:8] != 5'h0))
        || (((address >= 'h0D && address <= 'h0F) || address >= 'h1C) && value != 32'h0)) begin
      errors++;
      if (errors <= 4)
        note($sformatf("register %02h reads %08h", address, value));
    end
  end
  check("SPI reads of every register at 10 MHz", errors == 0,
        $sformatf("32 addresses, %0d unexpected (ID, VERSION, CONTROL, STATUS, unused addresses)", errors));

  phy_rx.clock_stopped = 1'b1;
  #(10_000.0);
  spi_read(7'h18, value);
  check("a counter reads zero while its domain is in reset", value == 32'h0,
        $sformatf("ETH_RX with the RGMII receive clock stopped reads %0d", value));
  phy_rx.clock_stopped = 1'b0;
  eth_counts_unknown = 1'b1;
  #(20_000.0);
endtask

realtime bank_busy_commit = 0.0;

// The bank that every user's coefficients refer to cannot be opened, and
// the other bank of the set takes a whole upload.
task automatic bank_busy();
  bit replied;
  int failures;
  int set, bank, generation;

  find_beams();
  if (!beams_found) begin
    check("bank open refused while referenced", 1'b0, "the case has no complete upload to copy");
    return;
  end
  set        = eth_rx_bytes[request_offset[0] + 24] & 7;
  bank       = eth_rx_bytes[request_offset[0] + 24] >> 3 & 1;
  generation = eth_rx_bytes[request_offset[0] + 25];
  upload_request(1, set, bank, (generation + 1) & 8'hFF, 0, 1, 1'b0, replied);
  check("bank open refused while referenced", last_reply_matched,
        $sformatf("open of set %0d bank %0d: replied %0d, BUSY %0d", set, bank, replied, last_reply_matched));
  upload_bank(set, 1 - bank, (generation + 2) & 8'hFF, failures);
  bank_busy_commit = $realtime;
  check("the other bank of the set takes a whole upload", failures == 0,
        $sformatf("%0d of 34 requests unanswered or not OK, committed at %0.1f us", failures,
                  bank_busy_commit / 1000.0));
endtask

// Precoders made after the commit, a stale one among them, checked against
// the model like every other frame.
task automatic check_after_commit();
  int stale, fresh;

  stale = 0;
  fresh = 0;
  for (int i = 0; i < wt_link.exp_frames; i++)
    if (wt_link.got_count[i] > 0 && wt_link.got_match[i] && wt_link.got_end[i] > bank_busy_commit) begin
      if (wt_link.exp_stale[i] != 0)
        stale++;
      else
        fresh++;
    end
  check_outcome("precoders equal to the model after the commit, stale ones among them",
                bank_busy_commit > 0.0 && stale > 0 && fresh > 0,
                $sformatf("%0d stale and %0d fresh frames after the commit at %0.1f us", stale, fresh,
                          bank_busy_commit / 1000.0));
endtask


// An upload aborted by a ws or eth reset between two of its writes: the
// write in flight gets no reply, later writes and the commit find the bank
// empty, and a fresh generation then uploads cleanly.
task automatic upload_abort(input string domain);
  bit replied;
  int failures, set, bank, generation;

  find_beams();
  if (!beams_found) begin
    check({"upload aborted by a ", domain, " reset"}, 1'b0, "the case has no complete upload to copy");
    return;
  end
  // Each domain gets a set of its own, since a set keeps its newest
  // generation through the reset.
  set        = (eth_rx_bytes[request_offset[0] + 24] + (domain == "ws" ? 3 : 1)) & 7;
  bank       = 0;
  generation = domain == "ws" ? 40 : 80;
  failures   = 0;
  upload_request(1, set, bank, generation, 0, 0, 1'b0, replied);
  failures += !last_reply_matched;
  for (int beam = 0; beam < 8; beam++) begin
    upload_request(2, set, bank, generation, beam, 0, 1'b0, replied);
    failures += !last_reply_matched;
  end

  // The write goes out so that it ends while the domain is in reset.
  reset_in_background(domain);
  #(real'(spi_write_words()) * 20.0 / 3.0 - 3_300.0);
  upload_request(2, set, bank, generation, 8, NO_REPLY, 1'b0, replied);
  check({"request during a ", domain, " reset gets no reply"}, !replied, $sformatf("replied %0d", replied));
  #(5_000.0);
  upload_request(2, set, bank, generation, 9, 4, 1'b0, replied);
  failures += !last_reply_matched;
  upload_request(3, set, bank, generation, 0, 4, 1'b0, replied);
  failures += !last_reply_matched;
  check({"upload aborted by a ", domain, " reset leaves the bank empty"}, failures == 0,
        $sformatf("%0d requests unanswered or answered otherwise, later write and commit NOT_OPEN expected",
                  failures));
  upload_bank(set, bank, generation + 1, failures);
  check({"clean upload after the ", domain, " reset"}, failures == 0,
        $sformatf("%0d of 34 requests unanswered or not OK", failures));
  eth_counts_unknown = 1'b1;
endtask

// ---------------------------------------------------------------- field registers

localparam logic [6:0] REG_EXPIRE       = 7'h0E;
localparam logic [6:0] REG_RX_TRAININGS = 7'h1B;
localparam logic [6:0] REG_RX_LANE_0    = 7'h20;

// A register read compared with its expected value under a mask.
task automatic spi_expect(input string name, input logic [6:0] address, input logic [31:0] mask,
                          input logic [31:0] expected);
  logic [31:0] value;

  spi_read(address, value);
  check(name, (value & mask) == (expected & mask),
        $sformatf("register %02h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
endtask

// After the stream no frames arrive, so the users' last good coefficients
// keep bank 0 referenced for good. The open of that bank is refused, the
// every-user expiry is written, and the open is then accepted. The second
// open waits 20 us after the write, longer than the kept jobs can take.
task automatic expire_bank();
  bit replied;
  int set, bank, generation;

  find_beams();
  if (!beams_found) begin
    check("open refused while departed users reference the bank", 1'b0, "the case has no complete upload to copy");
    return;
  end
  set        = eth_rx_bytes[request_offset[0] + 24] & 7;
  bank       = eth_rx_bytes[request_offset[0] + 24] >> 3 & 1;
  generation = eth_rx_bytes[request_offset[0] + 25];
  #(50_000.0);
  upload_request(1, set, bank, (generation + 5) & 8'hFF, 0, 1, 1'b0, replied);
  check("open refused while departed users reference the bank", last_reply_matched,
        $sformatf("open of set %0d bank %0d after the last frame: replied %0d, BUSY %0d", set, bank, replied,
                  last_reply_matched));
  if (!$test$plusargs("plant_no_expire_write"))
    spi_write(REG_EXPIRE, $test$plusargs("plant_expire_user") ? 32'h0000_0001 : 32'h0000_0100);
  spi_expect("EXPIRE reads zero", REG_EXPIRE, 32'hFFFF_FFFF, 32'h0);
  #(20_000.0);
  upload_request(1, set, bank, (generation + 5) & 8'hFF, 0, 0, 1'b0, replied);
  check("open accepted after the expiry write", last_reply_matched,
        $sformatf("open of set %0d bank %0d 20 us after EXPIRE 0x100: replied %0d, OK %0d", set, bank, replied,
                  last_reply_matched));
  eth_counts_unknown = 1'b1;
endtask

// The training registers against the skews the testbench applied. Lane n's
// delay is its skew plus its tap at 25 ps, and a lane that lags the frame
// lane by k bits is k UI later in that sum, so the sums of a data lane and
// the frame lane differ by its bit offset in UI up to the placement error,
// taken as 0.3 ns for the pair. For an eye whose two edges the sweep saw
// (bit 15 clear), the first and last taps must hold the tap in use and the
// eye must be no wider than a UI (67 taps) and at least 50 taps, as the
// IDDRX2F model without a sampling window loses only the link's jitter and
// drift. Trainings: the one after power-on, one for every clock return of
// the case, and one after the clock stop here.
localparam real UI_NS     = 1.0 / 0.6;
localparam real TAP_NS    = 0.025;
localparam int  EYE_MOST  = 67;
localparam int  EYE_LEAST = 50;

task automatic read_training(output logic [31:0] trainings, output logic [31:0] status, output logic [9*32-1:0] lanes);
  logic [31:0] word;

  spi_read(REG_RX_TRAININGS, trainings);
  spi_read(REG_STATUS, status);
  for (int n = 0; n < 9; n++) begin
    spi_read(REG_RX_LANE_0 + 7'(n), word);
    lanes[32*n +: 32] = word;
  end
endtask

task automatic training_registers();
  logic [31:0] trainings, trainings_after, status, status_after;
  logic [9*32-1:0] lanes;
  logic [31:0] lane;
  int first, last, tap, offset, outside, valid, both_edges, off_offset, expected_count;
  real sum_frame, sum, error, worst;

  expected_count = 1 + est_link.outages;
  read_training(trainings, status, lanes);
  spi_read(REG_STATUS, status_after);
  spi_read(REG_RX_TRAININGS, trainings_after);
  check("RX_TRAININGS counts the trainings done", trainings == expected_count && trainings_after == trainings,
        $sformatf("%0d and %0d, expected %0d (power-on and %0d clock returns)", trainings, trainings_after,
                  expected_count, est_link.outages));
  check("STATUS bit 7 and bit 0 set around the lane reads", status[7] && status_after[7] && status[0] && status_after[0],
        $sformatf("STATUS %08h then %08h", status, status_after));

  outside = 0;
  valid   = 0;
  both_edges = 0;
  for (int n = 0; n < 9; n++) begin
    lane  = lanes[32*n +: 32];
    first = lane[6:0];
    last  = lane[14:8];
    tap   = lane[22:16];
    valid += lane[31];
    both_edges += !lane[15];
    note($sformatf("RX_LANE_%0d %08h: eye %0d to %0d%s, tap %0d, offset %0d, skew %0.3f ns", n, lane, first, last,
                   lane[15] ? " (an edge not seen)" : "", tap, $signed(lane[25:24]), est_link.skew_ns[n]));
    if (!lane[31] || (n == 8 && lane[25:24] != 2'b00)
        || (!lane[15] && (tap < first || tap > last || last - first > EYE_MOST || last - first + 16 < EYE_LEAST)))
      outside++;
  end
  check("RX_LANE_0..8 hold a result, the tap in use inside an eye of a UI's width", valid == 9 && outside == 0,
        $sformatf("%0d lanes with bit 31, %0d with both edges seen, %0d without a result, with the tap outside the eye or its width off",
                  valid, both_edges, outside));

  off_offset = 0;
  worst      = 0.0;
  lane       = lanes[32*8 +: 32];
  sum_frame  = est_link.skew_ns[8] + TAP_NS * real'(lane[22:16]);
  for (int n = 0; n < 8; n++) begin
    lane   = lanes[32*n +: 32];
    offset = $signed(lane[25:24]);
    sum    = est_link.skew_ns[n] + TAP_NS * real'(lane[22:16]);
    error  = sum - sum_frame - real'(offset) * UI_NS;
    if (error < 0.0)
      error = -error;
    if (error > worst)
      worst = error;
    if (error > 0.3 || lane[25:24] == 2'b10)
      off_offset++;
  end
  check("data lanes' taps and bit offsets follow the skews against the frame lane", valid == 9 && off_offset == 0,
        $sformatf("%0d of 8 lanes off, worst skew-plus-tap difference from its offset %0.3f ns", off_offset, worst));

  // rx held in reset by a stopped estimate clock
  est_link.clock_stopped = 1'b1;
  #(20_000.0);
  spi_read(REG_STATUS, status);
  read_training(trainings, status_after, lanes);
  valid = 0;
  for (int n = 0; n < 9; n++)
    valid += lanes[32*n +: 32] != 32'h0;
  check("training registers read zero while rx is in reset", status[8] && trainings == 0 && status_after[7] == 1'b0
        && valid == 0, $sformatf("STATUS %08h, RX_TRAININGS %0d, %0d lanes not zero", status, trainings, valid));
  est_link.clock_stopped = 1'b0;
  #(1_500_000.0);
  spi_read(REG_STATUS, status);
  spi_read(REG_RX_TRAININGS, trainings);
  check("a training after the clock's return counts one more", status[7] && trainings == expected_count + 1,
        $sformatf("STATUS %08h, RX_TRAININGS %0d, expected %0d", status, trainings, expected_count + 1));
endtask

// An EXPIRE write of one user whose last data bit lands a set number of
// words after the end of that user's frame of a period, near the time its
// completion reaches ws. Either order is an outcome the interface allows:
// a completion taken first runs and is followed by no stale precoder, one
// taken after the expiry renews the user, whose stale precoders follow. The
// frame of the period itself must be sent fresh either way, and the later
// periods without a fresh precoder must all have a stale one or none.
int meet_period = -1, meet_user = -1;

task automatic expire_after(input string arg);
  int period, user, delay, end_word;

  void'($sscanf(arg, "%d,%d,%d", period, user, delay));
  end_word = -1;
  for (int f = 0; f < est_link.frames; f++)
    if (est_link.frame_period[f] == period && est_link.frame_user[f] == user)
      end_word = est_link.frame_start[f] + est_link.frame_words;
  if (end_word < 0) begin
    check("EXPIRE write near a completion", 1'b0, $sformatf("no frame of period %0d user %0d", period, user));
    return;
  end
  while (est_link.word_index < end_word + delay - spi_write_words())
    @(est_link.word_done);
  meet_period = period;
  meet_user   = user;
  spi_write(REG_EXPIRE, 32'(user));
endtask

task automatic check_expire_meet();
  int present, absent, fresh;
  bit seen;

  fresh = 0;
  for (int f = 0; f < wt_link.log_frames; f++)
    if (wt_link.log_good[f] && wt_link.log_user[f] == meet_user && wt_link.log_period[f] == meet_period
        && wt_link.log_stale[f] == 0)
      fresh++;
  present = 0;
  absent  = 0;
  for (int p = meet_period + 1; p < first_period + num_periods; p++) begin
    seen = 1'b0;
    for (int f = 0; f < wt_link.log_frames; f++)
      if (wt_link.log_good[f] && wt_link.log_user[f] == meet_user && wt_link.log_period[f] == p
          && wt_link.log_layer[f] == 1 && wt_link.log_stale[f] == 0)
        seen = 1'b1;
    if (seen)
      continue;
    for (int f = 0; f < wt_link.log_frames; f++)
      if (wt_link.log_good[f] && wt_link.log_user[f] == meet_user && wt_link.log_period[f] == p
          && wt_link.log_layer[f] == 1)
        seen = 1'b1;
    if (seen)
      present++;
    else
      absent++;
  end
  note($sformatf("user %0d after the EXPIRE write: %0d periods with a stale precoder, %0d without (%s)", meet_user,
                 present, absent, absent == 0 ? "expiry first, the completion renewed the user"
                                              : "completion first, then expired"));
  check("expiry meeting a completion: the fresh precoder sent, then a stale one in every later period or in none",
        fresh == 2 && (present == 0 || absent == 0),
        $sformatf("%0d fresh frames of period %0d user %0d, then %0d periods with a stale precoder and %0d without",
                  fresh, meet_period, meet_user, present, absent));
endtask

// ---------------------------------------------------------------- stream actions

int actions_done = 0;

event actions_go;

task automatic run_actions();
  -> actions_go;
endtask

// One process per action, started on an event: a wait on a variable would
// be evaluated again at every change in the design under Verilator.
// Every call of run_action is inlined by Verilator, so we call it from one
// forked block. A call per generate slot made 64 copies of it, nine tenths
// of the model's C++. Icarus cannot fork with an automatic index, so it
// keeps a process per slot.
`ifdef VERILATOR
initial begin
  @(actions_go);
  for (int slot = 0; slot < action_count; slot++)
    fork
      automatic int index = slot;
      run_action(index);
    join_none
end
`else
for (genvar slot = 0; slot < ACTIONS_MAX; slot++) begin : action_slot
  initial begin
    @(actions_go);
    if (slot < action_count)
      run_action(slot);
  end
end
`endif

task automatic run_action(input int index);
  int lead;
  string kind;
  realtime start;
  bit replied;

  kind = action_kind[index];
  lead = (kind == "reset" && action_cut_word[index] < 0) || kind == "first_cycle" ? spi_write_words() : 0;
  while (est_link.word_index < action_word[index] - lead)
    @(est_link.word_done);
  start = $realtime;
  $display("action at word %0d, %0.1f us: %s %s", action_word[index], start / 1000.0, kind, action_arg[index]);
  if (kind == "reset" && action_cut_word[index] >= 0) begin
    cut_by_tx_reset(action_cut_word[index], action_cut_bit[index]);
  end else if (kind == "reset") begin
    if (action_arg[index] == "tx") begin
      tx_disruption(start, 5_000.0);
      tx_counts_unknown = 1'b1;
    end
    if (action_arg[index] == "ws")
      ws_reset_relax(action_word[index]);
    if (action_arg[index] == "eth")
      eth_counts_unknown = 1'b1;
    domain_reset(action_arg[index]);
  end else if (kind == "first_cycle") begin
    if (action_arg[index] == "rx" || action_arg[index] == "coef")
      first_cycle_frame(action_arg[index] == "rx" ? 0 : 1, action_period[index], action_user[index],
                        action_word[index]);
    else if (action_arg[index] == "tx")
      first_cycle_tx();
    else if (action_arg[index] == "eth_tx")
      first_cycle_eth_tx();
    else
      note({"no first-cycle action for ", action_arg[index]});
  end else if (kind == "retrain") begin
    retrain_lanes(action_period[index]);
  end else if (kind == "clock_stop") begin
    est_link.clock_stopped = 1'b1;
    repeat (int'(action_value[index])) @(est_link.word_done);
    est_link.clock_stopped = 1'b0;
  end else if (kind == "lanes_dead") begin
    est_link.lane_stuck = 9'h1FF;
    repeat (int'(action_value[index])) @(est_link.word_done);
    est_link.lane_stuck = 9'h000;
  end else if (kind == "tx_pll_unlock" && action_cut_word[index] >= 0) begin
    cut_by_tx_pll(action_cut_word[index], action_cut_bit[index], action_value[index] * 1000.0);
  end else if (kind == "tx_pll_unlock") begin
    tx_disruption(start, action_value[index] * 1000.0 + 20_000.0);
    tx_counts_unknown = 1'b1;
`ifndef TB_LOOPBACK
    card.clocks.tx_pll.pll.force_unlock = 1'b1;
    #(action_value[index] * 1000.0);
    card.clocks.tx_pll.pll.force_unlock = 1'b0;
    tx_relock = $realtime;
`endif
  end else if (kind == "step") begin
    run_step(action_arg[index]);
  end else if (kind == "skews") begin
    set_skews(action_arg[index]);
  end else if (kind == "window") begin
    set_window(action_value[index]);
  end else if (kind == "expire_after") begin
    expire_after(action_arg[index]);
  end else
    note({"unknown action ", kind});
  actions_done++;
endtask

// Around a tx reset or a tx PLL loss a frame may be cut and the frames of
// users whose estimates end near it may be discarded.
realtime disruption_until = 0.0;

// The window reaches back by the longest a frame can take from its last
// estimate to its last weight, here taken as the coefficient budget, three
// jobs and the layer-1 frame on the link, plus 2 us.
task automatic tx_disruption(input realtime start, input real duration_ns);
  real lookback_ns;
  int  last_word;

  lookback_ns = (16.0 * NUM_SUBBANDS + 160.0) / 0.09 + 3.0 * 64.0 * NUM_SUBBANDS / 0.12
                + (32.0 * NUM_SUBBANDS + 3.0) / 0.15 + 2_000.0;
  last_word   = est_link.word_index + int'((duration_ns + 5_000.0) * 0.15);
  wt_link.disruption_allowed = 1'b1;
  if (start + duration_ns + 200_000.0 > disruption_until)
    disruption_until = start + duration_ns + 200_000.0;
  for (int f = 0; f < est_link.frames; f++)
    if ((est_link.frame_end_time[f] == 0.0 || est_link.frame_end_time[f] > start - lookback_ns)
        && est_link.frame_start[f] + est_link.frame_words <= last_word)
      wt_link.relax(est_link.frame_period[f], est_link.frame_user[f], 1'b0);
endtask

initial
  forever begin
    #(1_000.0);
    if (wt_link.disruption_allowed && $realtime > disruption_until)
      wt_link.disruption_allowed = 1'b0;
  end

// A ws reset makes the current and the previous period done, so their
// frames not yet sent may be absent, and clears the ws counters.
task automatic ws_reset_relax(input int word);
  int period;

  period = -1;
  for (int f = 0; f < est_link.frames; f++)
    if (est_link.frame_start[f] <= word)
      period = est_link.frame_period[f];
  for (int u = 0; u < 32; u++) begin
    wt_link.relax(period, u, 1'b0);
    wt_link.relax((period - 1) & 16'hFFFF, u, 1'b0);
  end
  phy_tx.relax_report(period, 0, 1'b1);
  phy_tx.relax_report((period - 1) & 16'hFFFF, 0, 1'b1);
  ws_counts_unknown = 1'b1;
endtask

// ---------------------------------------------------------------- expected counters

task automatic counter_expected(input string name, input longint value, input longint expected_value,
                               output bit ok, output string expectation);
  longint low, high;
  int from, count;
  bit overridden;

  low  = expected_value;
  high = expected_value;
  overridden = 1'b0;
  for (int i = 0; i < counter_overrides; i++)
    if (override_name[i] == name) begin
      low        = override_low[i];
      high       = override_high[i];
      overridden = 1'b1;
    end

  // The specification counts an rx reset as a link loss.
  if (name == "LINK_LOSS" && !overridden) begin
    low  += rx_resets;
    high += rx_resets;
  end

  // The rx counters restart at an rx reset, so only frames that start after
  // the last one count. A frame starting within the 640 ns of the reset
  // (96 words) or while the lanes align again after it is never received.
  if (rx_resets > 0 && (name == "RX_GOOD" || name == "RX_CRC_ERR")) begin
    from  = rx_reset_words[rx_resets - 1] + RX_RESET_WORDS;
    count = 0;
    for (int f = 0; f < est_link.frames; f++)
      if (est_link.frame_start[f] > from)
        if (name == "RX_GOOD" ? est_link.frame_kind[f] == "good" || est_link.frame_kind[f] == "unknown_gen"
                              : est_link.frame_kind[f] == "bad_crc" || est_link.frame_kind[f] == "bad_header")
          count++;
    low  = count;
    high = count;
  end
  if (name == "ETH_RX") begin
    low  += extra_requests;
    high += extra_requests;
  end
  if (name == "UPLOAD_REFUSED") begin
    low  += extra_refused;
    high += extra_refused;
  end
  if ((eth_counts_unknown && (name == "ETH_RX" || name == "ETH_RX_ERR" || name == "UPLOAD_REFUSED"))
      || (tx_counts_unknown && name == "TX_FRAMES")
      || (ws_counts_unknown && (name == "RX_DROPPED" || name == "FRESH_JOBS" || name == "STALE_JOBS"
                                || name == "STALE_DROPPED" || name == "UPLOAD_REFUSED")))
    low = -1;
  if (name == "STALE_JOBS" || name == "TX_FRAMES")
    high = 64'h7FFF_FFFF;
  ok = low < 0 || (value >= low && value <= high);
  if (low < 0)
    expectation = "not checked";
  else if (low == high)
    expectation = $sformatf("%0d", low);
  else
    expectation = $sformatf("%0d to %0d", low, high);
endtask

task automatic report_actions();
  realtime relocked;

  if (action_count > 0)
    check("directed actions applied", actions_done == action_count,
          $sformatf("%0d of %0d", actions_done, action_count));
  if (sent_by_count > 0)
    check_sent_by();
  if (gap_count > 0)
    check_gaps();
  if (bank_busy_commit > 0.0)
    check_after_commit();
  if (return_fresh)
    check_return_fresh();
  if (meet_user >= 0)
    check_expire_meet();
  if (tx_relock > 0.0) begin
    relocked = 0.0;
    for (int i = 0; i < wt_link.receiver.locks && i < 64; i++)
      if (wt_link.receiver.lock_time[i] > tx_relock && relocked == 0.0)
        relocked = wt_link.receiver.lock_time[i];
    check("weight link back within 1 ms of the tx PLL lock", relocked > 0.0 && relocked - tx_relock < 1.0e6,
          $sformatf("aligned again %0.1f us after the lock returned (0: never)",
                    relocked > 0.0 ? (relocked - tx_relock) / 1000.0 : 0.0));
  end
endtask

// ---------------------------------------------------------------- lane skews and sampling window

// all nine skews at once, data lanes 0 to 7 and the frame lane
task automatic set_skews(input string list);
  real skew [9];

  void'($sscanf(list, "%f,%f,%f,%f,%f,%f,%f,%f,%f", skew[0], skew[1], skew[2], skew[3], skew[4], skew[5],
                skew[6], skew[7], skew[8]));
  for (int i = 0; i < 9; i++)
    est_link.skew_ns[i] = skew[i];
endtask

// The IDDRX2F model's sampling window. The Icarus build lists the testbench
// ahead of the models, and Icarus takes a package neither before its
// declaration nor by scoped name, so the window is set in Verilator only.
task automatic set_window(input real window_ns);
`ifdef TB_LOOPBACK
  note("the card stand-in has no IDDRX2F, so the sampling window is not set");
`elsif VERILATOR
  iddrx2f_window::window_ns = window_ns;
`else
  check("IDDRX2F sampling window set", 1'b0, "the window is set in the Verilator builds only");
`endif
endtask

// The estimate link up again after the last return, and every user's first
// fresh precoder after it within 1 ms.
realtime link_rise [16];
int      link_rises = 0;

// card.link_up is a net of the RTL, absent from the netlist and the stand-in
`ifdef TB_RTL
always @(posedge card.link_up) begin
  if (link_rises < 16)
    link_rise[link_rises] = $realtime;
  link_rises++;
end
`endif

task automatic check_return_fresh();
  realtime returned, up, first, worst;
  int      late, worst_user;

  returned = est_link.outages > 0 ? est_link.outage_return[est_link.outages - 1] : 0.0;
  up       = 0.0;
  for (int i = 0; i < link_rises && i < 16; i++)
    if (up == 0.0 && returned > 0.0 && link_rise[i] > returned)
      up = link_rise[i];
  check("estimate link up again after the return", up > 0.0,
        $sformatf("return at %0.1f us, link up %0.1f us after it (-1: never)", returned / 1000.0,
                  up > 0.0 ? (up - returned) / 1000.0 : -1.0));

  late       = 0;
  worst      = 0.0;
  worst_user = -1;
  for (int u = 0; u < num_users; u++) begin
    first = 0.0;
    for (int f = 0; f < wt_link.log_frames; f++)
      if (first == 0.0 && wt_link.log_good[f] && wt_link.log_user[f] == u && wt_link.log_layer[f] == 1
          && wt_link.log_stale[f] == 0 && wt_link.log_end[f] > returned)
        first = wt_link.log_end[f];
    if (first == 0.0)
      note($sformatf("user %0d: no fresh precoder after the return", u));
    else
      note($sformatf("user %0d: first fresh precoder %0.1f us after the return", u, (first - returned) / 1000.0));
    if (returned == 0.0 || first == 0.0 || first - returned > 1.0e6)
      late++;
    else if (first - returned > worst) begin
      worst      = first - returned;
      worst_user = u;
    end
  end
  check("every user's first fresh precoder within 1 ms of the clock's return", returned > 0.0 && late == 0,
        $sformatf("%0d users, %0d late or without one, worst of the others user %0d at %0.1f us", num_users, late,
                  worst_user, worst / 1000.0));
endtask

// Both frames of each (period, user) named on a sent_by line must have ended
// by the time the link reaches that word. The word's time is taken at the
// nominal word rate, which the drift moves by well under 0.1 us in a case.
// The frames are looked up among all received, so a line may name a period
// after the case's own, which the free-running counter makes.
function automatic realtime first_frame_end(input int period, input int user, input int layer);
  for (int f = 0; f < wt_link.log_frames; f++)
    if (wt_link.log_good[f] && wt_link.log_period[f] == period && wt_link.log_user[f] == user
        && wt_link.log_layer[f] == layer)
      return wt_link.log_end[f];
  return 0.0;
endfunction

task automatic check_sent_by();
  int late;
  realtime limit, ended, worst;
  string outcome;

  late  = 0;
  worst = -1.0e12;
  for (int i = 0; i < sent_by_count; i++) begin
    limit = est_link.stream_start + real'(sent_by_word[i]) * 20.0 / 3.0;
    for (int layer = 0; layer < 2; layer++) begin
      ended = first_frame_end(sent_by_period[i], sent_by_user[i], layer);
      if (ended == 0.0 || ended > limit) begin
        late++;
        if (ended == 0.0) outcome = "not sent";
        else              outcome = $sformatf("ended %0.1f us", ended / 1000.0);
        note($sformatf("period %0d user %0d layer %0d: %s, due by word %0d (%0.1f us)", sent_by_period[i],
                       sent_by_user[i], layer, outcome, sent_by_word[i], limit / 1000.0));
      end else if (ended - limit > worst)
        worst = ended - limit;
    end
  end
  check("frames sent by their stated stream words", late == 0,
        $sformatf("%0d frames named, %0d late or missing, closest %0.1f us before its word", 2 * sent_by_count,
                  late, late == 2 * sent_by_count ? 0.0 : -worst / 1000.0));
endtask

// ---------------------------------------------------------------- loopback plants

`ifdef TB_LOOPBACK
task automatic configure_stub();
  string plant;

  if (!$value$plusargs("plant=%s", plant))
    return;
  $display("planted fault: %s", plant);
  if (plant == "drop_frame")
    card.plant_drop_frame = 3;
  else if (plant == "repeat_frame")
    card.plant_repeat_frame = 2;
  else if (plant == "swap_layers")
    card.plant_swap_layers = 0;
  else if (plant == "bad_crc")
    card.plant_bad_crc = 1;
  else if (plant == "late_frame")
    card.plant_late_frame = 5;
  else if (plant == "drop_report")
    card.plant_drop_report = eth_tx_frames - 1;
  else if (plant == "miso_late")
    card.plant_miso_late = 1'b1;
  else if (plant == "unknown_wt")
    card.plant_unknown_wt = 1'b1;
  else
    check("planted fault", 1'b0, {"unknown plant ", plant});
endtask
`endif
