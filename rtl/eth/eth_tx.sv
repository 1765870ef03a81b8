// Ethernet transmit: replies and reports as 64-byte frames
//
// Replies from the ws side go first, then BAD_ARG replies from the receive side, then the
// period report, which is dropped unsent while reports are disabled. Every frame is the same
// 84 byte times: preamble, delimiter, 60 bytes of header and padded payload, the FCS and
// twelve idle bytes. A position counter walks the frame one byte a cycle, the byte is
// selected one cycle ahead, and the FCS is accumulated on the byte as it leaves.
module eth_tx
  import bfw_pkg::NUM_USERS, bfw_pkg::PERIOD_W, bfw_pkg::SET_W, bfw_pkg::GEN_W,
         bfw_pkg::ETHERTYPE, bfw_pkg::OP_COMMIT, bfw_pkg::OP_REPORT, bfw_pkg::ST_OK;
  import eth_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic [47:0]            mac_addr,
  input  logic [47:0]            report_dst,
  input  logic                   report_en,

  // replies from the ws side
  input  logic                   ack_valid,
  output logic                   ack_ready,
  input  logic [1:0]             ack_op,
  input  logic [7:0]             ack_seq,
  input  logic [SET_W-1:0]       ack_set,
  input  logic                   ack_bank,
  input  logic [GEN_W-1:0]       ack_gen,
  input  logic [7:0]             ack_status,
  input  logic [47:0]            ack_dst_mac,

  // BAD_ARG replies: reply opcode, sequence, byte 2, generation, requester
  input  logic                   bad_valid,
  output logic                   bad_ready,
  input  logic [79:0]            bad_reply,

  // period reports
  input  logic                   rpt_valid,
  output logic                   rpt_ready,
  input  logic [PERIOD_W-1:0]    rpt_period,
  input  logic [8*NUM_USERS-1:0] rpt_status,

  // to the pins
  output logic                   tx_en,
  output logic [7:0]             tx_byte,

  output logic                   commit_ok
);

  localparam int FRAME_BYTES = 60;
  localparam int POS_DATA    = 8;
  localparam int POS_FCS     = POS_DATA + FRAME_BYTES;
  localparam int POS_GAP     = POS_FCS + 4;
  localparam int POS_LAST    = POS_GAP + 11;

  localparam logic [7:0] ST_BAD_ARG = bfw_pkg::ST_BAD_ARG;

  typedef enum logic [1:0] {FROM_ACK, FROM_BAD, FROM_REPORT, FROM_NONE} source_t;
  typedef enum logic [1:0] {KIND_IDLE, KIND_PREAMBLE, KIND_DATA, KIND_FCS} kind_t;

  // frame in progress
  logic                   busy;
  logic [6:0]             position;
  source_t                source;
  logic [47:0]            frame_dst, frame_src;
  logic [39:0]            frame_head;
  logic [PERIOD_W-1:0]    frame_period;
  logic [8*NUM_USERS-1:0] frame_status;

  // source selection
  logic start_ack, start_bad, start_report, drop_report, frame_done;

  assign start_ack    = !busy && ack_valid;
  assign start_bad    = !busy && !ack_valid && bad_valid;
  assign start_report = !busy && !ack_valid && !bad_valid && rpt_valid && report_en;
  assign drop_report  = !busy && !ack_valid && !bad_valid && rpt_valid && !report_en;
  assign frame_done   = busy && position == 7'(POS_LAST);

  // entries stay at the head of their FIFO until the frame is done
  assign ack_ready = frame_done && source == FROM_ACK;
  assign bad_ready = frame_done && source == FROM_BAD;
  assign rpt_ready = (frame_done && source == FROM_REPORT) || drop_report;
  assign commit_ok = start_ack && ack_op == OP_COMMIT[1:0] && ack_status == ST_OK;

  // A reset may cut a frame short, so the transmitter leaves it with a full gap and no
  // source.
  always_ff @(posedge clk)
    if (rst) begin
      busy     <= 1'b1;
      position <= 7'(POS_GAP);
    end else if (start_ack || start_bad || start_report) begin
      busy     <= 1'b1;
      position <= '0;
    end else if (busy) begin
      busy     <= !frame_done;
      position <= position + 1'b1;
    end

  // The report's status bytes are taken at the start with the rest of the frame. Read
  // from the report FIFO's distributed RAM in the ws block, they put that RAM and its
  // read pointer in front of the byte mux.
  always_ff @(posedge clk)
    if (rst) begin
      source <= FROM_NONE;
    end else if (!busy) begin
      frame_src    <= mac_addr;
      frame_period <= rpt_period;
      frame_status <= rpt_status;
      if (ack_valid) begin
        source     <= FROM_ACK;
        frame_dst  <= ack_dst_mac;
        frame_head <= {6'b100000, ack_op, ack_seq, 4'd0, ack_bank, ack_set, ack_gen, ack_status};
      end else if (bad_valid) begin
        source     <= FROM_BAD;
        frame_dst  <= bad_reply[47:0];
        frame_head <= {bad_reply[79:48], ST_BAD_ARG};
      end else begin
        source    <= FROM_REPORT;
        frame_dst <= report_dst;
      end
    end

  // Byte selection, one cycle ahead of the pins. The frame is laid out as one vector, byte 0
  // lowest, and the byte index runs as its own counter so no subtraction precedes the mux.
  function automatic logic [47:0] byte_order(input logic [47:0] mac);
    for (int i = 0; i < 6; i++) byte_order[8*i +: 8] = mac[8*(5-i) +: 8];
  endfunction

  localparam int PAYLOAD_BYTES = FRAME_BYTES - POS_PAYLOAD;

  logic [5:0]                 index;
  logic [8*PAYLOAD_BYTES-1:0] payload;
  logic [8*64-1:0]            frame_bytes;
  logic [7:0]                 data_byte;

  always_comb begin
    payload = '0;
    if (source == FROM_REPORT)
      payload[8*(4 + NUM_USERS)-1:0] = {frame_status, frame_period[7:0], frame_period[15:8],
                                        8'd0, OP_REPORT};
    else
      payload[39:0] = {frame_head[7:0], frame_head[15:8], frame_head[23:16], frame_head[31:24],
                       frame_head[39:32]};
  end

  assign frame_bytes = {32'd0, payload, ETHERTYPE[7:0], ETHERTYPE[15:8], byte_order(frame_src),
                        byte_order(frame_dst)};
  assign data_byte   = frame_bytes[8*index +: 8];

  always_ff @(posedge clk)
    if (!busy) index <= 6'(64 - POS_DATA);
    else       index <= index + 1'b1;

  kind_t      stage_kind;
  logic [7:0] stage_byte;

  always_ff @(posedge clk)
    if (rst || !busy) begin
      stage_kind <= KIND_IDLE;
      stage_byte <= 8'd0;
    end else if (position < 7'(POS_DATA - 1)) begin
      stage_kind <= KIND_PREAMBLE;
      stage_byte <= PREAMBLE_BYTE;
    end else if (position == 7'(POS_DATA - 1)) begin
      stage_kind <= KIND_PREAMBLE;
      stage_byte <= SFD_BYTE;
    end else if (position < 7'(POS_FCS)) begin
      stage_kind <= KIND_DATA;
      stage_byte <= data_byte;
    end else if (position < 7'(POS_GAP)) begin
      stage_kind <= KIND_FCS;
      stage_byte <= 8'd0;
    end else begin
      stage_kind <= KIND_IDLE;
      stage_byte <= 8'd0;
    end

  // output and FCS
  logic [31:0] crc;

  always_ff @(posedge clk)
    if (rst) begin
      tx_en   <= 1'b0;
      tx_byte <= 8'd0;
      crc     <= '1;
    end else begin
      case (stage_kind)
        KIND_PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_byte <= stage_byte;
          crc     <= '1;
        end
        KIND_DATA: begin
          tx_en   <= 1'b1;
          tx_byte <= stage_byte;
          crc     <= crc_byte(crc, stage_byte);
        end
        KIND_FCS: begin
          tx_en   <= 1'b1;
          tx_byte <= ~crc[7:0];
          crc     <= {8'hFF, crc[31:8]};
        end
        default: begin
          tx_en   <= 1'b0;
          tx_byte <= 8'd0;
        end
      endcase
    end

endmodule
