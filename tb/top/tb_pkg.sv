`timescale 1ns / 1ps
// Top-level testbench results, link constants and CRCs
package tb_pkg;

  // link words
  localparam logic [31:0] EST_SYNC = 32'h1ACF_FC1D;
  localparam logic [31:0] EST_IDLE = 32'hCCCC_CCCC;
  localparam logic [47:0] WT_SYNC  = 48'h1ACF_FC1D_C3A5;
  localparam logic [47:0] WT_IDLE  = 48'hCCCC_CCCC_CCCC;
  localparam int          MIN_IDLE_WORDS = 4;

  // sizes of the case tables
  localparam int EST_WORDS_MAX  = 1 << 21;
  localparam int EST_FRAMES_MAX = 2048;
  localparam int WT_WORDS_MAX   = 1 << 21;
  localparam int WT_FRAMES_MAX  = 2048;
  localparam int ETH_BYTES_MAX  = 1 << 17;
  localparam int ETH_FRAMES_MAX = 1024;
  localparam int PERIODS_MAX    = 512;

  // registers
  localparam logic [6:0] REG_ID             = 7'h00;
  localparam logic [6:0] REG_VERSION        = 7'h01;
  localparam logic [6:0] REG_CONTROL        = 7'h02;
  localparam logic [6:0] REG_STATUS         = 7'h03;
  localparam logic [6:0] REG_IRQ_STATUS     = 7'h04;
  localparam logic [6:0] REG_IRQ_ENABLE     = 7'h05;
  localparam logic [6:0] REG_RANK_THRESHOLD = 7'h06;
  localparam logic [6:0] REG_OUT_SHIFT      = 7'h07;
  localparam logic [6:0] REG_MAC_ADDR_HI    = 7'h08;
  localparam logic [6:0] REG_MAC_ADDR_LO    = 7'h09;
  localparam logic [6:0] REG_REPORT_DST_HI  = 7'h0A;
  localparam logic [6:0] REG_REPORT_DST_LO  = 7'h0B;
  localparam logic [6:0] REG_PERIOD         = 7'h0C;
  localparam logic [6:0] REG_RX_GOOD        = 7'h10;
  localparam logic [31:0] CARD_ID           = 32'h4246_5743;

  // ---------------------------------------------------------------- results

  int passed = 0;
  int failed = 0;
  int notes_left = 200;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // A detail line under a check, limited so a broken run stays readable.
  // It carries no time, because Icarus cannot take $realtime in a package.
  task automatic note(input string text);
    if (notes_left > 0)
      $display("  %s", text);
    else if (notes_left == 0)
      $display("  further detail lines suppressed");
    notes_left--;
  endtask

  // ---------------------------------------------------------------- CRCs

  // link CRC-32: polynomial 04C11DB7, MSB first, no reflection or inversion
  function automatic logic [31:0] link_crc_step(input logic [31:0] crc, input logic [47:0] data,
                                                input int bits);
    logic [31:0] next;
    next = crc;
    for (int i = bits - 1; i >= 0; i--)
      next = {next[30:0], 1'b0} ^ ((next[31] ^ data[i]) ? 32'h04C1_1DB7 : 32'h0);
    return next;
  endfunction

  // Ethernet CRC-32, reflected, one byte at a time
  function automatic logic [31:0] eth_crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
    return next;
  endfunction

  // ---------------------------------------------------------------- periods

  // index of a 16-bit period number in a case, or -1 outside it
  function automatic int period_index(input int period, input int first_period, input int periods);
    int index;
    index = (period - first_period) & 16'hFFFF;
    return index < periods ? index : -1;
  endfunction

endpackage
