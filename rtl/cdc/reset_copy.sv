// Copies of one domain reset, each a register of its own
//
// A reset that reaches a thousand flip-flops from one register spends most of its
// cycle on the way, so each unit takes its reset from a copy placed beside it. A copy
// asserts with its source, also while the clock is stopped, so the crossings that pass a
// reset on see it at once, and it releases one edge after the source. Every consumer of
// a domain's reset must take a copy, so the whole domain still leaves reset on one edge.
// The flow keeps registers named *_replica apart, because synthesis would otherwise
// merge the copies back into one.
module reset_copy #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              rst,
  output logic [COPIES-1:0] rst_copy
);

  for (genvar c = 0; c < COPIES; c++) begin : copy
    logic rst_replica;

    always_ff @(posedge clk or posedge rst)
      if (rst) rst_replica <= 1'b1;
      else     rst_replica <= 1'b0;

    assign rst_copy[c] = rst_replica;
  end

endmodule
