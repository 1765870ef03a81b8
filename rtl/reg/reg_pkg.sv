// Register addresses
package reg_pkg;

  localparam logic [6:0] ADDR_ID             = 7'h00;
  localparam logic [6:0] ADDR_VERSION        = 7'h01;
  localparam logic [6:0] ADDR_CONTROL        = 7'h02;
  localparam logic [6:0] ADDR_STATUS         = 7'h03;
  localparam logic [6:0] ADDR_IRQ_STATUS     = 7'h04;
  localparam logic [6:0] ADDR_IRQ_ENABLE     = 7'h05;
  localparam logic [6:0] ADDR_RANK_THRESHOLD = 7'h06;
  localparam logic [6:0] ADDR_OUT_SHIFT      = 7'h07;
  localparam logic [6:0] ADDR_MAC_ADDR_HI    = 7'h08;
  localparam logic [6:0] ADDR_MAC_ADDR_LO    = 7'h09;
  localparam logic [6:0] ADDR_REPORT_DST_HI  = 7'h0A;
  localparam logic [6:0] ADDR_REPORT_DST_LO  = 7'h0B;
  localparam logic [6:0] ADDR_PERIOD         = 7'h0C;
  localparam logic [6:0] ADDR_EXPIRE         = 7'h0E;
  localparam logic [6:0] ADDR_RX_GOOD        = 7'h10;
  localparam logic [6:0] ADDR_RX_CRC_ERR     = 7'h11;
  localparam logic [6:0] ADDR_RX_DROPPED     = 7'h12;
  localparam logic [6:0] ADDR_LINK_LOSS      = 7'h13;
  localparam logic [6:0] ADDR_FRESH_JOBS     = 7'h14;
  localparam logic [6:0] ADDR_STALE_JOBS     = 7'h15;
  localparam logic [6:0] ADDR_STALE_DROPPED  = 7'h16;
  localparam logic [6:0] ADDR_TX_FRAMES      = 7'h17;
  localparam logic [6:0] ADDR_ETH_RX         = 7'h18;
  localparam logic [6:0] ADDR_ETH_RX_ERR     = 7'h19;
  localparam logic [6:0] ADDR_UPLOAD_REFUSED = 7'h1A;
  localparam logic [6:0] ADDR_RX_TRAININGS   = 7'h1B;
  localparam logic [6:0] ADDR_RX_LANE_0      = 7'h20;
  localparam int         RX_LANES            = 9;

  localparam int VERSION = 3;

  // IRQ_STATUS bits
  localparam int IRQ_LINK_LOST  = 0;
  localparam int IRQ_LINK_UP    = 1;
  localparam int IRQ_PLL_UNLOCK = 2;
  localparam int IRQ_RXC_LOST   = 3;
  localparam int IRQ_COMMIT_OK  = 4;
  localparam int IRQ_STALE_JOB  = 5;
  localparam int IRQ_BITS       = 6;

endpackage
