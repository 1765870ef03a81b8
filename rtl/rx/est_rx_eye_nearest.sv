// Closed runs of at least MIN_EYE_TAPS, the one nearest the target kept.
// A run is judged over two cycles and compared in the third.
module est_rx_eye_nearest #(
  parameter int MIN_EYE_TAPS = 16
) (
  input  logic       clk,
  input  logic       clear,
  input  logic [6:0] target,
  input  logic       closed,
  input  logic [6:0] closed_start,
  input  logic [6:0] closed_end,
  input  logic       closed_blind,
  output logic       found,
  output logic [6:0] best_start,
  output logic [6:0] best_end,
  output logic       best_blind
);

  logic       judged, candidate, judged_blind, candidate_blind;
  logic [6:0] judged_start, judged_end, below_by, above_by;
  logic       below, above;
  logic [6:0] candidate_start, candidate_end, distance, best_distance;

  always_ff @(posedge clk)
    if (clear) begin
      judged          <= 1'b0;
      candidate       <= 1'b0;
      candidate_start <= '0;
      candidate_end   <= '0;
      distance        <= '0;
    end else begin
      judged       <= closed && closed_end - closed_start >= 7'(MIN_EYE_TAPS - 1);
      judged_start <= closed_start;
      judged_end   <= closed_end;
      judged_blind <= closed_blind;
      below        <= target < closed_start;
      above        <= target > closed_end;
      below_by     <= closed_start - target;
      above_by     <= target - closed_end;

      candidate       <= judged;
      candidate_start <= judged_start;
      candidate_end   <= judged_end;
      candidate_blind <= judged_blind;
      distance        <= below ? below_by : above ? above_by : '0;
    end

  always_ff @(posedge clk)
    if (clear) begin
      found         <= 1'b0;
      best_start    <= '0;
      best_end      <= '0;
      best_distance <= '0;
      best_blind    <= 1'b0;
    end else if (candidate && (!found || distance < best_distance)) begin
      found         <= 1'b1;
      best_start    <= candidate_start;
      best_end      <= candidate_end;
      best_distance <= distance;
      best_blind    <= candidate_blind;
    end

endmodule
