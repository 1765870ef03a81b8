// Joint reset of the two ends of a crossing
//
// Each end stays in reset while its own reset or the far end's reset is
// asserted, so a crossing is cleared on both sides when either side resets
// and reopens only when both are out. The far reset enters through a reset
// bridge, so it reaches this side even while the far clock is stopped.
module cdc_pair_reset (
  input  logic clk_a,
  input  logic rst_a,
  input  logic clk_b,
  input  logic rst_b,
  output logic rst_a_joint,
  output logic rst_b_joint
);

  logic rst_b_at_a;
  logic rst_a_at_b;

  cdc_reset bridge_to_a (.clk(clk_a), .rst_in(rst_b | rst_a), .rst_out(rst_b_at_a));
  cdc_reset bridge_to_b (.clk(clk_b), .rst_in(rst_a | rst_b), .rst_out(rst_a_at_b));

  // Each joint reset leaves a register of its own, so the OR of the two is not in front
  // of the logic that it clears. It asserts at once and releases one edge later.
  reset_copy #(.COPIES(1)) joint_a (.clk(clk_a), .rst(rst_a | rst_b_at_a), .rst_copy(rst_a_joint));
  reset_copy #(.COPIES(1)) joint_b (.clk(clk_b), .rst(rst_b | rst_a_at_b), .rst_copy(rst_b_joint));

endmodule
