`timescale 1ns / 1ps
// Estimate receiver and buffer unit testbench
//
// The link is driven bit by bit through the ECP5 models, with its own skew
// per lane, edge jitter and a drifting clock. Frames carry the estimate words
// of the model's coefficient-path vectors, and every buffered frame is read
// back and compared with them, together with the beam powers and selections.
module tb_rx;

  parameter int    NUM_SUBBANDS = 4;
  parameter string CASE_DIR     = "build/cases/unit_coef";

  import bfw_pkg::*;

  localparam int WORDS     = NUM_SUBBANDS * 64;

  // the recovery table's bound for a return in back-to-back frames: 28.3 us of
  // clock qualification, edge-clock start, time-out and placement, one frame
  // spacing for a chance link-up, 13 for the sweep and one for the alignment
  localparam real SPACING_US = (WORDS + 3 + 4) * 4.0 / 600.0;
  localparam real RETRAIN_US = 28.3 + 15.0 * SPACING_US;
  localparam int MAX_CASE  = 64;
  localparam int MAX_SEQ   = 4096;
  localparam int BONUS     = 16'h8000;

  localparam real BIT_NS       = 1.0 / 0.6;
  localparam real DRIFT_PPM    = 150.0;
  localparam real DRIFT_NS     = 97_000.0;
  localparam real JITTER_NS    = 0.020;
  localparam real PIN_BASE_NS  = 1.2;

  // Pin skews against the frame lane, up to the assumed bound of 1.0 ns
  real data_skew [8] = '{0.00, 0.21, -0.37, 0.55, -0.83, 1.00, -1.00, 0.68};
  real clock_skew    = 0.40;

  // A second set for the last retraining. Centring the frame lane nearest the
  // middle of the line, and the data lanes nearest the frame lane's tap, would
  // set the frame lane at 95 taps and every data lane at 118 or more.
  real late_data_skew [8] = '{-0.725, -0.80, -0.65, 0.94, 0.90, -0.70, 0.98, -0.75};
  real late_clock_skew    = -0.125;

  // Highest tap that the eye search may choose on these eyes, and the link
  // budget of each lane: the allowed transition window less the receiver
  // card's jitter, the lane's distance from its eye centre and the drift of
  // 15 % of the delay in use.
  localparam int  MAX_TAP     = 64;
  localparam real WINDOW_NS   = 0.489;
  localparam real JITTER_NS_P = 0.050;
  localparam real DRIFT       = 0.15;
  localparam real STEP_NS     = 0.025;

  // ------------------------------------------------------------ results

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  // ------------------------------------------------------------ model vectors

  int          case_frames;
  logic [31:0] case_est   [MAX_CASE * WORDS];
  logic [37:0] case_power [MAX_CASE * 32];
  logic [4:0]  case_sel   [MAX_CASE * 8];

  initial begin
    integer fd;
    string  line;
    int     value, nsb;

    nsb         = 0;
    case_frames = 0;
    fd = $fopen($sformatf("%s/case.txt", CASE_DIR), "r");
    if (fd == 0)
      $fatal(1, "no case file in %s, run make cases first", CASE_DIR);
    while (!$feof(fd)) begin
      value = $fgets(line, fd);
      if ($sscanf(line, "num_subbands = %d", value) == 1) nsb = value;
      if ($sscanf(line, "frames = %d", value) == 1) case_frames = value;
    end
    $fclose(fd);
    if (nsb != NUM_SUBBANDS || case_frames < 8 || case_frames > MAX_CASE)
      $fatal(1, "case %s has %0d subbands and %0d frames, the testbench %0d subbands",
             CASE_DIR, nsb, case_frames, NUM_SUBBANDS);
    $readmemh($sformatf("%s/est.hex", CASE_DIR), case_est, 0, case_frames * WORDS - 1);
    $readmemh($sformatf("%s/beam_power.hex", CASE_DIR), case_power, 0, case_frames * 32 - 1);
    $readmemh($sformatf("%s/sel.hex", CASE_DIR), case_sel, 0, case_frames * 8 - 1);
  end

  // ------------------------------------------------------------ clocks

  logic ref_clk = 1'b0, coef_clk = 1'b0, ws_clk = 1'b0;

  always #20.0     ref_clk  = ~ref_clk;
  always #5.55572  coef_clk = ~coef_clk;
  always #4.16658  ws_clk   = ~ws_clk;

  // ------------------------------------------------------------ link transmitter

  logic        tx_clock = 1'b0;
  logic [8:0]  tx_lane  = '0;
  logic [31:0] word_queue [$];
  bit          link_stopped = 1'b0;
  bit          frame_lane_broken = 1'b0;
  bit          data_stuck = 1'b0;
  longint      words_sent = 0;

  function automatic real bit_time();
    return BIT_NS * (1.0 + 1.0e-6 * DRIFT_PPM * $sin(6.2831853 * $realtime / DRIFT_NS));
  endfunction

  initial begin
    real t_next;
    logic [31:0] w;

    t_next = 0.0;
    forever begin
      if (link_stopped) begin
        tx_clock = 1'b0;
        tx_lane  = '0;
        #1.0;
        t_next = $realtime;
      end else begin
        w = word_queue.size() != 0 ? word_queue.pop_front() : EST_IDLE;
        for (int k = 0; k < 4; k++) begin
          tx_clock = k % 2 == 0;
          for (int i = 0; i < 8; i++)
            tx_lane[i] = data_stuck ? 1'b0 : w[4*i + 3 - k];
          tx_lane[8] = FRAME_CLOCK_NIBBLE[3 - k] ^ (frame_lane_broken && k == 0);
          t_next += bit_time();
          #(t_next - $realtime);
        end
        words_sent++;
      end
    end
  end

  // pins, each with its own skew and edge jitter
  logic       est_clk = 1'b0, est_frame = 1'b0;
  logic [7:0] est_data = '0;

  function automatic real jitter();
    return JITTER_NS * (real'($urandom_range(2000)) / 1000.0 - 1.0);
  endfunction

  always @(tx_clock) est_clk <= #(PIN_BASE_NS + clock_skew) tx_clock;
  always @(tx_lane[8]) est_frame <= #(PIN_BASE_NS + jitter()) tx_lane[8];

  for (genvar i = 0; i < 8; i++) begin : pin
    always @(tx_lane[i]) est_data[i] <= #(PIN_BASE_NS + data_skew[i] + jitter()) tx_lane[i];
  end

  // ------------------------------------------------------------ top-level model

  logic por_hold = 1'b1, rx_hold = 1'b1, coef_hold = 1'b1, ws_hold = 1'b1;
  logic rx_clock_ok = 1'b0;
  logic ref_rst, rx_rst, rx_por, coef_rst, ws_rst;
  logic rx_clk;

  cdc_reset ref_bridge  (.clk(ref_clk),  .rst_in(por_hold),  .rst_out(ref_rst));
  cdc_reset rx_bridge   (.clk(rx_clk),   .rst_in(rx_hold),   .rst_out(rx_rst));
  cdc_reset por_bridge  (.clk(rx_clk),   .rst_in(por_hold),  .rst_out(rx_por));
  cdc_reset coef_bridge (.clk(coef_clk), .rst_in(coef_hold), .rst_out(coef_rst));
  cdc_reset ws_bridge   (.clk(ws_clk),   .rst_in(ws_hold),   .rst_out(ws_rst));

  // ------------------------------------------------------------ units

  logic        frm_start, frm_word_valid, frm_end, frm_good, frm_abort;
  logic [15:0] frm_period;
  logic [4:0]  frm_user;
  logic [2:0]  frm_set;
  logic [7:0]  frm_gen;
  logic [31:0] frm_word;
  logic        link_up, link_lost, link_lost_pulse, rx_trained;
  logic [31:0] link_loss_count;
  logic        link_loss_clear = 1'b0;

  est_rx #(.NUM_SUBBANDS(NUM_SUBBANDS)) rx (
    .est_clk, .est_frame, .est_data,
    .ref_clk, .ref_rst, .rx_clock_ok, .link_loss_clear, .link_loss_count,
    .rx_clk, .rx_rst, .rx_por,
    .frm_start, .frm_period, .frm_user, .frm_set, .frm_gen,
    .frm_word_valid, .frm_word, .frm_end, .frm_good, .frm_abort,
    .link_up, .link_lost, .link_lost_pulse, .rx_trained
  );

  logic        desc_valid, desc_ready;
  logic [2:0]  desc_slot, desc_set;
  logic [4:0]  desc_user;
  logic [15:0] desc_period;
  logic [7:0]  desc_gen;
  logic [39:0] desc_beams;
  logic        buf_rd_en;
  logic [2:0]  buf_rd_slot;
  logic [10:0] buf_rd_index;
  logic [31:0] buf_rd_data;
  logic        slot_free;
  logic [2:0]  slot_free_id;
  logic        evt_valid, evt_ready;
  logic [1:0]  evt_kind;
  logic [4:0]  evt_user;
  logic [15:0] evt_period;
  logic [31:0] rx_good_count, rx_crc_err_count, rx_dropped_count;
  logic [1:0]  rx_counter_clear = '0;
  logic        rx_dropped_clear = 1'b0;

  est_buf #(.NUM_SUBBANDS(NUM_SUBBANDS)) buffer (
    .rx_clk, .rx_rst,
    .frm_start, .frm_period, .frm_user, .frm_set, .frm_gen,
    .frm_word_valid, .frm_word, .frm_end, .frm_good, .frm_abort,
    .rx_counter_clear, .rx_good_count, .rx_crc_err_count,
    .coef_clk, .coef_rst,
    .desc_valid, .desc_ready, .desc_slot, .desc_user, .desc_period, .desc_set, .desc_gen, .desc_beams,
    .buf_rd_en, .buf_rd_slot, .buf_rd_index, .buf_rd_data, .slot_free, .slot_free_id,
    .ws_clk, .ws_rst,
    .evt_valid, .evt_ready, .evt_kind, .evt_user, .evt_period,
    .rx_dropped_clear, .rx_dropped_count
  );

  // counter clears, as the register bus gives them
  task automatic clear_counters();
    fork
      begin
        @(posedge rx_clk) rx_counter_clear <= 2'b11;
        @(posedge rx_clk) rx_counter_clear <= 2'b00;
      end
      begin
        @(posedge ws_clk) rx_dropped_clear <= 1'b1;
        @(posedge ws_clk) rx_dropped_clear <= 1'b0;
      end
      begin
        @(posedge ref_clk) link_loss_clear <= 1'b1;
        @(posedge ref_clk) link_loss_clear <= 1'b0;
      end
    join
  endtask

  // ------------------------------------------------------------ frames

  // Each frame gets a sequence number, sent as its period, so every output can
  // be traced to the frame it came from. Frames sent while the link trains
  // carry BONUS in the period: they may or may not arrive.
  int  next_seq = 1;
  int  frame_case [MAX_SEQ];
  bit  frame_bad  [MAX_SEQ];
  longint frame_first_word [MAX_SEQ];

  int exp_evt_seq  [$];
  int exp_evt_kind [$];    // 0, 1, 2, or 3 for either 0 or 1
  int desc_flag [MAX_SEQ]; // 0 none, 1 must arrive, 2 may arrive
  int desc_must = 0;

  task automatic expect_descriptor(input int seq, input int flag);
    desc_flag[seq % MAX_SEQ] = flag;
    if (flag == 1) desc_must++;
  endtask

  task automatic forget_descriptor(input int seq);
    if (desc_flag[seq % MAX_SEQ] == 1) desc_must--;
    desc_flag[seq % MAX_SEQ] = 0;
  endtask

  int count_good = 0, count_crc = 0, count_dropped = 0;

  function automatic logic [31:0] crc_bytes(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] c = crc;
    for (int b = 3; b >= 0; b--) begin
      c = c ^ {data[8*b +: 8], 24'h0};
      for (int j = 0; j < 8; j++)
        c = c[31] ? (c << 1) ^ CRC_POLY : c << 1;
    end
    return c;
  endfunction

  function automatic logic [31:0] header_of(input int seq);
    return {16'(seq), 5'(seq), 3'(seq / 32), 8'(seq * 7)};
  endfunction

  // queue one frame; returns its sequence number
  task automatic send_frame(input int case_frame, input bit bad, input bit bonus, input int idle_after,
                            output int seq);
    logic [31:0] crc, w;

    seq = next_seq | (bonus ? BONUS : 0);
    next_seq++;
    frame_case[seq % MAX_SEQ]       = case_frame;
    frame_bad[seq % MAX_SEQ]        = bad;
    frame_first_word[seq % MAX_SEQ] = words_sent + word_queue.size();
    desc_flag[seq % MAX_SEQ]        = bonus ? 2 : 0;

    word_queue.push_back(EST_SYNC);
    w   = header_of(seq);
    crc = crc_bytes('1, w);
    word_queue.push_back(w);
    for (int n = 0; n < WORDS; n++) begin
      w = case_est[case_frame * WORDS + n];
      if (bad && n == WORDS / 2) w[7] = ~w[7];
      crc = crc_bytes(crc, case_est[case_frame * WORDS + n]);
      word_queue.push_back(w);
    end
    word_queue.push_back(crc);
    repeat (idle_after) word_queue.push_back(EST_IDLE);
  endtask

  // queue a frame and what it must produce
  task automatic expect_frame(input int case_frame, input bit bad, input int kind, input int idle_after);
    int seq;
    send_frame(case_frame, bad, 1'b0, idle_after, seq);
    exp_evt_seq.push_back(seq);
    exp_evt_kind.push_back(bad ? 2 : kind);
    if (!bad && kind == 0) expect_descriptor(seq, 1);
    if (!bad && kind == 3) expect_descriptor(seq, 2);
  endtask

  task automatic wait_sent();
    while (word_queue.size() != 0) #10;
  endtask

  // ------------------------------------------------------------ powers, white box

  int rx_seq = 0;
  int power_seq = 0;

  always @(posedge rx_clk)
    if (frm_start) rx_seq = frm_period;

  task automatic check_power();
    int cf, b;
    cf = frame_case[power_seq % MAX_SEQ];
    b  = buffer.power_select.power_beam;
    check(buffer.power_select.power == case_power[cf * 32 + b],
          $sformatf("power of beam %0d in frame %0d (case frame %0d): %0h, expected %0h",
                    b, power_seq, cf, buffer.power_select.power, case_power[cf * 32 + b]));
  endtask

  // While a moved lane makes the link flap, frames arrive garbled, so their
  // powers and CRC errors are not checked.
  bit link_trouble = 1'b0;

  // The last powers of a frame can come after the next frame has started,
  // when fewer than four idle words lie between them, so each frame's powers
  // are taken from its beam 0 on.
  always @(posedge rx_clk)
    if (buffer.power_select.power_valid) begin
      if (buffer.power_select.power_beam == 5'd0)
        power_seq = rx_seq;
      if (!frame_bad[power_seq % MAX_SEQ] && !link_trouble)
        check_power();
    end

  // ------------------------------------------------------------ events, ws side

  bit evt_stall = 1'b0;

  always @(posedge ws_clk)
    evt_ready <= !evt_stall && ($urandom_range(3) != 0);

  task automatic take_event();
    int seq;
    bit kind_ok;

    seq = evt_period;
    if (evt_kind == 2'd2 && link_trouble)
      return;
    if (evt_kind == 2'd2)
      count_crc++;
    else begin
      count_good++;
      if (evt_kind == 2'd1) count_dropped++;
    end

    if (evt_kind != 2'd2 && (seq & BONUS) != 0)
      check(evt_user == 5'(seq), $sformatf("user of bonus frame %0h", seq));
    else if (exp_evt_seq.size() == 0)
      check(1'b0, $sformatf("event kind %0d period %0h with none expected", evt_kind, seq));
    else begin
      kind_ok = exp_evt_kind[0] == 3 ? evt_kind != 2'd2 : evt_kind == 2'(exp_evt_kind[0]);
      check(kind_ok, $sformatf("event kind %0d for frame %0d, expected %0d",
                               evt_kind, exp_evt_seq[0], exp_evt_kind[0]));
      if (evt_kind != 2'd2)
        check(evt_period == 16'(exp_evt_seq[0]) && evt_user == 5'(exp_evt_seq[0]),
              $sformatf("event of frame %0h, expected %0h", evt_period, exp_evt_seq[0]));
      if (evt_kind != 2'd0)
        forget_descriptor(exp_evt_seq[0]);
      void'(exp_evt_seq.pop_front());
      void'(exp_evt_kind.pop_front());
    end
  endtask

  always @(posedge ws_clk)
    if (evt_valid && evt_ready)
      take_event();

  // ------------------------------------------------------------ coefficient side

  bit   hold_slots = 1'b0;
  bit   consumer_paused = 1'b0;
  bit   consumer_busy = 1'b0;
  int   held [$];
  int   descriptors = 0;
  int   last_desc = 0;
  int   desc_slot_of [MAX_SEQ];

  task automatic consume();
    int seq, cf, slot;
    logic [39:0] expected_beams;

    consumer_busy = 1'b1;
    seq  = desc_period;
    slot = desc_slot;
    cf   = frame_case[seq % MAX_SEQ];
    descriptors++;

    check(desc_flag[seq % MAX_SEQ] != 0, $sformatf("descriptor of frame %0h, none expected", seq));
    check((seq & ~BONUS) > last_desc, $sformatf("descriptor of frame %0h out of order", seq));
    forget_descriptor(seq);
    last_desc = seq & ~BONUS;
    desc_slot_of[seq % MAX_SEQ] = slot;
    for (int k = 0; k < 8; k++)
      expected_beams[5*k +: 5] = case_sel[cf * 8 + k];
    check({desc_user, desc_set, desc_gen} == {5'(seq), 3'(seq / 32), 8'(seq * 7)},
          $sformatf("descriptor header of frame %0h", seq));
    check(desc_beams == expected_beams,
          $sformatf("selection of frame %0h: %0h, expected %0h", seq, desc_beams, expected_beams));

    desc_ready <= 1'b1;
    @(posedge coef_clk);
    desc_ready <= 1'b0;

    // read the slot back, one word a cycle
    fork
      for (int n = 0; n < WORDS; n++) begin
        buf_rd_en    <= 1'b1;
        buf_rd_slot  <= 3'(slot);
        buf_rd_index <= 11'(n);
        @(posedge coef_clk);
      end
      begin
        int errors = 0;
        repeat (3) @(posedge coef_clk);
        for (int n = 0; n < WORDS; n++) begin
          if (buf_rd_data !== case_est[cf * WORDS + n]) errors++;
          @(posedge coef_clk);
        end
        check(errors == 0, $sformatf("%0d words of frame %0h differ in slot %0d", errors, seq, slot));
      end
    join
    buf_rd_en <= 1'b0;

    if (hold_slots)
      held.push_back(slot);
    else
      free_slot(slot);
    consumer_busy = 1'b0;
  endtask

  task automatic free_slot(input int slot);
    @(posedge coef_clk);
    slot_free    <= 1'b1;
    slot_free_id <= 3'(slot);
    @(posedge coef_clk);
    slot_free    <= 1'b0;
  endtask

  task automatic free_held();
    while (held.size() != 0)
      free_slot(held.pop_front());
  endtask

  initial begin
    desc_ready   = 1'b0;
    buf_rd_en    = 1'b0;
    buf_rd_slot  = '0;
    buf_rd_index = '0;
    slot_free    = 1'b0;
    slot_free_id = '0;
    forever begin
      @(posedge coef_clk);
      if (desc_valid && !coef_rst && !consumer_paused) consume();
    end
  end

  // no unknown control output once out of reset (a four-state check)
  int unknown_outputs = 0;

  // Icarus misjudges $isunknown on a concatenation, so each signal is asked alone.
  always @(posedge rx_clk)
    if (!rx_rst && ($isunknown(frm_start) || $isunknown(frm_word_valid) || $isunknown(frm_end) ||
                    $isunknown(frm_good) || $isunknown(frm_abort) || $isunknown(link_up) ||
                    $isunknown(link_lost) || $isunknown(link_lost_pulse) || $isunknown(rx_trained) ||
                    $isunknown(rx_good_count) || $isunknown(rx_crc_err_count)))
      unknown_outputs++;
  always @(posedge coef_clk)
    if (!coef_rst && $isunknown(desc_valid))
      unknown_outputs++;
  always @(posedge ws_clk)
    if (!ws_rst && ($isunknown(evt_valid) || $isunknown(rx_dropped_count)))
      unknown_outputs++;
  always @(posedge ref_clk)
    if (!ref_rst && ($isunknown(link_loss_count) || $isunknown(rx.eclk_stop) ||
                     $isunknown(rx.div_rst) || $isunknown(rx.iddr_rst)))
      unknown_outputs++;

  // The buffer takes a frame's slot on a flag registered a cycle ahead: it
  // must equal has_slot && desc_state == DESC_IDLE in every cycle out of reset.
  int take_flag_cycles = 0;
  int take_flag_wrong = 0;

  always @(posedge rx_clk)
    if (buffer.rx_slot_rst === 1'b0) begin
      take_flag_cycles++;
      if (buffer.take_armed !== (buffer.has_slot && buffer.desc_state == buffer.DESC_IDLE))
        take_flag_wrong++;
    end

  // The framer tests the aligner's lane matches and its own count_last in
  // place of the word and the count. Each match must equal its nibble compare
  // in every rx cycle once the lane offsets are set, and count_last must equal
  // count == WORDS - 1 in every cycle out of reset.
  int match_cycles = 0, match_wrong = 0;
  int count_flag_cycles = 0, count_flag_wrong = 0;

  always @(posedge rx_clk) begin
    bit offsets_set;

    offsets_set = 1'b1;
    for (int i = 0; i < 8; i++)
      if ($isunknown(rx.core.align.position[i]) || rx.core.align.position[i] > 8)
        offsets_set = 1'b0;
    if (offsets_set) begin
      match_cycles++;
      for (int i = 0; i < 8; i++)
        if (rx.core.sync_nibbles[i] !== (rx.core.word[4*i +: 4] == EST_SYNC[4*i +: 4])
            || rx.core.idle_nibbles[i] !== (rx.core.word[4*i +: 4] == EST_IDLE[4*i +: 4])) begin
          match_wrong++;
          break;
        end
    end
    if (rx.core.framer.rst === 1'b0) begin
      count_flag_cycles++;
      if (rx.core.framer.count_last !== (rx.core.framer.count == WORDS - 1))
        count_flag_wrong++;
    end
  end

  // also run at a time-out, since a wrong flag can stall the link
  task automatic check_flags();
    check(take_flag_cycles > 0 && take_flag_wrong == 0,
          $sformatf("buffer's take flag equals has_slot and an idle descriptor: wrong in %0d of %0d rx cycles",
                    take_flag_wrong, take_flag_cycles));
    check(match_cycles > 0 && match_wrong == 0,
          $sformatf("aligner's sync and idle matches equal the word's nibble compares: wrong in %0d of %0d rx cycles",
                    match_wrong, match_cycles));
    check(count_flag_cycles > 0 && count_flag_wrong == 0,
          $sformatf("framer's count_last equals count == WORDS - 1: wrong in %0d of %0d rx cycles",
                    count_flag_wrong, count_flag_cycles));
  endtask

  // ports take nothing while their logic is in reset
  always @(posedge coef_clk) if (coef_rst) check(!desc_valid, "descriptor offered in coef reset");
  always @(posedge ws_clk)   if (ws_rst)   check(!evt_valid, "event offered in ws reset");

  // ------------------------------------------------------------ link events

  int trainings = 0, losses = 0, aborts = 0, link_ups = 0;

  always @(negedge rx.core.align.delay_loadn) trainings++;
  always @(posedge link_up) link_ups++;

  always @(posedge rx_clk) begin
    if (link_lost_pulse) losses++;
    if (frm_abort) aborts++;
  end

  // Each lane samples at the clock edge, which the transmitter lines up with
  // the data transitions, so the eye centre lies half a bit from the point
  // where delay plus skew matches the clock's skew.
  task automatic check_taps(input string when);
    int  tap, highest;
    real offset, error, margin, worst;

    highest = 0;
    worst   = WINDOW_NS;
    for (int i = 0; i < 9; i++) begin
      tap    = rx.core.align.tap[i];
      offset = clock_skew - (i == 8 ? 0.0 : data_skew[i]) - tap * STEP_NS;
      offset = offset - BIT_NS * $floor(offset / BIT_NS);
      error  = offset > BIT_NS / 2.0 ? offset - BIT_NS / 2.0 : BIT_NS / 2.0 - offset;
      margin = WINDOW_NS - JITTER_NS_P - error - DRIFT * tap * STEP_NS;
      if (tap > highest) highest = tap;
      if (margin < worst) worst = margin;
      $display("%t %s: lane %0d tap %0d, %0.3f ns from its eye centre, margin %0.3f ns", $realtime, when,
               i, tap, error, margin);
    end
    check(highest <= MAX_TAP, $sformatf("%s: highest tap %0d, at most %0d allowed", when, highest, MAX_TAP));
    check(worst >= 0.0, $sformatf("%s: link budget %0.3f ns on the worst lane", when, worst));
  endtask

  // power-on, then the clock reported good and rx released
  task automatic release_resets();
    #100;
    por_hold  = 1'b0;
    coef_hold = 1'b0;
    ws_hold   = 1'b0;
    clock_good_later();
  endtask

  // the top level reports a returned clock good 2 us later and releases rx
  task automatic clock_good_later();
    #2000;
    set_clock_ok(1'b1);
    rx_hold = 1'b0;
  endtask

  task automatic set_clock_ok(input bit ok);
    @(negedge ref_clk);
    rx_clock_ok = ok;
  endtask

  task automatic wait_link(input string what);
    fork : wait_up
      wait (link_up);
      begin
        #400_000;
        check(1'b0, {"link up ", what});
      end
    join_any
    disable wait_up;
  endtask

  // clock stopped mid-frame, as a link loss seen by the top level
  task automatic stop_clock_mid_frame(input int case_frame);
    int seq;
    longint first;
    send_frame(case_frame, 1'b0, 1'b0, 8, seq);
    first = frame_first_word[seq % MAX_SEQ];
    while (words_sent < first + 2 + WORDS / 2) #1;
    link_stopped = 1'b1;
    word_queue.delete();
    #400;
    set_clock_ok(1'b0);
    rx_hold = 1'b1;
    #1500;
    link_stopped = 1'b0;
    clock_good_later();
    wait_link("after clock stop");
  endtask

  task automatic wait_drained();
    fork : drain
      while (exp_evt_seq.size() != 0 || desc_must != 0 || desc_valid || consumer_busy) #10;
      begin
        #200_000;
        check(1'b0, $sformatf("%0d events and %0d descriptors still expected",
                              exp_evt_seq.size(), desc_must));
      end
    join_any
    disable drain;
    #500;
  endtask

  // Four frames whose sync words follow the CRC word of the frame before
  // after the idle words given. Each must be received whole into a slot of
  // its own, since every slot is still being read when the next frame
  // starts, and its descriptor must name that slot.
  task automatic short_gaps(input string what, input int first_case, input int gap_1, input int gap_2,
                            input int gap_3);
    int first_seq, wrong;
    int idle_after [4];
    string slots;

    idle_after = '{gap_1, gap_2, gap_3, 40};
    wait_drained();
    clear_counters();
    count_good    = 0;
    count_crc     = 0;
    count_dropped = 0;
    first_seq = next_seq;
    for (int f = 0; f < 4; f++) begin
      desc_slot_of[(first_seq + f) % MAX_SEQ] = -1;
      expect_frame((first_case + f) % case_frames, 1'b0, 0, idle_after[f]);
    end
    wait_sent();
    wait_drained();
    wrong = 0;
    slots = "";
    for (int f = 0; f < 4; f++) begin
      if (desc_slot_of[(first_seq + f) % MAX_SEQ] < 0
          || (f > 0 && desc_slot_of[(first_seq + f) % MAX_SEQ] == desc_slot_of[(first_seq + f - 1) % MAX_SEQ]))
        wrong++;
      slots = {slots, $sformatf(" %0d", desc_slot_of[(first_seq + f) % MAX_SEQ])};
    end
    check(wrong == 0, $sformatf("%s: %0d of 4 frames without a descriptor or in the slot of the frame before, slots%s",
                                what, wrong, slots));
    check(rx_good_count == 4 && rx_crc_err_count == 0 && rx_dropped_count == 0 && count_good == 4,
          $sformatf("%s: RX_GOOD %0d, RX_CRC_ERR %0d, RX_DROPPED %0d, %0d good events, expected 4, 0, 0 and 4",
                    what, rx_good_count, rx_crc_err_count, rx_dropped_count, count_good));

    // A descriptor that never came would hold up every later wait, and a slot
    // taken without one would shrink the buffer for every later case, so the
    // expectations are dropped and a coef reset frees every slot.
    for (int f = 0; f < 4; f++)
      forget_descriptor(first_seq + f);
    coef_hold = 1'b1;
    #200;
    coef_hold = 1'b0;
    #2000;
  endtask

  // all six slots usable: with none freed, six frames are buffered and the
  // seventh and eighth are dropped
  task automatic check_six_slots(input int first_case);
    wait_drained();
    clear_counters();
    hold_slots = 1'b1;
    for (int f = 0; f < 8; f++)
      expect_frame((first_case + f) % case_frames, 1'b0, f < 6 ? 0 : 1, 40);
    wait_sent();
    wait_drained();
    check(held.size() == 6, $sformatf("%0d slots held, expected 6", held.size()));
    check(rx_dropped_count == 2 && rx_good_count == 8,
          $sformatf("RX_DROPPED %0d and RX_GOOD %0d, expected 2 and 8", rx_dropped_count, rx_good_count));
    hold_slots = 1'b0;
    free_held();
  endtask


  // first link-up and first good frame after a return
  real up_time = 0.0, good_time = 0.0;

  always @(posedge rx_clk) begin
    if (link_up && up_time == 0.0) up_time = $realtime;
    if (frm_good && good_time == 0.0) good_time = $realtime;
  end

  // what the idle words before the first frame must show
  localparam int IDLE_ANY = 0, IDLE_RETRAINED = 1, IDLE_DOWN = 2;

  // One lane moved by by_ns or, with onto_edge, by about half a bit so that
  // its kept delay samples its transitions. The lane moves while an rx reset
  // from the register bus holds the receiver with the clock running. That
  // reset keeps the trained delays, so these cases reach the alignment
  // time-out, where a clock absence would drop the delays at once. The link
  // carries idle words for idle_words, then frames every spacing words until
  // a good frame arrives or 1 ms has passed since the release. With
  // IDLE_RETRAINED the lanes must have trained again and the link be up
  // before the first frame, and that frame must be good. With IDLE_DOWN the
  // link must not come up on the idle words.
  task automatic move_lane(input int lane, input real by_ns, input bit onto_edge, input int idle_words,
                           input int spacing, input bit expect_retrain, input bit expect_good,
                           input int idle_expect, input string what);
    int  seq, base_trainings, base_ups, f;
    real released, offset;

    wait_drained();
    link_trouble   = 1'b1;
    base_trainings = trainings;
    rx_hold        = 1'b1;
    if (onto_edge) begin
      offset = clock_skew - data_skew[lane] - rx.core.align.tap[lane] * STEP_NS;
      by_ns  = offset - BIT_NS * $floor(offset / BIT_NS);
    end
    data_skew[lane] += by_ns;
    #1500;
    released  = $realtime;
    rx_hold   = 1'b0;
    up_time   = 0.0;
    good_time = 0.0;
    base_ups  = link_ups;
    #(idle_words * 4 * BIT_NS);
    if (idle_expect == IDLE_RETRAINED)
      check(trainings > base_trainings && link_up, {what, ": retrained and up before the first frame"});
    if (idle_expect == IDLE_DOWN)
      check(link_ups == base_ups, {what, ": link not up on idle words"});
    f = 0;
    while ($realtime < released + 1_000_000.0 &&
           (expect_good ? good_time == 0.0 : trainings == base_trainings)) begin
      send_frame(f % case_frames, 1'b0, 1'b1, spacing - (WORDS + 3), seq);
      f++;
      wait_sent();
    end
    $display("%t %s: moved %0.3f ns, %0d trainings, link up %0.1f us and first good frame %0.1f us after the release",
             $realtime, what, by_ns, trainings - base_trainings, up_time == 0.0 ? -1.0 : (up_time - released) / 1000.0,
             good_time == 0.0 ? -1.0 : (good_time - released) / 1000.0);
    if (idle_expect == IDLE_RETRAINED)
      check(f == 1 && good_time != 0.0, {what, ": first frame after the release good"});
    if (expect_retrain)
      check(trainings > base_trainings, {what, ": kept delays dropped and the lanes retrained"});
    if (expect_good)
      check(good_time != 0.0 && good_time - released <= 1_000_000.0,
            {what, ": good frame within 1 ms of the release"});
    #20_000;
    wait_drained();
    link_trouble = 1'b0;
  endtask

  // ------------------------------------------------------------ lane skews at a clock return

  // With +skew_case=<name> one of these cases runs alone. The lanes train
  // from power-on on the skews above with the IDDRX2F model's sampling window
  // off. Then the clock stops for 50 us, the lanes take the case's skews, the
  // window goes on (0.394 ns, or +skew_window_ps), and the lanes train again
  // from tap 0 when the clock returns. The link must be up within 1 ms of
  // the return, with every lane inside its eye at the IDDRX2F, and then
  // carry every frame. A name ending in _dense sends frames four idle words
  // apart from the return on, one ending in _idle sends idle words until the
  // link is up and then frames with long idle stretches between them.
  import iddrx2f_window::window_ns;

  localparam real SKEW_WINDOW_NS  = 0.394;
  localparam real RETURN_LIMIT_NS = 1_000_000.0;

  string skew_case      = "";
  real   skew_window_ns = SKEW_WINDOW_NS;
  int    unknown_steps  = 0;

  always @(posedge rx.core.align.unknown) unknown_steps++;

  // The rx domain stops with the clock and holds link_up until the clock is
  // back, so the link-up after a return is a rise after it. The link is
  // steady once up for 20 us, longer than the 13.7 us alignment time-out, by
  // when a training that left a lane on its transitions has broken an idle
  // word and dropped its delays.
  localparam real STEADY_NS = 20_000.0;

  realtime first_rise = 0.0, last_rise = 0.0, returned = 0.0;

  always @(posedge link_up) begin
    if (first_rise == 0.0) first_rise = $realtime;
    last_rise = $realtime;
  end

  function automatic bit link_steady();
    return link_up && last_rise > returned && $realtime - last_rise >= STEADY_NS;
  endfunction

  // each training after the return, checked at its first link-up
  int eyes_from = -1, eyes_checked = -1;

  always @(posedge link_up)
    if (eyes_from >= 0 && trainings > eyes_from && trainings != eyes_checked) begin
      eyes_checked = trainings;
      check_eyes($sformatf("%s, training %0d after the return", skew_case, trainings - eyes_from));
    end

  // Data lanes UI/8 apart over the assumed +-1.0 ns, in lane order or with
  // each half of the lanes on every other position, at two phases against
  // the clock; all on one skew within +-25 ps; or in two clusters half a UI
  // apart. The frame lane lies inside each spread. In cluster_7_1 the lone
  // lane's eye lies where the other seven sit in their band, so no word
  // there passes as idle unless by chance.
  real case_skew [8];
  real case_clock;
  bit  case_dense;

  function automatic bit case_skews(input string name);
    string base;
    int    position [8];
    real   near [8];

    if (name.len() > 6 && name.substr(name.len() - 6, name.len() - 1) == "_dense") begin
      case_dense = 1'b1;
      base       = name.substr(0, name.len() - 7);
    end else if (name.len() > 5 && name.substr(name.len() - 5, name.len() - 1) == "_idle") begin
      case_dense = 1'b0;
      base       = name.substr(0, name.len() - 6);
    end else
      return 1'b0;

    position = '{0, 2, 4, 6, 1, 3, 5, 7};
    near     = '{0.000, 0.018, -0.012, 0.025, -0.025, 0.007, -0.019, 0.011};
    case_clock = 0.40;
    if (base == "spread")
      for (int i = 0; i < 8; i++)
        case_skew[i] = (i - 3.5) * BIT_NS / 8.0;
    else if (base == "spread_shifted") begin
      case_clock = 0.40 + BIT_NS / 16.0;
      for (int i = 0; i < 8; i++)
        case_skew[i] = (position[i] - 3.5) * BIT_NS / 8.0;
    end else if (base == "matched")
      for (int i = 0; i < 8; i++)
        case_skew[i] = case_clock - 40 * STEP_NS + near[i];
    else if (base == "cluster_5_3" || base == "cluster_6_2" || base == "cluster_4_4" || base == "cluster_7_1")
      for (int i = 0; i < 8; i++) begin
        case_skew[i] = -0.45;
        if ((base == "cluster_5_3" && (i == 3 || i == 6 || i == 7)) || (base == "cluster_6_2" && (i == 5 || i == 7))
            || (base == "cluster_4_4" && i >= 4) || (base == "cluster_7_1" && i == 2))
          case_skew[i] += BIT_NS / 2.0;
      end
    else
      return 1'b0;
    return 1'b1;
  endfunction

  // Time from a lane's transitions at the IDDRX2F to its sampling edge, within
  // one bit: half a bit is the eye centre.
  function automatic real sample_offset(input int lane, input int tap);
    real offset;
    offset = clock_skew - (lane == 8 ? 0.0 : data_skew[lane]) - tap * STEP_NS;
    return offset - BIT_NS * $floor(offset / BIT_NS);
  endfunction

  // data lanes whose transitions, with the testbench's jitter, come within
  // the window of their sampling edge at a tap
  function automatic int lanes_in_band(input int tap);
    real offset;
    int  count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      offset = sample_offset(i, tap);
      if (offset < window_ns + JITTER_NS || offset > BIT_NS - window_ns - JITTER_NS)
        count++;
    end
    return count;
  endfunction

  // A lane reads cleanly where its transitions stay more than the window
  // and the testbench's jitter from the sampling edge, so its eye is
  // UI - 2 (W + J) wide around the centre.
  task automatic check_eyes(input string when);
    int  tap;
    real error, distance, half, worst;
    real centre;

    half  = BIT_NS / 2.0 - window_ns - JITTER_NS;
    worst = 0.0;
    for (int i = 0; i < 9; i++) begin
      tap    = rx.core.align.tap[i];
      error    = sample_offset(i, tap) - BIT_NS / 2.0;
      distance = error < 0.0 ? -error : error;
      centre   = tap + error / STEP_NS;
      $display("%t %s: lane %0d tap %0d, eye taps %0.1f to %0.1f, %0.1f taps (%0.3f ns) from its centre", $realtime,
               when, i, tap, centre - half / STEP_NS, centre + half / STEP_NS, distance / STEP_NS, distance);
      check(distance <= half, $sformatf("%s: lane %0d tap %0d outside its eye, %0.3f ns from the centre, %0.3f ns at most",
                                        when, i, tap, distance, half));
      if (distance > worst) worst = distance;
    end
    $display("%t %s: worst lane %0.3f ns from its eye centre, %0.3f ns allowed", $realtime, when, worst, half);
  endtask

  // The window shown on the raw words with rx held in reset, which keeps
  // the trained taps. Lane 0 is moved so that its transitions come 0.2 ns
  // before its sampling edge, inside the window, and lane 1 so that they
  // come 0.55 ns before it, outside. On idle words lane 0 then has two random
  // bits in every nibble, and every other lane repeats its nibble.
  localparam int WORDS_SEEN = 2000;

  task automatic window_case();
    real         target;
    int          changes [9], seen [16], kinds;
    logic [3:0]  nibble, previous [9];

    rx_hold   = 1'b1;
    window_ns = skew_window_ns;
    for (int lane = 0; lane < 2; lane++) begin
      target = clock_skew - rx.core.align.tap[lane] * STEP_NS - (lane == 0 ? 0.2 : 0.55);
      data_skew[lane] = target - BIT_NS * $floor((target - data_skew[lane]) / BIT_NS + 0.5);
    end
    #2000;
    for (int i = 0; i < 9; i++) changes[i] = 0;
    for (int n = 0; n < 16; n++) seen[n] = 0;
    @(posedge rx_clk);
    for (int i = 0; i < 9; i++) previous[i] = rx.lane_raw[4*i +: 4];
    repeat (WORDS_SEEN) begin
      @(posedge rx_clk);
      for (int i = 0; i < 9; i++) begin
        nibble = rx.lane_raw[4*i +: 4];
        if (nibble != previous[i]) changes[i]++;
        if (i == 0) seen[nibble]++;
        previous[i] = nibble;
      end
    end
    kinds = 0;
    for (int n = 0; n < 16; n++)
      if (seen[n] != 0) kinds++;
    $display("%t window %0.3f ns: lane 0 (0.2 ns) changed its nibble on %0d of %0d words, %0d nibble values; lane 1 (0.55 ns) on %0d",
             $realtime, window_ns, changes[0], WORDS_SEEN, kinds, changes[1]);
    check(changes[0] >= WORDS_SEEN / 2 && changes[0] <= WORDS_SEEN * 9 / 10 && kinds == 4,
          $sformatf("lane 0 within the window reads random bits: %0d of %0d words changed (3/4 expected), %0d values (4 expected)",
                    changes[0], WORDS_SEEN, kinds));
    for (int i = 1; i < 9; i++)
      check(changes[i] == 0, $sformatf("lane %0d outside the window reads its bits cleanly: %0d of %0d words changed",
                                       i, changes[i], WORDS_SEEN));
  endtask

  task automatic finish_skew_case();
    $display("skew case %s: %0d passed, %0d failed", skew_case, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "skew case %s failed", skew_case);
    $finish;
  endtask

  task automatic run_skew_case();
    bit     known, steady;
    int     seq, base_trainings, base_unknown, base_losses, base_good, base_failed, sent;
    int     ps;
    string  bands;

    if ($value$plusargs("skew_window_ps=%d", ps))
      skew_window_ns = ps / 1000.0;
    known = case_skews(skew_case);
    if (!known && skew_case != "window") begin
      check(1'b0, {"skew case ", skew_case, " is not defined"});
      finish_skew_case();
    end

    // power-on training on the default skews, window off
    release_resets();
    wait_link("after power-on");
    #3000;
    expect_frame(0, 1'b0, 0, 20);
    expect_frame(1, 1'b0, 0, 20);
    wait_sent();
    wait_drained();

    if (skew_case == "window") begin
      window_case();
      finish_skew_case();
    end

    // clock stop, new skews and the window on
    link_trouble = 1'b1;
    link_stopped = 1'b1;
    word_queue.delete();
    #400;
    set_clock_ok(1'b0);
    rx_hold = 1'b1;
    for (int i = 0; i < 8; i++)
      data_skew[i] = case_skew[i];
    clock_skew = case_clock;
    window_ns  = skew_window_ns;
    $display("%t %s: clock %0.3f ns, data lanes %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f ns, frame lane 0, window %0.3f ns",
             $realtime, skew_case, clock_skew, data_skew[0], data_skew[1], data_skew[2], data_skew[3], data_skew[4],
             data_skew[5], data_skew[6], data_skew[7], window_ns);
    bands = "";
    for (int tap = 0; tap <= 96; tap += 8)
      bands = {bands, $sformatf(" %0d", lanes_in_band(tap))};
    $display("%t %s: data lanes in the transition band at taps 0 to 96 in steps of 8:%s", $realtime, skew_case, bands);
    #50_000;

    base_trainings = trainings;
    base_unknown   = unknown_steps;
    link_stopped   = 1'b0;
    returned       = $realtime;
    first_rise     = 0.0;
    eyes_from      = trainings;
    fork
      clock_good_later();
      for (int f = 0; !link_steady() && $realtime < returned + RETURN_LIMIT_NS + STEADY_NS; f++)
        if (case_dense) begin
          send_frame(2 + f % (case_frames - 2), 1'b0, 1'b1, 4, seq);
          while (word_queue.size() > WORDS) #10;
        end else
          #100;
    join
    steady = link_steady() && last_rise - returned <= RETURN_LIMIT_NS;
    $display("%t %s: %0d trainings, %0d unknown steps, link up first %0.1f us and for good %0.1f us after the clock's return (-1: not up)",
             $realtime, skew_case, trainings - base_trainings, unknown_steps - base_unknown,
             first_rise == 0.0 ? -1.0 : (first_rise - returned) / 1000.0,
             steady ? (last_rise - returned) / 1000.0 : -1.0);
    check(steady, $sformatf("%s: link up within 1 ms of the clock's return and steady for 20 us, %0d trainings and %0d unknown steps by %0.1f us",
                            skew_case, trainings - base_trainings, unknown_steps - base_unknown,
                            ($realtime - returned) / 1000.0));
    if (!steady)
      finish_skew_case();

    // the frames sent while the lanes trained may or may not arrive
    wait_sent();
    wait_drained();
    link_trouble   = 1'b0;
    check(link_up, $sformatf("%s: link still up when the frames start", skew_case));
    base_trainings = trainings;
    base_losses    = losses;
    base_good      = count_good;
    base_failed    = failed;
    sent           = 0;

    // Bursts of four frames four idle words apart, or frames 3 x WORDS idle
    // words apart. The frames stop at the first failed one, to spare the
    // drain time-out of the rest.
    for (int burst = 0; burst < (case_dense ? 2 : 8) && failed == base_failed; burst++) begin
      for (int f = 0; f < (case_dense ? 4 : 1); f++) begin
        expect_frame(2 + sent, 1'b0, 0, case_dense ? 4 : 3 * WORDS);
        sent++;
      end
      wait_sent();
      wait_drained();
    end
    $display("%t %s: %0d frames sent, %0d good, %0d link losses and %0d trainings meanwhile", $realtime, skew_case,
             sent, count_good - base_good, losses - base_losses, trainings - base_trainings);
    check(count_good - base_good == 8, $sformatf("%s: every frame after link-up good, %0d of %0d sent, 8 planned",
                                                 skew_case, count_good - base_good, sent));
    check(losses == base_losses && trainings == base_trainings,
          $sformatf("%s: no link loss or training while the frames were sent, %0d and %0d", skew_case,
                    losses - base_losses, trainings - base_trainings));
    finish_skew_case();
  endtask

  // ------------------------------------------------------------ sequence

  initial begin
    int seq, base_losses, base_trainings, base_ups, cf;
    real restart_time;

    if ($value$plusargs("skew_case=%s", skew_case))
      run_skew_case();

    release_resets();

    // training, with a burst of frames partway through the sweep
    wait (rx.core.align.sweep_tap >= 7'd40);
    for (int f = 0; f < 4; f++)
      send_frame(f, 1'b0, 1'b1, 4, seq);
    wait_link("after training");
    check(rx_trained, "trained after first link-up");
    check_taps("first training");
    wait_sent();
    #3000;
    wait_drained();

    // every case frame, corner cases first, in bursts of two with gaps of
    // exactly four idle words, spaced so that the reader (one word a coef
    // cycle) keeps up
    for (int f = 0; f < case_frames; f++)
      expect_frame(f, f == 5, 0, f % 2 == 0 ? 4 : 2 * WORDS);
    wait_sent();
    wait_drained();

    check_six_slots(8);

    // a bad CRC in a burst
    for (int f = 0; f < 4; f++)
      expect_frame(f + 3, f == 2, 0, 4);
    wait_sent();
    wait_drained();

    // gaps of fewer than four idle words
    short_gaps("no idle word between frames", 11, 0, 0, 0);
    short_gaps("one, two and three idle words", 15, 1, 2, 3);

    // seven clock stops mid-frame, each followed by a fresh training, then
    // all slots again
    base_losses    = link_loss_count;
    base_trainings = trainings;
    for (int stop = 0; stop < 7; stop++) begin
      stop_clock_mid_frame(stop);
      expect_frame(stop + 1, 1'b0, 0, 20);
      wait_sent();
      wait_drained();
    end
    check(trainings == base_trainings + 7,
          $sformatf("%0d trainings over seven clock stops, expected 7", trainings - base_trainings));
    check(rx_trained, "trained after clock stops");
    #2000;
    check(link_loss_count == base_losses + 7,
          $sformatf("LINK_LOSS %0d after seven stops, expected %0d", link_loss_count, base_losses + 7));
    check_six_slots(2);

    // Clock back in the middle of a burst with gaps of exactly four idle
    // words. The lanes train in the gaps, the frames before link-up may be
    // lost, and the burst goes on with four frames that must all arrive.
    wait_drained();
    link_stopped = 1'b1;
    #400;
    set_clock_ok(1'b0);
    rx_hold = 1'b1;
    #1500;
    restart_time   = $realtime;
    base_trainings = trainings;
    base_ups       = link_ups;
    link_stopped   = 1'b0;
    fork
      clock_good_later();
      for (int f = 0; link_ups == base_ups && $realtime < restart_time + 400_000.0; f++) begin
        send_frame(24 + f % 4, 1'b0, 1'b1, 4, seq);
        while (word_queue.size() > WORDS) #10;
      end
    join
    check(link_ups > base_ups, "link up in a burst");
    check(trainings > base_trainings, "retrained in a burst");
    $display("link up %0.2f us after the clock came back", ($realtime - restart_time) / 1000.0);
    for (int f = 0; f < 4; f++)
      expect_frame(28 + f, 1'b0, 0, 4);
    wait_sent();
    wait_drained();

    // rx reset in mid-frame
    base_losses = link_loss_count;
    send_frame(9, 1'b0, 1'b0, 20, seq);
    while (words_sent < frame_first_word[seq % MAX_SEQ] + 100) #1;
    rx_hold = 1'b1;
    #300;
    rx_hold = 1'b0;
    wait_link("after rx reset");
    wait_sent();
    expect_frame(10, 1'b0, 0, 20);
    wait_sent();
    wait_drained();
    check(link_loss_count == base_losses + 1, "LINK_LOSS after rx reset");
    check_six_slots(12);

    // broken frame-clock pattern and broken idle pattern
    base_losses = losses;
    wait_sent();
    #1000;
    frame_lane_broken = 1'b1;
    #30;
    frame_lane_broken = 1'b0;
    #300;
    wait_link("after frame-clock loss");
    word_queue.push_back(32'h1234_5678);
    wait_sent();
    #200;
    wait_link("after broken idle");
    check(losses == base_losses + 2, $sformatf("%0d link losses seen, expected 2", losses - base_losses));
    expect_frame(11, 1'b0, 0, 20);
    wait_sent();
    wait_drained();

    // a frame cut by the frame-clock pattern going away mid-frame
    base_losses = aborts;
    send_frame(12, 1'b0, 1'b0, 20, seq);
    while (words_sent < frame_first_word[seq % MAX_SEQ] + 60) #1;
    frame_lane_broken = 1'b1;
    #30;
    frame_lane_broken = 1'b0;
    wait_sent();
    wait_link("after frame-clock loss mid-frame");
    check(aborts == base_losses + 1, "frame aborted on frame-clock loss");
    expect_frame(13, 1'b0, 0, 20);
    wait_sent();
    wait_drained();

    // coef reset with a descriptor waiting and a frame in flight
    consumer_paused = 1'b1;
    expect_frame(14, 1'b0, 0, 20);
    expect_frame(15, 1'b0, 1, 20);
    while (words_sent < frame_first_word[(next_seq - 1) % MAX_SEQ] + 50) #1;
    coef_hold = 1'b1;
    #200;
    coef_hold = 1'b0;
    forget_descriptor(next_seq - 2);
    consumer_paused = 1'b0;
    wait_sent();
    wait_drained();
    check_six_slots(16);

    // ws reset with events waiting
    wait_drained();
    evt_stall = 1'b1;
    for (int f = 0; f < 3; f++) begin
      send_frame(17 + f, 1'b0, 1'b0, 20, seq);
      expect_descriptor(seq, 1);
    end
    wait_sent();
    #2000;
    ws_hold = 1'b1;
    #200;
    ws_hold   = 1'b0;
    evt_stall = 1'b0;
    count_good    = 0;
    count_crc     = 0;
    count_dropped = 0;
    #500;
    clear_counters();
    expect_frame(20, 1'b0, 0, 20);
    expect_frame(21, 1'b1, 0, 20);
    wait_sent();
    wait_drained();
    check(rx_good_count == 32'(count_good) && rx_crc_err_count == 32'(count_crc) &&
          rx_dropped_count == 32'(count_dropped),
          $sformatf("counters %0d %0d %0d, expected %0d %0d %0d", rx_good_count, rx_crc_err_count,
                    rx_dropped_count, count_good, count_crc, count_dropped));
    check(link_loss_count == 0, "LINK_LOSS cleared with no loss since");
    check(count_good == 1 && count_crc == 1, "events after ws reset");


    // Lane 0 moved so that its kept delay samples 1.7 bits after the frame
    // lane, two bits late and 0.3 of a bit off its eye centre. Its kept tap
    // is 1.3 ns, so a fresh training sets it about 50 taps lower and one bit
    // after the frame lane. With idle words only, the alignment must fail and
    // the lanes train again before the first frame, which is then good. The
    // lane comes back with its new delay, a bit before the frame lane.
    begin
      real late_ns;

      check(rx.core.align.tap[0] >= 48, $sformatf("lane 0 kept at tap %0d, 48 or more needed", rx.core.align.tap[0]));
      late_ns = (rx.core.align.tap[8] - rx.core.align.tap[0]) * STEP_NS + 1.7 * BIT_NS - data_skew[0];
      move_lane(0, late_ns, 1'b0, 15_000, 2344, 1'b1, 1'b1, IDLE_RETRAINED, "lane 0 two bits late on kept delays, idle");
      move_lane(0, -late_ns, 1'b0, 0, 2344, 1'b0, 1'b1, IDLE_ANY, "lane 0 back");
    end

    // a lane moved onto its transitions, with idle words and then with
    // nominal frame spacing
    move_lane(4, 0.0, 1'b1, 15_000, 2344, 1'b1, 1'b1, IDLE_ANY, "lane 4 onto its transitions, idle");
    move_lane(2, 0.0, 1'b1, 0, 2344, 1'b1, 1'b1, IDLE_ANY, "lane 2 onto its transitions, frames");

    // Lane 5 one bit later is still in the alignment window, and one bit
    // more puts it two bits after the frame lane, outside the window and the
    // skew bound. Retraining cannot bring frames back there, so the link must
    // stay down on the idle words and the kept delays be dropped, before the
    // lane returns.
    move_lane(5, BIT_NS, 1'b0, 0, 2344, 1'b0, 1'b1, IDLE_ANY, "lane 5 one bit later");
    move_lane(5, BIT_NS, 1'b0, 15_000, 2344, 1'b1, 1'b0, IDLE_DOWN, "lane 5 two bits later, idle");
    move_lane(5, -2.0 * BIT_NS, 1'b0, 0, 2344, 1'b0, 1'b1, IDLE_ANY, "lane 5 back");

    // A refitted receiver card: the clock stops for 50 us and comes back
    // with all nine lanes 0.3 ns later against it. The kept taps would still
    // read every word 0.3 ns off centre, so the lanes must train again on the
    // clock's return, onto new taps, and the first frame after it be good.
    begin
      int  kept [9];
      int  moved;

      wait_drained();
      base_trainings = trainings;
      for (int i = 0; i < 9; i++)
        kept[i] = rx.core.align.tap[i];
      link_stopped = 1'b1;
      word_queue.delete();
      #400;
      set_clock_ok(1'b0);
      rx_hold = 1'b1;
      clock_skew -= 0.3;
      #50_000;
      link_stopped = 1'b0;
      restart_time = $realtime;
      clock_good_later();
      wait_link("after the card refit");
      $display("%t card refit: link up %0.1f us after the clock came back", $realtime,
               ($realtime - restart_time) / 1000.0);
      check(trainings > base_trainings, "card refit: lanes trained again on the clock's return");
      check_taps("card refit");
      moved = 0;
      for (int i = 0; i < 9; i++)
        if (rx.core.align.tap[i] != kept[i]) moved++;
      check(moved == 9, $sformatf("card refit: %0d of 9 lanes on a new tap", moved));
      expect_frame(23, 1'b0, 0, 20);
      wait_sent();
      wait_drained();
    end

    // Every data lane on one skew with a sweep step on the common
    // transition, trained from power-on in back-to-back frames. Without the
    // unknown step the step on the edge waits for idle words that pass only
    // by chance.
    begin
      real released, up_us;
      bit  flood;

      wait_drained();
      link_trouble = 1'b1;
      for (int i = 0; i < 8; i++)
        data_skew[i] = clock_skew - 40 * STEP_NS;
      por_hold = 1'b1;
      rx_hold  = 1'b1;
      #500;
      por_hold = 1'b0;
      #2000;
      rx_hold  = 1'b0;
      released = $realtime;
      flood    = 1'b1;
      fork : matched
        while (flood) begin
          send_frame(0, 1'b0, 1'b1, 4, seq);
          wait_sent();
        end
        begin
          fork : matched_up
            wait (link_up);
            #600_000;
          join_any
          disable matched_up;
          flood = 1'b0;
        end
      join
      up_us = (link_up ? $realtime - released : -1000.0) / 1000.0;
      $display("%t matched lanes: link up %0.1f us after release", $realtime, up_us);
      check(link_up && up_us <= RETRAIN_US,
            $sformatf("matched lanes trained within %0.1f us in back-to-back frames", RETRAIN_US));
      check_taps("matched lanes");
      #20_000;
      wait_drained();
      link_trouble = 1'b0;
    end

    // alignment that keeps failing leads to retraining, here with the skews
    // of the second set
    base_trainings = trainings;
    data_stuck = 1'b1;
    #2000;
    clock_skew = late_clock_skew;
    for (int i = 0; i < 8; i++)
      data_skew[i] = late_data_skew[i];
    #33_000;
    check(!link_up, "link down while the data lanes are stuck");
    data_stuck = 1'b0;
    wait_link("after retraining");
    check(trainings > base_trainings, "retrained after alignment failed");
    check_taps("retraining");
    cf = 22;
    expect_frame(cf, 1'b0, 0, 20);
    wait_sent();
    wait_drained();

    check(unknown_outputs == 0, $sformatf("%0d cycles with an unknown control output", unknown_outputs));
    check_flags();
    $display("trainings %0d, link losses %0d (LINK_LOSS %0d), aborts %0d, descriptors %0d",
             trainings, losses, link_loss_count, aborts, descriptors);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "estimate receiver unit test failed");
    $finish;
  end

  // progress, for the log
  always @(posedge link_up)
    $display("%t link up, trained %0d", $realtime, rx_trained);
  always @(negedge link_up)
    $display("%t link down", $realtime);
  always @(rx.core.align.state)
    if ($test$plusargs("trace")) $display("%t align state %0d tap %0d", $realtime, rx.core.align.state, rx.core.align.sweep_tap);

  initial begin
    #(3_000_000 * (WORDS / 256 + 1));
    check_flags();
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
