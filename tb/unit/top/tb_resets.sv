`timescale 1ns / 1ps
// Reset block and clock monitor unit testbench

// A clock that can be stopped and retuned while it runs
module tb_clock #(
  parameter real HALF_NS  = 5.0,
  parameter real START_NS = 0.0
) (
  input  bit   run,
  output logic clk
);

  real half_ns = HALF_NS;

  initial begin
    clk = 1'b0;
    #(START_NS);
    forever
      if (run) begin
        #(half_ns) clk = ~clk;
      end else begin
        clk = 1'b0;
        @(posedge run);
      end
  end

endmodule

module tb_resets;

  import bfw_top_pkg::*;

  localparam int  WINDOW      = 32;
  localparam int  LOCK_CYCLES = 250;
  localparam int  POR_CYCLES  = 1024;
  localparam int  PHY_CYCLES  = 250_000;
  localparam int  STEP        = 4;
  localparam real REF_NS      = 40.0;

  // ---------------------------------------------------------------- clocks

  logic ref_clk = 1'b0;
  int   ref_cycle = 0;

  always #20.0 ref_clk = ~ref_clk;
  always @(posedge ref_clk) ref_cycle <= ref_cycle + 1;

  // A PLL's outputs stop while it is unlocked, as in the project's PLL model,
  // so a reset must reach its domain without a clock edge.
  bit core_lock = 1'b1, tx_lock = 1'b1, eth_lock = 1'b1;
  bit est_run = 1'b1, rxc_run = 1'b1;
  bit tx_run_unlocked = 1'b0;
  logic est_clk, rgmii_rxc, coef_clk, ws_clk, tx_fast, eth_tx_clk, reg_clk;

  tb_clock #(.HALF_NS(1.6667), .START_NS(0.31)) est_source  (.run(est_run),   .clk(est_clk));
  tb_clock #(.HALF_NS(4.0),    .START_NS(1.7))  rxc_source  (.run(rxc_run),   .clk(rgmii_rxc));
  tb_clock #(.HALF_NS(5.5556), .START_NS(0.9))  coef_source (.run(core_lock), .clk(coef_clk));
  tb_clock #(.HALF_NS(4.1667), .START_NS(0.9))  ws_source   (.run(core_lock), .clk(ws_clk));
  tb_clock #(.HALF_NS(1.6667), .START_NS(2.3))  tx_source   (.run(tx_lock || tx_run_unlocked), .clk(tx_fast));
  tb_clock #(.HALF_NS(4.0),    .START_NS(3.1))  eth_source  (.run(eth_lock),  .clk(eth_tx_clk));
  tb_clock #(.HALF_NS(10.0),   .START_NS(3.1))  reg_source  (.run(eth_lock),  .clk(reg_clk));

  // Edge clocks and dividers behave as ECLKSYNCB and CLKDIVF: no edges while
  // stopped, the divided clock low in reset.
  logic rx_clk = 1'b0, tx_clk = 1'b0;
  logic rx_eclk_stop, rx_div_rst, tx_eclk_stop, tx_div_rst;

  always @(posedge est_clk or posedge rx_div_rst)
    if (rx_div_rst)         rx_clk <= 1'b0;
    else if (!rx_eclk_stop) rx_clk <= ~rx_clk;

  always @(posedge tx_fast or posedge tx_div_rst)
    if (tx_div_rst)         tx_clk <= 1'b0;
    else if (!tx_eclk_stop) tx_clk <= ~tx_clk;

  // ---------------------------------------------------------------- DUT

  logic       card_reset_n = 1'b1;
  logic [6:0] domain_rst, domain_por;
  logic [4:0] reset_request = '0;
  logic       ref_rst, rx_clock_ok, lock_lost, rxc_lost, phy_reset_n, tx_mute;
  logic [3:0] clock_status;
  logic [4:0] domain_in_reset;

  bfw_resets dut (
    .ref_clk, .card_reset_n,
    .est_clk, .rgmii_rxc, .core_lock, .tx_lock, .eth_lock,
    .rx_clk, .coef_clk, .ws_clk, .tx_clk, .eth_rx_clk(rgmii_rxc), .eth_tx_clk, .reg_clk,
    .domain_rst, .domain_por,
    .reset_request,
    .ref_rst, .rx_clock_ok, .clock_status, .domain_in_reset, .lock_lost, .rxc_lost,
    .tx_eclk_stop, .tx_div_rst, .phy_reset_n, .tx_mute
  );

  // After configuration every flip-flop holds its set or reset value. The
  // bridges see their set input high from time zero without an edge, so the
  // testbench presets them once as configuration does.
  for (genvar d = 0; d < 7; d++) begin : configuration
    initial begin
      force dut.bridge[d].domain_bridge.chain = '1;
      force dut.bridge[d].por_bridge.chain = '1;
      #0.01;
      release dut.bridge[d].domain_bridge.chain;
      release dut.bridge[d].por_bridge.chain;
    end
  end

  // The estimate link's edge-clock start runs from the same rx_clock_ok.
  logic        rx_iddr_rst, rx_phy_ready;
  logic [31:0] unused_link_losses;

  est_rx_seq rx_sequence (
    .clk(ref_clk), .rst(ref_rst), .rx_clock_ok, .link_up_rx(1'b0), .link_loss_clear(1'b0),
    .eclk_stop(rx_eclk_stop), .div_rst(rx_div_rst), .iddr_rst(rx_iddr_rst),
    .phy_ready(rx_phy_ready), .link_loss_count(unused_link_losses)
  );

  // ---------------------------------------------------------------- results

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0.3f us: %s", $realtime / 1000.0, what);
    end
  endtask

  string domain_name [7] = '{"rx", "coef", "ws", "tx", "eth rx", "eth tx", "reg"};

  // ---------------------------------------------------------------- monitors

  logic [6:0] domain_clk;

  assign domain_clk = {reg_clk, eth_tx_clk, rgmii_rxc, tx_clk, ws_clk, coef_clk, rx_clk};

  // Each domain's last reset edges, and a release off its own clock edge is
  // counted as an error.
  realtime clk_rise [7];
  realtime rst_rise [7];
  realtime rst_fall [7];
  int      rst_rises [7];
  int      bridge_errors = 0;

  for (genvar d = 0; d < 7; d++) begin : watch
    initial begin
      clk_rise[d]  = -1.0;
      rst_rise[d]  = -1.0;
      rst_fall[d]  = -1.0;
      rst_rises[d] = 0;
    end

    always @(posedge domain_clk[d]) clk_rise[d] = $realtime;

    always @(posedge domain_rst[d]) begin
      rst_rise[d] = $realtime;
      rst_rises[d]++;
    end

    always @(negedge domain_rst[d]) begin
      rst_fall[d] = $realtime;
      if (clk_rise[d] != $realtime) begin
        bridge_errors++;
        $display("  %s reset released off its clock edge", domain_name[d]);
      end
    end
  end

  // Retained state is cleared by power-on reset alone, so domain_por may be
  // set only during it and for the few domain cycles of its bridge.
  bit      por_allowed = 1'b1;
  realtime por_fall = 0.0;
  int      retained_errors = 0;

  always @(negedge ref_rst) por_fall = $realtime;

  always @(posedge ref_clk)
    if (!por_allowed && !ref_rst && $realtime - por_fall > 400.0 && domain_por != '0) begin
      retained_errors++;
      if (retained_errors <= 4) $display("  domain_por %b outside power-on reset", domain_por);
    end

  // events
  int lock_lost_count = 0;
  int rxc_lost_count  = 0;

  always @(posedge ref_clk) begin
    if (lock_lost === 1'b1) lock_lost_count++;
    if (rxc_lost === 1'b1)  rxc_lost_count++;
  end

  // ---------------------------------------------------------------- helpers

  function automatic string mask_text(input logic [6:0] mask);
    string text = "";
    for (int d = 0; d < 7; d++)
      if (mask[d]) begin
        if (text != "") text = {text, ", "};
        text = {text, domain_name[d]};
      end
    if (text == "") text = "none";
    return text;
  endfunction

  task automatic ref_cycles(input int cycles);
    repeat (cycles) @(posedge ref_clk);
  endtask

  // Waits for all of mask to be in reset, or gives up after a number of ref
  // cycles, and says when that was.
  task automatic wait_held(input logic [6:0] mask, input int cycles, output realtime at);
    at = -1.0;
    for (int i = 0; i < cycles * 8 && at < 0.0; i++) begin
      #(REF_NS / 8.0);
      if ((domain_rst & mask) == mask) at = $realtime;
    end
  endtask

  task automatic wait_released(input logic [6:0] mask, input int cycles, output realtime at);
    at = -1.0;
    for (int i = 0; i < cycles && at < 0.0; i++) begin
      @(posedge ref_clk);
      if ((domain_rst & mask) == '0) at = $realtime;
    end
  endtask

  // The domains outside mask must stay out of reset meanwhile.
  int rises_before [7];

  task automatic mark_rises();
    for (int d = 0; d < 7; d++) rises_before[d] = rst_rises[d];
  endtask

  function automatic logic [6:0] domains_reset_since();
    logic [6:0] mask = '0;
    for (int d = 0; d < 7; d++) mask[d] = rst_rises[d] != rises_before[d];
    return mask;
  endfunction

  // A loss of a clock source and its return: the domains of mask go into
  // reset within hold_cycles, no others, and leave reset no sooner than
  // min_cycles and no later than max_cycles after the source is good again.
  task automatic check_outage(input string what, input logic [6:0] mask, input int hold_cycles,
                              input realtime good_at, input realtime released_at,
                              input realtime lost_at, input realtime held_at,
                              input int min_cycles, input int max_cycles);
    real held_cycles, release_cycles;
    held_cycles    = (held_at - lost_at) / REF_NS;
    release_cycles = (released_at - good_at) / REF_NS;
    $display("%s: in reset after %0.1f, out %0.1f ref cycles after the return", what,
             held_cycles, release_cycles);
    // Icarus gives an empty string for a conditional between two strings.
    if (held_at < 0.0)
      check(1'b0, $sformatf("%s: %s never in reset", what, mask_text(mask)));
    else
      check(held_cycles <= hold_cycles,
            $sformatf("%s: %s in reset %0.1f ref cycles after the loss, at most %0d", what,
                      mask_text(mask), held_cycles, hold_cycles));
    check(domains_reset_since() == mask,
          $sformatf("%s: domains reset %s, expected %s", what, mask_text(domains_reset_since()),
                    mask_text(mask)));
    check(released_at >= 0.0 && release_cycles >= min_cycles && release_cycles <= max_cycles,
          $sformatf("%s: released %0.1f ref cycles after the source is good, %0d to %0d", what,
                    release_cycles, min_cycles, max_cycles));
  endtask

  // ---------------------------------------------------------------- edge-clock starts

  // tx, after a tx reset or lock loss: the divider reset is released while
  // the edge clock is stopped, the edge clock starts one step later, and the
  // tx domain leaves reset one step after that.
  int      tx_starts = 0;
  int      tx_start_errors = 0;
  realtime tx_div_released = 0.0, tx_edge_started = 0.0;

  task automatic tx_start_error(input string what);
    tx_start_errors++;
    $display("  %0.3f us: tx start: %s", $realtime / 1000.0, what);
  endtask

  always @(negedge tx_div_rst) if (!ref_rst) begin
    tx_div_released = $realtime;
    if (tx_eclk_stop !== 1'b1 || domain_rst[DOMAIN_TX] !== 1'b1)
      tx_start_error("divider released with the edge clock running or tx out of reset");
  end

  always @(negedge tx_eclk_stop) if (!ref_rst) begin
    tx_edge_started = $realtime;
    if (tx_div_rst !== 1'b0 || domain_rst[DOMAIN_TX] !== 1'b1
        || $realtime - tx_div_released != STEP * REF_NS)
      tx_start_error($sformatf("edge clock started %0.1f ref cycles after the divider release",
                               ($realtime - tx_div_released) / REF_NS));
  end

  always @(negedge domain_rst[DOMAIN_TX])
    if (!ref_rst) begin
      tx_starts++;
      if (tx_eclk_stop !== 1'b0 || $realtime - tx_edge_started < STEP * REF_NS
          || $realtime - tx_edge_started > (STEP + 2) * REF_NS)
        tx_start_error($sformatf("tx released %0.1f ref cycles after its edge clock started",
                                 ($realtime - tx_edge_started) / REF_NS));
    end

  // tx stop order: the divider and serializer reset may rise only a whole
  // ref cycle after the edge-clock stop, because ECLKSYNCB takes STOP at a
  // later edge of its input while the CLKDIVF reset acts at once.
  int   tx_div_resets = 0;
  int   tx_order_errors = 0;
  logic tx_div_sampled = 1'bx, tx_stop_sampled = 1'bx;

  // Both are registered on the reference, so each is sampled just after the
  // edge, and the stop must already have been high at the sample before the
  // divider reset rose.
  always @(posedge ref_clk) begin
    #1;
    if (tx_div_rst === 1'b1 && tx_div_sampled === 1'b0) begin
      tx_div_resets++;
      if (tx_stop_sampled !== 1'b1) begin
        tx_order_errors++;
        $display("  %0.3f us: tx stop: divider reset with the edge-clock stop set in the same ref cycle, not one before",
                 $realtime / 1000.0);
      end
    end
    tx_div_sampled  = tx_div_rst;
    tx_stop_sampled = tx_eclk_stop;
  end

  task automatic check_tx_stop_order(input string what, input int resets_before, input int errors_before);
    check(tx_div_resets > resets_before && tx_order_errors == errors_before,
          $sformatf("%s: %0d divider resets, %0d before the edge clock had been stopped a ref cycle", what,
                    tx_div_resets - resets_before, tx_order_errors - errors_before));
  endtask

  // The same outputs drive the project's ECLKSYNCB and CLKDIVF models, and
  // every phase of their divided clock must last one edge-clock cycle or more.
  // A phase is measured only when the tx PLL model ran throughout it, since a
  // stopped PLL may leave any level.
  localparam real TX_PHASE_NS = 2.0 * 1.6667;

  logic    tx_model_eclk, tx_model_clk;
  bit      tx_source_run;
  realtime tx_source_broken = 0.0, tx_model_edge = -1.0;
  real     tx_shortest = 1.0e9;
  int      tx_phases = 0, tx_runts = 0, tx_half_runts = 0;

  ECLKSYNCB tx_model_sync (.ECLKI(tx_fast), .STOP(tx_eclk_stop), .ECLKO(tx_model_eclk));

  CLKDIVF #(.DIV("2.0")) tx_model_divider (
    .CLKI(tx_model_eclk), .RST(tx_div_rst), .ALIGNWD(1'b0), .CDIVX(tx_model_clk)
  );

  assign tx_source_run = tx_lock || tx_run_unlocked;

  // broken from a PLL stop until the edge clock next starts
  always @(negedge tx_source_run) tx_source_broken = $realtime;

  always @(negedge tx_eclk_stop)
    if (!tx_source_run) tx_source_broken = $realtime;

  always @(tx_model_clk) begin
    real phase;
    phase = $realtime - tx_model_edge;
    if (tx_model_edge > 0.0 && tx_source_broken < tx_model_edge && tx_source_run && por_fall > 0.0) begin
      tx_phases++;
      if (phase < tx_shortest) tx_shortest = phase;
      if (phase < TX_PHASE_NS - 0.05) begin
        tx_runts++;
        if (phase < TX_PHASE_NS / 2.0) tx_half_runts++;
        if (tx_runts <= 8)
          $display("  %0.3f us: tx clock %s phase of %0.3f ns from the models, %0.3f ns nominal",
                   $realtime / 1000.0, tx_model_clk ? "low" : "high", phase, TX_PHASE_NS);
      end
    end
    tx_model_edge = $realtime;
  end

  // tx stop: the mute reaches tx while its clock runs, and the edge clock
  // stops and tx enters reset only after TX_MUTED_MIN words that the
  // transmitter sees muted: six with the forwarded clock and at least eight
  // with every serializer input low. The stop comes TX_LEAD ref cycles after
  // the mute is set, and the mute is released after the edge clock starts
  // and before tx leaves reset.
  localparam int TX_LEAD      = 3;
  localparam int TX_MUTED_MIN = 15;
  localparam int TX_MUTED_MAX = 6 * TX_LEAD - 1;

  int      tx_stops = 0;
  int      tx_stop_errors = 0;
  int      tx_muted_words = 0;
  int      tx_muted_fewest = 1 << 30, tx_muted_most = 0;
  bit      tx_mute_watch = 1'b0;
  realtime tx_mute_set = 0.0;

  task automatic tx_stop_error(input string what);
    tx_stop_errors++;
    $display("  %0.3f us: tx stop: %s", $realtime / 1000.0, what);
  endtask

  always @(posedge dut.tx_mute_ref)
    if (domain_rst[DOMAIN_TX] === 1'b0 && tx_eclk_stop === 1'b0 && (tx_lock || tx_run_unlocked)) begin
      tx_mute_watch  = 1'b1;
      tx_mute_set    = $realtime;
      tx_muted_words = 0;
    end

  always @(posedge tx_clk)
    if (tx_mute_watch && tx_mute === 1'b1 && domain_rst[DOMAIN_TX] === 1'b0)
      tx_muted_words++;

  always @(posedge tx_eclk_stop)
    if (tx_mute_watch && $realtime - tx_mute_set != TX_LEAD * REF_NS)
      tx_stop_error($sformatf("edge clock stopped %0.1f ref cycles after the mute, %0d expected",
                              ($realtime - tx_mute_set) / REF_NS, TX_LEAD));

  always @(posedge domain_rst[DOMAIN_TX])
    if (tx_mute_watch) begin
      tx_mute_watch = 1'b0;
      tx_stops++;
      if (tx_muted_words < tx_muted_fewest) tx_muted_fewest = tx_muted_words;
      if (tx_muted_words > tx_muted_most)   tx_muted_most   = tx_muted_words;
      if (tx_eclk_stop !== 1'b1 || tx_div_rst !== 1'b1)
        tx_stop_error("tx entered reset with its edge clock running");
      if (tx_muted_words < TX_MUTED_MIN || tx_muted_words > TX_MUTED_MAX)
        tx_stop_error($sformatf("%0d muted words before the stop, %0d to %0d expected",
                                tx_muted_words, TX_MUTED_MIN, TX_MUTED_MAX));
    end

  always @(negedge dut.tx_mute_ref)
    if (!ref_rst && (tx_eclk_stop !== 1'b0 || domain_rst[DOMAIN_TX] !== 1'b1
                     || $realtime - tx_edge_started != STEP * REF_NS))
      tx_stop_error($sformatf("mute released %0.1f ref cycles after the edge clock started",
                              ($realtime - tx_edge_started) / REF_NS));

  // rx, from rx_clock_ok: edge clock stopped, divider and input registers
  // reset and released while it is stopped, edge clock started, four ref
  // cycles a step, 0.64 us in all.
  int      rx_starts = 0;
  int      rx_start_errors = 0;
  realtime rx_stopped = 0.0, rx_div_reset = 0.0, rx_div_released = 0.0, rx_edge_started = 0.0;

  task automatic rx_start_error(input string what);
    rx_start_errors++;
    $display("  %0.3f us: rx start: %s", $realtime / 1000.0, what);
  endtask

  always @(posedge rx_eclk_stop) if (!ref_rst) begin
    rx_stopped = $realtime;
    if (rx_div_rst !== 1'b0 || rx_iddr_rst !== 1'b1 || rx_phy_ready !== 1'b0 || !rx_clock_ok)
      rx_start_error("edge clock stopped out of order");
  end

  always @(posedge rx_div_rst) if (!ref_rst) begin
    rx_div_reset = $realtime;
    if (rx_eclk_stop !== 1'b1 || rx_iddr_rst !== 1'b1 || $realtime - rx_stopped != STEP * REF_NS)
      rx_start_error($sformatf("divider reset %0.1f ref cycles after the stop",
                               ($realtime - rx_stopped) / REF_NS));
  end

  always @(negedge rx_div_rst) if (!ref_rst) begin
    rx_div_released = $realtime;
    if (rx_eclk_stop !== 1'b1 || rx_iddr_rst !== 1'b0 || $realtime - rx_div_reset != STEP * REF_NS)
      rx_start_error($sformatf("divider released %0.1f ref cycles after its reset",
                               ($realtime - rx_div_reset) / REF_NS));
  end

  always @(negedge rx_eclk_stop) if (!ref_rst) begin
    rx_edge_started = $realtime;
    if (rx_clock_ok && $realtime - rx_div_released != STEP * REF_NS)
      rx_start_error($sformatf("edge clock started %0.1f ref cycles after the release",
                               ($realtime - rx_div_released) / REF_NS));
  end

  always @(posedge rx_phy_ready) if (!ref_rst) begin
    rx_starts++;
    if ($realtime - rx_stopped != 4 * STEP * REF_NS || domain_rst[DOMAIN_RX] !== 1'b0)
      rx_start_error($sformatf("receiver runs %0.2f us after the stop, rx domain reset %b",
                               ($realtime - rx_stopped) / 1000.0, domain_rst[DOMAIN_RX]));
  end

  task automatic check_starts(input string what, input int rx_before, input int rx_expected,
                              input int tx_before, input int tx_expected);
    ref_cycles(30);
    check(rx_starts - rx_before == rx_expected && tx_starts - tx_before == tx_expected,
          $sformatf("%s: %0d rx and %0d tx edge-clock starts, %0d and %0d expected", what,
                    rx_starts - rx_before, tx_starts - tx_before, rx_expected, tx_expected));
  endtask

  // ---------------------------------------------------------------- clock monitors

  // The watched clock stops or changes frequency at a random point of a
  // window, and comes back after outage_ns.
  task automatic clock_fault(input string what, input bit est, input real half_ns,
                             input real outage_ns, input logic [6:0] mask, input int min_cycles);
    realtime lost_at, held_at, good_at, released_at;
    real     nominal_half;
    int      rx_before, tx_before;
    rx_before = rx_starts;
    tx_before = tx_starts;
    mark_rises();
    ref_cycles($urandom_range(0, WINDOW - 1));
    #($urandom_range(0, 39));
    nominal_half = est ? est_source.half_ns : rxc_source.half_ns;
    lost_at = $realtime;
    if (half_ns == 0.0) begin
      if (est) est_run = 1'b0;
      else     rxc_run = 1'b0;
    end else begin
      if (est) est_source.half_ns = half_ns;
      else     rxc_source.half_ns = half_ns;
    end
    wait_held(mask, 3 * WINDOW, held_at);
    #(outage_ns - ($realtime - lost_at));
    good_at = $realtime;
    if (est) begin
      est_run = 1'b1;
      est_source.half_ns = nominal_half;
    end else begin
      rxc_run = 1'b1;
      rxc_source.half_ns = nominal_half;
    end
    wait_released(mask, 12 * WINDOW, released_at);
    check_outage(what, mask, 2 * WINDOW + 4, good_at, released_at, lost_at, held_at,
                 min_cycles, 9 * WINDOW + 4);
    check_starts(what, rx_before, est ? 1 : 0, tx_before, 0);
  endtask

  // A frequency inside half to one and a half times nominal never counts as
  // a loss.
  task automatic clock_offset(input string what, input bit est, input real half_ns);
    real nominal_half;
    mark_rises();
    nominal_half = est ? est_source.half_ns : rxc_source.half_ns;
    if (est) est_source.half_ns = half_ns;
    else     rxc_source.half_ns = half_ns;
    ref_cycles(20 * WINDOW);
    if (est) est_source.half_ns = nominal_half;
    else     rxc_source.half_ns = nominal_half;
    check(domains_reset_since() == '0 && rx_clock_ok && clock_status[0],
          $sformatf("%s: no domain reset, clocks reported present (%s reset)", what,
                    mask_text(domains_reset_since())));
  endtask

  // ---------------------------------------------------------------- PLL locks

  task automatic lock_loss(input string what, input int pll, input real outage_ns,
                           input logic [6:0] mask);
    realtime lost_at, held_at, good_at, released_at;
    int      events_before, rx_before, tx_before, resets_before, order_before;
    rx_before = rx_starts;
    tx_before = tx_starts;
    resets_before = tx_div_resets;
    order_before  = tx_order_errors;
    mark_rises();
    events_before = lock_lost_count;
    #($urandom_range(0, 39));
    lost_at = $realtime;
    case (pll)
      0:       core_lock = 1'b0;
      1:       tx_lock = 1'b0;
      default: eth_lock = 1'b0;
    endcase
    wait_held(mask, pll == 1 ? 8 + TX_LEAD : 8, held_at);
    ref_cycles(4);
    check(clock_status[pll + 1] === 1'b0 && clock_status[3:1] == ~(3'b001 << pll),
          $sformatf("%s: lock status %b", what, clock_status[3:1]));
    check(domain_in_reset == {mask[DOMAIN_ETH_RX] | mask[DOMAIN_ETH_TX], mask[DOMAIN_TX],
                              mask[DOMAIN_WS], mask[DOMAIN_COEF], mask[DOMAIN_RX]},
          $sformatf("%s: domains in reset status %b", what, domain_in_reset));
    #(outage_ns - ($realtime - lost_at));
    good_at = $realtime;
    case (pll)
      0:       core_lock = 1'b1;
      1:       tx_lock = 1'b1;
      default: eth_lock = 1'b1;
    endcase
    wait_released(mask, LOCK_CYCLES + 40, released_at);
    check(lock_lost_count == events_before + 1,
          $sformatf("%s: %0d lock-lost events", what, lock_lost_count - events_before));
    check_starts(what, rx_before, 0, tx_before, pll == 1 ? 1 : 0);
    if (pll == 1)
      check_tx_stop_order(what, resets_before, order_before);
    // tx enters reset only after its stop lead
    check_outage(what, mask, pll == 1 ? 6 + TX_LEAD : 5, good_at, released_at, lost_at, held_at, LOCK_CYCLES,
                 pll == 1 ? LOCK_CYCLES + 3 * STEP + 8 : LOCK_CYCLES + 6);
  endtask

  // ---------------------------------------------------------------- register requests

  task automatic request(input int index, input logic [6:0] mask, input int status_bit);
    int      cycles, resets_before, order_before;
    realtime asked;
    string   what;
    what = $sformatf("reset request %0d", index);
    resets_before = tx_div_resets;
    order_before  = tx_order_errors;
    mark_rises();
    @(posedge reg_clk);
    reset_request[index] <= 1'b1;
    @(posedge reg_clk);
    reset_request[index] <= 1'b0;
    asked = $realtime;
    while (domain_in_reset[status_bit] !== 1'b1 && $realtime - asked < 1000.0) @(posedge ref_clk);
    cycles = 0;
    while (domain_in_reset[status_bit] === 1'b1 && cycles < 1000) begin
      @(posedge ref_clk);
      cycles++;
    end
    ref_cycles(10);
    if (index == REQUEST_TX)
      check_tx_stop_order(what, resets_before, order_before);
    if (index == REQUEST_TX)
      check(cycles >= 16 + 3 * STEP - TX_LEAD && cycles <= 16 + 3 * STEP - TX_LEAD + 2,
            $sformatf("%s: tx held %0d ref cycles, the 16 of the request less the stop lead, and the edge-clock start",
                      what, cycles));
    else
      check(cycles == 16, $sformatf("%s: domain reported in reset %0d ref cycles, 16 expected",
                                    what, cycles));
    for (int d = 0; d < 7; d++)
      if (mask[d])
        check(rst_fall[d] - rst_rise[d] >= 640.0,
              $sformatf("%s: %s held %0.0f ns, at least 640 ns", what, domain_name[d],
                        rst_fall[d] - rst_rise[d]));
    check(domains_reset_since() == mask,
          $sformatf("%s: domains reset %s, expected %s", what, mask_text(domains_reset_since()),
                    mask_text(mask)));
  endtask

  // ---------------------------------------------------------------- sequence

  initial begin
    realtime released_at, low_at, high_at;
    int      por_cycles, card_resets_before, card_order_before;
    bit      ok;

    // power-on reset from the end of configuration
    #1;
    check(ref_rst === 1'b1 && domain_rst === '1 && domain_por === '1,
          "power-on reset holds every domain from configuration on");
    ref_cycles(2);
    check(domain_in_reset === 5'h1F && phy_reset_n === 1'b0 && domain_rst === '1,
          "every domain and the PHY held once the reference runs");
    @(negedge ref_rst);
    por_cycles = ref_cycle;
    check(por_cycles >= POR_CYCLES && por_cycles <= POR_CYCLES + 4,
          $sformatf("power-on reset ends %0d ref cycles after the reference starts, %0d expected",
                    por_cycles, POR_CYCLES));
    check(domain_rst == '1 && phy_reset_n === 1'b0,
          "domains and PHY still held as power-on reset ends");
    ref_cycles(4);
    check(domain_por == 7'b000_1000,
          $sformatf("retained-state resets released after power-on reset, tx once its clock starts, %b",
                    domain_por));
    wait_released('1, 12 * WINDOW, released_at);
    check(released_at >= 0.0 && released_at - por_fall >= LOCK_CYCLES * REF_NS,
          $sformatf("every domain released %0.2f us after power-on reset, once locks and clocks are good",
                    (released_at - por_fall) / 1000.0));
    check(rst_fall[DOMAIN_RX] - por_fall >= WINDOW * 8 * REF_NS
          && rst_fall[DOMAIN_ETH_RX] - por_fall >= WINDOW * 8 * REF_NS,
          "rx and eth rx wait for eight good monitor windows after power-on reset");
    ref_cycles(2);
    check(clock_status == 4'hF && rx_clock_ok && domain_in_reset == '0,
          $sformatf("clock status %b, rx clock ok %b, in reset %b", clock_status, rx_clock_ok,
                    domain_in_reset));
    por_allowed = 1'b0;
    ref_cycles(50);

    // card_reset_n: three low cycles are ignored, four are a power-on reset
    mark_rises();
    @(posedge ref_clk);
    #7;
    card_reset_n = 1'b0;
    #115;
    card_reset_n = 1'b1;
    ref_cycles(20);
    check(ref_rst === 1'b0 && domains_reset_since() == '0,
          "card_reset_n low for under three ref cycles is ignored");
    @(posedge ref_clk);
    #7;
    por_allowed = 1'b1;
    card_resets_before = tx_div_resets;
    card_order_before  = tx_order_errors;
    low_at = $realtime;
    card_reset_n = 1'b0;
    #165;
    high_at = $realtime;
    card_reset_n = 1'b1;
    ref_cycles(6 + TX_LEAD + 2);
    check(ref_rst === 1'b1 && domain_por == '1 && domain_rst == '1 && phy_reset_n === 1'b0,
          "card_reset_n low for 160 ns is a power-on reset of every domain and the PHY");
    @(negedge ref_rst);
    check(($realtime - high_at) / REF_NS >= POR_CYCLES && ($realtime - high_at) / REF_NS <= POR_CYCLES + 4,
          $sformatf("power-on reset ends %0.1f ref cycles after card_reset_n rises", ($realtime - high_at) / REF_NS));
    wait_released('1, 12 * WINDOW, released_at);
    check(released_at >= 0.0, "every domain released after the card reset");
    check_tx_stop_order("card reset", card_resets_before, card_order_before);
    por_allowed = 1'b0;
    check_starts("power-on reset", 0, 2, 0, 2);
    ref_cycles(50);

    // PLL lock losses
    lock_loss("core PLL unlocked", 0, 2000.0, 7'b000_0110);
    lock_loss("tx PLL unlocked", 1, 2000.0, 7'b000_1000);
    tx_run_unlocked = 1'b1;
    lock_loss("tx PLL unlocked, its clock running", 1, 2000.0, 7'b000_1000);
    tx_run_unlocked = 1'b0;
    lock_loss("Ethernet PLL unlocked", 2, 2000.0, 7'b110_0000);

    // A lock that is not steady for 10 us keeps its domains in reset.
    mark_rises();
    core_lock = 1'b0;
    #1000;
    core_lock = 1'b1;
    #5000;
    core_lock = 1'b0;
    #500;
    check(domain_rst[DOMAIN_COEF] && domain_rst[DOMAIN_WS],
          "core domains held through a lock of 5 us");
    high_at = $realtime;
    core_lock = 1'b1;
    wait_released(7'b000_0110, LOCK_CYCLES + 40, released_at);
    check(released_at >= 0.0 && (released_at - high_at) / REF_NS >= LOCK_CYCLES,
          $sformatf("core domains released %0.2f us after the last lock", (released_at - high_at) / 1000.0));
    check(domains_reset_since() == 7'b000_0110, "only coef and ws reset by the core PLL");

    // Estimate clock monitor. A window is good with at least half its edges,
    // so the first of the eight may be partial: 128 edges of 100 MHz and 384
    // of 300 MHz make a good window from a quarter of it at 300 MHz.
    clock_fault("estimate clock stopped", 1, 0.0, 5000.0, 7'b000_0001, WINDOW * 15 / 2);
    clock_fault("estimate clock at 100 MHz", 1, 5.0, 5000.0, 7'b000_0001, WINDOW * 29 / 4);
    clock_offset("estimate clock 20% fast", 1, 1.3889);
    clock_offset("estimate clock 20% slow", 1, 2.0833);

    // A return of 5 us is not enough.
    begin : short_return
      int rx_before;
      rx_before = rx_starts;
      mark_rises();
      est_run = 1'b0;
      #3000;
      est_run = 1'b1;
      #5000;
      est_run = 1'b0;
      #3000;
      check(domain_rst[DOMAIN_RX] && !rx_clock_ok && rst_rises[DOMAIN_RX] == rises_before[DOMAIN_RX] + 1,
            "rx held through a return of 5 us");
      high_at = $realtime;
      est_run = 1'b1;
      wait_released(7'b000_0001, 12 * WINDOW, released_at);
      check(released_at >= 0.0 && (released_at - high_at) / REF_NS >= WINDOW * 15 / 2,
            "rx released only after the last return");
      check_starts("estimate clock back for 5 us", rx_before, 1, tx_starts, 0);
    end

    // RGMII receive clock monitor
    begin : rxc_stop
      int events_before;
      events_before = rxc_lost_count;
      fork
        clock_fault("RGMII receive clock stopped", 0, 0.0, 5000.0, 7'b001_0000, WINDOW * 15 / 2);
        begin
          wait (clock_status[0] === 1'b0);
          ref_cycles(3);
          check(rx_clock_ok && domain_in_reset == 5'b10000,
                "RGMII clock reported absent and eth in reset");
        end
      join
      check(rxc_lost_count == events_before + 1,
            $sformatf("%0d RGMII clock lost events", rxc_lost_count - events_before));
    end
    clock_fault("RGMII receive clock at 250 MHz", 0, 2.0, 5000.0, 7'b001_0000, WINDOW * 15 / 2);
    clock_offset("RGMII receive clock 20% slow", 0, 5.0);
    clock_offset("RGMII receive clock 20% fast", 0, 3.3333);

    // Register bus requests. An rx reset keeps the edge clock running, and a
    // tx reset restarts it.
    begin : requests
      int rx_before, tx_before;
      rx_before = rx_starts;
      tx_before = tx_starts;
      request(REQUEST_RX, 7'b000_0001, 0);
      request(REQUEST_COEF, 7'b000_0010, 1);
      request(REQUEST_WS, 7'b000_0100, 2);
      check_starts("rx, coef and ws reset requests", rx_before, 0, tx_before, 0);
      request(REQUEST_TX, 7'b000_1000, 3);
      check_starts("tx reset request", rx_before, 0, tx_before, 1);
      request(REQUEST_ETH, 7'b011_0000, 4);
    end

    check(bridge_errors == 0, $sformatf("%0d resets released off their domain's clock edge", bridge_errors));
    check(rx_start_errors == 0 && rx_starts > 0,
          $sformatf("%0d rx edge-clock starts, %0d out of order", rx_starts, rx_start_errors));
    $display("tx stops with the clock running: %0d, %0d to %0d muted words before the stop", tx_stops,
             tx_muted_fewest, tx_muted_most);
    check(tx_stop_errors == 0 && tx_stops == 3,
          $sformatf("%0d tx stops with the clock running, 3 expected, %0d out of order, %0d to %0d muted words",
                    tx_stops, tx_stop_errors, tx_muted_fewest, tx_muted_most));
    check(tx_start_errors == 0 && tx_starts > 0,
          $sformatf("%0d tx edge-clock starts, %0d out of order", tx_starts, tx_start_errors));
    check(tx_order_errors == 0 && tx_div_resets >= 4,
          $sformatf("every tx stop resets the divider a ref cycle or more after the edge-clock stop: %0d stops, %0d not",
                    tx_div_resets, tx_order_errors));
    $display("tx clock from the ECLKSYNCB and CLKDIVF models: %0d phases, shortest %0.3f ns", tx_phases, tx_shortest);
    check(tx_phases > 0 && tx_runts == 0,
          $sformatf("tx clock phases from the models no shorter than an edge-clock cycle: %0d of %0d shorter, %0d of them under half of it",
                    tx_runts, tx_phases, tx_half_runts));
    check(retained_errors == 0, $sformatf("%0d cycles of retained-state reset outside power-on reset",
                                          retained_errors));

    // PHY reset, 10 ms after the last power-on reset. It runs on the reference
    // alone, so the other clocks stop to save simulation time.
    check(domain_por == '0, $sformatf("retained-state resets %b", domain_por));
    est_run   = 1'b0;
    rxc_run   = 1'b0;
    core_lock = 1'b0;
    tx_lock   = 1'b0;
    eth_lock  = 1'b0;
    ok = phy_reset_n === 1'b0;
    @(posedge phy_reset_n);
    check(ok && ($realtime - por_fall) / REF_NS >= PHY_CYCLES && ($realtime - por_fall) / REF_NS <= PHY_CYCLES + 2,
          $sformatf("phy_reset_n released %0.4f ms after power-on reset", ($realtime - por_fall) / 1e6));
    ref_cycles(10);
    check(phy_reset_n === 1'b1, "phy_reset_n stays released");
    $display("ended at %0.3f ms", $realtime / 1e6);

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #15ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
