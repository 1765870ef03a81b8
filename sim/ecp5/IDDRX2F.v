`timescale 1ns / 1ps
// ECP5 IDDRX2F behavioural model, for simulation only, with an optional random sampling window
//
// D is sampled on both ECLK edges. On each rising ECLK edge where SCLK rises
// (SCLK low just before it) the four samples since the previous such edge
// form a word, Q0 the oldest. The word appears on Q0..Q3 at the next falling
// ECLK edge, well before the next SCLK edge, as the output register does in
// the device. RST clears the outputs. Word slip on ALIGNWD is not modelled,
// and using it stops the simulation with an error.
//
// The sampling window is off by default. With window_ns above zero, a bit
// whose D changed within window_ns either side of its ECLK edge reads 0 or 1
// at random, as the device may inside its setup and hold window. The bit is
// decided window_ns after the edge, so the window must end before the next
// edge. Each instance draws from its own generator, seeded from seed and its
// instance name, so a run repeats exactly. A testbench sets both through
// the package, or with +iddr_window_ps=<ps> and +iddr_seed=<n> at the start.
package iddrx2f_window;
  real    window_ns = 0.0;
  integer seed      = 1;
endpackage

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);

  import iddrx2f_window::*;

  reg [3:0] samples;
  reg [3:0] word;
  reg       word_ready;

  initial begin
    samples    = 4'b0000;
    word       = 4'b0000;
    word_ready = 1'b0;
    {Q0, Q1, Q2, Q3} = 4'b0000;
  end

  always @(posedge ECLK) begin
    if (window_ns == 0.0)
      samples <= {samples[2:0], D};
    if (SCLK === 1'b0) begin
      word       <= samples;
      word_ready <= 1'b1;
    end
  end

  always @(negedge ECLK) begin
    if (window_ns == 0.0)
      samples <= {samples[2:0], D};
    if (RST) begin
      {Q0, Q1, Q2, Q3} <= 4'b0000;
      word_ready       <= 1'b0;
    end else if (word_ready) begin
      {Q0, Q1, Q2, Q3} <= word;
      word_ready       <= 1'b0;
    end
  end

  always @(posedge RST)
    {Q0, Q1, Q2, Q3} <= 4'b0000;

  always @(posedge ALIGNWD)
    $error("IDDRX2F model: ALIGNWD is not modelled");

  // sampling window
  integer    window_ps, seed_given;
  real       changed_at, last_edge_at;
  reg [31:0] state;
  reg        seeded;

  initial begin
    changed_at   = -1.0e9;
    last_edge_at = -1.0e9;
    seeded       = 1'b0;
    if ($value$plusargs("iddr_window_ps=%d", window_ps))
      window_ns = window_ps / 1000.0;
    if ($value$plusargs("iddr_seed=%d", seed_given))
      seed = seed_given;
  end

  // Both edges are named, since a block on @(D) alone is taken for logic
  // by Verilator and never runs there.
  always @(posedge D or negedge D)
    changed_at = $realtime;

  always @(posedge ECLK or negedge ECLK)
    last_edge_at = $realtime;

  function automatic [31:0] name_hash(input string name);
    reg [31:0] hash;
    hash = 32'h811C9DC5;
    for (int i = 0; i < name.len(); i++)
      hash = (hash ^ name[i]) * 32'h0100_0193;
    return hash;
  endfunction

  // xorshift32
  function automatic reg random_bit();
    if (!seeded) begin
      state  = name_hash($sformatf("%m")) ^ (seed * 32'h9E37_79B9);
      state  = state == 0 ? 32'h1 : state;
      seeded = 1'b1;
    end
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[31];
  endfunction

  always @(posedge ECLK or negedge ECLK)
    if (window_ns != 0.0) begin : windowed
      real width, edge_at;
      reg  value;

      width   = window_ns;
      edge_at = $realtime;
      value   = D;
      if (width < 0.0)
        $fatal(1, "IDDRX2F model: sampling window %0.3f ns is negative", width);
      #(width);
      if (last_edge_at > edge_at)
        $fatal(1, "IDDRX2F model: sampling window %0.3f ns reaches the next ECLK edge, %0.3f ns after its own",
               width, last_edge_at - edge_at);
      if (changed_at >= edge_at - width)
        value = random_bit();
      samples <= {samples[2:0], value};
    end

endmodule
