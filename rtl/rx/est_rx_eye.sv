// Eye search for one lane during a delay sweep
//
// The sweep reports, step by step, whether the lane showed one steady
// rotation of the idle nibble at the step's tap and which one. A run of steps
// with the same rotation is an eye. We keep the eye nearest the target tap,
// ignoring runs shorter than MIN_EYE_TAPS, and place the lane at its centre.
// An eye cut off by tap 0 or LAST_TAP, the ends of the sweep, is centred
// HALF_EYE_TAPS from its inner edge instead, but no further out than that
// end. A step is registered on the way in, a closed run is judged over the
// next three cycles and the centre worked out over two more, so the result
// settles seven cycles after the finish. A step marked unknown neither extends
// nor closes a run, so the step after it decides.
module est_rx_eye #(
  parameter int HALF_EYE_TAPS = 30,
  parameter int MIN_EYE_TAPS  = 16,
  parameter int LAST_TAP      = 127
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,
  input  logic       step,
  input  logic       unknown,
  input  logic [6:0] tap,
  input  logic       stable,
  input  logic [1:0] rotation,
  input  logic       finish,
  input  logic [6:0] target,
  output logic       found,
  output logic [6:0] center,
  output logic [6:0] eye_first,
  output logic [6:0] eye_last,
  output logic       eye_open_ended
);

  // inputs, registered
  logic       step_in, stable_in, finish_in, unknown_in;
  logic [1:0] rotation_in;
  logic [6:0] tap_in;

  always_ff @(posedge clk) begin
    step_in     <= !rst && !clear && step;
    finish_in   <= !rst && !clear && finish;
    stable_in   <= stable;
    unknown_in  <= unknown;
    rotation_in <= rotation;
    tap_in      <= tap;
  end

  // runs of equal rotation
  logic       run_open;
  logic [1:0] run_rotation;
  logic [6:0] run_start, run_end;
  logic       closed;
  logic [6:0] closed_start, closed_end;
  logic       after_unknown, run_blind, closed_blind;

  always_ff @(posedge clk)
    if (rst || clear) begin
      run_open     <= 1'b0;
      run_rotation <= '0;
      run_start    <= '0;
      run_end      <= '0;
      closed       <= 1'b0;
      closed_start <= '0;
      closed_end   <= '0;
      after_unknown <= 1'b0;
      run_blind     <= 1'b0;
      closed_blind  <= 1'b0;
    end else begin
      closed       <= run_open && (finish_in || (step_in && !unknown_in && !(stable_in && rotation_in == run_rotation)));
      closed_start <= run_start;
      closed_end   <= run_end;
      closed_blind <= run_blind;

      // an unknown step next to a run hides that edge
      if (step_in)
        after_unknown <= unknown_in;
      if (step_in && unknown_in && run_open)
        run_blind <= 1'b1;

      if (finish_in)
        run_open <= 1'b0;
      else if (step_in && !unknown_in) begin
        if (stable_in && run_open && rotation_in == run_rotation)
          run_end <= tap_in;
        else begin
          run_open     <= stable_in;
          run_rotation <= rotation_in;
          run_start    <= tap_in;
          run_end      <= tap_in;
          run_blind    <= after_unknown;
        end
      end
    end

  // distance of a closed run from the target, over two cycles
  logic       judged, candidate, judged_blind, candidate_blind, best_blind;
  logic [6:0] target_in, judged_start, judged_end, below_by, above_by;
  logic       below, above;
  logic [6:0] candidate_start, candidate_end, distance;
  logic [6:0] best_start, best_end, best_distance;

  always_ff @(posedge clk)
    if (rst || clear) begin
      judged          <= 1'b0;
      candidate       <= 1'b0;
      candidate_start <= '0;
      candidate_end   <= '0;
      distance        <= '0;
    end else begin
      target_in    <= target;
      judged       <= closed && closed_end - closed_start >= 7'(MIN_EYE_TAPS - 1);
      judged_start <= closed_start;
      judged_end   <= closed_end;
      judged_blind <= closed_blind;
      below        <= target_in < closed_start;
      above        <= target_in > closed_end;
      below_by     <= closed_start - target_in;
      above_by     <= target_in - closed_end;

      candidate       <= judged;
      candidate_start <= judged_start;
      candidate_end   <= judged_end;
      candidate_blind <= judged_blind;
      distance        <= below ? below_by : above ? above_by : '0;
    end

  always_ff @(posedge clk)
    if (rst || clear) begin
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

  assign eye_first      = best_start;
  assign eye_last       = best_end;
  assign eye_open_ended = best_blind || best_start == '0 || best_end == 7'(LAST_TAP);

  // centre of the kept eye: the candidates, then the choice, both registered
  logic [6:0] midpoint, inner_low, inner_high;
  logic       whole, cut_low, cut_high, room_low, room_high;

  always_ff @(posedge clk) begin
    midpoint   <= 7'(({1'b0, best_start} + {1'b0, best_end}) >> 1);
    inner_low  <= best_end - 7'(HALF_EYE_TAPS);
    inner_high <= best_start + 7'(HALF_EYE_TAPS);
    whole      <= best_start == '0 && best_end == 7'(LAST_TAP);
    cut_low    <= best_start == '0;
    cut_high   <= best_end == 7'(LAST_TAP);
    room_low   <= best_end >= 7'(HALF_EYE_TAPS);
    room_high  <= 7'(LAST_TAP) - best_start >= 7'(HALF_EYE_TAPS);
  end

  always_ff @(posedge clk)
    if (whole)
      center <= 7'(LAST_TAP / 2);
    else if (cut_low)
      center <= room_low ? inner_low : '0;
    else if (cut_high)
      center <= room_high ? inner_high : 7'(LAST_TAP);
    else
      center <= midpoint;

endmodule
