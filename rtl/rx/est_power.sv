// Wideband beam power and top-eight selection, rx domain
//
// Estimates arrive beam-fastest, so a 32-entry ring of accumulators turns
// once per (subband, antenna) and its head is always the beam of the word
// arriving. Each word adds re*re + im*im, exactly, on two multipliers (each
// square is below 2^30, so their sum fits 32 bits unsigned). The
// last turn of the frame streams the 32 final powers, in beam order, into an
// eight-cell insertion array that keeps the strongest, lower beam first on
// equal power. The selection is ready about 60 cycles after the last word.
module est_power #(
  parameter int NUM_SUBBANDS = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [10:0] word_index,
  input  logic [31:0] word,
  output logic        select_ready,
  output logic [39:0] beams
);

  import bfw_pkg::*;

  localparam int WORDS   = NUM_SUBBANDS * 64;
  localparam int POWER_W = 38;
  localparam int KEY_W   = POWER_W + BEAM_W;

  // a reset register of our own, beside the array that it clears
  logic rst_replica;

  reset_copy #(.COPIES(1)) reset_copies (.clk, .rst, .rst_copy(rst_replica));

  // input register, which also keeps the multipliers away from the ports
  logic        valid_word;
  logic [10:0] index_word;
  logic [31:0] word_in;

  always_ff @(posedge clk) begin
    valid_word <= !rst_replica && word_valid;
    index_word <= word_index;
    word_in    <= word;
  end

  // squares, on registered multiplier inputs and outputs
  logic        valid_in, valid_square, valid_sum;
  logic        first_in, first_square, first_sum;
  logic        last_in, last_square, last_sum;
  logic [4:0]  beam_in, beam_square, beam_sum;
  logic [31:0] re_square, im_square, sum;

  est_square re_multiplier (.clk, .x(word_in[31:16]), .square(re_square));
  est_square im_multiplier (.clk, .x(word_in[15:0]),  .square(im_square));

  always_ff @(posedge clk)
    sum <= re_square + im_square;

  always_ff @(posedge clk)
    if (rst_replica) begin
      {valid_in, valid_square, valid_sum} <= '0;
    end else begin
      valid_in     <= valid_word;
      valid_square <= valid_in;
      valid_sum    <= valid_square;
    end

  always_ff @(posedge clk) begin
    first_in     <= index_word < 11'd32;
    last_in      <= index_word >= 11'(WORDS - 32);
    beam_in      <= index_word[4:0];
    first_square <= first_in;
    last_square  <= last_in;
    beam_square  <= beam_in;
    first_sum    <= first_square;
    last_sum     <= last_square;
    beam_sum     <= beam_square;
  end

  // accumulator ring
  logic [POWER_W-1:0] ring [32];
  logic [POWER_W-1:0] total;
  logic               power_valid;
  logic [4:0]         power_beam;
  logic [POWER_W-1:0] power;

  assign total = (first_sum ? '0 : ring[0]) + POWER_W'(sum);

  // The ring's 1,216 enables come from eight copies of the sum's valid bit, each
  // beside its four entries.
  logic [7:0] shift;

  for (genvar k = 0; k < 8; k++) begin : shift_copy
    logic valid_replica;

    always_ff @(posedge clk)
      valid_replica <= !rst_replica && valid_square;

    assign shift[k] = valid_replica;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 31; b++)
      if (shift[b / 4]) ring[b] <= ring[b+1];
    if (shift[7]) ring[31] <= total;
  end

  always_ff @(posedge clk) begin
    power_valid <= !rst_replica && valid_sum && last_sum;
    power_beam  <= beam_sum;
    power       <= total;
  end

  // The final powers wait in a queue and enter the insertion array every
  // second cycle, so each cell has a cycle to compare and decide and one to
  // update, and the update is driven from a register. Half of the 32 powers
  // leave while they arrive, so 32 entries are plenty. The cells get no third
  // cycle because the selection must reach the coef side soon after the CRC
  // word. A descriptor still on the rx side when the estimate clock stops is
  // lost with its frame.
  localparam int QUEUE_DEPTH = 32;

  logic [KEY_W+1:0] queue [QUEUE_DEPTH];
  logic [4:0]       queue_write, queue_read;
  logic [5:0]       queue_count;
  logic             issue_wait;
  logic             issue;

  assign issue = queue_count != '0 && !issue_wait;

  always_ff @(posedge clk)
    if (power_valid)
      queue[queue_write] <= {power_beam == 5'd0, power_beam == 5'd31, power, ~power_beam};

  always_ff @(posedge clk)
    if (rst_replica) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      issue_wait  <= 1'b0;
    end else begin
      if (power_valid) queue_write <= queue_write + 1'b1;
      if (issue)       queue_read  <= queue_read + 1'b1;
      queue_count <= queue_count + 6'(power_valid) - 6'(issue);
      issue_wait  <= issue;
    end

  // insertion array: each cell keeps the larger key and passes the other on.
  // The inverted beam index in the key's low bits puts the lower beam first
  // on equal power. The first power of a frame empties every cell.
  logic               head_valid, head_first, head_last;
  logic [KEY_W-1:0]   head_key;
  logic [NUM_SEL-1:0] kept_valid;
  logic [KEY_W-1:0]   kept_key [NUM_SEL];
  logic [NUM_SEL-2:0] pass_valid;
  logic [KEY_W-1:0]   pass_key [NUM_SEL-1];
  logic               restart;

  always_ff @(posedge clk) begin
    head_valid <= !rst_replica && issue;
    {head_first, head_last, head_key} <= queue[queue_read];
  end

  for (genvar k = 0; k < NUM_SEL; k++) begin : insert
    logic             in_valid, held_valid, take, empty_cell;
    logic [KEY_W:0]   difference;
    logic [KEY_W-1:0] in_key, held_key;

    // The last cell passes nothing on, so this goes unused there.
    /* verilator lint_off UNUSEDSIGNAL */
    logic             first_item;
    /* verilator lint_on UNUSEDSIGNAL */

    if (k == 0) begin : head
      assign in_valid = head_valid;
      assign in_key   = head_key;
    end else begin : chain
      assign in_valid = pass_valid[k-1];
      assign in_key   = pass_key[k-1];
    end

    // Compare and decide at once, the comparison as the borrow of one
    // subtraction, so it is a single carry chain with no equality tree after
    // it. A cell's keys come two cycles apart, so the kept key compared
    // against is always the one the previous key left.
    logic in_first;

    assign difference = {1'b0, kept_key[k]} - {1'b0, in_key};

    always_ff @(posedge clk) begin
      held_valid <= !rst_replica && in_valid;
      held_key   <= in_key;
      take       <= !rst_replica && in_valid && (in_first || !kept_valid[k] || difference[KEY_W]);
    end

    // Only the first cell takes the restart at once. The others hold nothing
    // of the frame yet and empty a cycle later, from a local copy, so the
    // restart does not have to reach across the array in one cycle.
    logic held_first;

    if (k == 0) begin : first
      assign in_first = head_first;

      always_ff @(posedge clk)
        held_first <= head_first;

      assign empty_cell = first_item;
      assign restart    = first_item;
    end else begin : follow
      always_ff @(posedge clk)
        empty_cell <= !rst_replica && restart;

      assign in_first   = 1'b0;
      assign held_first = 1'b0;
    end

    // update
    assign first_item = held_valid && held_first;

    always_ff @(posedge clk)
      if (rst_replica)
        kept_valid[k] <= 1'b0;
      else if (take) begin
        kept_valid[k] <= 1'b1;
        kept_key[k]   <= held_key;
      end else if (empty_cell)
        kept_valid[k] <= 1'b0;

    if (k < NUM_SEL - 1) begin : forward
      always_ff @(posedge clk)
        if (rst_replica)
          pass_valid[k] <= 1'b0;
        else begin
          pass_valid[k] <= held_valid && !first_item && (take ? kept_valid[k] : 1'b1);
          pass_key[k]   <= take ? kept_key[k] : held_key;
        end
    end

    assign beams[5*k +: 5] = ~kept_key[k][4:0];
  end

  // ready once the last power has passed every cell, two cycles a cell
  localparam int SELECT_LATENCY = 2 * NUM_SEL + 3;

  logic [$clog2(SELECT_LATENCY+1)-1:0] drain;

  always_ff @(posedge clk)
    if (rst_replica) begin
      drain        <= '0;
      select_ready <= 1'b0;
    end else begin
      select_ready <= drain == 1;
      if (head_valid && head_last)
        drain <= $bits(drain)'(SELECT_LATENCY);
      else if (drain != '0)
        drain <= drain - 1'b1;
    end

endmodule
