// Two clocks with one crossing of each sort the crossing check tells apart
module planted (
  input  logic        rx_clk,
  input  logic        coef_clk,
  input  logic        rst_rx,
  input  logic        rst_coef,
  input  logic        valid,
  input  logic [7:0]  word,
  output logic [7:0]  word_coef,
  output logic        valid_coef,
  output logic [3:0]  count_coef,
  output logic        level_coef
);

  // local resets, so the joint reset of the word crossing is a crossing too
  logic rx_rst, coef_rst;

  always_ff @(posedge rx_clk)
    rx_rst <= rst_rx;

  always_ff @(posedge coef_clk)
    coef_rst <= rst_coef;

  // word, bounded by the receiving period
  cdc_bus #(.WIDTH(8)) descriptor (
    .clk_a(rx_clk), .rst_a(rx_rst), .a_valid(valid), .a_ready(),
    .a_data(word),
    .clk_b(coef_clk), .rst_b(coef_rst), .b_valid(valid_coef), .b_ready(1'b1),
    .b_data(word_coef)
  );

  // Gray count, bounded by the sending period
  logic [3:0] count, count_gray;

  always_ff @(posedge rx_clk)
    if (rx_rst)
      count <= '0;
    else if (valid)
      count <= count + 4'd1;

  always_ff @(posedge rx_clk)
    count_gray <= count ^ (count >> 1);

  cdc_sync #(.WIDTH(4)) count_sync (.clk(coef_clk), .rst(coef_rst), .d(count_gray), .q(count_coef));

  // direct crossing without a crossing cell
  logic level_rx;

  always_ff @(posedge rx_clk)
    level_rx <= word[0];

  always_ff @(posedge coef_clk)
    level_coef <= level_rx;

endmodule
