// Reset boundaries at the pins, included in tb_top after tb_actions.svh

localparam int RX_DOMAIN     = 0;
localparam int COEF_DOMAIN   = 1;
localparam int WS_DOMAIN     = 2;
localparam int TX_DOMAIN     = 3;
localparam int ETH_RX_DOMAIN = 4;
localparam int ETH_TX_DOMAIN = 5;
localparam int REG_DOMAIN    = 6;

function automatic string boundary_domain(input int d);
  case (d)
    RX_DOMAIN:     return "rx";
    COEF_DOMAIN:   return "coef";
    WS_DOMAIN:     return "ws";
    TX_DOMAIN:     return "tx";
    ETH_RX_DOMAIN: return "eth rx";
    ETH_TX_DOMAIN: return "eth tx";
    default:       return "reg";
  endcase
endfunction

// nominal clock periods in ns, used until the clock has been seen
function automatic real nominal_period(input int d);
  case (d)
    RX_DOMAIN, TX_DOMAIN: return 20.0 / 3.0;
    COEF_DOMAIN:          return 100.0 / 9.0;
    WS_DOMAIN:            return 25.0 / 3.0;
    REG_DOMAIN:           return 20.0;
    default:              return 8.0;
  endcase
endfunction

// the estimate link's pins lag its word loop by this much
localparam real EST_PIN_NS = 5.0;

realtime reset_rise    [7];
realtime reset_fall    [7];
realtime hold_rise     [7];
realtime clock_edge    [7];
real     clock_period  [7];
int      hold_cycles   [7];
realtime write_to_rise [7];
int      taken_in_reset [7];
realtime first_taken    [7];

// Every placement moves by this many cycles of its domain, and every outcome
// check expects the opposite, to show that the checks can fail.
int boundary_shift  = 0;
bit boundary_wrong  = 1'b0;
real late_reset_ns  = 0.0;

initial begin
  for (int d = 0; d < 7; d++) begin
    reset_rise[d]     = 0.0;
    reset_fall[d]     = 0.0;
    hold_rise[d]      = 0.0;
    clock_edge[d]     = 0.0;
    clock_period[d]   = nominal_period(d);
    hold_cycles[d]    = 16;
    write_to_rise[d]  = 0.0;
    taken_in_reset[d] = 0;
    first_taken[d]    = 0.0;
  end
  for (int b = 0; b < 5; b++)
    control_write_start[b] = 0.0;
  if ($value$plusargs("boundary_shift=%d", boundary_shift))
    ;
  boundary_wrong = $test$plusargs("boundary_expect_wrong");
  if ($value$plusargs("plant_late_reset_ns=%f", late_reset_ns))
    ;
end

// A check of an outcome, expected the other way round under
// +boundary_expect_wrong.
task automatic check_outcome(input string name, input bit ok, input string detail);
  check(name, boundary_wrong ? !ok : ok, detail);
endtask

// first-cycle results, checked at the end
int    boundary_count = 0;
string boundary_label  [16];
bit    boundary_placed [16];
bit    boundary_ok     [16];
string boundary_detail [16];

function automatic void boundary_result(input string label, input bit placed, input bit ok, input string detail);
  if (boundary_count == 16)
    return;
  boundary_label[boundary_count]  = label;
  boundary_placed[boundary_count] = placed;
  boundary_ok[boundary_count]     = boundary_wrong ? !ok : ok;
  boundary_detail[boundary_count] = detail;
  boundary_count++;
endfunction

// in reset, or within the planted lag after the release
function automatic bit domain_held(input int d, input logic rst);
  return rst === 1'b1 || (late_reset_ns > 0.0 && reset_fall[d] > 0.0 && $realtime - reset_fall[d] < late_reset_ns);
endfunction

function automatic int frame_of(input int period, input int user);
  for (int f = 0; f < est_link.frames; f++)
    if (est_link.frame_period[f] == period && est_link.frame_user[f] == user)
      return f;
  return -1;
endfunction

// weight frames to be cut by a tx reset or a tx PLL loss
localparam int PLANS_MAX = 8;

int      plans = 0;
string   plan_kind [PLANS_MAX];
int      plan_word [PLANS_MAX];
int      plan_bit  [PLANS_MAX];
realtime plan_sync [PLANS_MAX];
realtime plan_stop [PLANS_MAX];
realtime plan_at   [PLANS_MAX];
int      plan_hit_word [PLANS_MAX];
int      plan_hit_bit  [PLANS_MAX];
string   plan_miss [PLANS_MAX];

function automatic int new_plan(input string kind, input int word, input int bit_slot);
  if (plans == PLANS_MAX)
    return -1;
  plan_kind[plans] = kind;
  plan_word[plans] = word;
  plan_bit[plans]  = bit_slot;
  plan_sync[plans] = 0.0;
  plan_stop[plans] = 0.0;
  plan_at[plans]   = 0.0;
  plan_miss[plans] = "";
  plan_hit_word[plans] = -1;
  plan_hit_bit[plans]  = -1;
  plans++;
  return plans - 1;
endfunction

