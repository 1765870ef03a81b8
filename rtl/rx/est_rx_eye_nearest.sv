// Closed runs of at least MIN_EYE_TAPS, the one nearest the target kept.
// A run is registered on the way in, judged over two cycles and compared in
// the fourth.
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

  logic       closed_in, blind_in;
  logic [6:0] start_in, end_in;
  logic       judged, candidate, judged_blind, candidate_blind;
  logic [6:0] judged_start, judged_end, below_by, above_by;
  logic       below, above;
  logic [6:0] candidate_start, candidate_end, distance, best_distance;

  always_ff @(posedge clk) begin
    closed_in <= !clear && closed;
    start_in  <= closed_start;
    end_in    <= closed_end;
    blind_in  <= closed_blind;
  end

  always_ff @(posedge clk)
    if (clear) begin
      judged          <= 1'b0;
      candidate       <= 1'b0;
      candidate_start <= '0;
      candidate_end   <= '0;
      distance        <= '0;
    end else begin
      judged       <= closed_in && end_in - start_in >= 7'(MIN_EYE_TAPS - 1);
      judged_start <= start_in;
      judged_end   <= end_in;
      judged_blind <= blind_in;
      below        <= target < start_in;
      above        <= target > end_in;
      below_by     <= start_in - target;
      above_by     <= target - end_in;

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
