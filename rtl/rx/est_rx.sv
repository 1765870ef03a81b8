// Estimate link receiver
//
// The forwarded clock drives the edge clock through ECLKSYNCB, and CLKDIVF
// divides it into the 150 MHz rx clock. Each of the eight data lanes and the
// frame lane passes a DELAYF and an IDDRX2F, which delivers four bits per rx
// cycle. The per-lane delays put each lane's sampling point in the middle of
// its eye, so the forwarded clock needs no 90 degree shift (est_rx_align).
// Word alignment is done in the fabric, so ALIGNWD stays low. The framer
// hands the estimate frames to the buffer.
module est_rx #(
  parameter int NUM_SUBBANDS = 24
) (
  // estimate link pins
  input  logic        est_clk,
  input  logic        est_frame,
  input  logic [7:0]  est_data,

  // ref domain
  input  logic        ref_clk,
  input  logic        ref_rst,
  input  logic        rx_clock_ok,
  input  logic        link_loss_clear = 1'b0,
  output logic [31:0] link_loss_count,

  // rx domain
  output logic        rx_clk,
  input  logic        rx_rst,
  input  logic        rx_por,
  output logic        frm_start,
  output logic [15:0] frm_period,
  output logic [4:0]  frm_user,
  output logic [2:0]  frm_set,
  output logic [7:0]  frm_gen,
  output logic        frm_word_valid,
  output logic [31:0] frm_word,
  output logic        frm_end,
  output logic        frm_good,
  output logic        frm_abort,
  output logic        link_up,
  output logic        link_lost,
  output logic        link_lost_pulse,
  output logic        rx_trained,
  output logic [32*9-1:0] lane_status,
  output logic [31:0] training_count
);

  // clocking
  logic eclk, eclk_stop, div_rst, iddr_rst;

  ECLKSYNCB edge_sync (.ECLKI(est_clk), .STOP(eclk_stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(rx_clk));

  // lanes: data 0 to 7, frame lane 8
  logic [8:0]  pin, delayed;
  logic [35:0] lane_raw;
  logic        delay_loadn;
  logic [8:0]  delay_move, delay_direction;

  assign pin = {est_frame, est_data};

  // The taps are counted in the fabric, so CFLAG is not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar i = 0; i < 9; i++) begin : lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(pin[i]), .LOADN(delay_loadn), .MOVE(delay_move[i]), .DIRECTION(delay_direction[i]),
      .Z(delayed[i]), .CFLAG()
    );

    IDDRX2F deserializer (
      .D(delayed[i]), .SCLK(rx_clk), .ECLK(eclk), .RST(iddr_rst), .ALIGNWD(1'b0),
      .Q0(lane_raw[4*i+3]), .Q1(lane_raw[4*i+2]), .Q2(lane_raw[4*i+1]), .Q3(lane_raw[4*i])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  est_rx_core #(.NUM_SUBBANDS(NUM_SUBBANDS)) core (
    .ref_clk, .ref_rst, .rx_clock_ok, .link_loss_clear, .link_loss_count, .eclk_stop, .div_rst, .iddr_rst,
    .rx_clk, .rx_rst, .rx_por, .lane_raw, .delay_loadn, .delay_move, .delay_direction,
    .frm_start, .frm_period, .frm_user, .frm_set, .frm_gen,
    .frm_word_valid, .frm_word, .frm_end, .frm_good, .frm_abort,
    .link_up, .link_lost, .link_lost_pulse, .rx_trained,
    .lane_status, .training_count
  );

endmodule