// The watchers below read nets inside the card, which only the RTL builds
// have (TB_RTL). Yosys's netlist is flattened and renamed, and the card
// stand-in has no resets, so their first-cycle actions fail.
`ifdef TB_RTL

// ---------------------------------------------------------------- reset nets and clocks

logic [6:0] domain_clock, domain_reset_net, domain_hold;

assign domain_clock = {card.reg_clk, card.eth_tx_clk, card.eth_rx_clk, card.tx_clk, card.ws_clk, card.coef_clk,
                       card.rx_clk};
assign domain_reset_net = card.domain_rst;
assign domain_hold  = card.resets.hold;

for (genvar d = 0; d < 7; d++) begin : boundary_watch
  always @(posedge domain_clock[d]) begin
    if (clock_edge[d] > 0.0 && $realtime - clock_edge[d] > 0.99 * nominal_period(d)
        && $realtime - clock_edge[d] < 1.01 * nominal_period(d))
      clock_period[d] = $realtime - clock_edge[d];
    clock_edge[d] = $realtime;
  end

  always @(posedge domain_reset_net[d]) begin
    reset_rise[d] = $realtime;
    if (d < 6 && control_write_start[d < 5 ? d : 4] > 0.0
        && $realtime - control_write_start[d < 5 ? d : 4] < 10_000.0)
      write_to_rise[d] = $realtime - control_write_start[d < 5 ? d : 4];
  end

  always @(negedge domain_reset_net[d])
    reset_fall[d] = $realtime;

  always @(posedge domain_hold[d])
    hold_rise[d] = $realtime;

  always @(negedge domain_hold[d])
    if (hold_rise[d] > 0.0)
      hold_cycles[d] = int'(($realtime - hold_rise[d]) / 40.0);
end

// The release edge of a reset that asserted at rise: the hold in the ref
// domain ends hold_cycles later, and the bridge lets go on the third domain
// edge after that.
function automatic realtime predicted_release(input int d, input realtime rise);
  realtime hold_end, tick;

  hold_end = rise + real'(hold_cycles[d]) * 40.0;
  tick     = clock_edge[d];
  while (tick <= hold_end + 0.01)
    tick += clock_period[d];
  return tick + 2.0 * clock_period[d];
endfunction

task automatic wait_reset_rise(input int d, input realtime since, output bit seen);
  realtime start;
  start = $realtime;
  while (reset_rise[d] < since && $realtime - start < 20_000.0)
    #(2.0);
  seen = reset_rise[d] >= since;
endtask

task automatic wait_reset_fall(input int d, input realtime since, output bit seen);
  realtime start;
  start = $realtime;
  while (reset_fall[d] < since && $realtime - start < 100_000.0)
    #(2.0);
  seen = reset_fall[d] >= since;
endtask

// ---------------------------------------------------------------- transfers taken in reset

function automatic void taken(input int d);
  if (taken_in_reset[d] == 0)
    first_taken[d] = $realtime;
  taken_in_reset[d]++;
endfunction

// The estimate buffer takes a word or a frame end into registers that are
// set at one edge and read at the next, so each is checked against the
// reset as it stood at the edge before.
bit rx_held_before = 1'b0;

always @(posedge card.rx_clk) begin
  if (rx_held_before && (card.estimate_buffer.write_en === 1'b1 || card.estimate_buffer.evt_push === 1'b1))
    taken(RX_DOMAIN);
  rx_held_before = domain_held(RX_DOMAIN, card.rx_rst);
end

always @(posedge card.coef_clk)
  if (domain_held(COEF_DOMAIN, card.coef_rst) && card.desc_valid === 1'b1 && card.desc_ready === 1'b1)
    taken(COEF_DOMAIN);

always @(posedge card.ws_clk)
  if (domain_held(WS_DOMAIN, card.ws_rst)
      && ((card.scheduler.request_valid === 1'b1 && card.scheduler.request_ready === 1'b1)
          || (card.evt_valid === 1'b1 && card.evt_ready === 1'b1)
          || (card.done_valid === 1'b1 && card.done_ready === 1'b1)))
    taken(WS_DOMAIN);

always @(posedge card.eth_rx_clk)
  if (domain_held(ETH_RX_DOMAIN, card.eth_rx_rst) && card.up_valid === 1'b1 && card.up_ready === 1'b1)
    taken(ETH_RX_DOMAIN);

always @(posedge card.eth_tx_clk)
  if (domain_held(ETH_TX_DOMAIN, card.eth_tx_rst)
      && ((card.ack_valid === 1'b1 && card.ack_ready === 1'b1) || (card.rpt_valid === 1'b1 && card.rpt_ready === 1'b1)))
    taken(ETH_TX_DOMAIN);

// ---------------------------------------------------------------- weight-link pins and the tx edge clock

// The ODDRX2F outputs change only just after an edge of the tx edge clock.
// While that clock is stopped every weight-link pin must hold its level and
// never be unknown. A tx PLL loss stops the clock before the pins can clear,
// so from the loss to the first edge of the returning clock they may hold
// any level. Otherwise every pin must be low in reset, but for the clock
// pair in the first two edge-clock cycles each time the clock starts again,
// where a serializer can repeat its last clock bits. The levels are checked
// at every change and on the reference clock, since a word lasts only
// 6.7 ns. The +plant_wt_toggle plusarg flips wt_data[0] for 100 ns once the
// edge clock has been stopped for 2 us after tx first ran, to show that the
// check can fail. +plant_wt_high=<pin> sets one pin (13 wt_clk, 12
// wt_frame, 11 to 0 wt_data) for a word 100 ns after the edge clock first
// returns in a tx reset after tx first ran (+plant_wt_delay_ns=<ns> in
// place of 100 ns), and +plant_wt_early=<pin> 10 ns after such a reset
// asserts. The restart allowance on the clock pair holds
// only in a reset that a tx PLL loss began, since the mute leaves only
// zeros in the serializers otherwise.
localparam real WT_PIN_LAG_NS   = 0.5;
localparam real ECLK_GAP_NS     = 2.0;
localparam real WT_RESET_LAG_NS = 3.4;
localparam real WT_RESTART_NS   = 7.0;

logic [13:0] wt_pins;
bit          wt_flip  = 1'b0;
logic [13:0] wt_plant = '0;
bit          wt_replace = 1'b0;
logic [12:0] wt_replace_lanes = '0;
logic [13:0] wt_pins_real;

assign wt_pins_real = {wt_clk, wt_frame, wt_data[11:1], wt_data[0] ^ wt_flip} | wt_plant;
assign wt_pins      = wt_replace ? {wt_pins_real[13], wt_replace_lanes} : wt_pins_real;

int      wt_plant_pin = -1;
realtime tx_write_first   = 0.0;
realtime tx_write_latency = 0.0;
realtime tx_write_to_edge = 0.0;
realtime eclk_last    = 0.0;
realtime eclk_resumed = 0.0;
realtime tx_unlock    = 0.0;
int      wt_changes_stopped = 0;
int      wt_unknown         = 0;
int      wt_not_low         = 0;
int      wt_restart_cycles  = 0;
int      wt_restart_excess  = 0;

// stops of the edge clock after it first ran, with the pins they held
localparam int STOPS_MAX = 12;

int          eclk_stops = 0;
realtime     eclk_stop_from    [STOPS_MAX];
realtime     eclk_stop_to      [STOPS_MAX];
logic [13:0] eclk_stop_pins    [STOPS_MAX];
int          eclk_stop_changes [STOPS_MAX];
int          changes_before_stop = 0;
int          wt_clk_edges_in_reset    = 0;
int          wt_clk_edges_frame_low   = 0;
realtime     wt_clk_first_after_reset = 0.0;

always @(card.tx_eclk) begin
  if (eclk_last > 0.0 && $realtime - eclk_last > 100.0) begin
    eclk_resumed = $realtime;
    wt_clk_first_after_reset = 0.0;
    if (eclk_stops < STOPS_MAX) begin
      eclk_stop_from[eclk_stops]    = eclk_last;
      eclk_stop_to[eclk_stops]      = $realtime;
      eclk_stop_pins[eclk_stops]    = wt_pins;
      eclk_stop_changes[eclk_stops] = wt_changes_stopped - changes_before_stop;
      eclk_stops++;
    end
  end
  changes_before_stop = wt_changes_stopped;
  eclk_last = $realtime;
end

always @(negedge card.tx_lock)
  tx_unlock = $realtime;

// the pins that must be low now, tx being in reset
function automatic logic [13:0] wt_low_mask();
  if ($realtime - eclk_last > ECLK_GAP_NS && tx_unlock > 0.0 && tx_unlock > eclk_last - ECLK_GAP_NS)
    return 14'h0000;
  else if (eclk_resumed > reset_rise[TX_DOMAIN] && $realtime - eclk_resumed < WT_RESTART_NS
           && tx_unlock > 0.0 && tx_unlock > reset_rise[TX_DOMAIN] - 1_000.0)
    return 14'h1FFF;
  else
    return 14'h3FFF;
endfunction

always @(wt_pins) begin
  if ($realtime > 0.0 && $realtime - eclk_last > WT_PIN_LAG_NS) begin
    wt_changes_stopped++;
    taken(TX_DOMAIN);
  end
  if ($realtime > 0.0 && $isunknown(wt_pins)) begin
    wt_unknown++;
    taken(TX_DOMAIN);
  end
  if (domain_held(TX_DOMAIN, card.tx_rst) && $realtime - reset_rise[TX_DOMAIN] > WT_RESET_LAG_NS
      && (|(wt_pins & wt_low_mask())) !== 1'b0)
    wt_pin_not_low();
end

// The serializers act on their reset at the next edge of their clock, so
// the levels are first checked one edge-clock cycle after the reset net
// asserts, and at every change from then on.
always @(posedge card.tx_rst) begin
  wt_restart_cycles = 0;
  #(WT_RESET_LAG_NS);
  if (domain_held(TX_DOMAIN, card.tx_rst) && (|(wt_pins & wt_low_mask())) !== 1'b0)
    wt_pin_not_low();
end

task automatic wt_pin_not_low();
  wt_not_low++;
  if (wt_not_low <= 16)
    note($sformatf("%0.3f ns: weight-link pins clk %b frame %b data %03h in tx reset", $realtime, wt_pins[13],
                   wt_pins[12], wt_pins[11:0]));
  taken(TX_DOMAIN);
endtask

// At the restart in a reset after a PLL loss the clock pair may carry up to
// two cycles.
always @(posedge wt_clk)
  if (card.tx_rst === 1'b1 && eclk_resumed > reset_rise[TX_DOMAIN]) begin
    wt_restart_cycles++;
    if (wt_restart_cycles == 3) begin
      wt_restart_excess++;
      note($sformatf("%0.3f ns: a third wt_clk cycle in tx reset after the restart", $realtime));
      taken(TX_DOMAIN);
    end
  end

always @(wt_clk)
  if (eclk_stops > 0 && card.tx_rst === 1'b1) begin
    wt_clk_edges_in_reset++;
    if (wt_frame !== 1'b1)
      wt_clk_edges_frame_low++;
  end else if (eclk_stops > 0 && wt_clk_first_after_reset == 0.0)
    wt_clk_first_after_reset = $realtime;

// ---------------------------------------------------------------- the mute of each tx reset

// Each tx reset that begins while tx runs, from the reference edge that
// sets the mute. At the pins the frame and data lanes must go low from a
// word boundary, after a whole word that is idle, a sync word or the model's
// word of the frame, the forwarded clock must run on for six words with
// frame and data low, and every pin must then stay low until tx leaves
// reset. The edge clock must stop three reference cycles after the mute is
// set, and words 6 to the stop must number 8 to 10 (the stop falls in word
// 14, 15 or 16). ECLKSYNCB stops glitch-free at its own next edge, so the
// last edge-clock edge may come up to one edge-clock cycle after the third
// reference edge. A mute that a tx PLL loss began is listed but not
// checked, since that clock may stop first.
localparam int  MUTES_MAX        = 16;
localparam int  MUTE_CLOCK_WORDS = 6;
localparam real MUTE_LEAD_NS     = 120.0;
localparam real ECLK_CYCLE_NS    = 10.0 / 3.0;
localparam int  FRAME_WORDS_LINK = NUM_SUBBANDS * 32 + 3;

int          mutes = 0;
realtime     mute_set        [MUTES_MAX];
bit          mute_pll        [MUTES_MAX];
string       mute_source     [MUTES_MAX];
realtime     mute_tx_edge    [MUTES_MAX];
int          mute_hit_word   [MUTES_MAX];
int          mute_hit_bit    [MUTES_MAX];
realtime     mute_hit_sync   [MUTES_MAX];
realtime     mute_last_start [MUTES_MAX];
logic [47:0] mute_last_word  [MUTES_MAX];
bit          mute_last_ok    [MUTES_MAX];
string       mute_last_text  [MUTES_MAX];
realtime     mute_word0      [MUTES_MAX];
bit          mute_boundary   [MUTES_MAX];
int          mute_low_words  [MUTES_MAX];
int          mute_low_errors [MUTES_MAX];
int          mute_edges      [MUTES_MAX];
int          mute_pin_errors [MUTES_MAX];
realtime     mute_stop       [MUTES_MAX];
realtime     mute_release    [MUTES_MAX];
realtime     mute_plant_shift = 0.0;
string       mute_plant = "";

function automatic real word_ns();
  return 4.0 * wt_link.receiver.half_ns;
endfunction

// the mute still open, or -1
function automatic int mute_open();
  return mutes > 0 && mute_release[mutes - 1] == 0.0 ? mutes - 1 : -1;
endfunction

always @(posedge card.resets.tx_mute_ref)
  if (card.resets.tx_running === 1'b1 && mutes < MUTES_MAX) begin : mute_start
    int m, position;

    m = mutes;
    mute_set[m]        = $realtime + mute_plant_shift;
    mute_pll[m]        = tx_unlock > 0.0 && $realtime - tx_unlock < 400.0;
    if (mute_pll[m])
      mute_source[m] = "tx PLL loss";
    else if (card_reset_n !== 1'b1)
      mute_source[m] = "card reset";
    else if (control_write_start[3] > 0.0 && $realtime - control_write_start[3] < 10_000.0)
      mute_source[m] = "CONTROL reset";
    else
      mute_source[m] = "other source";
    mute_tx_edge[m]    = 0.0;
    mute_hit_word[m]   = -1;
    mute_hit_bit[m]    = -1;
    mute_hit_sync[m]   = 0.0;
    mute_last_start[m] = 0.0;
    mute_last_word[m]  = '0;
    mute_last_ok[m]    = 1'b0;
    mute_last_text[m]  = "";
    mute_word0[m]      = 0.0;
    mute_boundary[m]   = 1'b0;
    mute_low_words[m]  = 0;
    mute_low_errors[m] = 0;
    mute_edges[m]      = 0;
    mute_pin_errors[m] = 0;
    mute_stop[m]       = 0.0;
    mute_release[m]    = 0.0;
    if (wt_link.in_frame && !mute_pll[m]) begin
      position = int'($floor(($realtime - wt_link.frame_sync) / wt_link.receiver.half_ns));
      mute_hit_word[m] = position / 4;
      mute_hit_bit[m]  = position % 4;
      mute_hit_sync[m] = wt_link.frame_sync;
    end
    mutes++;

    // the first CONTROL reset of tx times the cut resets
    if (tx_write_latency == 0.0 && mute_source[m] == "CONTROL reset") begin
      tx_write_first   = control_write_start[3];
      tx_write_latency = $realtime - control_write_start[3];
      tx_write_to_edge = tx_write_latency;
    end
    @(posedge card.tx_clk);
    mute_tx_edge[m] = $realtime;
  end

// The pins taken word by word a little after each clock edge, aligned on
// the frame clock: a word starts at a rising edge with the frame lane high
// after two low bits. Through a mute the count of edges goes on.
int          pin_bit = 0;
logic [1:0]  pin_history = '0;
logic [3:0]  pin_frame   = '0;
logic [47:0] pin_data    = '0;
realtime     pin_word_start = 0.0;
bit          pin_edges_ok = 1'b0;

always @(wt_pins[13]) begin : pin_words
  realtime edge_time;
  bit      rising, frame_bit;
  int      m;

  edge_time = $realtime;
  rising    = wt_pins[13] === 1'b1;
  m         = mute_open();
  if (m >= 0 && mute_word0[m] > 0.0)
    mute_edges[m]++;
  #(0.8);
  frame_bit = wt_pins[12] === 1'b1;
  if (rising && frame_bit && pin_history == 2'b00)
    pin_bit = 0;
  if (pin_bit == 0) begin
    pin_word_start = edge_time;
    pin_edges_ok   = 1'b1;
  end
  if (rising != (pin_bit % 2 == 0))
    pin_edges_ok = 1'b0;
  pin_frame[3 - pin_bit] = frame_bit;
  for (int i = 0; i < 12; i++)
    pin_data[4*i + 3 - pin_bit] = wt_pins[i] === 1'b1;
  pin_history = {pin_history[0], frame_bit};
  if (pin_bit == 3)
    pin_word_done();
  pin_bit = (pin_bit + 1) % 4;
end

// The word before word 0 must be whole: idle, a sync word, the model's word
// of the frame in progress, or the CRC word of a frame that has just ended
// with a good CRC.
function automatic void pin_word_done();
  int m, last;
  logic [47:0] model;

  m = mute_open();
  if (m < 0 || pin_word_start < mute_set[m])
    return;
  if (mute_word0[m] == 0.0) begin
    if (pin_frame == 4'b1100 && pin_edges_ok) begin
      mute_last_start[m] = pin_word_start;
      mute_last_word[m]  = pin_data;
      return;
    end
    mute_word0[m]    = pin_word_start;
    mute_boundary[m] = pin_frame == 4'b0000 && pin_data == '0 && pin_edges_ok && mute_last_start[m] > 0.0
                       && pin_word_start - mute_last_start[m] > word_ns() - 0.5
                       && pin_word_start - mute_last_start[m] < word_ns() + 0.5;
    mute_edges[m]    = 4;
    if (pin_frame == 4'b0000 && pin_data == '0 && pin_edges_ok)
      mute_low_words[m]++;
    else
      mute_low_errors[m]++;
    last = wt_link.frame_count - 1;
    if (wt_link.in_frame && last == 0) begin
      mute_last_ok[m]   = mute_last_word[m] == WT_SYNC;
      mute_last_text[m] = "the sync word";
    end else if (wt_link.in_frame) begin
      model = wt_link.model_word(last);
      mute_last_ok[m]   = model != '0 && mute_last_word[m] == model;
      mute_last_text[m] = $sformatf("word %0d of the frame of period %0d user %0d layer %0d", last,
                                    wt_link.frame[1][47:32], wt_link.frame[1][31:27], wt_link.frame[1][26]);
      if (model == '0)
        mute_last_text[m] = {mute_last_text[m], " (no model word)"};
      else if (mute_last_word[m] != model)
        mute_last_text[m] = {mute_last_text[m], " (differs from the model)"};
    end else if (mute_last_word[m] == WT_IDLE) begin
      mute_last_ok[m]   = 1'b1;
      mute_last_text[m] = "an idle word";
    end else begin
      mute_last_ok[m]   = wt_link.frame_ended > mute_last_start[m] && wt_link.frame_ended < pin_word_start + 0.5
                          && mute_last_word[m] == wt_link.frame[FRAME_WORDS_LINK - 1] && wt_link.frame_crc_good();
      mute_last_text[m] = mute_last_ok[m] ? "the CRC word of a whole frame" : "a word neither idle nor of a frame";
    end
  end else if (pin_word_start < mute_word0[m] + real'(MUTE_CLOCK_WORDS) * word_ns() - 0.5) begin
    if (pin_frame == 4'b0000 && pin_data == '0 && pin_edges_ok)
      mute_low_words[m]++;
    else
      mute_low_errors[m]++;
  end
endfunction


// every pin low from the end of word 5 until tx leaves reset
function automatic bit mute_quiet(input int m);
  return m >= 0 && !mute_pll[m] && mute_word0[m] > 0.0
         && $realtime > mute_word0[m] + real'(MUTE_CLOCK_WORDS) * word_ns() - 0.1;
endfunction

always @(wt_pins)
  if (mute_quiet(mute_open()) && wt_pins !== '0)
    mute_pin_errors[mute_open()]++;

always @(posedge ref_clk_25)
  if (mute_quiet(mute_open()) && wt_pins !== '0)
    mute_pin_errors[mute_open()]++;

always @(negedge card.tx_rst) begin : mute_end
  int m;

  m = mute_open();
  if (m >= 0) begin
    mute_release[m] = $realtime;
    for (int j = 0; j < eclk_stops; j++)
      if (mute_stop[m] == 0.0 && eclk_stop_from[j] > mute_set[m] - mute_plant_shift)
        mute_stop[m] = eclk_stop_from[j];
  end
end

// The figures of one mute and whether they are as the interface states
function automatic bit mute_ok(input int m);
  real words_to_stop;

  words_to_stop = (mute_stop[m] - mute_word0[m]) / word_ns() - real'(MUTE_CLOCK_WORDS);
  return mute_word0[m] > 0.0 && mute_boundary[m] && mute_last_ok[m]
         && mute_low_words[m] == MUTE_CLOCK_WORDS && mute_low_errors[m] == 0
         && mute_edges[m] == 4 * MUTE_CLOCK_WORDS && mute_pin_errors[m] == 0 && mute_release[m] > 0.0
         && mute_stop[m] > mute_set[m] + MUTE_LEAD_NS - 0.1
         && mute_stop[m] <= mute_set[m] + MUTE_LEAD_NS + ECLK_CYCLE_NS + 0.1
         && words_to_stop >= 8.0 && words_to_stop < 11.0;
endfunction

function automatic string mute_text(input int m);
  string text;

  text = $sformatf("tx mute %0d (%s) set at %0.3f ns", m, mute_source[m], mute_set[m]);
  if (mute_pll[m])
    return {text, ", the sequence not checked after a PLL loss"};
  if (mute_hit_word[m] >= 0)
    text = {text, $sformatf(" in word %0d bit %0d of the frame at the pins", mute_hit_word[m], mute_hit_bit[m])};
  else
    text = {text, " between frames at the pins"};
  if (mute_word0[m] == 0.0)
    return {text, ", no muted word seen"};
  text = {text, $sformatf(": last whole word %s at %0.3f ns, word 0 at %0.3f ns (%0.2f words after the mute)",
                          mute_last_text[m], mute_last_start[m], mute_word0[m],
                          (mute_word0[m] - mute_set[m]) / word_ns())};
  if (!mute_boundary[m])
    text = {text, " not on a word boundary"};
  if (mute_hit_word[m] >= 0)
    text = {text, $sformatf(", frame word %0d", int'($floor((mute_word0[m] - mute_hit_sync[m]) / word_ns() + 0.5)))};
  text = {text, $sformatf(", %0d of %0d clock words low, %0d not low, %0d wt_clk edges from word 0 (%0d expected), %0d pin samples not low after word 5",
                          mute_low_words[m], MUTE_CLOCK_WORDS, mute_low_errors[m], mute_edges[m], 4 * MUTE_CLOCK_WORDS,
                          mute_pin_errors[m])};
  text = {text, $sformatf(", edge clock stopped %0.3f ns after the mute (%0.1f to %0.1f), %0.2f words from word 6, released %0.3f us",
                          mute_stop[m] - mute_set[m], MUTE_LEAD_NS, MUTE_LEAD_NS + ECLK_CYCLE_NS,
                          (mute_stop[m] - mute_word0[m]) / word_ns() - real'(MUTE_CLOCK_WORDS), mute_release[m] / 1000.0)};
  return text;
endfunction

// Words from each release after a stop to the first word that is not idle,
// taken bit by bit a little after each clock edge. Every word must carry
// 1100 on the frame lane from the first edge on, and the first word that is
// not idle must be the sync word of a frame taken whole, with more than
// 40 * NSB idle words before it. The mute of a later tx reset may come
// first, a word with every lane low once that reset's mute has been set.
localparam int RELEASES_MAX   = 16;
localparam int RELEASE_IDLE_MIN = 40 * NUM_SUBBANDS;

int          wt_idle_words  = -1;
int          tx_releases    = 0;
realtime     release_time   [RELEASES_MAX];
int          release_idle   [RELEASES_MAX];
int          release_clock_errors [RELEASES_MAX];
realtime     release_first  [RELEASES_MAX];
realtime     release_edge   [RELEASES_MAX];
bit          release_muted  [RELEASES_MAX];
bit          release_armed  = 1'b0;
int          release_bit    = 0;
logic [3:0]  release_frame_bits = '0;
logic [47:0] release_word   = '0;
realtime     release_word_start = 0.0;

always @(negedge card.tx_rst)
  if (eclk_stops > 0 && tx_releases < RELEASES_MAX) begin
    release_time[tx_releases]         = $realtime;
    release_idle[tx_releases]         = 0;
    release_clock_errors[tx_releases] = 0;
    release_first[tx_releases]        = 0.0;
    release_edge[tx_releases]         = 0.0;
    release_muted[tx_releases]        = 1'b0;
    tx_releases++;
    release_armed = 1'b1;
    release_bit   = 0;
  end

always @(wt_pins[13])
  if (release_armed) begin : release_words
    realtime edge_time;
    bit      rising;

    edge_time = $realtime;
    rising    = wt_pins[13] === 1'b1;
    #(0.8);
    if (release_edge[tx_releases - 1] == 0.0)
      release_edge[tx_releases - 1] = edge_time;
    if (release_bit == 0) begin
      release_word_start = edge_time;
      if (!rising)
        release_clock_errors[tx_releases - 1]++;
    end
    release_frame_bits = {release_frame_bits[2:0], wt_pins[12] === 1'b1};
    for (int i = 0; i < 12; i++)
      release_word[4*i + 3 - release_bit] = wt_pins[i] === 1'b1;
    release_bit++;
    if (release_bit == 4) begin
      release_bit = 0;
      if (release_frame_bits == 4'b0000 && release_word == '0 && mutes > 0
          && mute_set[mutes - 1] > release_time[tx_releases - 1]) begin
        release_muted[tx_releases - 1] = 1'b1;
        release_armed = 1'b0;
      end else begin
        if (release_frame_bits != 4'b1100)
          release_clock_errors[tx_releases - 1]++;
        if (release_word == WT_IDLE)
          release_idle[tx_releases - 1]++;
        else begin
          release_first[tx_releases - 1] = release_word_start;
          wt_idle_words = release_idle[tx_releases - 1];
          release_armed = 1'b0;
        end
      end
    end
  end

real wt_plant_delay = 100.0;

initial
  if ($value$plusargs("plant_wt_high=%d", wt_plant_pin) || $value$plusargs("plant_wt_early=%d", wt_plant_pin))
    forever begin
      @(posedge card.tx_rst);
      if (reset_fall[TX_DOMAIN] > 0.0) begin
        #(1.0);
        if ($test$plusargs("plant_wt_high"))
          while (eclk_resumed < reset_rise[TX_DOMAIN])
            @(card.tx_eclk);
        #($test$plusargs("plant_wt_high") ? wt_plant_delay : 10.0);
        note($sformatf("%0.3f ns: weight-link pin %0d planted high for a word", $realtime, wt_plant_pin));
        wt_plant[wt_plant_pin] = 1'b1;
        #(20.0 / 3.0);
        wt_plant = '0;
        break;
      end
    end

// +plant_mute=<kind> changes the pins as the mute and release checks see
// them: frame sets the frame lane in the first bit of each word 0, clock
// adds a clock pulse in word 8 of each mute, lead records each mute two
// reference cycles late (as with a lead of one cycle), and sync puts a sync
// word on the lanes 30 words after each tx release.
initial
  if ($value$plusargs("plant_wt_delay_ns=%f", wt_plant_delay))
    ;

initial
  if ($value$plusargs("plant_mute=%s", mute_plant)) begin
    if (mute_plant == "lead")
      mute_plant_shift = 80.0;
    if (mute_plant == "frame" || mute_plant == "clock")
      forever begin : plant_word0
        bit low_before;

        @(posedge card.resets.tx_mute_ref);
        if (card.resets.tx_running !== 1'b1)
          continue;
        low_before = 1'b0;
        forever begin
          @(posedge wt_clk);
          #(0.3);
          if (wt_frame === 1'b0 && low_before)
            break;
          low_before = wt_frame === 1'b0;
        end
        if (mute_plant == "frame") begin
          note($sformatf("%0.3f ns: frame lane planted high in bit 0 of word 0", $realtime));
          wt_plant[12] = 1'b1;
          #(1.0);
          wt_plant[12] = 1'b0;
        end else begin
          #(8.0 * word_ns());
          note($sformatf("%0.3f ns: a wt_clk pulse planted in word 8 of the mute", $realtime));
          wt_plant[13] = 1'b1;
          #(1.6);
          wt_plant[13] = 1'b0;
        end
      end
    if (mute_plant == "sync")
      forever begin : plant_sync
        @(negedge card.tx_rst);
        if (eclk_stops == 0)
          continue;
        @(posedge wt_clk);
        repeat (120)
          @(wt_clk);
        note($sformatf("%0.3f ns: a sync word planted 30 words after the tx release", $realtime));
        for (int b = 0; b < 4; b++) begin
          #(0.2);
          wt_replace = 1'b1;
          wt_replace_lanes[12] = b < 2;
          for (int i = 0; i < 12; i++)
            wt_replace_lanes[i] = WT_SYNC[4*i + 3 - b];
          @(wt_clk);
        end
        #(0.2);
        wt_replace = 1'b0;
      end
  end

initial
  if ($test$plusargs("plant_wt_toggle"))
    forever begin
      #(1_000.0);
      if (reset_fall[TX_DOMAIN] > 0.0 && $realtime - eclk_last > 2_000.0) begin
        wt_flip = 1'b1;
        #(100.0);
        wt_flip = 1'b0;
        break;
      end
    end

// Output levels in reset, sampled on the reference clock once the reset has
// been on for a whole reference cycle, since the pins follow it through
// their output registers.
logic [2:0] held_before = '0;

always @(posedge ref_clk_25) begin
  if (held_before[0] && domain_held(TX_DOMAIN, card.tx_rst) && (|(wt_pins & wt_low_mask())) !== 1'b0) begin
    wt_not_low++;
    taken(TX_DOMAIN);
  end
  if (held_before[1] && domain_held(ETH_TX_DOMAIN, card.eth_tx_rst)
      && (|{rgmii_txc, rgmii_tx_ctl, rgmii_txd}) === 1'b1)
    taken(ETH_TX_DOMAIN);
  if (held_before[2] && domain_held(REG_DOMAIN, card.reg_rst) && card.spi_miso_enable === 1'b1)
    taken(REG_DOMAIN);
  held_before = {domain_held(REG_DOMAIN, card.reg_rst), domain_held(ETH_TX_DOMAIN, card.eth_tx_rst),
                 domain_held(TX_DOMAIN, card.tx_rst)};
end

// ---------------------------------------------------------------- weight frames cut at a chosen word

// The register bus runs in step with the reference clock, so a CONTROL
// write started a whole number of reference periods after the case's first
// tx reset write sets the mute at a reference edge the same time after it.
// The PLL model's edge clock runs 200 ppm slow (its half period is rounded
// to the picosecond), so the bits are found from the clock on the pins. A
// cut reset with a bit waits for a frame where a reference edge falls in
// that bit of the chosen word or of the five after it (one edge in six
// words), and the word carries data. Without a bit it waits for an edge
// whose word 0 falls on the chosen word. Word 0 leaves the transmitter a
// fixed number of tx_clk edges after the mute edge, so it is predicted from
// the first tx_clk edge after that edge and the delay to word 0 that an
// earlier mute showed, with edges within 0.3 ns of a tx_clk edge left out.
// A tx PLL loss stops the clock at the end of the cycle it falls in, so the
// lock is taken away a quarter bit into the chosen bit.
realtime tx_clk_last   = 0.0;
real     tx_clk_period = 20.0 / 3.0;

always @(posedge card.tx_clk) begin
  if (tx_clk_last > 0.0 && $realtime - tx_clk_last > 6.0 && $realtime - tx_clk_last < 7.0)
    tx_clk_period = $realtime - tx_clk_last;
  tx_clk_last = $realtime;
end

// delay from the first tx_clk edge after the mute to word 0 at the pins,
// from the first checked mute, or 0
function automatic real mute_word0_delay();
  for (int m = 0; m < mutes; m++)
    if (!mute_pll[m] && mute_word0[m] > 0.0 && mute_tx_edge[m] > 0.0 && mute_boundary[m])
      return mute_word0[m] - mute_tx_edge[m];
  return 0.0;
endfunction

int plan_period [PLANS_MAX];
int plan_user   [PLANS_MAX];
int plan_layer  [PLANS_MAX];

task automatic cut_by_tx_reset(input int word, input int bit_slot);
  int p, first, last, position, target;
  realtime start, sync, half, base, ref_edge, fraction, write_at, tx_edge, word0;
  real delay, phase;
  bit found;

  p = new_plan("tx reset", word, bit_slot);
  if (p < 0)
    return;
  if (tx_write_latency == 0.0) begin
    plan_miss[p] = "no earlier tx reset to time the write by";
    return;
  end
  delay = mute_word0_delay();
  if (bit_slot < 0 && delay == 0.0) begin
    plan_miss[p] = "no earlier mute to predict word 0 by";
    return;
  end
  base  = tx_write_first + tx_write_to_edge;
  start = $realtime;
  while (plan_at[p] == 0.0 && $realtime - start < 400_000.0) begin
    @(wt_link.frame_begun);
    sync = wt_link.frame_sync;
    #(8.0 * wt_link.receiver.half_ns + 1.0);
    half  = wt_link.receiver.half_ns;
    first = bit_slot < 0 ? word - 4 : word;
    last  = bit_slot < 0 ? word : word + 5;
    if (last > NUM_SUBBANDS * 32 + 2)
      last = NUM_SUBBANDS * 32 + 2;
    ref_edge = base + 40.0 * $ceil((sync + real'(4 * first) * half - base) / 40.0);
    found    = 1'b0;
    target   = -1;
    position = 0;
    while (!found && ref_edge < sync + real'(4 * last + 4) * half) begin
      position = int'($floor((ref_edge - sync) / half));
      fraction = (ref_edge - sync) / half - real'(position);
      if (bit_slot >= 0) begin
        target = position / 4;
        found  = fraction > 0.06 && fraction < 0.94 && position % 4 == bit_slot
                 && wt_link.model_word(target) != '0;
      end else begin
        phase   = (ref_edge - tx_clk_last) / tx_clk_period;
        tx_edge = tx_clk_last + tx_clk_period * ($floor(phase) + 1.0);
        word0   = tx_edge + delay;
        target  = int'($floor((word0 - sync) / (4.0 * half) + 0.5));
        found   = target == word && (phase - $floor(phase)) * tx_clk_period > 0.3
                  && (1.0 - (phase - $floor(phase))) * tx_clk_period > 0.3
                  && word0 - (sync + real'(4 * word) * half) > -0.5 && word0 - (sync + real'(4 * word) * half) < 0.5
                  && wt_link.model_word(word) != '0 && wt_link.model_word(word - 1) != '0;
      end
      if (!found)
        ref_edge += 40.0;
    end
    write_at = ref_edge - tx_write_to_edge;
    if (found && write_at > $realtime + 1.0) begin
      #(write_at - $realtime);
      if (spi_busy) begin
        plan_miss[p] = "the register bus was busy at the write";
        return;
      end
      plan_sync[p]     = sync;
      plan_stop[p]     = ref_edge;
      plan_hit_word[p] = bit_slot < 0 ? word : target;
      plan_hit_bit[p]  = position % 4;
      plan_period[p]   = wt_link.frame[1][47:32];
      plan_user[p]     = wt_link.frame[1][31:27];
      plan_layer[p]    = wt_link.frame[1][26];
      plan_at[p]       = $realtime;
      tx_disruption($realtime, 5_000.0);
      tx_counts_unknown = 1'b1;
      domain_reset("tx");
    end
  end
  if (plan_at[p] == 0.0)
    plan_miss[p] = "no frame within 400 us had a reference edge there";
endtask

task automatic cut_by_tx_pll(input int word, input int bit_slot, input real loss_ns);
  int p;
  realtime start, sync, loss_at;

  p = new_plan("tx PLL loss", word, bit_slot);
  if (p < 0)
    return;
  plan_hit_word[p] = word;
  plan_hit_bit[p]  = bit_slot;
  start   = $realtime;
  loss_at = 0.0;
  while (loss_at == 0.0 && $realtime - start < 200_000.0) begin
    @(wt_link.frame_begun);
    sync = wt_link.frame_sync;
    #(8.0 * wt_link.receiver.half_ns + 1.0);
    if (wt_link.model_word(word) != '0)
      loss_at = sync + (real'(4 * word + bit_slot) + 0.25) * wt_link.receiver.half_ns;
  end
  if (loss_at <= $realtime) begin
    plan_miss[p] = loss_at == 0.0 ? "no frame within 200 us with data in that word"
                                  : "the chosen bit had passed when the frame's header was seen";
    return;
  end
  #(loss_at - $realtime);
  plan_sync[p] = sync;
  plan_at[p]   = $realtime;
  tx_disruption($realtime, loss_ns + 20_000.0);
  tx_counts_unknown = 1'b1;
  card.clocks.tx_pll.pll.force_unlock = 1'b1;
  #(loss_ns);
  card.clocks.tx_pll.pll.force_unlock = 1'b0;
  tx_relock = $realtime;
endtask

// A tx PLL loss is checked against the stop that the weight-link receiver
// saw: the frame, the word and its last clock edge, that of bit 1 after a
// loss in bit 0 or 1 and that of bit 3 after one in bit 2 or 3. A tx reset
// is checked against its mute: the word and bit at the pins when the mute
// was set, or where word 0 fell when no bit was planned, and the whole
// sequence. The cut frame must not be sent again.
task automatic report_cuts();
  int c, found, last_slot, first_muted;
  realtime moment;
  bit hit, lost;
  string name, detail;

  for (int p = 0; p < plans; p++) begin
    name = {"weight frame cut by a ", plan_kind[p], $sformatf(" in word %0d", plan_word[p])};
    if (plan_bit[p] >= 0 && plan_kind[p] == "tx reset")
      name = {name, $sformatf(" or up to five words on, mute set in bit %0d", plan_bit[p])};
    else if (plan_kind[p] == "tx reset")
      name = {name, ", its first muted word"};
    else
      name = {name, $sformatf(" bit %0d", plan_bit[p])};
    if (plan_at[p] == 0.0) begin
      check(name, 1'b0, {"not placed: ", plan_miss[p]});
      continue;
    end
    found = -1;
    if (plan_kind[p] == "tx reset") begin
      for (int m = 0; m < mutes && found < 0; m++)
        if (mute_set[m] > plan_stop[p] - 0.5 && mute_set[m] < plan_stop[p] + 0.5)
          found = m;
      if (found < 0) begin
        check(name, 1'b0, $sformatf("no mute set within 0.5 ns of %0.3f ns", plan_stop[p]));
        continue;
      end
      first_muted = int'($floor((mute_word0[found] - plan_sync[p]) / word_ns() + 0.5));
      hit  = mute_hit_sync[found] > plan_sync[p] - 0.5 && mute_hit_sync[found] < plan_sync[p] + 0.5
             && mute_ok(found) && first_muted >= 1 && first_muted < FRAME_WORDS_LINK
             && (plan_bit[p] >= 0 ? mute_hit_word[found] == plan_hit_word[p] && mute_hit_bit[found] == plan_bit[p]
                                  : first_muted == plan_word[p]);
      lost = !wt_link.sent_after(plan_period[p], plan_user[p], plan_layer[p], mute_set[found]);
      detail = $sformatf("write started at %0.3f ns, %s; frame of period %0d user %0d layer %0d cut before word %0d, model word there %012h, sent again %0d",
                         plan_at[p], mute_text(found), plan_period[p], plan_user[p], plan_layer[p], first_muted,
                         wt_link.model_word_of(plan_period[p], plan_user[p], plan_layer[p], first_muted), !lost);
      check(name, hit && lost, detail);
      continue;
    end
    moment = plan_at[p];
    for (c = 0; c < wt_link.cuts && found < 0; c++)
      if (wt_link.cut_edge[c] > moment - 4.0 && wt_link.cut_edge[c] < moment + 4.0)
        found = c;
    if (found < 0) begin
      check(name, 1'b0, $sformatf("no stop of the forwarded clock within 4 ns of %0.3f ns", moment));
      continue;
    end
    last_slot = plan_hit_bit[p] < 2 ? 1 : 3;
    hit  = wt_link.cut_word[found] == plan_hit_word[p] && wt_link.cut_slot[found] == last_slot
           && wt_link.cut_sync[found] > plan_sync[p] - 0.5 && wt_link.cut_sync[found] < plan_sync[p] + 0.5
           && wt_link.cut_known[found] && wt_link.cut_value[found] != '0;
    lost = wt_link.cut_known[found]
           && !wt_link.sent_after(wt_link.cut_period[found], wt_link.cut_user[found], wt_link.cut_layer[found],
                                  wt_link.cut_edge[found]);
    detail = $sformatf("lock taken away at %0.3f ns in word %0d bit %0d", plan_at[p], plan_hit_word[p],
                       plan_hit_bit[p]);
    detail = {detail, $sformatf(": %s, bits 1 and 0 of its nibbles %012h, frame sent again %0d",
                                wt_link.cut_text(found), wt_link.cut_value[found] & 48'h3333_3333_3333, !lost)};
    check(name, hit && lost, detail);
  end
endtask

// ---------------------------------------------------------------- estimate frames at a release

// start time of the estimate word now on the link, and the word time
realtime est_word_start = 0.0;
real     est_word_ns    = 20.0 / 3.0;

always @(est_link.word_done) begin
  if ($realtime - est_word_start < 7.0 && $realtime - est_word_start > 6.0)
    est_word_ns = $realtime - est_word_start;
  est_word_start = $realtime;
end

// Moves frame f of the stream to start at word to, with idle words where it
// was. It must not reach a word already sent or come within four idle words
// of another frame.
function automatic bit move_frame(input int f, input int to);
  int from, words;

  from  = est_link.frame_start[f];
  words = est_link.frame_words;
  if (to <= est_link.word_index || from <= est_link.word_index)
    return 1'b0;
  if (f > 0 && est_link.frame_start[f - 1] + words + MIN_IDLE_WORDS > to)
    return 1'b0;
  if (f + 1 < est_link.frames && to + words + MIN_IDLE_WORDS > est_link.frame_start[f + 1])
    return 1'b0;
  shift_frame(f, to);
  return 1'b1;
endfunction

// An rx or coef reset, with the sync word of a frame of the case on the pins
// during the first cycle of that domain after the release. The frame is
// moved once the reset has asserted, to the word that the predicted release
// puts there. Its outcome is set by the actions file and checked by the
// frame comparison.
task automatic first_cycle_frame(input int d, input int period, input int user, input int word);
  int f, target;
  bit seen, moved, placed;
  realtime start, expected_edge, sync_pin;
  string label;

  label = $sformatf("%s release, sync word of period %0d user %0d", boundary_domain(d), period, user);
  f = frame_of(period, user);
  if (f < 0) begin
    boundary_result(label, 1'b0, 1'b0, "no such frame in the case");
    return;
  end
  start = $realtime;
  reset_in_background(boundary_domain(d));
  wait_reset_rise(d, start, seen);
  if (!seen) begin
    boundary_result(label, 1'b0, 1'b0, "the reset net never asserted");
    return;
  end

  // Word k reaches the pins at est_word_start + (k - word_index) words + the
  // pin delay. The rx clock is the forwarded clock, so a word starts at an rx
  // edge, and the nearest word start is taken.
  expected_edge = predicted_release(d, reset_rise[d]) + real'(boundary_shift) * clock_period[d];
  target  = est_link.word_index
            + int'($floor((expected_edge - EST_PIN_NS - est_word_start) / est_word_ns + 0.5));
  moved = move_frame(f, target);

  if (!moved) begin
    boundary_result(label, 1'b0, 1'b0, $sformatf("cannot move the frame from word %0d to %0d",
                                                 est_link.frame_start[f], target));
    return;
  end
  while (est_link.word_index < target)
    @(est_link.word_done);
  sync_pin = $realtime + EST_PIN_NS;
  wait_reset_fall(d, start, seen);
  placed = seen && sync_pin >= reset_fall[d] - 0.01 && sync_pin < reset_fall[d] + clock_period[d] - 0.01;
  boundary_result(label, placed, 1'b1,
                  $sformatf("sync word at the pins %0.2f ns after the release edge (cycle %0.2f ns, prediction off by %0.2f ns)",
                            sync_pin - reset_fall[d], clock_period[d], expected_edge - real'(boundary_shift) * clock_period[d] - reset_fall[d]));
endtask

// ---------------------------------------------------------------- weight frames at a tx release

// The lanes' frame in progress, as the weight crossing sees it
bit      lane_in_frame = 1'b0;
int      lane_key      = -1;
realtime lane_start    = 0.0;
realtime lane_end      = 0.0;
real     tx_since_start = 0.0;
real     tx_since_end   = 0.0;
bit      tx_watch      = 1'b0;
realtime tx_open_edge  = 0.0;
int      tx_offered    = -1;
bit      tx_offered_begins = 1'b0;
int      tx_next       = -1;
bit      tx_want_next  = 1'b0;

function automatic int lane_frame_key(input int period, input int user, input int layer);
  return (period << 6) | (user << 1) | layer;
endfunction

always @(posedge card.ws_clk) begin
  if (tx_want_next && card.wt_start === 1'b1) begin
    tx_next      = lane_frame_key(card.wt_period, card.wt_user, card.wt_layer);
    tx_want_next = 1'b0;
  end
  if (tx_watch && card.wt_open === 1'b1) begin
    tx_watch          = 1'b0;
    tx_open_edge      = $realtime;
    tx_since_start    = $realtime - lane_start;
    tx_since_end      = $realtime - lane_end;
    tx_offered_begins = card.wt_start === 1'b1;
    if (card.wt_start === 1'b1)
      tx_offered = lane_frame_key(card.wt_period, card.wt_user, card.wt_layer);
    else if (lane_in_frame)
      tx_offered = lane_key;
    else
      tx_offered = -1;
    tx_want_next = !tx_offered_begins;
  end
  if (card.wt_start === 1'b1) begin
    lane_in_frame = 1'b1;
    lane_key      = lane_frame_key(card.wt_period, card.wt_user, card.wt_layer);
    lane_start    = $realtime;
  end
  if (card.wt_valid === 1'b1 && card.wt_end === 1'b1) begin
    lane_in_frame = 1'b0;
    lane_end      = $realtime;
  end
end

realtime tx_boundary_release = 0.0;
bit      tx_boundary_armed   = 1'b0;

// A tx reset whose release meets a weight frame: the crossing's first open
// cycle must find the lanes offering a frame. A frame that began before it
// is discarded, and the next whole one is sent.
task automatic first_cycle_tx();
  bit seen;
  realtime start;

  start = $realtime;
  tx_disruption(start, 5_000.0);
  tx_counts_unknown = 1'b1;
  reset_in_background("tx");
  wait_reset_rise(TX_DOMAIN, start, seen);
  while (seen && card.wt_open !== 1'b0 && $realtime - start < 20_000.0)
    @(posedge card.ws_clk);
  tx_watch = seen;
  wait_reset_fall(TX_DOMAIN, start, seen);
  tx_boundary_release = reset_fall[TX_DOMAIN];
  tx_boundary_armed   = seen;
endtask

function automatic realtime frame_seen_after(input int key, input realtime after);
  for (int f = 0; f < wt_link.log_frames; f++)
    if (wt_link.log_good[f] && wt_link.log_end[f] > after
        && lane_frame_key(wt_link.log_period[f], wt_link.log_user[f], wt_link.log_layer[f]) == key)
      return wt_link.log_end[f];
  return 0.0;
endfunction

function automatic string key_text(input int key);
  return $sformatf("period %0d user %0d layer %0d", key >> 6, (key >> 1) & 31, key & 1);
endfunction

task automatic finish_first_cycle_tx();
  bit placed, ok;
  string detail, next_text;

  if (!tx_boundary_armed)
    return;
  placed = tx_offered >= 0;
  if (!placed)
    detail = $sformatf("no frame at the crossing in its first open cycle, the last one began %0.1f ns and ended %0.1f ns before it",
                       tx_since_start, tx_since_end);
  else if (tx_offered_begins) begin
    ok     = frame_seen_after(tx_offered, tx_boundary_release) > 0.0;
    detail = $sformatf("%s begins in the first open cycle, sent %0d", key_text(tx_offered), ok);
  end else begin
    ok = frame_seen_after(tx_offered, tx_boundary_release) == 0.0 && tx_next >= 0
         && frame_seen_after(tx_next, tx_boundary_release) > 0.0;
    next_text = "none";
    if (tx_next >= 0)
      next_text = key_text(tx_next);
    detail = $sformatf("%s in progress discarded %0d, next frame %s sent %0d", key_text(tx_offered),
                       frame_seen_after(tx_offered, tx_boundary_release) == 0.0, next_text,
                       tx_next >= 0 && frame_seen_after(tx_next, tx_boundary_release) > 0.0);
  end
  boundary_result("tx release, weight frame at the crossing's first open cycle", placed, ok,
                  $sformatf("%s, crossing open %0.1f ns after the tx release", detail,
                            tx_open_edge - tx_boundary_release));
endtask

// ---------------------------------------------------------------- a held report at an eth release

realtime eth_tx_boundary_rise    = 0.0;
realtime eth_tx_boundary_release = 0.0;
realtime eth_tx_boundary_start   = 1.0e15;
bit      eth_tx_boundary_armed   = 1'b0;
realtime report_made     = 0.0;
realtime report_pushed   = 0.0;
int      report_pushed_period = -1;
realtime report_joint_open = 0.0;
bit      report_held_at_open = 1'b0;
realtime report_pushed_open  = 0.0;
bit      report_pushed_held  = 1'b0;

always @(posedge card.scheduler.report_valid)
  if (!eth_tx_boundary_armed)
    report_made = $realtime;

// The report FIFO's write side is ready again once both of its ends are out
// of reset. The first ws edge that finds it ready is the crossing's first
// open cycle.
bit eth_tx_watch = 1'b0;
bit report_ready_before = 1'b1;

always @(posedge card.ws_clk) begin
  if (card.scheduler.report_ready === 1'b1 && !report_ready_before) begin
    report_joint_open   = $realtime;
    report_held_at_open = card.scheduler.report_valid === 1'b1;
  end
  report_ready_before = card.scheduler.report_ready === 1'b1;
  if (eth_tx_watch && reset_rise[ETH_TX_DOMAIN] > eth_tx_boundary_start
      && report_joint_open > reset_rise[ETH_TX_DOMAIN]
      && card.scheduler.report_valid === 1'b1 && card.scheduler.report_ready === 1'b1) begin
    eth_tx_watch         = 1'b0;
    report_pushed        = $realtime;
    report_pushed_period = card.scheduler.report_period;
    report_pushed_open   = report_joint_open;
    report_pushed_held   = report_held_at_open;
  end
end

// An eth reset in force when the period's report is made: the report waits
// on the ws side and enters the crossing in its first open cycle, and its
// frame leaves no sooner than 12 byte times after the eth tx release.
task automatic first_cycle_eth_tx();
  realtime start, made, predicted, lead;
  bit seen;

  start = $realtime;
  while (report_made < start && $realtime - start < 2.0 * real'(PERIOD_CYCLES) * 25.0 / 3.0)
    #(50.0);
  made = report_made;
  if (made < start) begin
    boundary_result("eth tx release, report held on the ws side", 1'b0, 1'b0, "no report was made");
    return;
  end
  predicted = made + real'(PERIOD_CYCLES) * 25.0 / 3.0;
  lead = write_to_rise[ETH_TX_DOMAIN] > 0.0 ? write_to_rise[ETH_TX_DOMAIN]
                                            : real'(spi_write_words()) * 20.0 / 3.0 + 150.0;
  if (predicted - lead - 250.0 > $realtime)
    #(predicted - lead - 250.0 - $realtime);
  eth_counts_unknown = 1'b1;
  start = $realtime;
  eth_tx_boundary_start = start;
  eth_tx_watch = 1'b1;
  $display("eth tx boundary: report made at %0.3f us, next expected at %0.3f us, reset write from %0.3f us",
           made / 1000.0, predicted / 1000.0, start / 1000.0);
  reset_in_background("eth");
  wait_reset_fall(ETH_TX_DOMAIN, start, seen);
  eth_tx_boundary_rise    = reset_rise[ETH_TX_DOMAIN];
  eth_tx_boundary_release = reset_fall[ETH_TX_DOMAIN];
  eth_tx_boundary_armed   = seen;
endtask

task automatic finish_first_cycle_eth_tx();
  bit placed, ok;
  int frame;
  realtime gap;

  if (!eth_tx_boundary_armed)
    return;
  placed = report_pushed_held && report_pushed_open > eth_tx_boundary_release
           && report_pushed == report_pushed_open;
  frame = -1;
  for (int i = 0; i < phy_tx.frames; i++)
    if (frame < 0 && phy_tx.frame_start[i] > eth_tx_boundary_release && phy_tx.frame_length[i] >= 26
        && phy_tx.bytes[phy_tx.frame_offset[i] + 22] == 8'd16
        && phy_tx.period_of(phy_tx.frame_offset[i], 1'b0) == report_pushed_period)
      frame = i;
  gap = frame >= 0 ? phy_tx.frame_start[frame] - eth_tx_boundary_release : 0.0;
  ok  = frame >= 0 && gap >= 96.0;
  boundary_result("eth tx release, report held on the ws side", placed, ok,
                  $sformatf("eth reset %0.3f to %0.3f us, report made at %0.3f us, report of period %0d held %0d, entered the crossing %0.2f ns after its first open edge, left %0.1f ns after the eth tx release (0: never)",
                            eth_tx_boundary_rise / 1000.0, eth_tx_boundary_release / 1000.0, report_made / 1000.0,
                            report_pushed_period, report_pushed_held, report_pushed - report_pushed_open, gap));
endtask

`else

