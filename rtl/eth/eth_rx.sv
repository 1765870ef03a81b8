// Ethernet receive: frame checks, upload request parser and store-and-forward buffer
//
// Bytes after the start delimiter are checked against the FCS, the length limits, MAC_ADDR
// and the EtherType while the request fields are parsed and each six-byte beam element is
// written into one of four request slots of an EBR. Only when the FCS turns out good is the
// slot committed, and at most two requests wait for the ws side. The forwarder then hands
// each waiting request over as entries, a write as 64 of them. A malformed request is never
// forwarded but answered BAD_ARG from here.
module eth_rx
  import bfw_pkg::SET_W, bfw_pkg::GEN_W, bfw_pkg::BEAM_W, bfw_pkg::BT_W, bfw_pkg::NUM_ELEM,
         bfw_pkg::ETHERTYPE, bfw_pkg::OP_OPEN, bfw_pkg::OP_WRITE, bfw_pkg::OP_COMMIT;
  import eth_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // bytes from the pins
  input  logic               rx_dv,
  input  logic               rx_er,
  input  logic [7:0]         rx_byte,

  input  logic [47:0]        mac_addr,
  input  logic               ws_down,

  // upload requests
  output logic               up_valid,
  input  logic               up_ready,
  output logic [1:0]         up_op,
  output logic [7:0]         up_seq,
  output logic [SET_W-1:0]   up_set,
  output logic               up_bank,
  output logic [GEN_W-1:0]   up_gen,
  output logic [BEAM_W-1:0]  up_beam,
  output logic [5:0]         up_elem,
  output logic [BT_W-1:0]    up_data,
  output logic               up_last,
  output logic [31:0]        up_crc,
  output logic [47:0]        up_src_mac,

  // malformed requests, answered here: reply opcode, sequence, byte 2, generation, requester
  output logic               bad_valid,
  output logic [79:0]        bad_reply,

  // counter events
  output logic               frame_accepted,
  output logic               frame_error,
  output logic               bad_arg_sent
);

  localparam int COUNT_W     = 11;
  localparam int SLOTS       = 4;
  localparam int MAX_WAITING = 2;

  // payload positions of the request fields
  localparam int POS_OP       = POS_PAYLOAD;
  localparam int POS_SEQ      = POS_PAYLOAD + 1;
  localparam int POS_WHERE    = POS_PAYLOAD + 2;
  localparam int POS_GEN      = POS_PAYLOAD + 3;
  localparam int POS_BEAM     = POS_PAYLOAD + 4;
  localparam int POS_ZERO     = POS_PAYLOAD + 5;
  localparam int POS_ELEMENTS = POS_PAYLOAD + 6;
  localparam int WRITE_FRAME  = POS_ELEMENTS + 6 * NUM_ELEM + 4;

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} rx_state_t;

  rx_state_t state;

  // frame checks
  logic [COUNT_W-1:0] count;
  logic [4:0]         position;
  logic [31:0]        crc;
  logic               receive_error, address_match, type_high, type_match;
  logic               long_enough, too_long, write_long_enough;

  // request fields
  logic [7:0]  frame_op, frame_seq, frame_where, frame_gen, frame_beam, frame_zero;
  logic [31:0] frame_crc;
  logic [47:0] frame_src;
  logic        range_error;

  // beam elements
  logic [33:0] element_bytes;
  logic [2:0]  element_byte;
  logic [6:0]  element;
  logic        elements_started, in_elements;

  assign in_elements = elements_started && !element[6];

  // Only the leading byte of a part carries bits beyond the 18-bit value, and bits 23:17
  // must all be equal.
  function automatic logic sign_extended(input logic [6:0] lead);
    return lead == 7'h00 || lead == 7'h7F;
  endfunction

  function automatic logic [7:0] mac_byte(input logic [47:0] mac, input logic [2:0] index);
    return mac[8 * (5 - int'(index)) +: 8];
  endfunction

  // Frame end, decided in the cycle after it from checks that were kept as flags while the
  // bytes came in, so no length comparison sits in front of the slot commit.
  logic       frame_end, ended, length_good, fcs_good, for_us, ended_malformed;
  logic       accepted, malformed, commit, pop;
  logic [1:0] waiting;

  assign frame_end = state == DATA && !rx_dv;

  logic where_unused_bits, beam_out_of_range, write_malformed;

  assign where_unused_bits = frame_where[7:4] != 4'd0;
  assign beam_out_of_range = frame_beam[7:BEAM_W] != '0;
  assign write_malformed   = !write_long_enough || beam_out_of_range || frame_zero != 8'd0
                          || range_error;

  always_comb
    case (frame_op)
      OP_OPEN, OP_COMMIT: malformed = where_unused_bits;
      OP_WRITE:           malformed = where_unused_bits || write_malformed;
      default:            malformed = 1'b1;
    endcase

  always_ff @(posedge clk)
    if (rst) ended <= 1'b0;
    else     ended <= frame_end;

  always_ff @(posedge clk)
    if (frame_end) begin
      length_good     <= long_enough && !too_long;
      fcs_good        <= crc == FCS_RESIDUE && !receive_error;
      for_us          <= address_match && type_match;
      ended_malformed <= malformed;
    end

  assign accepted       = ended && length_good && fcs_good && for_us;
  assign commit         = accepted && !ws_down && !ended_malformed && waiting != 2'(MAX_WAITING);
  assign bad_valid      = accepted && !ws_down && ended_malformed;
  assign bad_reply      = {1'b1, frame_op[6:0], frame_seq, frame_where, frame_gen, frame_src};
  // Every BAD_ARG decision counts, also when the reply finds the queue full or eth tx in
  // reset and is lost, so UPLOAD_REFUSED still shows the refusal.
  assign bad_arg_sent   = bad_valid;
  assign frame_accepted = accepted;
  assign frame_error    = ended && length_good && !fcs_good;

  // framing
  always_ff @(posedge clk)
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (rx_dv && rx_byte == PREAMBLE_BYTE) state <= PREAMBLE;
          else if (rx_dv)                        state <= DISCARD;

        PREAMBLE:
          if (!rx_dv)                        state <= IDLE;
          else if (rx_byte == SFD_BYTE)      state <= DATA;
          else if (rx_byte != PREAMBLE_BYTE) state <= DISCARD;

        DATA:
          if (!rx_dv) state <= IDLE;

        default:
          if (!rx_dv) state <= IDLE;
      endcase
    end

  // checks and fields, restarted at the start delimiter
  always_ff @(posedge clk)
    if (state != DATA) begin
      count             <= '0;
      position          <= '0;
      crc               <= '1;
      receive_error     <= 1'b0;
      address_match     <= 1'b1;
      type_high         <= 1'b0;
      type_match        <= 1'b0;
      long_enough       <= 1'b0;
      too_long          <= 1'b0;
      write_long_enough <= 1'b0;
      range_error       <= 1'b0;
      elements_started  <= 1'b0;
      element_byte      <= '0;
      element           <= '0;
    end else if (rx_dv) begin
      if (count != '1)    count    <= count + 1'b1;
      if (position != '1) position <= position + 1'b1;
      crc <= crc_byte(crc, rx_byte);
      if (rx_er) receive_error <= 1'b1;

      if (count == COUNT_W'(MIN_FRAME - 1))   long_enough       <= 1'b1;
      if (count == COUNT_W'(MAX_FRAME))       too_long          <= 1'b1;
      if (count == COUNT_W'(WRITE_FRAME - 1)) write_long_enough <= 1'b1;

      if (position < 5'd6 && rx_byte != mac_byte(mac_addr, position[2:0]))
        address_match <= 1'b0;
      if (position == 5'(POS_TYPE))     type_high  <= rx_byte == ETHERTYPE[15:8];
      if (position == 5'(POS_TYPE + 1)) type_match <= type_high && rx_byte == ETHERTYPE[7:0];
      if (position == 5'(POS_ELEMENTS - 1)) elements_started <= 1'b1;

      if (in_elements) begin
        if ((element_byte == 3'd0 || element_byte == 3'd3) && !sign_extended(rx_byte[7:1]))
          range_error <= 1'b1;
        if (element_byte == 3'd5) begin
          element_byte <= '0;
          element      <= element + 1'b1;
        end else begin
          element_byte <= element_byte + 1'b1;
        end
      end
    end

  always_ff @(posedge clk)
    if (state == DATA && rx_dv) begin
      if (position >= 5'd6 && position < 5'd12) frame_src <= {frame_src[39:0], rx_byte};
      if (position == 5'(POS_OP))    frame_op    <= rx_byte;
      if (position == 5'(POS_SEQ))   frame_seq   <= rx_byte;
      if (position == 5'(POS_WHERE)) frame_where <= rx_byte;
      if (position == 5'(POS_GEN))   frame_gen   <= rx_byte;
      if (position == 5'(POS_BEAM))  frame_beam  <= rx_byte;
      if (position == 5'(POS_ZERO))  frame_zero  <= rx_byte;
      if (position >= 5'(POS_BEAM) && position < 5'(POS_BEAM + 4))
        frame_crc <= {frame_crc[23:0], rx_byte};
      if (in_elements) element_bytes <= {element_bytes[25:0], rx_byte};
    end

  // request slots
  logic [1:0]        write_slot, read_slot;
  logic [BT_W-1:0]   entries [SLOTS * NUM_ELEM];
  logic              entry_write;
  logic [7:0]        entry_write_address;
  logic [BT_W-1:0]   entry_write_data;
  logic              entry_read;
  logic [7:0]        entry_read_address;

  logic [1:0]        slot_op    [SLOTS];
  logic [7:0]        slot_seq   [SLOTS];
  logic [SET_W-1:0]  slot_set   [SLOTS];
  logic              slot_bank  [SLOTS];
  logic [GEN_W-1:0]  slot_gen   [SLOTS];
  logic [BEAM_W-1:0] slot_beam  [SLOTS];
  logic [31:0]       slot_crc   [SLOTS];
  logic [47:0]       slot_mac   [SLOTS];

  // Element word: real part from the first three bytes, imaginary part from the last three,
  // 18 bits each.
  always_ff @(posedge clk) begin
    entry_write         <= state == DATA && rx_dv && in_elements && element_byte == 3'd5;
    entry_write_address <= {write_slot, element[5:0]};
    entry_write_data    <= {element_bytes[33:16], element_bytes[9:0], rx_byte};
  end

  always_ff @(posedge clk)
    if (entry_write) entries[entry_write_address] <= entry_write_data;

  always_ff @(posedge clk)
    if (entry_read) up_data <= entries[entry_read_address];

  always_ff @(posedge clk)
    if (commit) begin
      slot_op[write_slot]   <= frame_op[1:0];
      slot_seq[write_slot]  <= frame_seq;
      slot_set[write_slot]  <= frame_where[SET_W-1:0];
      slot_bank[write_slot] <= frame_where[3];
      slot_gen[write_slot]  <= frame_gen;
      slot_beam[write_slot] <= frame_beam[BEAM_W-1:0];
      slot_crc[write_slot]  <= frame_crc;
      slot_mac[write_slot]  <= frame_src;
    end

  // forwarder
  typedef enum logic [1:0] {HOLD, LOAD, FETCH, OFFER} forward_state_t;

  forward_state_t forward;
  logic           forward_write;

  assign entry_read         = forward == FETCH;
  assign entry_read_address = {read_slot, up_elem};
  assign up_valid           = forward == OFFER;
  assign up_last            = !forward_write || up_elem == 6'(NUM_ELEM - 1);
  assign pop                = up_valid && up_ready && up_last;

  // The slot fields are copied into the port registers in LOAD, a cycle ahead of the first
  // offer, so the slot select never reaches the ws side's FIFO or the slot writes in one cycle.
  always_ff @(posedge clk)
    if (forward == LOAD) begin
      forward_write <= slot_op[read_slot] == OP_WRITE[1:0];
      up_op         <= slot_op[read_slot];
      up_seq        <= slot_seq[read_slot];
      up_set        <= slot_set[read_slot];
      up_bank       <= slot_bank[read_slot];
      up_gen        <= slot_gen[read_slot];
      up_beam       <= slot_beam[read_slot];
      up_crc        <= slot_crc[read_slot];
      up_src_mac    <= slot_mac[read_slot];
    end

  // A ws reset empties the ws side's FIFO, so every waiting request, also one half passed
  // on, is dropped with it.
  always_ff @(posedge clk)
    if (rst || ws_down) begin
      forward   <= HOLD;
      up_elem   <= '0;
      read_slot <= write_slot;
      waiting   <= '0;
    end else begin
      case (forward)
        HOLD:
          if (waiting != '0) begin
            up_elem <= '0;
            forward <= LOAD;
          end

        LOAD:
          if (slot_op[read_slot] == OP_WRITE[1:0]) forward <= FETCH;
          else                                     forward <= OFFER;

        FETCH:
          forward <= OFFER;

        default:
          if (up_ready) begin
            if (up_last) begin
              forward   <= HOLD;
              read_slot <= read_slot + 1'b1;
            end else begin
              up_elem <= up_elem + 1'b1;
              forward <= FETCH;
            end
          end
      endcase

      waiting <= waiting + 2'(commit) - 2'(pop);
    end

  always_ff @(posedge clk)
    if (rst)         write_slot <= '0;
    else if (commit) write_slot <= write_slot + 1'b1;

endmodule
