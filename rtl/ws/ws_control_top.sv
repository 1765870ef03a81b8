// Scheduler, bank control and reports with their Ethernet and link-state crossings
module ws_control_top
  import bfw_pkg::NUM_USERS, bfw_pkg::NUM_SEL, bfw_pkg::NUM_SETS, bfw_pkg::PERIOD_W,
         bfw_pkg::USER_W, bfw_pkg::BEAM_W, bfw_pkg::SET_W, bfw_pkg::GEN_W, bfw_pkg::BT_W;
#(
  parameter int NUM_SUBBANDS      = 24,
  parameter int PERIOD_CYCLES     = bfw_pkg::PERIOD_CYCLES,
  parameter int STALE_LEAD_CYCLES = 32,
  parameter int BT_RD_LATENCY     = 8
) (
  // ws domain
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      por,

  // link and coefficient side state, from their own domains
  input  logic                      rx_rst,
  input  logic                      link_up,
  input  logic                      coef_rst,

  // frame events, ws side of their FIFO
  input  logic                      evt_valid,
  output logic                      evt_ready,
  input  logic [1:0]                evt_kind,
  input  logic [USER_W-1:0]         evt_user,
  input  logic [PERIOD_W-1:0]       evt_period,

  // coefficient halves and completions, ws side of their crossings
  input  logic                      half_req_valid,
  output logic                      half_req_ready,
  input  logic [USER_W-1:0]         half_req_user,
  output logic                      half_gnt_valid,
  input  logic                      half_gnt_ready,
  output logic                      half_gnt_half,
  input  logic                      done_valid,
  output logic                      done_ready,
  input  logic [USER_W-1:0]         done_user,
  input  logic [PERIOD_W-1:0]       done_period,
  input  logic [SET_W-1:0]          done_set,
  input  logic [GEN_W-1:0]          done_gen,
  input  logic                      done_half,
  input  logic [1:0]                done_rank,
  input  logic [NUM_SEL*BEAM_W-1:0] done_beams,

  // coefficient expiry from the register file
  input  logic                      expire_valid = 1'b0,
  input  logic                      expire_all = 1'b0,
  input  logic [USER_W-1:0]         expire_user = '0,

  // jobs
  output logic                      job_valid,
  input  logic                      job_ready,
  output logic [PERIOD_W-1:0]       job_period,
  output logic [USER_W-1:0]         job_user,
  output logic                      job_half,
  output logic [1:0]                job_rank,
  output logic                      job_stale,
  output logic [SET_W-1:0]          job_set,
  output logic [GEN_W-1:0]          job_gen,
  output logic                      job_bank,
  output logic [NUM_SEL*BEAM_W-1:0] job_beams,
  input  logic                      job_started,
  input  logic                      job_done,

  // beam table port
  output logic                      bt_wr_en,
  output logic [3:0]                bt_wr_lane,
  output logic [10:0]               bt_wr_addr,
  output logic [BT_W-1:0]           bt_wr_data,
  output logic                      bt_rd_en,
  output logic [3:0]                bt_rd_lane,
  output logic [10:0]               bt_rd_addr,
  input  logic [BT_W-1:0]           bt_rd_data,

  // upload requests, Ethernet receive domain
  input  logic                      eth_rx_clk,
  input  logic                      eth_rx_rst,
  input  logic                      up_valid,
  output logic                      up_ready,
  input  logic [1:0]                up_op,
  input  logic [7:0]                up_seq,
  input  logic [SET_W-1:0]          up_set,
  input  logic                      up_bank,
  input  logic [GEN_W-1:0]          up_gen,
  input  logic [BEAM_W-1:0]         up_beam,
  input  logic [5:0]                up_elem,
  input  logic [BT_W-1:0]           up_data,
  input  logic                      up_last,
  input  logic [31:0]               up_crc,
  input  logic [47:0]               up_src_mac,

  // replies and reports, Ethernet transmit domain
  input  logic                      eth_tx_clk,
  input  logic                      eth_tx_rst,
  output logic                      ack_valid,
  input  logic                      ack_ready,
  output logic [1:0]                ack_op,
  output logic [7:0]                ack_seq,
  output logic [SET_W-1:0]          ack_set,
  output logic                      ack_bank,
  output logic [GEN_W-1:0]          ack_gen,
  output logic [7:0]                ack_status,
  output logic [47:0]               ack_dst_mac,
  output logic                      rpt_valid,
  input  logic                      rpt_ready,
  output logic [PERIOD_W-1:0]       rpt_period,
  output logic [8*NUM_USERS-1:0]    rpt_status,

  // registers: status, the stale-job event, and the counters fresh, stale, stale dropped,
  // completions dropped and upload refused
  output logic                      period_in_step,
  output logic                      bank_open,
  output logic                      stale_job,
  input  logic [4:0]                counter_clear,
  output logic [31:0]               fresh_jobs,
  output logic [31:0]               stale_jobs,
  output logic [31:0]               stale_dropped,
  output logic [31:0]               rx_dropped,
  output logic [31:0]               upload_refused,
  output logic [PERIOD_W-1:0]       period
);

  localparam int UP_W  = 2 + 8 + SET_W + 1 + GEN_W + BEAM_W + 6 + BT_W + 1 + 48;
  localparam int ACK_W = 2 + 8 + SET_W + 1 + GEN_W + 8 + 48;
  localparam int RPT_W = PERIOD_W + 8 * NUM_USERS;

  // Every unit here clears from a reset copy of its own beside it, one cycle behind the
  // port, as the other ws units do.
  logic [3:0] rst_copy;
  logic [1:0] por_copy;

  reset_copy #(.COPIES(4)) reset_copies (.clk, .rst, .rst_copy);
  reset_copy #(.COPIES(2)) por_copies (.clk, .rst(por), .rst_copy(por_copy));

  // link and reset state into ws
  logic link_up_ws, rx_down, coef_down, eth_rx_down, eth_tx_down;

  cdc_sync link_sync (.clk, .rst(rst_copy[3]), .d(link_up), .q(link_up_ws));
  cdc_reset rx_bridge (.clk, .rst_in(rx_rst), .rst_out(rx_down));
  cdc_reset coef_bridge (.clk, .rst_in(coef_rst), .rst_out(coef_down));
  cdc_reset eth_rx_bridge (.clk, .rst_in(eth_rx_rst), .rst_out(eth_rx_down));
  cdc_reset eth_tx_bridge (.clk, .rst_in(eth_tx_rst), .rst_out(eth_tx_down));

  // Upload requests. Only a commit carries a CRC and only a write carries data, so both
  // share one field of the FIFO.
  logic                 request_valid, request_ready, request_last, request_bank;
  logic [1:0]           request_op;
  logic [7:0]           request_seq;
  logic [SET_W-1:0]     request_set;
  logic [GEN_W-1:0]     request_gen;
  logic [BEAM_W-1:0]    request_beam;
  logic [5:0]           request_elem;
  logic [BT_W-1:0]      request_payload;
  logic [47:0]          request_mac;

  cdc_fifo #(.WIDTH(UP_W), .ADDR_WIDTH(4)) request_fifo (
    .clk_a    (eth_rx_clk),
    .rst_a    (eth_rx_rst),
    .wr_valid (up_valid),
    .wr_ready (up_ready),
    .wr_data  ({up_op, up_seq, up_set, up_bank, up_gen, up_beam, up_elem,
                (up_op == 2'd3) ? {{(BT_W-32){1'b0}}, up_crc} : up_data, up_last, up_src_mac}),
    .clk_b    (clk),
    .rst_b    (rst_copy[3]),
    .rd_valid (request_valid),
    .rd_ready (request_ready),
    .rd_data  ({request_op, request_seq, request_set, request_bank, request_gen, request_beam,
                request_elem, request_payload, request_last, request_mac})
  );

  // replies
  logic                 reply_valid, reply_ready, reply_bank;
  logic [1:0]           reply_op;
  logic [7:0]           reply_seq, reply_status;
  logic [SET_W-1:0]     reply_set;
  logic [GEN_W-1:0]     reply_gen;
  logic [47:0]          reply_mac;

  cdc_fifo #(.WIDTH(ACK_W), .ADDR_WIDTH(2)) reply_fifo (
    .clk_a    (clk),
    .rst_a    (rst_copy[3]),
    .wr_valid (reply_valid),
    .wr_ready (reply_ready),
    .wr_data  ({reply_op, reply_seq, reply_set, reply_bank, reply_gen, reply_status, reply_mac}),
    .clk_b    (eth_tx_clk),
    .rst_b    (eth_tx_rst),
    .rd_valid (ack_valid),
    .rd_ready (ack_ready),
    .rd_data  ({ack_op, ack_seq, ack_set, ack_bank, ack_gen, ack_status, ack_dst_mac})
  );

  // reports
  logic                   report_valid, report_ready;
  logic [PERIOD_W-1:0]    report_period;
  logic [8*NUM_USERS-1:0] report_status;

  cdc_fifo #(.WIDTH(RPT_W), .ADDR_WIDTH(2)) report_fifo (
    .clk_a    (clk),
    .rst_a    (rst_copy[3]),
    .wr_valid (report_valid),
    .wr_ready (report_ready),
    .wr_data  ({report_period, report_status}),
    .clk_b    (eth_tx_clk),
    .rst_b    (eth_tx_rst),
    .rd_valid (rpt_valid),
    .rd_ready (rpt_ready),
    .rd_data  ({rpt_period, rpt_status})
  );

  // units
  logic [2*NUM_SETS-1:0]       bank_committed, bank_ref;
  logic [2*NUM_SETS*GEN_W-1:0] bank_gen;
  logic                        bank_lock, period_wrap, timebase_jump;
  logic [NUM_USERS-1:0]        user_good;
  logic                        made_valid, made_slot, made_stale, unmade_valid, unmade_slot;
  logic [USER_W-1:0]           made_user;
  logic [1:0]                  made_rank;
  logic                        report_fire;
  logic [PERIOD_W-1:0]         fire_period;

  ws_scheduler #(
    .NUM_SUBBANDS      (NUM_SUBBANDS),
    .PERIOD_CYCLES     (PERIOD_CYCLES),
    .STALE_LEAD_CYCLES (STALE_LEAD_CYCLES)
  ) scheduler (
    .clk, .rst(rst_copy[0]), .por(por_copy[0]),
    .link_down (rx_down | ~link_up_ws),
    .coef_down,
    .evt_valid, .evt_ready, .evt_kind, .evt_user, .evt_period,
    .half_req_valid, .half_req_ready, .half_req_user,
    .half_gnt_valid, .half_gnt_ready, .half_gnt_half,
    .done_valid, .done_ready, .done_user, .done_period, .done_set, .done_gen, .done_half,
    .done_rank, .done_beams,
    .expire_valid, .expire_all, .expire_user,
    .job_valid, .job_ready, .job_period, .job_user, .job_half, .job_rank, .job_stale,
    .job_set, .job_gen, .job_bank, .job_beams, .job_started, .job_done,
    .bank_committed, .bank_gen, .bank_lock, .bank_ref,
    .period, .period_wrap, .timebase_jump, .user_good, .period_in_step,
    .stale_made (stale_job),
    .made_valid, .made_user, .made_slot, .made_stale, .made_rank, .unmade_valid, .unmade_slot,
    .report_fire, .report_period(fire_period),
    .counter_clear (counter_clear[3:0]),
    .fresh_jobs, .stale_jobs, .stale_dropped, .rx_dropped
  );

  ws_bank_control #(.BT_RD_LATENCY(BT_RD_LATENCY)) bank_control (
    .clk, .rst(rst_copy[1]), .por(por_copy[1]),
    .upload_abort (eth_rx_down | eth_tx_down),
    .up_valid     (request_valid),
    .up_ready     (request_ready),
    .up_op        (request_op),
    .up_seq       (request_seq),
    .up_set       (request_set),
    .up_bank      (request_bank),
    .up_gen       (request_gen),
    .up_beam      (request_beam),
    .up_elem      (request_elem),
    .up_data      (request_payload),
    .up_last      (request_last),
    .up_crc       (request_payload[31:0]),
    .up_src_mac   (request_mac),
    .ack_valid    (reply_valid),
    .ack_ready    (reply_ready),
    .ack_op       (reply_op),
    .ack_seq      (reply_seq),
    .ack_set      (reply_set),
    .ack_bank     (reply_bank),
    .ack_gen      (reply_gen),
    .ack_status   (reply_status),
    .ack_dst_mac  (reply_mac),
    .bt_wr_en, .bt_wr_lane, .bt_wr_addr, .bt_wr_data,
    .bt_rd_en, .bt_rd_lane, .bt_rd_addr, .bt_rd_data,
    .bank_ref, .bank_lock, .bank_open, .bank_committed, .bank_gen,
    .counter_clear (counter_clear[4]),
    .upload_refused
  );

  ws_report report (
    .clk, .rst(rst_copy[2]),
    .period_wrap, .timebase_jump, .period_slot(period[0]), .user_good,
    .made_valid, .made_user, .made_slot, .made_stale, .made_rank, .unmade_valid, .unmade_slot,
    .report_fire, .report_period(fire_period),
    .rpt_valid  (report_valid),
    .rpt_ready  (report_ready),
    .rpt_period (report_period),
    .rpt_status (report_status)
  );

endmodule