// A transfer that cannot be placed fails its checks.
localparam string UNWATCHED = "no reset nets in this build, the RTL builds only";

task automatic first_cycle_frame(input int d, input int period, input int user, input int word);
  boundary_result($sformatf("%s release, sync word of period %0d user %0d", boundary_domain(d), period, user),
                  1'b0, 1'b0, UNWATCHED);
endtask
task automatic first_cycle_tx();
  boundary_result("tx release, weight frame at the crossing's first open cycle", 1'b0, 1'b0, UNWATCHED);
endtask
task automatic first_cycle_eth_tx();
  boundary_result("eth tx release, report held on the ws side", 1'b0, 1'b0, UNWATCHED);
endtask
task automatic finish_first_cycle_tx();
endtask
task automatic finish_first_cycle_eth_tx();
endtask
task automatic cut_by_tx_reset(input int word, input int bit_slot);
  int p;
  p = new_plan("tx reset", word, bit_slot);
  if (p >= 0)
    plan_miss[p] = UNWATCHED;
endtask
task automatic cut_by_tx_pll(input int word, input int bit_slot, input real loss_ns);
  int p;
  p = new_plan("tx PLL loss", word, bit_slot);
  if (p >= 0)
    plan_miss[p] = UNWATCHED;
endtask
task automatic report_cuts();
  for (int p = 0; p < plans; p++)
    check({"weight frame cut by a ", plan_kind[p], $sformatf(" in word %0d", plan_word[p])}, 1'b0,
          {"not placed: ", plan_miss[p]});
