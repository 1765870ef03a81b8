`timescale 1ns / 1ps
// Register unit testbench: a 10 MHz SPI host at the pins and counters in every domain

// Counter in a domain, bumped by the testbench; same_cycle adds an event in every cycle that
// the register file clears it.
module tb_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        same_cycle,
  output logic [31:0] count
);

  int   requested = 0;
  int   done = 0;
  logic inc = 1'b0;

  always @(posedge clk)
    if (done < requested) begin
      inc  <= 1'b1;
      done <= done + 1;
    end else begin
      inc <= 1'b0;
    end

  event_counter counter (.clk, .rst, .clear, .inc(inc | (same_cycle & clear)), .count);

  task automatic bump(input int events);
    requested += events;
    while (done < requested || inc) @(posedge clk);
    @(posedge clk);
  endtask

endmodule

module tb_reg;

  import reg_pkg::*;

  localparam int NUM_SUBBANDS = 4;

  // clocks, each may be stopped
  logic reg_clk = 0, rx_clk = 0, coef_clk = 0, ws_clk = 0, tx_clk = 0;
  logic eth_rx_clk = 0, eth_tx_clk = 0, ref_clk = 0;
  bit   tx_running = 1, rx_running = 1;

  always #10.0004 reg_clk = ~reg_clk;
  always #3.3333 if (rx_running) rx_clk = ~rx_clk;
  always #5.5555 coef_clk = ~coef_clk;
  always #4.1667 ws_clk = ~ws_clk;
  initial begin
    #1.7;
    forever #3.3334 if (tx_running) tx_clk = ~tx_clk;
  end
  always #4.0 eth_rx_clk = ~eth_rx_clk;
  initial begin
    #2.9;
    forever #4.0001 eth_tx_clk = ~eth_tx_clk;
  end
  always #20.0 ref_clk = ~ref_clk;

  // resets: power-on for all, and a hold per domain released on its own clock
  logic por = 1'b0;

  initial #1 por = 1'b1;
  logic reg_hold = 1'b0;
  logic [5:0] hold = '0;     // rx, coef, ws, tx, eth rx, eth tx
  logic reg_rst, reg_por, rx_rst, coef_rst, coef_por, ws_rst, ws_por, tx_rst;
  logic eth_rx_rst, eth_rx_por, eth_tx_rst, eth_tx_por, ref_rst;

  always @(posedge reg_clk or posedge por) if (por) reg_por <= 1'b1; else reg_por <= 1'b0;
  always @(posedge reg_clk or posedge por) if (por) reg_rst <= 1'b1; else reg_rst <= reg_hold;
  always @(posedge rx_clk or posedge por) if (por) rx_rst <= 1'b1; else rx_rst <= hold[0];
  always @(posedge coef_clk or posedge por) if (por) coef_rst <= 1'b1; else coef_rst <= hold[1];
  always @(posedge coef_clk or posedge por) if (por) coef_por <= 1'b1; else coef_por <= 1'b0;
  always @(posedge ws_clk or posedge por) if (por) ws_rst <= 1'b1; else ws_rst <= hold[2];
  always @(posedge ws_clk or posedge por) if (por) ws_por <= 1'b1; else ws_por <= 1'b0;
  always @(posedge tx_clk or posedge por) if (por) tx_rst <= 1'b1; else tx_rst <= hold[3];
  always @(posedge eth_rx_clk or posedge por) if (por) eth_rx_rst <= 1'b1; else eth_rx_rst <= hold[4];
  always @(posedge eth_rx_clk or posedge por) if (por) eth_rx_por <= 1'b1; else eth_rx_por <= 1'b0;
  always @(posedge eth_tx_clk or posedge por) if (por) eth_tx_rst <= 1'b1; else eth_tx_rst <= hold[5];
  always @(posedge eth_tx_clk or posedge por) if (por) eth_tx_por <= 1'b1; else eth_tx_por <= 1'b0;
  always @(posedge ref_clk or posedge por) if (por) ref_rst <= 1'b1; else ref_rst <= 1'b0;

  // SPI pins at the card, with the assumed pad delays
  logic sck_pin = 1'b0, cs_n_pin = 1'b1, mosi_pin = 1'b0;
  logic sck_pad, cs_n_pad, mosi_pad;
  logic miso_data, miso_enable;
  wire  miso_core;
  wire  miso_pin;

  assign miso_core = miso_enable ? miso_data : 1'bz;
  assign #2.5 sck_pad  = sck_pin;
  assign #2.5 cs_n_pad = cs_n_pin;
  assign #2.5 mosi_pad = mosi_pin;
  assign #4.5 miso_pin = miso_core;

  // domain side stimulus
  logic        rx_link_up = 1'b0;
  logic [15:0] ws_period = 16'hBEEF;
  logic        ws_period_in_step = 1'b0, ws_wt_open = 1'b0, ws_bank_open = 1'b0;
  logic        ws_stale_job = 1'b0, eth_rx_bad_arg = 1'b0, eth_tx_commit_ok = 1'b0;
  logic        ref_rxc_present = 1'b0, ref_core_lock = 1'b0, ref_tx_lock = 1'b0;
  logic        ref_eth_lock = 1'b0;
  logic [4:0]  ref_in_reset = '0;
  bit          same_cycle = 1'b0;
  logic        rx_trained = 1'b0;
  logic [31:0] rx_training_count = '0;
  logic [32*RX_LANES-1:0] rx_lane_status = '0;
  logic        ws_expire, ws_expire_all;
  logic [4:0]  ws_expire_user;

  logic [31:0] rx_good, rx_crc_err, ws_fresh, ws_stale, ws_dropped, ws_rx_dropped, ws_refused;
  logic [31:0] tx_frames, eth_frames, eth_errors, link_loss;
  logic [1:0]  rx_clear, eth_clear;
  logic [4:0]  ws_clear;
  logic        tx_clear, link_loss_clear;

  logic [7:0]  coef_rank_threshold;
  logic [4:0]  ws_out_shift;
  logic [47:0] eth_rx_mac_addr, eth_tx_mac_addr, eth_tx_report_dst;
  logic        eth_tx_report_en;
  logic        host_irq_n;
  logic [4:0]  domain_reset_request;

  tb_counter c_rx_good   (.clk(rx_clk), .rst(rx_rst), .clear(rx_clear[0]), .same_cycle, .count(rx_good));
  tb_counter c_rx_crc    (.clk(rx_clk), .rst(rx_rst), .clear(rx_clear[1]), .same_cycle, .count(rx_crc_err));
  tb_counter c_fresh     (.clk(ws_clk), .rst(ws_rst), .clear(ws_clear[0]), .same_cycle, .count(ws_fresh));
  tb_counter c_stale     (.clk(ws_clk), .rst(ws_rst), .clear(ws_clear[1]), .same_cycle, .count(ws_stale));
  tb_counter c_dropped   (.clk(ws_clk), .rst(ws_rst), .clear(ws_clear[2]), .same_cycle, .count(ws_dropped));
  tb_counter c_rx_drop   (.clk(ws_clk), .rst(ws_rst), .clear(ws_clear[3]), .same_cycle, .count(ws_rx_dropped));
  tb_counter c_refused   (.clk(ws_clk), .rst(ws_rst), .clear(ws_clear[4]), .same_cycle, .count(ws_refused));
  tb_counter c_tx_frames (.clk(tx_clk), .rst(tx_rst), .clear(tx_clear), .same_cycle, .count(tx_frames));
  tb_counter c_eth_rx    (.clk(eth_rx_clk), .rst(eth_rx_rst), .clear(eth_clear[0]), .same_cycle, .count(eth_frames));
  tb_counter c_eth_err   (.clk(eth_rx_clk), .rst(eth_rx_rst), .clear(eth_clear[1]), .same_cycle, .count(eth_errors));
  tb_counter c_link_loss (.clk(ref_clk), .rst(ref_rst), .clear(link_loss_clear), .same_cycle, .count(link_loss));

  reg_top #(.NUM_SUBBANDS(NUM_SUBBANDS)) dut (
    .reg_clk, .reg_rst, .reg_por,
    .spi_sck(sck_pad), .spi_cs_n(cs_n_pad), .spi_mosi(mosi_pad), .spi_miso_data(miso_data),
    .spi_miso_enable(miso_enable),
    .host_irq_n, .domain_reset_request,
    .rx_clk, .rx_rst, .rx_link_up, .rx_good, .rx_crc_err, .rx_trained, .rx_training_count,
    .rx_lane_status, .rx_counter_clear(rx_clear),
    .coef_clk, .coef_rst, .coef_por, .coef_rank_threshold,
    .ws_clk, .ws_rst, .ws_por, .ws_out_shift, .ws_period, .ws_period_in_step, .ws_wt_open,
    .ws_bank_open, .ws_stale_job,
    .ws_fresh_jobs(ws_fresh), .ws_stale_jobs(ws_stale), .ws_stale_dropped(ws_dropped),
    .ws_rx_dropped, .ws_upload_refused(ws_refused), .ws_counter_clear(ws_clear),
    .ws_expire, .ws_expire_all, .ws_expire_user,
    .tx_clk, .tx_rst, .tx_frames, .tx_counter_clear(tx_clear),
    .eth_rx_clk, .eth_rx_rst, .eth_rx_por, .eth_rx_mac_addr,
    .eth_rx_frames(eth_frames), .eth_rx_errors(eth_errors), .eth_rx_counter_clear(eth_clear),
    .eth_rx_bad_arg,
    .eth_tx_clk, .eth_tx_rst, .eth_tx_por, .eth_tx_mac_addr, .eth_tx_report_dst,
    .eth_tx_report_en, .eth_tx_commit_ok,
    .ref_clk, .ref_rst, .ref_rxc_present, .ref_core_lock, .ref_tx_lock, .ref_eth_lock,
    .ref_in_reset, .ref_link_loss(link_loss), .ref_link_loss_clear(link_loss_clear)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Reset block: each request holds its domain for 12 us, long enough to read CONTROL during
  // it, and the eth bit holds both Ethernet domains.
  int requests [5] = '{0, 0, 0, 0, 0};

  task automatic hold_domain(input int domain);
    #150;
    if (domain == 4) hold[5:4] = 2'b11;
    else             hold[domain] = 1'b1;
    ref_in_reset[domain] = 1'b1;
    #12000;
    if (domain == 4) hold[5:4] = 2'b00;
    else             hold[domain] = 1'b0;
    #100;
    ref_in_reset[domain] = 1'b0;
  endtask

  for (genvar d = 0; d < 5; d++) begin : reset_block
    always @(posedge reg_clk)
      if (domain_reset_request[d]) begin
        requests[d]++;
        fork
          hold_domain(d);
        join_none
      end
  end

  // SPI host. MOSI changes mosi_delay after each rising edge, SCK stays high for high_time.
  real high_time = 50.0;
  real mosi_delay = 50.0;
  real last_rise = -1000.0;
  logic [47:0] samples;

  task automatic spi(input bit read, input logic [6:0] address, input logic [31:0] data,
                     output logic [31:0] result, input int cut = 0);
    logic [39:0] out;
    int          edges;
    out   = {read, address, data};
    edges = read ? 48 : 40;
    if (cut != 0) edges = cut;
    #($urandom_range(0, 19999) * 1ps);
    cs_n_pin = 1'b0;
    mosi_pin = out[39];
    #60;
    for (int i = 0; i < edges; i++) begin
      sck_pin    = 1'b1;
      last_rise  = $realtime;
      samples    = {samples[46:0], miso_pin};
      fork
        if (i < edges - 1) begin
          #(mosi_delay);
          mosi_pin = i < 39 ? out[38 - i] : 1'b0;
        end
        begin
          #(high_time);
          sck_pin = 1'b0;
        end
        if (i == edges - 1) #60;
        else                #100;
      join
    end
    cs_n_pin = 1'b1;
    #10;
    check(miso_pin === 1'bz, "MISO released after the transaction");
    #50;
    result = samples[31:0];
  endtask

  // MISO may change only in its window after a rising SCK edge.
  real miso_earliest = 1000.0;
  real miso_latest = 0.0;
  int  miso_changes = 0;

  always @(miso_pin)
    if (!cs_n_pin && miso_pin !== 1'bz && $realtime - last_rise < 100.0 && $realtime > 60.0) begin
      miso_changes++;
      if ($realtime - last_rise < miso_earliest) miso_earliest = $realtime - last_rise;
      if ($realtime - last_rise > miso_latest)   miso_latest = $realtime - last_rise;
      if ($realtime - last_rise < 47.0 || $realtime - last_rise > 67.0)
        check(1'b0, $sformatf("MISO changed %0.1f ns after SCK", $realtime - last_rise));
    end

  logic [31:0] value;

  // A remote read must be collected before its first data bit leaves, eight SCK periods
  // (40 reg cycles) after the command, less a cycle of sampling jitter.
  int read_cycles = 0;
  int slowest_read = 0;

  always @(posedge reg_clk)
    if (dut.read_access && dut.remote) begin
      read_cycles = 1;
    end else if (read_cycles != 0) begin
      if (dut.collected) begin
        if (read_cycles > slowest_read) slowest_read = read_cycles;
        read_cycles = 0;
      end else begin
        read_cycles++;
      end
    end

  logic [6:0] clearable [11] = '{ADDR_RX_GOOD, ADDR_RX_CRC_ERR, ADDR_RX_DROPPED, ADDR_LINK_LOSS,
                                 ADDR_FRESH_JOBS, ADDR_STALE_JOBS, ADDR_STALE_DROPPED,
                                 ADDR_TX_FRAMES, ADDR_ETH_RX, ADDR_ETH_RX_ERR,
                                 ADDR_UPLOAD_REFUSED};
  logic [6:0] unassigned [7] = '{7'h0D, 7'h0F, 7'h1C, 7'h1F, 7'h29, 7'h3F, 7'h7F};

  // EXPIRE strobes at the ws side of the register file
  int          expire_strobes = 0;
  logic        expire_all_seen;
  logic [4:0]  expire_user_seen;
  real         expire_time;

  always @(posedge ws_clk)
    if (ws_expire === 1'b1) begin
      expire_strobes++;
      expire_all_seen  = ws_expire_all;
      expire_user_seen = ws_expire_user;
      expire_time      = $realtime;
    end

  // The write's last rising SCK edge samples its 32nd data bit.
  task automatic expect_expiry(input logic [31:0] data, input bit all, input logic [4:0] user);
    int      strobes_before;
    real     write_end;
    strobes_before = expire_strobes;
    write_reg(ADDR_EXPIRE, data);
    write_end = last_rise;
    wait_reg(20);
    check(expire_strobes == strobes_before + 1,
          $sformatf("EXPIRE write of %h gives one ws strobe, got %0d", data,
                    expire_strobes - strobes_before));
    check(expire_all_seen == all && (all || expire_user_seen == user),
          $sformatf("EXPIRE write of %h carries every user %0b, user %0d", data,
                    expire_all_seen, expire_user_seen));
    $display("EXPIRE write of %h reached ws %0.1f ns after its 32nd data bit", data,
             expire_time - write_end);
    check(expire_time - write_end < 1000.0, "EXPIRE reaches ws within 1 us");
  endtask

  task automatic write_reg(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi(1'b0, address, data, unused);
    check(samples[38:0] == '0, $sformatf("MISO low during the write of %h", address));
  endtask

  task automatic read_reg(input logic [6:0] address, output logic [31:0] data);
    spi(1'b1, address, 32'd0, data);
    check(samples[46:32] == '0, $sformatf("MISO low through command and turnaround of %h",
                                         address));
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] expected,
                            input string name);
    read_reg(address, value);
    check(value === expected, $sformatf("%s (%h) reads %h, expected %h", name, address, value,
                                        expected));
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  initial begin
    #20;
    check(host_irq_n === 1'b1, "host_irq_n released during power-on reset");
    check(miso_pin === 1'bz, "MISO released during power-on reset");
    #200;
    por = 1'b0;
    #500;

    // reset values
    expect_reg(ADDR_ID, 32'h4246_5743, "ID");
    expect_reg(ADDR_VERSION, {16'd0, 8'(NUM_SUBBANDS), 8'd3}, "VERSION");
    expect_reg(ADDR_CONTROL, 32'd0, "CONTROL");
    expect_reg(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    expect_reg(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    expect_reg(ADDR_RANK_THRESHOLD, 32'd26, "RANK_THRESHOLD");
    expect_reg(ADDR_OUT_SHIFT, 32'd25, "OUT_SHIFT");
    expect_reg(ADDR_MAC_ADDR_HI, 32'h0200, "MAC_ADDR_HI");
    expect_reg(ADDR_MAC_ADDR_LO, 32'd1, "MAC_ADDR_LO");
    expect_reg(ADDR_REPORT_DST_HI, 32'hFFFF, "REPORT_DST_HI");
    expect_reg(ADDR_REPORT_DST_LO, 32'hFFFF_FFFF, "REPORT_DST_LO");
    expect_reg(ADDR_PERIOD, 32'h0000_BEEF, "PERIOD");
    expect_reg(ADDR_STATUS, 32'd0, "STATUS");
    expect_reg(ADDR_EXPIRE, 32'd0, "EXPIRE");
    expect_reg(ADDR_RX_TRAININGS, 32'd0, "RX_TRAININGS");
    for (int n = 0; n < RX_LANES; n++) expect_reg(ADDR_RX_LANE_0 + 7'(n), 32'd0, "RX_LANE_n");
    check(coef_rank_threshold == 8'd26 && ws_out_shift == 5'd25 &&
          eth_rx_mac_addr == 48'h0200_0000_0001 && eth_tx_mac_addr == 48'h0200_0000_0001 &&
          eth_tx_report_dst == 48'hFFFF_FFFF_FFFF && !eth_tx_report_en,
          "configuration in the domains after power-on");
    foreach (unassigned[i]) begin
      write_reg(unassigned[i], 32'hFFFF_FFFF);
      expect_reg(unassigned[i], 32'd0, "unassigned address");
    end

    // configuration registers and their domain copies
    write_reg(ADDR_RANK_THRESHOLD, 32'hFFFF_FF5A);
    write_reg(ADDR_OUT_SHIFT, 32'hFFFF_FFE3);
    write_reg(ADDR_MAC_ADDR_HI, 32'hFFFF_02AB);
    write_reg(ADDR_MAC_ADDR_LO, 32'hCDEF_0123);
    write_reg(ADDR_REPORT_DST_HI, 32'h1234_0250);
    write_reg(ADDR_REPORT_DST_LO, 32'hC2A1_B2C4);
    write_reg(ADDR_CONTROL, 32'h0000_0001);
    write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(ADDR_RANK_THRESHOLD, 32'h5A, "RANK_THRESHOLD written");
    expect_reg(ADDR_OUT_SHIFT, 32'h03, "OUT_SHIFT written below 16");
    expect_reg(ADDR_MAC_ADDR_HI, 32'h02AB, "MAC_ADDR_HI written");
    expect_reg(ADDR_MAC_ADDR_LO, 32'hCDEF_0123, "MAC_ADDR_LO written");
    expect_reg(ADDR_REPORT_DST_HI, 32'h0250, "REPORT_DST_HI written");
    expect_reg(ADDR_REPORT_DST_LO, 32'hC2A1_B2C4, "REPORT_DST_LO written");
    expect_reg(ADDR_CONTROL, 32'd1, "CONTROL report enable");
    expect_reg(ADDR_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE written");
    check(coef_rank_threshold == 8'h5A, "RANK_THRESHOLD reaches coef");
    check(ws_out_shift == 5'd16, "OUT_SHIFT below 16 reaches ws as 16");
    check(eth_rx_mac_addr == 48'h02AB_CDEF_0123 && eth_tx_mac_addr == 48'h02AB_CDEF_0123,
          "MAC_ADDR reaches both Ethernet domains");
    check(eth_tx_report_dst == 48'h0250_C2A1_B2C4 && eth_tx_report_en,
          "REPORT_DST and REPORT_EN reach eth tx");
    write_reg(ADDR_OUT_SHIFT, 32'd29);
    wait_reg(20);
    check(ws_out_shift == 5'd29, "OUT_SHIFT 29 reaches ws");

    // A write to a domain held in reset is applied when it leaves reset.
    hold[1] = 1'b1;
    #100;
    write_reg(ADDR_RANK_THRESHOLD, 32'd77);
    wait_reg(20);
    check(coef_rank_threshold == 8'h5A, "coef keeps its value while in reset");
    expect_reg(ADDR_RANK_THRESHOLD, 32'd77, "RANK_THRESHOLD written while coef in reset");
    hold[1] = 1'b0;
    wait_reg(20);
    check(coef_rank_threshold == 8'd77, "RANK_THRESHOLD reaches coef after its reset");
    hold[5:4] = 2'b11;
    #100;
    write_reg(ADDR_MAC_ADDR_LO, 32'hCDEF_0999);
    hold[5:4] = 2'b00;
    wait_reg(20);
    check(eth_rx_mac_addr == 48'h02AB_CDEF_0999 && eth_tx_mac_addr == 48'h02AB_CDEF_0999,
          "MAC_ADDR reaches both Ethernet domains after their reset");

    // counters in every domain
    fork
      c_rx_good.bump(3);
      c_rx_crc.bump(5);
      c_fresh.bump(7);
      c_stale.bump(11);
      c_dropped.bump(13);
      c_rx_drop.bump(17);
      c_refused.bump(19);
      c_tx_frames.bump(23);
      c_eth_rx.bump(29);
      c_eth_err.bump(31);
      c_link_loss.bump(2);
    join
    expect_reg(ADDR_RX_GOOD, 3, "RX_GOOD");
    expect_reg(ADDR_RX_CRC_ERR, 5, "RX_CRC_ERR");
    expect_reg(ADDR_FRESH_JOBS, 7, "FRESH_JOBS");
    expect_reg(ADDR_STALE_JOBS, 11, "STALE_JOBS");
    expect_reg(ADDR_STALE_DROPPED, 13, "STALE_DROPPED");
    expect_reg(ADDR_RX_DROPPED, 17, "RX_DROPPED");
    expect_reg(ADDR_UPLOAD_REFUSED, 19, "UPLOAD_REFUSED");
    expect_reg(ADDR_TX_FRAMES, 23, "TX_FRAMES");
    expect_reg(ADDR_ETH_RX, 29, "ETH_RX");
    expect_reg(ADDR_ETH_RX_ERR, 31, "ETH_RX_ERR");
    expect_reg(ADDR_LINK_LOSS, 2, "LINK_LOSS");

    // BAD_ARG replies of the Ethernet side count in UPLOAD_REFUSED
    repeat (3) begin
      @(posedge eth_rx_clk) eth_rx_bad_arg <= 1'b1;
      @(posedge eth_rx_clk) eth_rx_bad_arg <= 1'b0;
      repeat (20) @(posedge eth_rx_clk);
    end
    expect_reg(ADDR_UPLOAD_REFUSED, 22, "UPLOAD_REFUSED with BAD_ARG replies");

    // clears: each counter alone, then with an event in the clearing cycle
    write_reg(ADDR_RX_GOOD, 32'd0);
    expect_reg(ADDR_RX_GOOD, 0, "RX_GOOD cleared");
    expect_reg(ADDR_RX_CRC_ERR, 5, "RX_CRC_ERR kept");
    write_reg(ADDR_UPLOAD_REFUSED, 32'd0);
    expect_reg(ADDR_UPLOAD_REFUSED, 0, "UPLOAD_REFUSED cleared with the BAD_ARG count");
    expect_reg(ADDR_STALE_JOBS, 11, "STALE_JOBS kept");
    same_cycle = 1'b1;
    foreach (clearable[i]) begin
      write_reg(clearable[i], 32'hFFFF_FFFF);
      expect_reg(clearable[i], 1, "counter cleared and incremented in one cycle");
    end
    same_cycle = 1'b0;
    foreach (clearable[i]) begin
      write_reg(clearable[i], 32'd0);
      expect_reg(clearable[i], 0, "counter cleared");
    end
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_PERIOD, 32'hFFFF_FFFF);
    expect_reg(ADDR_PERIOD, 32'h0000_BEEF, "PERIOD ignores writes");

    // status from rx, ws and ref
    rx_link_up = 1'b1;
    ws_period_in_step = 1'b1;
    ws_wt_open = 1'b1;
    ws_bank_open = 1'b1;
    ref_rxc_present = 1'b1;
    ref_core_lock = 1'b1;
    ref_tx_lock = 1'b1;
    ref_eth_lock = 1'b1;
    ref_in_reset = 5'b10101;
    wait_reg(10);
    expect_reg(ADDR_STATUS, 32'h0001_157F, "STATUS all sources");
    ref_in_reset = 5'b00000;
    expect_reg(ADDR_IRQ_STATUS, 32'h02, "link up raised");
    write_reg(ADDR_IRQ_STATUS, 32'h02);

    // reads of domains in reset answer zero, also with the clock stopped
    hold[3] = 1'b1;
    #50;
    tx_running = 0;
    expect_reg(ADDR_TX_FRAMES, 0, "TX_FRAMES with tx in reset and its clock stopped");
    write_reg(ADDR_TX_FRAMES, 0);
    tx_running = 1;
    #50;
    hold[3] = 1'b0;
    hold[0] = 1'b1;
    #50;
    rx_running = 0;
    expect_reg(ADDR_STATUS, 32'h0001_007E, "STATUS without rx, in reset with its clock stopped");
    expect_reg(ADDR_RX_CRC_ERR, 0, "RX_CRC_ERR with rx in reset");
    rx_running = 1;
    #50;
    hold[0] = 1'b0;
    expect_reg(ADDR_IRQ_STATUS, 32'h03, "link lost and up again raised by the rx reset");
    write_reg(ADDR_IRQ_STATUS, 32'h3F);

    // domain resets from CONTROL
    for (int d = 0; d < 5; d++) begin : reset_bits
      int requests_before;
      requests_before = requests[d];
      write_reg(ADDR_CONTROL, 32'h1 | (32'h100 << d));
      expect_reg(ADDR_CONTROL, 32'h1 | (32'h100 << d), "reset bit reads 1 while held");
      write_reg(ADDR_CONTROL, 32'h1 | (32'h100 << d));
      #15000;
      expect_reg(ADDR_CONTROL, 32'h1, "reset bit clears itself after the reset");
      check(requests[d] == requests_before + 1, $sformatf("one reset request for domain %0d", d));
    end
    write_reg(ADDR_CONTROL, 32'h0);
    wait_reg(20);
    check(!eth_tx_report_en && eth_tx_mac_addr == 48'h02AB_CDEF_0999,
          "eth tx configuration kept across its reset");
    expect_reg(ADDR_IRQ_STATUS, 32'h03, "rx reset request raises link lost and up again");
    write_reg(ADDR_IRQ_STATUS, 32'h3F);

    // interrupts
    check(host_irq_n === 1'b1, "no interrupt pending");
    ref_core_lock = 1'b0;
    wait_reg(10);
    check(host_irq_n === 1'b0, "PLL unlock asserts host_irq_n");
    ref_core_lock = 1'b1;
    ref_rxc_present = 1'b0;
    @(posedge ws_clk) ws_stale_job <= 1'b1;
    @(posedge ws_clk) ws_stale_job <= 1'b0;
    @(posedge eth_tx_clk) eth_tx_commit_ok <= 1'b1;
    @(posedge eth_tx_clk) eth_tx_commit_ok <= 1'b0;
    wait_reg(10);
    expect_reg(ADDR_IRQ_STATUS, 32'h3C, "PLL, RGMII clock, commit and stale events");
    write_reg(ADDR_IRQ_ENABLE, 32'h10);
    write_reg(ADDR_IRQ_STATUS, 32'h10);
    wait_reg(3);
    check(host_irq_n === 1'b1, "host_irq_n released when the enabled bits are clear");
    expect_reg(ADDR_IRQ_STATUS, 32'h2C, "write 1 clears only its bits");
    fork
      write_reg(ADDR_IRQ_STATUS, 32'h20);
      begin
        do @(negedge reg_clk); while (!(dut.write_access && dut.access_address == ADDR_IRQ_STATUS));
        force dut.stale_job = 1'b1;
        @(posedge reg_clk);
        #1 release dut.stale_job;
      end
    join
    expect_reg(ADDR_IRQ_STATUS, 32'h2C, "event in the clearing cycle keeps its bit");
    write_reg(ADDR_IRQ_STATUS, 32'h3F);
    write_reg(ADDR_IRQ_ENABLE, 32'h3F);
    ref_rxc_present = 1'b1;

    // a write cut short changes nothing, and a read cut short leaves the next access intact
    begin : cut_short
      logic [31:0] unused;
      spi(1'b0, ADDR_RANK_THRESHOLD, 32'd99, unused, 39);
      spi(1'b1, ADDR_FRESH_JOBS, 32'd0, unused, 20);
    end
    expect_reg(ADDR_RANK_THRESHOLD, 32'd77, "write cut short at 31 data bits");

    // SPI timing at the limits: shortest high time, MOSI held 25 ns or set up 10 ns
    high_time = 40.0;
    mosi_delay = 25.0;
    write_reg(ADDR_REPORT_DST_LO, 32'hA5C3_0F96);
    expect_reg(ADDR_REPORT_DST_LO, 32'hA5C3_0F96, "40 ns high time, MOSI changed 25 ns after SCK");
    high_time = 60.0;
    mosi_delay = 90.0;
    write_reg(ADDR_REPORT_DST_LO, 32'h5A3C_F069);
    expect_reg(ADDR_REPORT_DST_LO, 32'h5A3C_F069, "60 ns high time, MOSI set up 10 ns");
    high_time = 50.0;
    mosi_delay = 50.0;

    // An access around the end of each domain's reset answers zero or the value, and the
    // sweep crosses the request's arrival in the domain's first cycles out of reset.
    begin : release_sweep
      int answered;
      answered = 0;
      for (int step = 0; step < 120; step++) begin : sweep_step
        logic [6:0]  address;
        logic [31:0] expected;
        case (step % 4)
          0:       begin address = ADDR_PERIOD;    expected = 32'h0000_BEEF; end
          1:       begin address = ADDR_STATUS;    expected = 32'h0001_007F; end
          2:       begin address = ADDR_TX_FRAMES; expected = 32'd0;         end
          default: begin address = ADDR_ETH_RX;    expected = 32'd0;         end
        endcase
        fork
          begin
            hold[3] = 1'b1; hold[0] = 1'b1; hold[2] = 1'b1; hold[4] = 1'b1;
            #(750 + 3 * step);
            hold[3] = 1'b0; hold[0] = 1'b0; hold[2] = 1'b0; hold[4] = 1'b0;
          end
          begin : sweep_read
            logic [31:0] got;
            bit          ok;
            read_reg(address, got);
            // STATUS mixes rx and ws bits, each present or not, with the ref bits always there.
            if (step % 4 == 1)
              ok = (got & ~32'h0001_0007) == 32'h78
                && ((got & 32'h0001_0006) == 0 || (got & 32'h0001_0006) == 32'h0001_0006);
            else
              ok = got == 0 || got == expected;
            if (got != 0 && step % 4 != 1) answered++;
            check(ok,
                  $sformatf("read across a reset release, step %0d, reads %h", step, got));
          end
        join
        #300;
      end
      $display("PERIOD reads across a ws reset release answered by ws: %0d of 30", answered);
      check(answered > 0 && answered < 30, "sweep crosses the reset release");
    end
    c_tx_frames.bump(4);
    c_rx_good.bump(6);
    c_stale.bump(8);
    c_eth_rx.bump(9);
    expect_reg(ADDR_TX_FRAMES, 4, "TX_FRAMES after the resets");
    expect_reg(ADDR_RX_GOOD, 6, "RX_GOOD after the resets");
    expect_reg(ADDR_STALE_JOBS, 8, "STALE_JOBS after the resets");
    expect_reg(ADDR_ETH_RX, 9, "ETH_RX after the resets");
    write_reg(ADDR_IRQ_STATUS, 32'h3F);

    // coefficient expiry: one strobe in ws per write with its data, none for a write while ws
    // is in reset, and no counter cleared
    expect_expiry(32'hFFFF_FE0C, 1'b0, 5'd12);
    expect_expiry(32'h0000_0100, 1'b1, 5'd0);
    expect_expiry(32'h0000_011F, 1'b1, 5'd31);
    expect_expiry(32'h0000_0000, 1'b0, 5'd0);
    expect_reg(ADDR_EXPIRE, 32'd0, "EXPIRE reads zero after writes");
    expect_reg(ADDR_STALE_JOBS, 8, "STALE_JOBS kept through EXPIRE writes");
    begin : expire_in_reset
      int strobes_before;
      strobes_before = expire_strobes;
      hold[2] = 1'b1;
      #200;
      write_reg(ADDR_EXPIRE, 32'd5);
      wait_reg(20);
      hold[2] = 1'b0;
      #2000;
      check(expire_strobes == strobes_before, "EXPIRE write while ws is in reset gives no strobe");
    end
    expect_expiry(32'd7, 1'b0, 5'd7);

    // training results from rx
    rx_trained        = 1'b1;
    rx_training_count = 32'hC001_0003;
    for (int n = 0; n < RX_LANES; n++)
      rx_lane_status[32*n +: 32] = 32'h8100_2000 | (32'(n) << 16) | (32'(n + 3) << 8) | 32'(n);
    wait_reg(10);
    expect_reg(ADDR_STATUS, 32'h0001_00FF, "STATUS with lanes trained");
    expect_reg(ADDR_RX_TRAININGS, 32'hC001_0003, "RX_TRAININGS");
    for (int n = 0; n < RX_LANES; n++)
      expect_reg(ADDR_RX_LANE_0 + 7'(n), rx_lane_status[32*n +: 32], $sformatf("RX_LANE_%0d", n));
    write_reg(ADDR_RX_TRAININGS, 32'd0);
    write_reg(ADDR_RX_LANE_0 + 7'd4, 32'd0);
    expect_reg(ADDR_RX_TRAININGS, 32'hC001_0003, "RX_TRAININGS ignores writes");
    expect_reg(ADDR_RX_LANE_0 + 7'd4, rx_lane_status[32*4 +: 32], "RX_LANE_4 ignores writes");
    hold[0] = 1'b1;
    #100;
    expect_reg(ADDR_RX_TRAININGS, 32'd0, "RX_TRAININGS with rx in reset");
    expect_reg(ADDR_RX_LANE_0 + 7'd8, 32'd0, "RX_LANE_8 with rx in reset");
    expect_reg(ADDR_STATUS, 32'h0001_007E, "STATUS with rx in reset");
    hold[0] = 1'b0;
    #100;
    expect_reg(ADDR_RX_LANE_0 + 7'd8, rx_lane_status[32*8 +: 32], "RX_LANE_8 after the rx reset");
    rx_trained = 1'b0;
    write_reg(ADDR_IRQ_STATUS, 32'h3F);

    // reg reset: a transaction during it is ignored with MISO released, so is one that it
    // cuts, and one that starts in the first cycle after it is served
    reg_hold = 1'b1;
    #100;
    begin : reg_reset
      logic [31:0] unused;
      spi(1'b0, ADDR_RANK_THRESHOLD, 32'd11, unused);
      check(samples[39:0] === 40'hzz_zzzz_zzzz, "MISO released while reg is in reset");
      fork
        spi(1'b0, ADDR_RANK_THRESHOLD, 32'd12, unused);
        begin
          #1500;
          reg_hold = 1'b0;
        end
      join
      check(samples[39:0] === 40'hzz_zzzz_zzzz, "MISO released for a transaction begun in reset");
    end
    reg_hold = 1'b1;
    #100;
    @(posedge reg_clk);
    reg_hold <= 1'b0;
    @(negedge reg_rst);
    expect_reg(ADDR_RANK_THRESHOLD, 32'd77, "read in the first cycle after a reg reset");
    expect_reg(ADDR_IRQ_STATUS, 32'h04, "reg reset not caused by power-on raises PLL unlock");

    $display("MISO changed %0d times, %0.1f to %0.1f ns after the rising SCK edge at the pins",
             miso_changes, miso_earliest, miso_latest);
    check(miso_changes > 100, "MISO timing observed");
    $display("slowest remote read collected after %0d reg cycles", slowest_read);
    check(slowest_read > 0 && slowest_read < 39, "remote reads ready before the first data bit");

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #2ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
