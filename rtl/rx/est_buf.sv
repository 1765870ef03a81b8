// Estimate buffer, beam selection and frame events
//
// Six slots of NSB*64 words sit in one dual-clock memory, written at the rx
// clock and read at the coef clock through a single port (est_buffer_ram). The slot list
// belongs to the coef side: it lends up to two free slots to the rx side, so
// a frame that follows another after four idle words still finds one, and it
// takes back every lent slot when the rx side resets. A good frame that was
// written into a lent slot comes back as a descriptor with its beam selection
// and makes that slot full until the coefficient units free it. A bad frame
// leaves its slot with the rx side for the next frame. Each frame end is also
// reported to the scheduler. Header fields are used only after a good CRC.
module est_buf #(
  parameter int NUM_SUBBANDS = 24
) (
  // rx domain, from the receiver
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        frm_start,
  input  logic [15:0] frm_period,
  input  logic [4:0]  frm_user,
  input  logic [2:0]  frm_set,
  input  logic [7:0]  frm_gen,
  input  logic        frm_word_valid,
  input  logic [31:0] frm_word,
  input  logic        frm_end,
  input  logic        frm_good,
  input  logic        frm_abort,
  input  logic [1:0]  rx_counter_clear = '0,
  output logic [31:0] rx_good_count,
  output logic [31:0] rx_crc_err_count,

  // coef domain, to the coefficient units
  input  logic        coef_clk,
  input  logic        coef_rst,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [2:0]  desc_slot,
  output logic [4:0]  desc_user,
  output logic [15:0] desc_period,
  output logic [2:0]  desc_set,
  output logic [7:0]  desc_gen,
  output logic [39:0] desc_beams,
  input  logic        buf_rd_en,
  input  logic [2:0]  buf_rd_slot,
  input  logic [10:0] buf_rd_index,
  output logic [31:0] buf_rd_data,
  input  logic        slot_free,
  input  logic [2:0]  slot_free_id,

  // ws domain, to the scheduler
  input  logic        ws_clk,
  input  logic        ws_rst,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [1:0]  evt_kind,
  output logic [4:0]  evt_user,
  output logic [15:0] evt_period,
  input  logic        rx_dropped_clear = 1'b0,
  output logic [31:0] rx_dropped_count
);

  import bfw_pkg::*;

  localparam int WORDS      = NUM_SUBBANDS * 64;
  localparam int DEPTH      = NUM_SLOTS * WORDS;
  localparam int ADDR_W     = $clog2(DEPTH);
  localparam int LENT_MAX   = 2;
  localparam int DESC_W     = SLOT_W + USER_W + PERIOD_W + SET_W + GEN_W + NUM_SEL * BEAM_W;

  localparam logic [1:0] EVT_BUFFERED = 2'd0;
  localparam logic [1:0] EVT_DROPPED  = 2'd1;
  localparam logic [1:0] EVT_BAD_CRC  = 2'd2;

  // slot bases as constants, so no multiplier is spent on them
  function automatic logic [ADDR_W-1:0] address(input logic [2:0] slot, input logic [10:0] index);
    logic [ADDR_W-1:0] base = '0;
    for (int s = 1; s < NUM_SLOTS; s++)
      if (slot == 3'(s)) base = ADDR_W'(s * WORDS);
    return base + ADDR_W'(index);
  endfunction

  // the rx side also lets go of its slots while the coef side is in reset
  logic rx_slot_rst, coef_slot_rst;

  cdc_pair_reset slot_reset (
    .clk_a(rx_clk), .rst_a(rx_rst), .clk_b(coef_clk), .rst_b(coef_rst),
    .rst_a_joint(rx_slot_rst), .rst_b_joint(coef_slot_rst)
  );

  // ---------------------------------------------------------------- rx side

  // Every framer output is registered here before use, because the framer
  // sits by the estimate-link pins and the frame-end decision below fans out
  // widely. The whole frame, its selection included, runs one rx cycle
  // behind the framer.
  logic        frame_start, frame_word_valid, frame_end, frame_good, frame_abort;
  logic [31:0] frame_header, frame_word;

  always_ff @(posedge rx_clk) begin
    if (rx_rst)
      {frame_start, frame_word_valid, frame_end, frame_good, frame_abort} <= '0;
    else
      {frame_start, frame_word_valid, frame_end, frame_good, frame_abort}
        <= {frm_start, frm_word_valid, frm_end, frm_good, frm_abort};
    frame_header <= {frm_period, frm_user, frm_set, frm_gen};
    frame_word   <= frm_word;
  end

  // slots lent to the rx side, oldest first
  logic             grant_valid, grant_ready;
  logic [SLOT_W-1:0] grant_slot;
  logic [SLOT_W-1:0] pool [LENT_MAX];
  logic [1:0]       pool_count;
  logic             pool_take;

  assign grant_ready = pool_count != 2'(LENT_MAX);

  // A grant enters the pool a cycle after it is taken, since the frames run a
  // cycle late too. Each frame then meets the pool as it would without the
  // input stage, so a frame just after a coef reset still finds no slot.
  logic              granted;
  logic [SLOT_W-1:0] granted_slot;

  always_ff @(posedge rx_clk) begin
    granted      <= grant_valid && grant_ready && !rx_slot_rst;
    granted_slot <= grant_slot;
  end

  always_ff @(posedge rx_clk)
    if (rx_slot_rst)
      pool_count <= '0;
    else begin
      case ({granted, pool_take})
        2'b10: begin
          pool[pool_count[0]] <= granted_slot;
          pool_count          <= pool_count + 1'b1;
        end
        2'b01: begin
          pool[0]    <= pool[1];
          pool_count <= pool_count - 1'b1;
        end
        2'b11:
          pool[0] <= granted_slot;
        default: ;
      endcase
    end

  // frame in flight
  logic             has_slot;
  logic [SLOT_W-1:0] write_slot;
  logic [10:0]      index;
  logic [15:0]      head_period;
  logic [4:0]       head_user;
  logic [2:0]       head_set;
  logic [7:0]       head_gen;

  // A frame that starts in the cycle the previous one is taken gets the slot
  // behind the taken one, or the slot granted in that cycle when there is none.
  logic              take_empties;
  logic [SLOT_W-1:0] start_slot;

  assign take_empties = pool_take && !pool_count[1];
  assign start_slot   = !pool_take ? pool[0] : take_empties ? granted_slot : pool[1];

  always_ff @(posedge rx_clk) begin
    if (frame_start) begin
      {head_period, head_user, head_set, head_gen} <= frame_header;
      write_slot <= start_slot;
    end
  end

  logic             has_slot_next;

  always_comb begin
    has_slot_next = has_slot;
    if (rx_slot_rst)
      has_slot_next = 1'b0;
    else if (frame_start)
      has_slot_next = take_empties ? granted : pool_take || pool_count != '0;
    else if (frame_end || frame_abort)
      has_slot_next = 1'b0;
  end

  always_ff @(posedge rx_clk)
    has_slot <= has_slot_next;

  always_ff @(posedge rx_clk)
    if (rx_rst || frame_start)
      index <= '0;
    else if (frame_word_valid)
      index <= index + 1'b1;

  // buffer write, one register stage ahead of the memory
  logic              write_en;
  logic [ADDR_W-1:0] write_address;
  logic [31:0]       write_word;

  always_ff @(posedge rx_clk) begin
    write_en      <= frame_word_valid && has_slot && !rx_slot_rst;
    write_address <= address(write_slot, index);
    write_word    <= frame_word;
  end

  // power and selection
  logic        select_ready;
  logic [39:0] beams;

  est_power #(.NUM_SUBBANDS(NUM_SUBBANDS)) power_select (
    .clk(rx_clk), .rst(rx_rst),
    .word_valid(frame_word_valid), .word_index(index), .word(frame_word),
    .select_ready, .beams
  );

  // frame end: the slot goes with a good frame, the event goes to the scheduler
  typedef enum logic [1:0] {DESC_IDLE, DESC_SELECT, DESC_SEND} desc_state_t;

  desc_state_t       desc_state, desc_state_next;
  logic              desc_send_ready, desc_arrived;
  logic [DESC_W-1:0] desc_out, desc_in;
  logic              buffered, take_armed;

  // A good frame ending now is buffered when it holds a slot and no
  // descriptor is in flight. Those two terms are taken a cycle ahead from
  // the registers' next values, so the frame end reaches the pool through
  // one gate: take_armed equals has_slot && desc_state == DESC_IDLE in every
  // cycle out of reset, which the rx unit testbench checks.
  assign buffered  = frame_end && frame_good && take_armed;
  assign pool_take = buffered;

  // The selection of a frame is ready a fixed number of cycles after its last
  // estimate, which is always after its frame_end. Its beams are loaded in
  // DESC_SELECT, which every descriptor passes, so the frame end loads only
  // the header fields.
  always_comb begin
    desc_state_next = desc_state;
    if (rx_slot_rst)
      desc_state_next = DESC_IDLE;
    else
      case (desc_state)
        DESC_IDLE:   if (buffered) desc_state_next = DESC_SELECT;
        DESC_SELECT: if (select_ready) desc_state_next = DESC_SEND;
        default:     if (desc_send_ready) desc_state_next = DESC_IDLE;
      endcase
  end

  always_ff @(posedge rx_clk) begin
    desc_state <= desc_state_next;
    take_armed <= has_slot_next && desc_state_next == DESC_IDLE;
    if (!rx_slot_rst)
      case (desc_state)
        DESC_IDLE:   if (buffered) desc_out[DESC_W-1:40] <= {write_slot, head_user, head_period, head_set, head_gen};
        DESC_SELECT: if (select_ready) desc_out[39:0] <= beams;
        default: ;
      endcase
  end

  cdc_bus #(.WIDTH(DESC_W)) desc_crossing (
    .clk_a(rx_clk), .rst_a(rx_rst), .a_valid(desc_state == DESC_SEND), .a_ready(desc_send_ready),
    .a_data(desc_out),
    .clk_b(coef_clk), .rst_b(coef_rst), .b_valid(desc_arrived), .b_ready(1'b1), .b_data(desc_in)
  );

  logic             evt_push;
  logic [22:0]      evt_word;

  always_ff @(posedge rx_clk)
    if (rx_rst)
      evt_push <= 1'b0;
    else begin
      evt_push <= frame_end;
      if (!frame_good)
        evt_word <= {EVT_BAD_CRC, 5'd0, 16'd0};
      else
        evt_word <= {buffered ? EVT_BUFFERED : EVT_DROPPED, head_user, head_period};
    end

  // frame counters, cleared by the register bus; an event in the clearing
  // cycle is kept
  logic good_end, bad_end;

  always_ff @(posedge rx_clk) begin
    good_end <= !rx_rst && frame_end && frame_good;
    bad_end  <= !rx_rst && frame_end && !frame_good;
  end

  always_ff @(posedge rx_clk)
    if (rx_rst) begin
      rx_good_count    <= '0;
      rx_crc_err_count <= '0;
    end else begin
      rx_good_count    <= (rx_counter_clear[0] ? '0 : rx_good_count) + 32'(good_end);
      rx_crc_err_count <= (rx_counter_clear[1] ? '0 : rx_crc_err_count) + 32'(bad_end);
    end

  // The event queue only fills if the scheduler stops taking events for
  // sixteen frames, and an event that finds it full is lost.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(23), .ADDR_WIDTH(4)) evt_crossing (
    .clk_a(rx_clk), .rst_a(rx_rst), .wr_valid(evt_push), .wr_ready(), .wr_data(evt_word),
    .clk_b(ws_clk), .rst_b(ws_rst), .rd_valid(evt_valid), .rd_ready(evt_ready),
    .rd_data({evt_kind, evt_user, evt_period})
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // -------------------------------------------------------------- coef side

  typedef enum logic [1:0] {SLOT_FREE, SLOT_LENT, SLOT_FULL} slot_state_t;

  slot_state_t      slot_state [NUM_SLOTS];
  logic [DESC_W-SLOT_W-1:0] slot_desc [NUM_SLOTS];
  logic [2:0]       lent_count;
  logic             any_free;
  logic [SLOT_W-1:0] first_free;
  logic             grant_send_valid, grant_send_ready;
  logic [SLOT_W-1:0] arrived_slot;

  assign arrived_slot = desc_in[DESC_W-1 -: SLOT_W];

  always_comb begin
    lent_count = '0;
    any_free   = 1'b0;
    first_free = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      lent_count += 3'(slot_state[s] == SLOT_LENT);
      if (slot_state[s] == SLOT_FREE) begin
        any_free   = 1'b1;
        first_free = SLOT_W'(s);
      end
    end
  end

  assign grant_send_valid = !coef_slot_rst && any_free && lent_count < 3'(LENT_MAX);

  cdc_bus #(.WIDTH(SLOT_W)) grant_crossing (
    .clk_a(coef_clk), .rst_a(coef_rst), .a_valid(grant_send_valid), .a_ready(grant_send_ready),
    .a_data(first_free),
    .clk_b(rx_clk), .rst_b(rx_rst), .b_valid(grant_valid), .b_ready(grant_ready), .b_data(grant_slot)
  );

  // descriptor order
  logic [SLOT_W-1:0] order [8];
  logic [2:0]        order_head, order_tail;
  logic [3:0]        order_count;
  logic              desc_pop, desc_push;

  assign desc_push = desc_arrived && slot_state[arrived_slot] == SLOT_LENT;
  assign desc_pop  = desc_valid && desc_ready;

  always_ff @(posedge coef_clk)
    for (int s = 0; s < NUM_SLOTS; s++)
      if (coef_rst)
        slot_state[s] <= SLOT_FREE;
      else if (coef_slot_rst) begin
        if (slot_state[s] == SLOT_LENT) slot_state[s] <= SLOT_FREE;
      end else if (grant_send_valid && grant_send_ready && first_free == SLOT_W'(s))
        slot_state[s] <= SLOT_LENT;
      else if (desc_push && arrived_slot == SLOT_W'(s)) begin
        slot_state[s] <= SLOT_FULL;
        slot_desc[s]  <= desc_in[DESC_W-SLOT_W-1:0];
      end else if (slot_free && slot_free_id == SLOT_W'(s) && slot_state[s] == SLOT_FULL)
        slot_state[s] <= SLOT_FREE;

  always_ff @(posedge coef_clk)
    if (coef_rst) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      if (desc_push) begin
        order[order_tail] <= arrived_slot;
        order_tail        <= order_tail + 1'b1;
      end
      if (desc_pop)
        order_head <= order_head + 1'b1;
      order_count <= order_count + 4'(desc_push) - 4'(desc_pop);
    end

  assign desc_valid = !coef_rst && order_count != '0;
  assign desc_slot  = order[order_head];
  assign {desc_user, desc_period, desc_set, desc_gen, desc_beams} = slot_desc[desc_slot];

  // buffer memory: the read address goes straight into the block RAMs'
  // own register and the word comes out of their output registers
  est_buffer_ram #(.BLOCKS((DEPTH + 1023) / 1024)) buffer (
    .rx_clk, .write(write_en), .write_address(14'(write_address)), .write_word,
    .coef_clk, .read(buf_rd_en), .read_address(14'(address(buf_rd_slot, buf_rd_index))),
    .read_word(buf_rd_data)
  );

  // ---------------------------------------------------------------- ws side

  // frames dropped for want of a slot, counted as the scheduler takes them
  always_ff @(posedge ws_clk)
    if (ws_rst)
      rx_dropped_count <= '0;
    else if (rx_dropped_clear)
      rx_dropped_count <= 32'(evt_valid && evt_ready && evt_kind == EVT_DROPPED);
    else if (evt_valid && evt_ready && evt_kind == EVT_DROPPED)
      rx_dropped_count <= rx_dropped_count + 1'b1;

endmodule
