// Power-on reset, domain resets and the tx edge clock start
//
// Everything here runs on the 25 MHz reference, so it keeps working while any
// PLL or forwarded clock is lost. Each domain is held in reset while its clock
// source is bad, until a PLL has held lock for LOCK_CYCLES or a monitored
// clock has passed eight good windows, and for REQUEST_CYCLES after a reset
// request from the register bus. Power-on reset also clears the retained state
// of every domain.
module bfw_resets #(
  parameter int POR_CYCLES       = 1024,
  parameter int PHY_RESET_CYCLES = 250_000,
  parameter int LOCK_CYCLES      = 250,
  parameter int REQUEST_CYCLES   = 16
) (
  input  logic       ref_clk,
  input  logic       card_reset_n,

  // watched clocks and PLL locks
  input  logic       est_clk,
  input  logic       rgmii_rxc,
  input  logic       core_lock,
  input  logic       tx_lock,
  input  logic       eth_lock,

  // domain clocks, and resets and retained-state resets indexed by DOMAIN_*
  input  logic       rx_clk,
  input  logic       coef_clk,
  input  logic       ws_clk,
  input  logic       tx_clk,
  input  logic       eth_rx_clk,
  input  logic       eth_tx_clk,
  input  logic       reg_clk,
  output logic [6:0] domain_rst,
  output logic [6:0] domain_por,

  // reg domain: single-cycle requests, indexed by REQUEST_*
  input  logic [4:0] reset_request,

  // ref domain
  output logic       ref_rst,
  output logic       rx_clock_ok,
  output logic [3:0] clock_status,
  output logic [4:0] domain_in_reset,
  output logic       lock_lost,
  output logic       rxc_lost,
  output logic       tx_eclk_stop,
  output logic       tx_div_rst,
  output logic       phy_reset_n,

  // tx domain
  output logic       tx_mute
);

  import bfw_top_pkg::*;

  localparam int POR_W     = $clog2(POR_CYCLES + 1);
  localparam int PHY_W     = $clog2(PHY_RESET_CYCLES + 1);
  localparam int LOCK_W    = $clog2(LOCK_CYCLES + 1);
  localparam int REQUEST_W = $clog2(REQUEST_CYCLES + 1);

  logic [6:0] domain_clk;

  assign domain_clk[DOMAIN_RX]     = rx_clk;
  assign domain_clk[DOMAIN_COEF]   = coef_clk;
  assign domain_clk[DOMAIN_WS]     = ws_clk;
  assign domain_clk[DOMAIN_TX]     = tx_clk;
  assign domain_clk[DOMAIN_ETH_RX] = eth_rx_clk;
  assign domain_clk[DOMAIN_ETH_TX] = eth_tx_clk;
  assign domain_clk[DOMAIN_REG]    = reg_clk;

  // power-on reset
  logic       card_reset_n_at_ref;

  // The initial values are the values after configuration, so the card starts
  // in reset before the reference has clocked anything. The power-on reset is
  // a synchronous reset here and asynchronous at the other domains' bridges.
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off SYNCASYNCNET */
  logic [1:0]       card_low_cycles = '0;
  logic [POR_W-1:0] por_count = '0;
  logic             por = 1'b1;
  logic [6:0]       hold = '1;
  logic [1:0]       tx_lead = '0;
  logic             tx_running = 1'b0;
  logic             tx_mute_ref = 1'b1;
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on PROCASSINIT */

  cdc_sync #(.RESET_VALUE(1'b1)) card_reset_sync (
    .clk(ref_clk), .rst(1'b0), .d(card_reset_n), .q(card_reset_n_at_ref)
  );

  // card_reset_n counts after four low samples in a row
  always_ff @(posedge ref_clk) begin
    if (card_reset_n_at_ref)
      card_low_cycles <= '0;
    else if (card_low_cycles != 2'd3)
      card_low_cycles <= card_low_cycles + 1'b1;

    if (!card_reset_n_at_ref && card_low_cycles == 2'd3) begin
      por_count <= '0;
      por       <= 1'b1;
    end else begin
      if (por_count != POR_W'(POR_CYCLES))
        por_count <= por_count + 1'b1;
      por <= por_count != POR_W'(POR_CYCLES);
    end
  end

  assign ref_rst = por;

  // PHY reset, held on for PHY_RESET_CYCLES after power-on reset
  logic [PHY_W-1:0] phy_count;

  always_ff @(posedge ref_clk)
    if (por) begin
      phy_count   <= '0;
      phy_reset_n <= 1'b0;
    end else begin
      if (phy_count != PHY_W'(PHY_RESET_CYCLES))
        phy_count <= phy_count + 1'b1;
      phy_reset_n <= phy_count == PHY_W'(PHY_RESET_CYCLES);
    end

  // clock sources
  logic unused_est_present, est_stable, rxc_present, rxc_stable;
  logic [2:0] lock_at_ref, lock_last;
  logic [4:0] source_ok;

  // 1.28 us windows: 384 edges of the 300 MHz forwarded clock, which is
  // 192 cycles of rx 150, and 160 cycles of the 125 MHz RGMII clock.
  bfw_clock_monitor #(.NOMINAL_EDGES(384)) est_monitor (
    .watched_clk(est_clk), .ref_clk, .ref_rst(por), .present(unused_est_present), .stable(est_stable)
  );

  bfw_clock_monitor #(.NOMINAL_EDGES(160)) rxc_monitor (
    .watched_clk(rgmii_rxc), .ref_clk, .ref_rst(por), .present(rxc_present), .stable(rxc_stable)
  );

  cdc_sync #(.WIDTH(3)) lock_sync (
    .clk(ref_clk), .rst(por), .d({eth_lock, tx_lock, core_lock}), .q(lock_at_ref)
  );

  // a PLL is ok once its lock has been steady for LOCK_CYCLES
  for (genvar p = 0; p < 3; p++) begin : qualify
    logic [LOCK_W-1:0] locked_cycles;

    always_ff @(posedge ref_clk)
      if (por || !lock_at_ref[p])
        locked_cycles <= '0;
      else if (locked_cycles != LOCK_W'(LOCK_CYCLES))
        locked_cycles <= locked_cycles + 1'b1;

    assign source_ok[SOURCE_CORE + p] = locked_cycles == LOCK_W'(LOCK_CYCLES);
  end

  assign source_ok[SOURCE_EST] = est_stable;
  assign source_ok[SOURCE_RXC] = rxc_stable;

  // register bus requests, each holding its domain for REQUEST_CYCLES
  logic [4:0] request_at_ref, request_active;

  for (genvar r = 0; r < 5; r++) begin : request
    logic [REQUEST_W-1:0] hold_count;

    cdc_pulse crossing (
      .clk_a(reg_clk), .rst_a(domain_rst[DOMAIN_REG]), .pulse_a(reset_request[r]),
      .clk_b(ref_clk), .rst_b(por), .pulse_b(request_at_ref[r])
    );

    always_ff @(posedge ref_clk)
      if (por)
        hold_count <= '0;
      else if (request_at_ref[r])
        hold_count <= REQUEST_W'(REQUEST_CYCLES);
      else if (hold_count != '0)
        hold_count <= hold_count - 1'b1;

    assign request_active[r] = hold_count != '0;
  end

  // tx edge clock stop and start. Every source of a tx reset mutes the
  // serializer inputs first and stops the edge clock TX_LEAD_CYCLES later,
  // so the serializers hold only zeros over the stop and send none of a cut
  // word at the restart. A lock loss takes the same lead, because its clock
  // may still run. The start releases the divider reset while the edge clock
  // is stopped, then starts the edge clock, then lets tx leave reset. The stop
  // resets the divider a ref cycle after the edge clock's stop, because
  // ECLKSYNCB takes STOP at a later edge of its input while CLKDIVF's RST acts
  // at once and would cut a tx_clk phase short.
  localparam int TX_LEAD_CYCLES = 3;

  logic       tx_stop_request, tx_stop;
  logic [3:0] tx_start_step;

  assign tx_stop_request = por || !source_ok[SOURCE_TX] || request_active[REQUEST_TX];
  assign tx_stop         = tx_running ? tx_lead == 2'(TX_LEAD_CYCLES) : tx_stop_request;

  always_ff @(posedge ref_clk)
    if (!tx_running || tx_lead == 2'(TX_LEAD_CYCLES))
      tx_lead <= '0;
    else if (tx_stop_request || tx_lead != '0)
      tx_lead <= tx_lead + 1'b1;

  always_ff @(posedge ref_clk)
    if (tx_stop) begin
      tx_start_step <= '0;
      tx_div_rst    <= tx_eclk_stop;
      tx_eclk_stop  <= 1'b1;
      tx_running    <= 1'b0;
      tx_mute_ref   <= 1'b1;
    end else begin
      if (tx_start_step != 4'd12)
        tx_start_step <= tx_start_step + 1'b1;
      tx_div_rst   <= tx_start_step < 4'd4;
      tx_eclk_stop <= tx_start_step < 4'd8;
      tx_running   <= tx_start_step == 4'd12;
      tx_mute_ref  <= tx_start_step != 4'd12 || tx_stop_request || tx_lead != '0;
    end

  // The mute needs no reset: tx is held in reset whenever it could be stale.
  cdc_sync tx_mute_sync (.clk(tx_clk), .rst(1'b0), .d(tx_mute_ref), .q(tx_mute));

  // domain holds
  // tx follows its stop sequence at power-on reset too, so a card reset
  // mutes the weight link before tx enters reset
  always_ff @(posedge ref_clk) begin
    if (por) begin
      hold <= '1;
    end else begin
      hold[DOMAIN_RX]     <= !source_ok[SOURCE_EST]  || request_active[REQUEST_RX];
      hold[DOMAIN_COEF]   <= !source_ok[SOURCE_CORE] || request_active[REQUEST_COEF];
      hold[DOMAIN_WS]     <= !source_ok[SOURCE_CORE] || request_active[REQUEST_WS];
      hold[DOMAIN_ETH_RX] <= !source_ok[SOURCE_RXC]  || request_active[REQUEST_ETH];
      hold[DOMAIN_ETH_TX] <= !source_ok[SOURCE_ETH]  || request_active[REQUEST_ETH];
      hold[DOMAIN_REG]    <= !source_ok[SOURCE_ETH];
    end
    hold[DOMAIN_TX] <= !tx_running;
  end

  for (genvar d = 0; d < 7; d++) begin : bridge
    cdc_reset domain_bridge (.clk(domain_clk[d]), .rst_in(hold[d]), .rst_out(domain_rst[d]));
    cdc_reset por_bridge    (.clk(domain_clk[d]), .rst_in(por),     .rst_out(domain_por[d]));
  end

  // status and events, ref domain
  logic rxc_stable_last;

  always_ff @(posedge ref_clk)
    if (por) begin
      rx_clock_ok     <= 1'b0;
      clock_status    <= '0;
      domain_in_reset <= '1;
      lock_last       <= '0;
      rxc_stable_last <= 1'b0;
      lock_lost       <= 1'b0;
      rxc_lost        <= 1'b0;
    end else begin
      rx_clock_ok     <= est_stable;
      clock_status    <= {lock_at_ref, rxc_present};
      domain_in_reset <= {hold[DOMAIN_ETH_RX] || hold[DOMAIN_ETH_TX], hold[DOMAIN_TX],
                          hold[DOMAIN_WS], hold[DOMAIN_COEF], hold[DOMAIN_RX]};
      lock_last       <= lock_at_ref;
      rxc_stable_last <= rxc_stable;
      lock_lost       <= |(lock_last & ~lock_at_ref);
      rxc_lost        <= rxc_stable_last && !rxc_stable;
    end

endmodule
