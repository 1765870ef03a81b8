// Register reads and counter clears in one domain, through a request and a reply crossing
//
// The reg side sends an address with a write flag and write data, and the domain side answers
// with its register at that address, or zero. The domain side is pipelined: the cycle the
// request arrives only registers the address compare, the next registers the answer or the
// clear strobe of a clearable register with the write data beside it, and the registered
// answer is then offered to the reply crossing, whose take acknowledges the request. A domain
// in reset is answered with zero at once on the reg side, also when it enters reset while a
// request is in flight, because the crossings then drop it.
module reg_domain_port #(
  parameter int                     NUM_REGS  = 1,
  parameter logic [7*NUM_REGS-1:0]  ADDRESSES = '0,
  parameter logic [NUM_REGS-1:0]    CLEARABLE = '0,
  parameter int                     DATA_W    = 1
) (
  input  logic                      reg_clk,
  input  logic                      reg_rst,
  input  logic                      domain_down,
  input  logic                      start,
  input  logic                      write,
  input  logic [6:0]                address,
  input  logic [DATA_W-1:0]         write_data,
  output logic                      busy,
  output logic [31:0]               value,

  input  logic                      domain_clk,
  input  logic                      domain_rst,
  input  logic [32*NUM_REGS-1:0]    domain_values,
  output logic [NUM_REGS-1:0]       domain_clear,
  output logic [DATA_W-1:0]         domain_data
);

  typedef enum logic [1:0] {IDLE, SEND, WAIT} state_t;

  state_t      state;
  logic [7+DATA_W:0] request_word;
  logic        request_ready, reply_valid;
  logic [31:0] reply_word;

  // reg side
  assign busy = state != IDLE;

  always_ff @(posedge reg_clk)
    if (reg_rst) begin
      state <= IDLE;
      value <= '0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            value        <= '0;
            request_word <= {write, address, write_data};
            if (!domain_down) state <= SEND;
          end

        SEND:
          if (domain_down)        state <= IDLE;
          else if (request_ready) state <= WAIT;

        default:
          if (domain_down) begin
            state <= IDLE;
          end else if (reply_valid) begin
            value <= reply_word;
            state <= IDLE;
          end
      endcase
    end

  // domain side
  typedef enum logic [1:0] {READY, DECODED, ANSWERED} step_t;

  step_t               step;
  logic                request_valid, answer_ready, answer_taken;
  logic [7+DATA_W:0]   request_at_domain;
  logic                request_write;
  logic [6:0]          request_address;
  logic [DATA_W-1:0]   request_data;
  logic [NUM_REGS-1:0] read_hit, clear_hit;
  logic [31:0]         answer;

  cdc_bus #(.WIDTH(8 + DATA_W)) request (
    .clk_a(reg_clk), .rst_a(reg_rst), .a_valid(state == SEND), .a_ready(request_ready),
    .a_data(request_word),
    .clk_b(domain_clk), .rst_b(domain_rst), .b_valid(request_valid), .b_ready(answer_taken),
    .b_data(request_at_domain)
  );

  assign {request_write, request_address, request_data} = request_at_domain;

  // The request is dropped only by a joint reset of the crossings, and the steps then start
  // over, so a late answer never meets the next request.
  always_ff @(posedge domain_clk)
    if (domain_rst || !request_valid)
      step <= READY;
    else
      case (step)
        READY:    step <= DECODED;
        DECODED:  step <= ANSWERED;
        default:  if (answer_taken) step <= READY;
      endcase

  // address compare
  always_ff @(posedge domain_clk)
    if (step == READY)
      for (int i = 0; i < NUM_REGS; i++) begin
        read_hit[i]  <= request_address == ADDRESSES[7*i +: 7] && !request_write;
        clear_hit[i] <= request_address == ADDRESSES[7*i +: 7] && request_write && CLEARABLE[i];
      end

  always_ff @(posedge domain_clk)
    if (step == READY && request_write) domain_data <= request_data;

  // answer and clear strobe
  always_ff @(posedge domain_clk)
    if (step == DECODED) begin
      logic [31:0] selected;
      selected = '0;
      for (int i = 0; i < NUM_REGS; i++) selected |= domain_values[32*i +: 32] & {32{read_hit[i]}};
      answer <= selected;
    end

  always_ff @(posedge domain_clk)
    if (domain_rst)
      domain_clear <= '0;
    else
      domain_clear <= {NUM_REGS{request_valid && step == DECODED}} & clear_hit;

  assign answer_taken = request_valid && step == ANSWERED && answer_ready;

  cdc_bus #(.WIDTH(32)) reply (
    .clk_a(domain_clk), .rst_a(domain_rst), .a_valid(request_valid && step == ANSWERED),
    .a_ready(answer_ready), .a_data(answer),
    .clk_b(reg_clk), .rst_b(reg_rst), .b_valid(reply_valid), .b_ready(state == WAIT),
    .b_data(reply_word)
  );

endmodule
