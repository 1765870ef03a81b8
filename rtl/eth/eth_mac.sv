// Ethernet MAC between the pin registers: requests in, replies and reports out
module eth_mac
  import bfw_pkg::NUM_USERS, bfw_pkg::PERIOD_W, bfw_pkg::SET_W, bfw_pkg::GEN_W,
         bfw_pkg::BEAM_W, bfw_pkg::BT_W;
(
  // receive domain, clocked by rgmii_rxc
  input  logic                   eth_rx_clk,
  input  logic                   eth_rx_rst,
  input  logic                   rx_dv,
  input  logic                   rx_er,
  input  logic [7:0]             rx_byte,
  input  logic [47:0]            rx_mac_addr,

  output logic                   up_valid,
  input  logic                   up_ready,
  output logic [1:0]             up_op,
  output logic [7:0]             up_seq,
  output logic [SET_W-1:0]       up_set,
  output logic                   up_bank,
  output logic [GEN_W-1:0]       up_gen,
  output logic [BEAM_W-1:0]      up_beam,
  output logic [5:0]             up_elem,
  output logic [BT_W-1:0]        up_data,
  output logic                   up_last,
  output logic [31:0]            up_crc,
  output logic [47:0]            up_src_mac,

  input  logic [1:0]             rx_counter_clear,
  output logic [31:0]            eth_rx_frames,
  output logic [31:0]            eth_rx_errors,
  output logic                   bad_arg_sent,

  // ws reset, so requests are dropped while the ws side cannot take them
  input  logic                   ws_rst,

  // transmit domain
  input  logic                   eth_tx_clk,
  input  logic                   eth_tx_rst,
  output logic                   tx_en,
  output logic [7:0]             tx_byte,
  input  logic [47:0]            tx_mac_addr,
  input  logic [47:0]            report_dst,
  input  logic                   report_en,

  input  logic                   ack_valid,
  output logic                   ack_ready,
  input  logic [1:0]             ack_op,
  input  logic [7:0]             ack_seq,
  input  logic [SET_W-1:0]       ack_set,
  input  logic                   ack_bank,
  input  logic [GEN_W-1:0]       ack_gen,
  input  logic [7:0]             ack_status,
  input  logic [47:0]            ack_dst_mac,

  input  logic                   rpt_valid,
  output logic                   rpt_ready,
  input  logic [PERIOD_W-1:0]    rpt_period,
  input  logic [8*NUM_USERS-1:0] rpt_status,

  output logic                   commit_ok
);

  // receive
  logic        ws_down;
  logic        bad_valid, unused_bad_ready;
  logic [79:0] bad_reply;
  logic        frame_accepted, frame_error;

  cdc_reset ws_bridge (.clk(eth_rx_clk), .rst_in(ws_rst), .rst_out(ws_down));

  eth_rx receiver (
    .clk(eth_rx_clk), .rst(eth_rx_rst),
    .rx_dv, .rx_er, .rx_byte, .mac_addr(rx_mac_addr), .ws_down,
    .up_valid, .up_ready, .up_op, .up_seq, .up_set, .up_bank, .up_gen, .up_beam, .up_elem,
    .up_data, .up_last, .up_crc, .up_src_mac,
    .bad_valid, .bad_reply,
    .frame_accepted, .frame_error, .bad_arg_sent
  );

  event_counter accepted_counter (
    .clk(eth_rx_clk), .rst(eth_rx_rst), .clear(rx_counter_clear[0]), .inc(frame_accepted),
    .count(eth_rx_frames)
  );

  event_counter error_counter (
    .clk(eth_rx_clk), .rst(eth_rx_rst), .clear(rx_counter_clear[1]), .inc(frame_error),
    .count(eth_rx_errors)
  );

  // BAD_ARG replies into the transmit domain. A reply that finds the queue full or closed
  // is lost, and the host repeats its request.
  logic        tx_bad_valid, tx_bad_ready;
  logic [79:0] tx_bad_reply;

  cdc_fifo #(.WIDTH(80), .ADDR_WIDTH(2)) bad_fifo (
    .clk_a(eth_rx_clk), .rst_a(eth_rx_rst),
    .wr_valid(bad_valid), .wr_ready(unused_bad_ready), .wr_data(bad_reply),
    .clk_b(eth_tx_clk), .rst_b(eth_tx_rst),
    .rd_valid(tx_bad_valid), .rd_ready(tx_bad_ready), .rd_data(tx_bad_reply)
  );

  // transmit
  eth_tx transmitter (
    .clk(eth_tx_clk), .rst(eth_tx_rst),
    .mac_addr(tx_mac_addr), .report_dst, .report_en,
    .ack_valid, .ack_ready, .ack_op, .ack_seq, .ack_set, .ack_bank, .ack_gen, .ack_status,
    .ack_dst_mac,
    .bad_valid(tx_bad_valid), .bad_ready(tx_bad_ready), .bad_reply(tx_bad_reply),
    .rpt_valid, .rpt_ready, .rpt_period, .rpt_status,
    .tx_en, .tx_byte, .commit_ok
  );

endmodule
