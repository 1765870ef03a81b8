// SPI register file with its crossings into every domain
//
// Configuration, CONTROL and the interrupt registers live here, in the reg domain, and are
// cleared by power-on only. Configuration words are delivered to their domains through
// reg_config_port. Counters and status stay in their domains: an access to one of them goes
// to every domain port at once, each answers for the registers it owns, and the answers are
// ORed. The reg side also counts the requests that the Ethernet receive side refuses itself
// as BAD_ARG, lost replies included, and adds them to UPLOAD_REFUSED.
module reg_top
  import bfw_pkg::PERIOD_W, bfw_pkg::CARD_ID, bfw_pkg::RANK_THRESHOLD_INIT,
         bfw_pkg::OUT_SHIFT_INIT, bfw_pkg::MAC_ADDR_INIT, bfw_pkg::REPORT_DST_INIT;
  import reg_pkg::*;
#(
  parameter int NUM_SUBBANDS = 24
) (
  // register domain
  input  logic                reg_clk,
  input  logic                reg_rst,
  input  logic                reg_por,
  input  logic                spi_sck,
  input  logic                spi_cs_n,
  input  logic                spi_mosi,
  output logic                spi_miso_data,
  output logic                spi_miso_enable,
  output logic                host_irq_n,
  output logic [4:0]          domain_reset_request,

  // rx
  input  logic                rx_clk,
  input  logic                rx_rst,
  input  logic                rx_link_up,
  input  logic [31:0]         rx_good,
  input  logic [31:0]         rx_crc_err,
  input  logic                rx_trained,
  input  logic [31:0]         rx_training_count,
  input  logic [32*RX_LANES-1:0] rx_lane_status,
  output logic [1:0]          rx_counter_clear,

  // coef
  input  logic                coef_clk,
  input  logic                coef_rst,
  input  logic                coef_por,
  output logic [7:0]          coef_rank_threshold,

  // ws: counter clears are fresh, stale, stale dropped, rx dropped, upload refused
  input  logic                ws_clk,
  input  logic                ws_rst,
  input  logic                ws_por,
  output logic [4:0]          ws_out_shift,
  input  logic [PERIOD_W-1:0] ws_period,
  input  logic                ws_period_in_step,
  input  logic                ws_wt_open,
  input  logic                ws_bank_open,
  input  logic                ws_stale_job,
  input  logic [31:0]         ws_fresh_jobs,
  input  logic [31:0]         ws_stale_jobs,
  input  logic [31:0]         ws_stale_dropped,
  input  logic [31:0]         ws_rx_dropped,
  input  logic [31:0]         ws_upload_refused,
  output logic [4:0]          ws_counter_clear,
  output logic                ws_expire,
  output logic                ws_expire_all,
  output logic [4:0]          ws_expire_user,

  // tx
  input  logic                tx_clk,
  input  logic                tx_rst,
  input  logic [31:0]         tx_frames,
  output logic                tx_counter_clear,

  // Ethernet receive
  input  logic                eth_rx_clk,
  input  logic                eth_rx_rst,
  input  logic                eth_rx_por,
  output logic [47:0]         eth_rx_mac_addr,
  input  logic [31:0]         eth_rx_frames,
  input  logic [31:0]         eth_rx_errors,
  output logic [1:0]          eth_rx_counter_clear,
  input  logic                eth_rx_bad_arg,

  // Ethernet transmit
  input  logic                eth_tx_clk,
  input  logic                eth_tx_rst,
  input  logic                eth_tx_por,
  output logic [47:0]         eth_tx_mac_addr,
  output logic [47:0]         eth_tx_report_dst,
  output logic                eth_tx_report_en,
  input  logic                eth_tx_commit_ok,

  // reference: clock and lock status, domains in reset (rx, coef, ws, tx, eth)
  input  logic                ref_clk,
  input  logic                ref_rst,
  input  logic                ref_rxc_present,
  input  logic                ref_core_lock,
  input  logic                ref_tx_lock,
  input  logic                ref_eth_lock,
  input  logic [4:0]          ref_in_reset,
  input  logic [31:0]         ref_link_loss,
  output logic                ref_link_loss_clear
);

  // domains in reset, as seen here
  logic rx_down, coef_down, ws_down, tx_down, eth_rx_down, eth_tx_down, ref_down;

  cdc_reset rx_bridge     (.clk(reg_clk), .rst_in(rx_rst),     .rst_out(rx_down));
  cdc_reset coef_bridge   (.clk(reg_clk), .rst_in(coef_rst),   .rst_out(coef_down));
  cdc_reset ws_bridge     (.clk(reg_clk), .rst_in(ws_rst),     .rst_out(ws_down));
  cdc_reset tx_bridge     (.clk(reg_clk), .rst_in(tx_rst),     .rst_out(tx_down));
  cdc_reset eth_rx_bridge (.clk(reg_clk), .rst_in(eth_rx_rst), .rst_out(eth_rx_down));
  cdc_reset eth_tx_bridge (.clk(reg_clk), .rst_in(eth_tx_rst), .rst_out(eth_tx_down));
  cdc_reset ref_bridge    (.clk(reg_clk), .rst_in(ref_rst),    .rst_out(ref_down));

  // host port
  logic        access_valid, access_write;
  logic [6:0]  access_address;
  logic [31:0] access_data, read_data;
  logic        miso, spi_armed;

  spi_slave spi (
    .clk(reg_clk), .rst(reg_rst),
    .spi_sck, .spi_cs_n, .spi_mosi, .miso, .armed(spi_armed),
    .access_valid, .access_write, .access_address, .access_data, .read_data
  );

  // The output enable follows the select pin itself, so MISO is released as soon as the
  // host deselects the card. The top level owns the three-state buffer.
  assign spi_miso_data   = miso;
  assign spi_miso_enable = !spi_cs_n && !reg_rst && spi_armed;

  logic write_access, read_access;

  assign write_access = access_valid && access_write;
  assign read_access  = access_valid && !access_write;

  // configuration
  logic        report_en;
  logic [7:0]  rank_threshold;
  logic [4:0]  out_shift;
  logic [47:0] mac_addr, report_dst;

  always_ff @(posedge reg_clk)
    if (reg_por) begin
      report_en      <= 1'b0;
      rank_threshold <= RANK_THRESHOLD_INIT;
      out_shift      <= OUT_SHIFT_INIT;
      mac_addr       <= MAC_ADDR_INIT;
      report_dst     <= REPORT_DST_INIT;
    end else if (write_access) begin
      case (access_address)
        ADDR_CONTROL:        report_en           <= access_data[0];
        ADDR_RANK_THRESHOLD: rank_threshold      <= access_data[7:0];
        ADDR_OUT_SHIFT:      out_shift           <= access_data[4:0];
        ADDR_MAC_ADDR_HI:    mac_addr[47:32]     <= access_data[15:0];
        ADDR_MAC_ADDR_LO:    mac_addr[31:0]      <= access_data;
        ADDR_REPORT_DST_HI:  report_dst[47:32]   <= access_data[15:0];
        ADDR_REPORT_DST_LO:  report_dst[31:0]    <= access_data;
        default: ;
      endcase
    end

  // domain resets: a bit reads 1 from its write until the domain has been in reset and left it
  logic [4:0] reset_pending, reset_seen, domain_down;

  assign domain_down = {eth_rx_down | eth_tx_down, tx_down, ws_down, coef_down, rx_down};

  always_ff @(posedge reg_clk)
    if (reg_por) begin
      reset_pending        <= '0;
      reset_seen           <= '0;
      domain_reset_request <= '0;
    end else begin
      domain_reset_request <= '0;
      for (int d = 0; d < 5; d++) begin
        if (write_access && access_address == ADDR_CONTROL && access_data[8 + d]
            && !reset_pending[d]) begin
          reset_pending[d]        <= 1'b1;
          reset_seen[d]           <= 1'b0;
          domain_reset_request[d] <= 1'b1;
        end else if (reset_pending[d] && domain_down[d]) begin
          reset_seen[d] <= 1'b1;
        end else if (reset_pending[d] && reset_seen[d]) begin
          reset_pending[d] <= 1'b0;
        end
      end
    end

  // interrupt events
  logic       link_up, rxc_present, core_lock, tx_lock;
  logic [3:0] levels, levels_last;
  logic [1:0] settle;
  logic       stale_job, commit_ok, bad_arg;
  logic       reset_was_por, reg_rst_last;
  logic [IRQ_BITS-1:0] irq_events, irq_status, irq_enable;

  // The interrupt flop comes out of configuration clear, so host_irq_n is released before
  // the reg clock runs.
  /* verilator lint_off PROCASSINIT */
  logic irq_asserted = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign host_irq_n = !irq_asserted;

  cdc_sync link_sync (.clk(reg_clk), .rst(reg_rst), .d(rx_link_up), .q(link_up));

  cdc_sync #(.WIDTH(3)) ref_sync (
    .clk(reg_clk), .rst(reg_rst),
    .d({ref_rxc_present, ref_core_lock, ref_tx_lock}), .q({rxc_present, core_lock, tx_lock})
  );

  cdc_pulse stale_crossing (
    .clk_a(ws_clk), .rst_a(ws_rst), .pulse_a(ws_stale_job),
    .clk_b(reg_clk), .rst_b(reg_rst), .pulse_b(stale_job)
  );

  cdc_pulse commit_crossing (
    .clk_a(eth_tx_clk), .rst_a(eth_tx_rst), .pulse_a(eth_tx_commit_ok),
    .clk_b(reg_clk), .rst_b(reg_rst), .pulse_b(commit_ok)
  );

  cdc_pulse bad_arg_crossing (
    .clk_a(eth_rx_clk), .rst_a(eth_rx_rst), .pulse_a(eth_rx_bad_arg),
    .clk_b(reg_clk), .rst_b(reg_rst), .pulse_b(bad_arg)
  );

  // The link level of a domain in reset may be stale when its clock has stopped, so it
  // counts as down. Edges are taken only once the synchronizers have settled after a reset.
  assign levels = {link_up && !rx_down, rxc_present, core_lock, tx_lock};

  always_ff @(posedge reg_clk)
    if (reg_rst) begin
      settle      <= '0;
      levels_last <= '0;
    end else begin
      if (settle != '1) settle <= settle + 1'b1;
      levels_last <= levels;
    end

  // Losing the Ethernet PLL stops this clock, so its loss of lock is seen only as a reg
  // reset that power-on did not cause, and is raised when the domain comes back.
  always_ff @(posedge reg_clk) begin
    reg_rst_last <= reg_rst;
    if (reg_por)       reset_was_por <= 1'b1;
    else if (!reg_rst) reset_was_por <= 1'b0;
  end

  always_comb begin
    irq_events = '0;
    if (settle == '1) begin
      irq_events[IRQ_LINK_LOST]  = levels_last[3] && !levels[3];
      irq_events[IRQ_LINK_UP]    = !levels_last[3] && levels[3];
      irq_events[IRQ_PLL_UNLOCK] = (levels_last[1] && !levels[1]) || (levels_last[0] && !levels[0]);
      irq_events[IRQ_RXC_LOST]   = levels_last[2] && !levels[2];
    end
    irq_events[IRQ_PLL_UNLOCK] |= reg_rst_last && !reg_rst && !reset_was_por;
    irq_events[IRQ_COMMIT_OK]   = commit_ok;
    irq_events[IRQ_STALE_JOB]   = stale_job;
  end

  always_ff @(posedge reg_clk)
    if (reg_por) begin
      irq_status   <= '0;
      irq_enable   <= '0;
      irq_asserted <= 1'b0;
    end else begin
      if (write_access && access_address == ADDR_IRQ_STATUS)
        irq_status <= (irq_status & ~access_data[IRQ_BITS-1:0]) | irq_events;
      else
        irq_status <= irq_status | irq_events;
      if (write_access && access_address == ADDR_IRQ_ENABLE)
        irq_enable <= access_data[IRQ_BITS-1:0];
      irq_asserted <= |(irq_status & irq_enable);
    end

  // BAD_ARG refusals for UPLOAD_REFUSED, cleared with the ws counters
  logic [31:0] refused_here;
  logic        refused_clear;

  // Package names stay out of port connections, where Icarus would declare them as nets.
  assign refused_clear = write_access && access_address == ADDR_UPLOAD_REFUSED;

  event_counter refused_counter (
    .clk(reg_clk), .rst(reg_por || ws_down), .clear(refused_clear), .inc(bad_arg),
    .count(refused_here)
  );

  // configuration into the domains
  logic [4:0] out_shift_applied;
  logic [3:0] config_changed;

  always_ff @(posedge reg_clk)
    if (reg_rst) begin
      config_changed <= '0;
    end else begin
      config_changed[0] <= write_access && access_address == ADDR_RANK_THRESHOLD;
      config_changed[1] <= write_access && access_address == ADDR_OUT_SHIFT;
      config_changed[2] <= write_access && (access_address == ADDR_MAC_ADDR_HI
                                            || access_address == ADDR_MAC_ADDR_LO);
      config_changed[3] <= write_access && (access_address == ADDR_MAC_ADDR_HI
                                            || access_address == ADDR_MAC_ADDR_LO
                                            || access_address == ADDR_REPORT_DST_HI
                                            || access_address == ADDR_REPORT_DST_LO
                                            || access_address == ADDR_CONTROL);
    end

  // OUT_SHIFT reads back as written, and a value below 16 acts as 16.
  assign out_shift_applied = out_shift[4] ? out_shift : 5'd16;

  reg_config_port #(.WIDTH(8), .INIT(RANK_THRESHOLD_INIT)) coef_config (
    .reg_clk, .reg_rst, .reg_por, .domain_down(coef_down), .changed(config_changed[0]),
    .value(rank_threshold),
    .domain_clk(coef_clk), .domain_rst(coef_rst), .domain_por(coef_por),
    .domain_value(coef_rank_threshold)
  );

  reg_config_port #(.WIDTH(5), .INIT(OUT_SHIFT_INIT)) ws_config (
    .reg_clk, .reg_rst, .reg_por, .domain_down(ws_down), .changed(config_changed[1]),
    .value(out_shift_applied),
    .domain_clk(ws_clk), .domain_rst(ws_rst), .domain_por(ws_por),
    .domain_value(ws_out_shift)
  );

  reg_config_port #(.WIDTH(48), .INIT(MAC_ADDR_INIT)) eth_rx_config (
    .reg_clk, .reg_rst, .reg_por, .domain_down(eth_rx_down), .changed(config_changed[2]),
    .value(mac_addr),
    .domain_clk(eth_rx_clk), .domain_rst(eth_rx_rst), .domain_por(eth_rx_por),
    .domain_value(eth_rx_mac_addr)
  );

  reg_config_port #(.WIDTH(97), .INIT({1'b0, REPORT_DST_INIT, MAC_ADDR_INIT})) eth_tx_config (
    .reg_clk, .reg_rst, .reg_por, .domain_down(eth_tx_down), .changed(config_changed[3]),
    .value({report_en, report_dst, mac_addr}),
    .domain_clk(eth_tx_clk), .domain_rst(eth_tx_rst), .domain_por(eth_tx_por),
    .domain_value({eth_tx_report_en, eth_tx_report_dst, eth_tx_mac_addr})
  );

  // Counters and status in their domains. An access waits here while the ports still serve
  // the one before, and a read takes the ORed answers once every port is idle.
  logic        remote, remote_start;
  logic        queued, queued_write, collecting, collect_read, just_started;
  logic [6:0]  queued_address, collect_address;
  logic [5:0]  queued_data;
  logic [4:0]  port_busy;
  logic [31:0] rx_value, ws_value, tx_value, eth_value, ref_value;
  logic        collected;

  // EXPIRE is a write to ws only, and the training registers are read only.
  always_comb begin
    remote = 1'b0;
    case (access_address)
      ADDR_STATUS, ADDR_PERIOD, ADDR_RX_TRAININGS: remote = !access_write;
      ADDR_EXPIRE: remote = access_write;
      default:
        remote = (access_address >= ADDR_RX_GOOD && access_address <= ADDR_UPLOAD_REFUSED)
                 || (!access_write && access_address >= ADDR_RX_LANE_0
                     && access_address < ADDR_RX_LANE_0 + 7'(RX_LANES));
    endcase
  end

  assign remote_start = queued && !collecting;
  assign collected    = collecting && !just_started && port_busy == '0;

  always_ff @(posedge reg_clk)
    if (reg_rst) begin
      queued       <= 1'b0;
      collecting   <= 1'b0;
      just_started <= 1'b0;
    end else begin
      just_started <= remote_start;

      if (access_valid && remote) begin
        queued         <= 1'b1;
        queued_write   <= access_write;
        queued_address <= access_address;
        queued_data    <= {access_data[8], access_data[4:0]};
      end else if (remote_start) begin
        queued <= 1'b0;
      end

      if (remote_start) begin
        collecting      <= 1'b1;
        collect_read    <= !queued_write;
        collect_address <= queued_address;
      end else if (collected) begin
        collecting <= 1'b0;
      end
    end

  logic [3+RX_LANES:0] rx_clear;
  logic [7:0]          ws_clear;
  logic [1:0]          ref_clear;
  logic                rx_data_unused, tx_data_unused, eth_data_unused, ref_data_unused;

  // STATUS, RX_GOOD, RX_CRC_ERR, RX_TRAININGS, then the lanes from 0x20
  function automatic logic [7*(4+RX_LANES)-1:0] rx_addresses();
    logic [7*(4+RX_LANES)-1:0] list;
    list        = '0;
    list[27:0]  = {ADDR_RX_TRAININGS, ADDR_RX_CRC_ERR, ADDR_RX_GOOD, ADDR_STATUS};
    for (int n = 0; n < RX_LANES; n++) list[7*(4+n) +: 7] = ADDR_RX_LANE_0 + 7'(n);
    return list;
  endfunction

  reg_domain_port #(
    .NUM_REGS(4 + RX_LANES),
    .ADDRESSES(rx_addresses()),
    .CLEARABLE((4 + RX_LANES)'('b0110))
  ) rx_port (
    .reg_clk, .reg_rst, .domain_down(rx_down), .start(remote_start), .write(queued_write),
    .address(queued_address), .write_data(1'b0), .busy(port_busy[0]), .value(rx_value),
    .domain_clk(rx_clk), .domain_rst(rx_rst),
    .domain_values({rx_lane_status, rx_training_count, rx_crc_err, rx_good,
                    24'd0, rx_trained, 6'd0, rx_link_up}),
    .domain_clear(rx_clear), .domain_data(rx_data_unused)
  );

  assign rx_counter_clear = rx_clear[2:1];

  // EXPIRE carries its data to ws as bit 5 (every user) and bits 4:0 (the user), and its
  // clear bit is the strobe.
  logic [5:0] ws_data;

  reg_domain_port #(
    .NUM_REGS(8),
    .ADDRESSES({ADDR_EXPIRE, ADDR_UPLOAD_REFUSED, ADDR_STALE_DROPPED,
                ADDR_STALE_JOBS, ADDR_FRESH_JOBS, ADDR_RX_DROPPED,
                ADDR_PERIOD, ADDR_STATUS}),
    .CLEARABLE(8'b11111100),
    .DATA_W(6)
  ) ws_port (
    .reg_clk, .reg_rst, .domain_down(ws_down), .start(remote_start), .write(queued_write),
    .address(queued_address), .write_data(queued_data), .busy(port_busy[1]), .value(ws_value),
    .domain_clk(ws_clk), .domain_rst(ws_rst),
    .domain_values({32'd0, ws_upload_refused, ws_stale_dropped, ws_stale_jobs, ws_fresh_jobs,
                    ws_rx_dropped, 16'd0, ws_period,
                    15'd0, ws_bank_open, 13'd0, ws_wt_open, ws_period_in_step, 1'b0}),
    .domain_clear(ws_clear), .domain_data(ws_data)
  );

  assign ws_counter_clear = {ws_clear[6], ws_clear[2], ws_clear[5], ws_clear[4], ws_clear[3]};
  assign ws_expire        = ws_clear[7];
  assign {ws_expire_all, ws_expire_user} = ws_data;

  reg_domain_port #(
    .NUM_REGS(1), .ADDRESSES(ADDR_TX_FRAMES), .CLEARABLE(1'b1)
  ) tx_port (
    .reg_clk, .reg_rst, .domain_down(tx_down), .start(remote_start), .write(queued_write),
    .address(queued_address), .write_data(1'b0), .busy(port_busy[2]), .value(tx_value),
    .domain_clk(tx_clk), .domain_rst(tx_rst),
    .domain_values(tx_frames), .domain_clear(tx_counter_clear), .domain_data(tx_data_unused)
  );

  reg_domain_port #(
    .NUM_REGS(2), .ADDRESSES({ADDR_ETH_RX_ERR, ADDR_ETH_RX}),
    .CLEARABLE(2'b11)
  ) eth_port (
    .reg_clk, .reg_rst, .domain_down(eth_rx_down), .start(remote_start), .write(queued_write),
    .address(queued_address), .write_data(1'b0), .busy(port_busy[3]), .value(eth_value),
    .domain_clk(eth_rx_clk), .domain_rst(eth_rx_rst),
    .domain_values({eth_rx_errors, eth_rx_frames}), .domain_clear(eth_rx_counter_clear),
    .domain_data(eth_data_unused)
  );

  reg_domain_port #(
    .NUM_REGS(2), .ADDRESSES({ADDR_LINK_LOSS, ADDR_STATUS}),
    .CLEARABLE(2'b10)
  ) ref_port (
    .reg_clk, .reg_rst, .domain_down(ref_down), .start(remote_start), .write(queued_write),
    .address(queued_address), .write_data(1'b0), .busy(port_busy[4]), .value(ref_value),
    .domain_clk(ref_clk), .domain_rst(ref_rst),
    .domain_values({ref_link_loss,
                    19'd0, ref_in_reset, 1'b0, ref_eth_lock, ref_tx_lock, ref_core_lock,
                    ref_rxc_present, 3'd0}),
    .domain_clear(ref_clear), .domain_data(ref_data_unused)
  );

  assign ref_link_loss_clear = ref_clear[1];

  // reads
  logic [31:0] local_value;

  always_comb
    case (access_address)
      ADDR_ID:             local_value = CARD_ID;
      ADDR_VERSION:        local_value = {16'd0, 8'(NUM_SUBBANDS), 8'(VERSION)};
      ADDR_CONTROL:        local_value = {19'd0, reset_pending, 7'd0, report_en};
      ADDR_IRQ_STATUS:     local_value = 32'(irq_status);
      ADDR_IRQ_ENABLE:     local_value = 32'(irq_enable);
      ADDR_RANK_THRESHOLD: local_value = 32'(rank_threshold);
      ADDR_OUT_SHIFT:      local_value = 32'(out_shift);
      ADDR_MAC_ADDR_HI:    local_value = 32'(mac_addr[47:32]);
      ADDR_MAC_ADDR_LO:    local_value = mac_addr[31:0];
      ADDR_REPORT_DST_HI:  local_value = 32'(report_dst[47:32]);
      ADDR_REPORT_DST_LO:  local_value = report_dst[31:0];
      default:             local_value = '0;
    endcase

  always_ff @(posedge reg_clk)
    if (reg_rst)
      read_data <= '0;
    else if (read_access)
      read_data <= local_value;
    else if (collected && collect_read)
      read_data <= (rx_value | ws_value | tx_value | eth_value | ref_value)
                 + (collect_address == ADDR_UPLOAD_REFUSED ? refused_here : 32'd0);

  logic unused;
  assign unused = ^{rx_clear[0], rx_clear[3+RX_LANES:3], ws_clear[1:0], ref_clear[0],
                    rx_data_unused, tx_data_unused, eth_data_unused, ref_data_unused};

endmodule