endtask

`endif

// ---------------------------------------------------------------- requests at an eth or ws release

// A request in the first cycle after an eth or a ws reset, timed on the
// domain's reset net. After an eth reset the frame's first byte comes with
// the first eth rx edge after the release, and it must be answered OK. After
// a ws reset the FCS completes in the first ws cycle after the release, so
// the interface serves it. The ws release is predicted from the assertion
// and the frame sent to end there, and a try that misses the cycle is
// repeated with a newer generation.
`ifdef TB_RTL
task automatic first_cycle_request(input string domain);
  bit replied, seen, placed;
  int set, tries;
  realtime start, offset;

  find_beams();
  set = (eth_rx_bytes[request_offset[0] + 24] + 2) & 7;
  if (domain == "eth") begin
    start = $realtime;
    reset_in_background("eth");
    wait_reset_fall(ETH_RX_DOMAIN, start, seen);
    repeat (boundary_shift) @(posedge rgmii_rxc);
    upload_request(1, set, 1, 60, 0, 0, 1'b0, replied);
    offset = phy_rx.first_edge - reset_fall[ETH_RX_DOMAIN];
    placed = seen && offset > 0.0 && offset <= clock_period[ETH_RX_DOMAIN] + 0.01;
    boundary_result("eth rx release, first byte of a request", placed, replied && last_reply_matched,
                    $sformatf("first byte at the pins %0.2f ns after the release edge, answered OK %0d", offset,
                              last_reply_matched));
  end else begin
    placed = 1'b0;
    tries  = 0;
    offset = 0.0;
    while (tries < 6 && !placed) begin
      start = $realtime;
      reset_in_background("ws");
      wait_reset_rise(WS_DOMAIN, start, seen);
      request_last_edge = predicted_release(WS_DOMAIN, reset_rise[WS_DOMAIN])
                          + real'(boundary_shift + 1) * clock_period[WS_DOMAIN] - 0.05;
      upload_request(1, set, 0, 70 + tries, 0, 0, 1'b1, replied);
      offset = phy_rx.last_edge - reset_fall[WS_DOMAIN];
      placed = seen && reset_fall[WS_DOMAIN] > start && offset > 0.0
               && offset <= clock_period[WS_DOMAIN] + 0.01;
      tries++;
    end
    boundary_result("ws release, last byte of a request", placed, replied && last_reply_matched,
                    $sformatf("last byte at the pins %0.2f ns after the release edge in try %0d, answered OK %0d",
                              offset, tries, last_reply_matched));
  end
  eth_counts_unknown = 1'b1;
endtask
`else
// Without the reset nets the first cycle cannot be found, so the request
// follows the end of the reset, read from CONTROL, and only its answer is
// checked.
task automatic first_cycle_request(input string domain);
  logic [31:0] value;
  bit replied;
  int set;
  realtime start;

  find_beams();
  set = (eth_rx_bytes[request_offset[0] + 24] + 2) & 7;
  domain_reset(domain);
  start = $realtime;
  value = '1;
  while (value[12:8] != 5'h0 && $realtime - start < 20_000.0)
    spi_read(REG_CONTROL, value);
  upload_request(1, set, domain == "eth", domain == "eth" ? 60 : 70, 0, 0, 1'b0, replied);
  check({"request after the end of the ", domain, " reset answered OK"}, value[12:8] == 5'h0 && last_reply_matched,
        $sformatf("reset over %0.1f us after its write, replied %0d, OK %0d (not placed in the first cycle: %s)",
                  ($realtime - start) / 1000.0, replied, last_reply_matched, UNWATCHED));
  eth_counts_unknown = 1'b1;
endtask
`endif

// ---------------------------------------------------------------- a tx reset during an upload

// An upload with a tx reset among its writes. Only a ws or eth reset aborts
// an upload, so every request is answered OK and the commit is accepted.
task automatic upload_tx_reset();
  bit replied, spanned;
  int failures, set, generation;
  realtime start;

  find_beams();
  if (!beams_found) begin
    check("upload across a tx reset", 1'b0, "the case has no complete upload to copy");
    return;
  end
  set        = (eth_rx_bytes[request_offset[0] + 24] + 5) & 7;
  generation = 100;
  failures   = 0;
  start      = $realtime;
  upload_request(1, set, 0, generation, 0, 0, 1'b0, replied);
  failures += !last_reply_matched;
  for (int beam = 0; beam < 32; beam++) begin
    if (beam == 8) begin
      tx_disruption($realtime, 10_000.0);
      reset_in_background("tx");
    end
    upload_request(2, set, 0, generation, beam, 0, 1'b0, replied);
    failures += !last_reply_matched;
  end
  upload_request(3, set, 0, generation, 0, 0, 1'b0, replied);
  failures += !last_reply_matched;
`ifdef TB_RTL
  spanned = reset_rise[TX_DOMAIN] > start && reset_fall[TX_DOMAIN] > reset_rise[TX_DOMAIN]
            && reset_fall[TX_DOMAIN] < $realtime;
`else
  spanned = 1'b0;
`endif
  check_outcome("upload across a tx reset answered OK throughout and committed", failures == 0 && spanned,
                $sformatf("%0d of 34 requests unanswered or not OK, tx reset within the upload %0d", failures, spanned));
  tx_counts_unknown = 1'b1;
endtask

// ---------------------------------------------------------------- full retrain

realtime retrain_return   = 0.0;
realtime retrain_dropped  = 0.0;
realtime retrain_up       = 0.0;
int      retrain_period   = -1;
int      retrain_ups      = 0;

// The frame lane is held low from this word until the receiver drops its
// kept delays and loads tap 0 to train again, or for 3,000 words at most,
// which is longer than the kept delays' time-out. The return is when the
// frame lane comes back. The link is up again when the lanes are trained
// and aligned.
task automatic retrain_lanes(input int period);
  realtime start;

  retrain_period = period;
`ifdef TB_RTL
  start = $realtime;
  est_link.lane_stuck[8] = 1'b1;
  while (retrain_dropped == 0.0 && $realtime - start < 3_000.0 * 20.0 / 3.0)
    @(est_link.word_done);
  est_link.lane_stuck[8] = 1'b0;
  retrain_return = $realtime + EST_PIN_NS;
  while (retrain_dropped == 0.0 && $realtime - start < 1.0e6)
    @(est_link.word_done);
  while (!(card.rx_trained === 1'b1 && card.link_up === 1'b1) && $realtime - start < 2.0e6)
    @(est_link.word_done);
  retrain_up = card.link_up === 1'b1 ? $realtime : 0.0;
`endif
endtask

`ifdef TB_RTL
always @(negedge card.receiver.delay_loadn)
  if (retrain_period >= 0 && retrain_dropped == 0.0)
    retrain_dropped = $realtime;

always @(posedge card.link_up)
  if (retrain_period >= 0)
    retrain_ups++;
`endif

// The kept delays were dropped and the link came up again within the
// period's run of frames. Every user whose frame starts after the link is up
// again must be fresh in that period, and every user must have a fresh
// precoder within 1 ms of the return.
task automatic check_retrain();
  int first, last, fresh_missing, late, worst_user;
  realtime burst_start, burst_end, first_fresh, worst, weights;
  bit in_burst;

  if (retrain_period < 0)
    return;
  burst_start = 0.0;
  burst_end   = 0.0;
  for (int f = 0; f < est_link.frames; f++)
    if (est_link.frame_period[f] == retrain_period) begin
      if (burst_start == 0.0)
        burst_start = est_link.stream_start + real'(est_link.frame_start[f]) * 20.0 / 3.0;
      burst_end = est_link.frame_end_time[f];
    end
  in_burst = retrain_dropped > 0.0 && retrain_up > 0.0 && retrain_dropped >= burst_start && retrain_up <= burst_end;
  check_outcome("kept delays dropped and every lane trained again within a burst of frames four idle words apart", in_burst,
                $sformatf("burst %0.1f to %0.1f us, delays dropped at %0.1f us, link up again at %0.1f us (0: never)",
                          burst_start / 1000.0, burst_end / 1000.0, retrain_dropped / 1000.0, retrain_up / 1000.0));

  fresh_missing = 0;
  for (int f = 0; f < est_link.frames; f++)
    if (est_link.frame_period[f] == retrain_period && retrain_up > 0.0
        && est_link.stream_start + real'(est_link.frame_start[f]) * 20.0 / 3.0 > retrain_up) begin
      first = 0;
      for (int i = 0; i < wt_link.log_frames; i++)
        if (wt_link.log_good[i] && wt_link.log_stale[i] == 0 && wt_link.log_period[i] == retrain_period
            && wt_link.log_user[i] == est_link.frame_user[f])
          first++;
      if (first != 2) begin
        fresh_missing++;
        note($sformatf("period %0d user %0d: %0d fresh frames after the link was up again", retrain_period,
                       est_link.frame_user[f], first));
      end
    end
  for (int u = 0; u < num_users; u++) begin
    first = 0;
    last  = 0;
    for (int i = 0; i < wt_link.log_frames; i++)
      if (wt_link.log_good[i] && wt_link.log_period[i] == retrain_period && wt_link.log_user[i] == u
          && wt_link.log_layer[i] == 1) begin
        first   = wt_link.log_stale[i] ? 2 : 1;
        weights = wt_link.log_end[i];
      end
    note($sformatf("period %0d user %0d: %s, estimates ended %0.1f us%s", retrain_period, u,
                   first == 0 ? "no precoder" : first == 1 ? "fresh" : "stale",
                   est_link.frame_end_time[frame_of(retrain_period, u)] / 1000.0,
                   first == 0 ? "" : $sformatf(", weights ended %0.1f us", weights / 1000.0)));
  end
  note($sformatf("link up %0d times from the retrain on", retrain_ups));
  check_outcome("users whose frames start after the link is up again are fresh in that period", retrain_up > 0.0
                && fresh_missing == 0, $sformatf("%0d users without both fresh frames", fresh_missing));

  worst = 0.0;
  late  = 0;
  worst_user = -1;
  for (int u = 0; u < num_users; u++) begin
    first_fresh = 0.0;
    for (int i = 0; i < wt_link.log_frames; i++)
      if (first_fresh == 0.0 && wt_link.log_good[i] && wt_link.log_user[i] == u && wt_link.log_layer[i] == 1
          && wt_link.log_stale[i] == 0 && wt_link.log_end[i] > retrain_return)
        first_fresh = wt_link.log_end[i];
    if (first_fresh == 0.0 || first_fresh - retrain_return > 1.0e6)
      late++;
    else if (first_fresh - retrain_return > worst) begin
      worst      = first_fresh - retrain_return;
      worst_user = u;
    end
  end
  check_outcome("every user's first fresh precoder within 1 ms of the return", retrain_return > 0.0 && late == 0,
                $sformatf("%0d users, %0d late or without one, worst user %0d at %0.1f us", num_users, late, worst_user,
                          worst / 1000.0));
endtask

// ---------------------------------------------------------------- results

`ifdef TB_RTL
// The weight-link pins in reset and through each stop of the edge clock
function automatic string tx_pins_detail();
  string text;

  text = $sformatf("tx pins: %0d samples or changes not low in reset where they must be, %0d changes with the edge clock stopped, %0d unknown",
                   wt_not_low, wt_changes_stopped, wt_unknown);
  for (int i = 0; i < eclk_stops; i++)
    text = {text, $sformatf("; edge clock stopped %0.3f to %0.3f ns, pins held clk %b frame %b data %03h, %0d changes",
                            eclk_stop_from[i], eclk_stop_to[i], eclk_stop_pins[i][13],
                            eclk_stop_pins[i][12], eclk_stop_pins[i][11:0], eclk_stop_changes[i])};
  if (eclk_stops > 0) begin
    text = {text, $sformatf("; tx released at %0.3f us, wt_clk edges in reset after a stop %0d (%0d with wt_frame low), first wt_clk edge out of reset at %0.3f us, %0d idle words before the next sync word",
                            reset_fall[TX_DOMAIN] / 1000.0, wt_clk_edges_in_reset, wt_clk_edges_frame_low,
                            wt_clk_first_after_reset / 1000.0, wt_idle_words)};
  end
  return text;
endfunction
`endif

`ifdef TB_RTL
// The link after each tx release: the frame clock and idle words, then a
// sync word, more than 40 * NSB idle words on, that starts a frame the
// receiver takes whole and that equals the model. A release that a later
// tx reset follows before any frame is checked up to that reset: up to its
// mute, or up to the clock stop of a PLL loss.
task automatic report_releases();
  int first, bad;
  bit ok;
  string text;

  if (tx_releases == 0)
    return;
  bad = 0;
  for (int i = 0; i < tx_releases; i++) begin
    first = -1;
    for (int f = 0; f < wt_link.log_frames && first < 0; f++)
      if (release_first[i] > 0.0 && wt_link.log_sync[f] > release_first[i] - 0.5
          && wt_link.log_sync[f] < release_first[i] + 0.5)
        first = f;
    if (release_muted[i]) begin
      ok   = release_clock_errors[i] == 0;
      text = "idle up to the mute of the next tx reset";
    end else if (release_first[i] == 0.0 && i + 1 < tx_releases) begin
      ok   = release_clock_errors[i] == 0;
      text = "idle up to the next tx reset";
    end else if (first < 0) begin
      ok   = 1'b0;
      text = release_first[i] == 0.0 ? "no frame after it" : "the first word that is not idle starts no frame taken whole";
    end else begin
      ok   = release_clock_errors[i] == 0 && wt_link.log_good[first] && release_idle[i] > RELEASE_IDLE_MIN
             && (wt_link.log_equal[first] || wt_link.log_outside[first]);
      text = $sformatf("then period %0d user %0d layer %0d at %0.3f us, CRC good %0d, equal to the model %0d",
                       wt_link.log_period[first], wt_link.log_user[first], wt_link.log_layer[first],
                       release_first[i] / 1000.0, wt_link.log_good[first], wt_link.log_equal[first]);
      if (wt_link.log_outside[first])
        text = {text, " (after the case's periods)"};
    end
    if (!ok)
      bad++;
    note($sformatf("tx release at %0.3f us, first wt_clk edge %0.3f ns after it: %0d idle words (more than %0d needed before a frame), %0d words without 1100 on the frame lane or a first edge falling, %s",
                   release_time[i] / 1000.0, release_edge[i] - release_time[i], release_idle[i], RELEASE_IDLE_MIN,
                   release_clock_errors[i], text));
  end
  check("weight link after each tx release: frame clock, idle words, then a whole frame equal to the model",
        bad == 0, $sformatf("%0d releases, %0d not so", tx_releases, bad));
endtask

// The sequence of every tx reset that tx ran into, and where each mute hit
task automatic report_mutes();
  int bad, pll;

  bad = 0;
  pll = 0;
  for (int m = 0; m < mutes; m++) begin
    note(mute_text(m));
    if (mute_pll[m])
      pll++;
    else if (!mute_ok(m))
      bad++;
  end
  if (mutes == pll && control_write_start[3] == 0.0)
    return;
  check("weight link through each tx reset: frame and data low from a word boundary, six clock words, every pin low to the release, the stop 18 words after the mute",
        mutes - pll > 0 && bad == 0,
        $sformatf("%0d mutes, %0d after a tx PLL loss and not checked, %0d not as the interface states", mutes, pll,
                  bad));
endtask
`endif

task automatic report_boundaries();
  int total;

  finish_first_cycle_tx();
  finish_first_cycle_eth_tx();
  for (int i = 0; i < boundary_count; i++) begin
    check({"transfer placed in the first cycle after the ", boundary_label[i]}, boundary_placed[i],
          boundary_detail[i]);
    check({"outcome of the interface for the ", boundary_label[i]}, boundary_placed[i] && boundary_ok[i],
          boundary_detail[i]);
  end
  check_retrain();
  report_cuts();
`ifdef TB_RTL
  total = 0;
  for (int d = 0; d < 7; d++)
    total += taken_in_reset[d];
  for (int d = 0; d < 7; d++)
    if (taken_in_reset[d] > 0)
      note($sformatf("%s: first at %0.3f us", boundary_domain(d), first_taken[d] / 1000.0));
  if (taken_in_reset[TX_DOMAIN] > 0 || eclk_stops > 0)
    note(tx_pins_detail());
  report_mutes();
  report_releases();
  check("no port takes a transfer while its domain is in reset", total == 0,
        $sformatf("rx %0d, coef %0d, ws %0d, tx pins %0d, eth rx %0d, eth tx %0d, reg %0d",
                  taken_in_reset[0], taken_in_reset[1], taken_in_reset[2], taken_in_reset[3], taken_in_reset[4],
                  taken_in_reset[5], taken_in_reset[6]));
`else
  note({"reset boundaries not watched: ", UNWATCHED, ". The in-reset check, the first-cycle placements and the ",
        "reg read at the power-on release are left out"});
`endif
endtask
