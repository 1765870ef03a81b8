// Eye search for one lane during a delay sweep
//
// The sweep reports, step by step, whether the lane showed one steady
// rotation of the idle nibble at the step's tap and which one, or that the
// step is unknown. A run of stable steps with the same rotation is an eye,
// and an unknown step closes it, so that a chance read in the transition
// band beyond cannot stretch it. A lane that has no such eye takes a run of
// unknown and stable steps between two unstable ones instead, which is how
// its eye shows when the other seven lanes sit in their bands there. We keep the
// eye nearest the target tap, ignoring runs shorter than MIN_EYE_TAPS, and
// place the lane at its centre. An eye cut off by tap 0 or LAST_TAP, the
// ends of the sweep, is centred HALF_EYE_TAPS from its inner edge instead,
// but no further out than that end. The result settles nine cycles after
// the finish.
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

  // runs of stable steps with equal rotation, closed by an unknown step
  logic       run_open;
  logic [1:0] run_rotation;
  logic [6:0] run_start, run_end;
  logic       closed;
  logic [6:0] closed_start, closed_end;
  logic       after_unknown, run_blind, closed_blind;

  always_ff @(posedge clk)
    if (rst || clear) begin
      run_open      <= 1'b0;
      run_rotation  <= '0;
      run_start     <= '0;
      run_end       <= '0;
      closed        <= 1'b0;
      closed_start  <= '0;
      closed_end    <= '0;
      after_unknown <= 1'b0;
      run_blind     <= 1'b0;
      closed_blind  <= 1'b0;
    end else begin
      closed       <= run_open && (finish_in || (step_in && (unknown_in || !stable_in
                                                             || rotation_in != run_rotation)));
      closed_start <= run_start;
      closed_end   <= run_end;
      closed_blind <= run_blind || (step_in && unknown_in);

      if (step_in)
        after_unknown <= unknown_in;

      if (finish_in)
        run_open <= 1'b0;
      else if (step_in && unknown_in)
        run_open <= 1'b0;
      else if (step_in) begin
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

  // Hidden runs: unknown and stable steps between unstable ones, with at
  // least one unknown step. Their rotation is not compared, because a chance
  // read next to the eye would spoil the run half the time.
  logic       hidden_open, hidden_unknown, hidden_first_unknown, hidden_last_unknown;
  logic [6:0] hidden_start, hidden_end;
  logic       hidden_closed, hidden_closed_blind;
  logic [6:0] hidden_closed_start, hidden_closed_end;

  always_ff @(posedge clk)
    if (rst || clear) begin
      hidden_open          <= 1'b0;
      hidden_unknown       <= 1'b0;
      hidden_first_unknown <= 1'b0;
      hidden_last_unknown  <= 1'b0;
      hidden_start         <= '0;
      hidden_end           <= '0;
      hidden_closed        <= 1'b0;
      hidden_closed_blind  <= 1'b0;
      hidden_closed_start  <= '0;
      hidden_closed_end    <= '0;
    end else begin
      hidden_closed       <= hidden_open && hidden_unknown
                             && (finish_in || (step_in && !unknown_in && !stable_in));
      hidden_closed_start <= hidden_start;
      hidden_closed_end   <= hidden_end;
      hidden_closed_blind <= hidden_first_unknown || hidden_last_unknown;

      if (finish_in)
        hidden_open <= 1'b0;
      else if (step_in && (unknown_in || stable_in)) begin
        hidden_end          <= tap_in;
        hidden_last_unknown <= unknown_in;
        if (!hidden_open) begin
          hidden_open          <= 1'b1;
          hidden_start         <= tap_in;
          hidden_first_unknown <= unknown_in;
          hidden_unknown       <= unknown_in;
        end else if (unknown_in)
          hidden_unknown <= 1'b1;
      end else if (step_in)
        hidden_open <= 1'b0;
    end

  // distance of a closed run from the target, over two cycles
  logic [6:0] target_in;

  always_ff @(posedge clk)
    target_in <= target;

  logic       found_stable, found_hidden;
  logic [6:0] stable_first, stable_last, hidden_first, hidden_last;
  logic       stable_blind, hidden_blind;

  est_rx_eye_nearest #(.MIN_EYE_TAPS(MIN_EYE_TAPS)) nearest_stable (
    .clk, .clear(rst || clear), .target(target_in),
    .closed, .closed_start, .closed_end, .closed_blind,
    .found(found_stable), .best_start(stable_first), .best_end(stable_last), .best_blind(stable_blind)
  );

  est_rx_eye_nearest #(.MIN_EYE_TAPS(MIN_EYE_TAPS)) nearest_hidden (
    .clk, .clear(rst || clear), .target(target_in),
    .closed(hidden_closed), .closed_start(hidden_closed_start), .closed_end(hidden_closed_end),
    .closed_blind(hidden_closed_blind),
    .found(found_hidden), .best_start(hidden_first), .best_end(hidden_last), .best_blind(hidden_blind)
  );

  // a stable eye wherever one was found, a hidden one otherwise
  logic [6:0] best_start, best_end;
  logic       best_blind;

  always_ff @(posedge clk)
    if (rst || clear) begin
      found      <= 1'b0;
      best_start <= '0;
      best_end   <= '0;
      best_blind <= 1'b0;
    end else begin
      found      <= found_stable || found_hidden;
      best_start <= found_stable ? stable_first : hidden_first;
      best_end   <= found_stable ? stable_last : hidden_last;
      best_blind <= found_stable ? stable_blind : hidden_blind;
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
