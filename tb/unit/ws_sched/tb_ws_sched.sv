// Unit testbench for the scheduler, bank control and reports
`timescale 1ns / 1ps

// sizes, 4 subbands and a 9,600-cycle period unless the build says otherwise
`ifndef TB_SUBBANDS
`define TB_SUBBANDS 4
`endif
`ifndef TB_PERIOD
`define TB_PERIOD 9600
`endif
`ifndef TB_LATENCY
`define TB_LATENCY 3
`endif
`ifndef TB_COEF_DELAY
`define TB_COEF_DELAY 400
`endif

module tb_ws_sched;

  localparam int NSB        = `TB_SUBBANDS;
  localparam int PERIOD     = `TB_PERIOD;
  localparam int SLOT       = PERIOD / 32;
  localparam int DEADLINE   = PERIOD / 20;
  localparam int FE         = ((NSB * 64 + 3) * 4 + 2) / 5 + 8;
  localparam int SPACING    = ((NSB * 64 + 3 + 4) * 4 + 2) / 5;
  localparam int JOB        = NSB * 64;
  localparam int LATENCY    = `TB_LATENCY;
  localparam int AGE_LIMIT  = 64;
  localparam int COEF_DELAY = `TB_COEF_DELAY;
  localparam int EVQ        = 8192;
  localparam int JLOG       = 16384;
  localparam int UPQ        = 32768;

  localparam int OK = 0, BUSY = 1, BAD_GEN = 2, BAD_CRC = 3, NOT_OPEN = 4, BAD_ARG = 5;

  // clocks and resets
  logic clk = 0, eth_rx_clk = 0, eth_tx_clk = 0;
  logic rst = 1, por = 1, rx_rst = 0, coef_rst = 0, eth_rx_rst = 1, eth_tx_rst = 1;
  logic link_up = 1;

  always #4.1667 clk = ~clk;
  always #3.9    eth_rx_clk = ~eth_rx_clk;
  always #4.05   eth_tx_clk = ~eth_tx_clk;

  int cyc = 0;
  always @(posedge clk) cyc <= cyc + 1;

  int stale_made_count = 0;
  always @(posedge clk) if (stale_job) stale_made_count <= stale_made_count + 1;

  // results
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cyc, what);
    end
  endtask

  // monitors count their own misses, reported as checks at the end of each scenario
  int monitor_errors = 0;

  function automatic void monitor_fail(input string what);
    monitor_errors++;
    if (monitor_errors <= 20) $display("MONITOR at cycle %0d: %s", cyc, what);
  endfunction

  // DUT
  logic        evt_valid = 0, evt_ready;
  logic [1:0]  evt_kind = 0;
  logic [4:0]  evt_user = 0;
  logic [15:0] evt_period = 0;
  logic        half_req_valid = 0, half_req_ready, half_gnt_valid, half_gnt_ready, half_gnt_half;
  logic [4:0]  half_req_user = 0;
  logic        done_valid = 0, done_ready, done_half = 0;
  logic [4:0]  done_user = 0;
  logic [15:0] done_period = 0;
  logic [2:0]  done_set = 0;
  logic [7:0]  done_gen = 0;
  logic [1:0]  done_rank = 0;
  logic [39:0] done_beams = 0;
  logic        job_valid, job_ready, job_half, job_stale, job_bank, job_started, job_done;
  logic [15:0] job_period;
  logic [4:0]  job_user;
  logic [1:0]  job_rank;
  logic [2:0]  job_set;
  logic [7:0]  job_gen;
  logic [39:0] job_beams;
  logic        bt_wr_en, bt_rd_en;
  logic [3:0]  bt_wr_lane, bt_rd_lane;
  logic [10:0] bt_wr_addr, bt_rd_addr;
  logic [35:0] bt_wr_data, bt_rd_data;
  logic        up_valid = 0, up_ready, up_bank = 0, up_last = 0;
  logic [1:0]  up_op = 0;
  logic [7:0]  up_seq = 0, up_gen = 0;
  logic [2:0]  up_set = 0;
  logic [4:0]  up_beam = 0;
  logic [5:0]  up_elem = 0;
  logic [35:0] up_data = 0;
  logic [31:0] up_crc = 0;
  logic [47:0] up_src_mac = 0;
  logic        ack_valid, ack_bank, rpt_valid;
  logic [1:0]  ack_op;
  logic [7:0]  ack_seq, ack_gen, ack_status;
  logic [2:0]  ack_set;
  logic [47:0] ack_dst_mac;
  logic [15:0] rpt_period, period;
  logic [255:0] rpt_status;
  logic [4:0]  counter_clear = 0;
  logic        period_in_step, bank_open, stale_job;
  logic [31:0] fresh_jobs, stale_jobs, stale_dropped, rx_dropped, upload_refused;
  logic        expire_valid = 0, expire_all = 0;
  logic [4:0]  expire_user = 0;

  ws_control_top #(
    .NUM_SUBBANDS  (NSB),
    .PERIOD_CYCLES (PERIOD),
    .BT_RD_LATENCY (LATENCY)
  ) dut (
    .clk, .rst, .por, .rx_rst, .link_up, .coef_rst,
    .evt_valid, .evt_ready, .evt_kind, .evt_user, .evt_period,
    .half_req_valid, .half_req_ready, .half_req_user, .half_gnt_valid, .half_gnt_ready,
    .half_gnt_half, .done_valid, .done_ready, .done_user, .done_period, .done_set, .done_gen,
    .done_half, .done_rank, .done_beams, .expire_valid, .expire_all, .expire_user,
    .job_valid, .job_ready, .job_period, .job_user, .job_half, .job_rank, .job_stale,
    .job_set, .job_gen, .job_bank, .job_beams, .job_started, .job_done,
    .bt_wr_en, .bt_wr_lane, .bt_wr_addr, .bt_wr_data, .bt_rd_en, .bt_rd_lane, .bt_rd_addr,
    .bt_rd_data,
    .eth_rx_clk, .eth_rx_rst, .up_valid, .up_ready, .up_op, .up_seq, .up_set, .up_bank,
    .up_gen, .up_beam, .up_elem, .up_data, .up_last, .up_crc, .up_src_mac,
    .eth_tx_clk, .eth_tx_rst, .ack_valid, .ack_ready(1'b1), .ack_op, .ack_seq, .ack_set,
    .ack_bank, .ack_gen, .ack_status, .ack_dst_mac, .rpt_valid, .rpt_ready(1'b1),
    .rpt_period, .rpt_status,
    .period_in_step, .bank_open, .stale_job,
    .counter_clear, .fresh_jobs, .stale_jobs, .stale_dropped, .rx_dropped, .upload_refused,
    .period
  );

  // ---------------------------------------------------------------------------------------
  // beam tables, one port, reads return after LATENCY cycles
  logic [35:0] table_memory [16][2048];
  logic [35:0] read_line [LATENCY];

  always @(posedge clk) begin
    if (bt_wr_en) table_memory[bt_wr_lane][bt_wr_addr] <= bt_wr_data;
    read_line[0] <= bt_rd_en ? table_memory[bt_rd_lane][bt_rd_addr] : 36'h0;
    for (int i = 1; i < LATENCY; i++) read_line[i] <= read_line[i-1];
  end

  assign bt_rd_data = read_line[LATENCY-1];

  // ---------------------------------------------------------------------------------------
  // datapath stand-in: takes a job in the last cycle of the one before, like the lanes
  logic dp_hold = 0, dp_active = 0;
  int   dp_left = 0;
  logic [6:0] done_line = 0;
  logic take;

  assign job_ready = !rst && !dp_hold && (!dp_active || dp_left == 1);
  assign take      = job_valid && job_ready;
  assign job_done  = done_line[6];

  always @(posedge clk)
    if (rst) begin
      dp_active   <= 0;
      dp_left     <= 0;
      done_line   <= 0;
      job_started <= 0;
    end else begin
      job_started <= take;
      done_line   <= {done_line[5:0], dp_active && dp_left == 1};
      if (take) begin
        dp_active <= 1;
        dp_left   <= JOB;
      end else if (dp_active) begin
        dp_left <= dp_left - 1;
        if (dp_left == 1) dp_active <= 0;
      end
    end

  // job log
  int          log_count = 0;
  int          log_cycle  [JLOG];
  logic [15:0] log_period [JLOG];
  logic [4:0]  log_user   [JLOG];
  logic        log_stale  [JLOG];
  logic        log_half   [JLOG];
  logic [2:0]  log_set    [JLOG];
  logic        log_bank   [JLOG];
  logic [7:0]  log_gen    [JLOG];
  logic [1:0]  log_rank   [JLOG];
  logic [39:0] log_beams  [JLOG];

  // jobs in the lanes, for the bank and half monitors
  int          flight_count = 0;
  logic [4:0]  flight_user [8];
  logic        flight_half [8];
  logic [3:0]  flight_bank [8];

  // reference model of bank states, from the replies
  logic [1:0]  model_state [16];
  logic [7:0]  model_gen   [16];

  // per-user history for the monitors
  logic        seen_fresh [32];
  logic [57:0] fresh_tags [32];
  logic        seen_job   [32];
  logic [15:0] last_period [32];
  logic        writing    [32];
  logic        writing_half [32];

  function automatic logic [57:0] tags_of(input logic h, input logic [2:0] s, input logic b,
                                          input logic [7:0] g, input logic [1:0] r,
                                          input logic [39:0] beams);
    return {h, s, b, g, r, beams, 3'b000};
  endfunction

  always @(posedge clk) begin
    if (take) begin
      if (log_count < JLOG) begin
        log_cycle[log_count]  = cyc;
        log_period[log_count] = job_period;
        log_user[log_count]   = job_user;
        log_stale[log_count]  = job_stale;
        log_half[log_count]   = job_half;
        log_set[log_count]    = job_set;
        log_bank[log_count]   = job_bank;
        log_gen[log_count]    = job_gen;
        log_rank[log_count]   = job_rank;
        log_beams[log_count]  = job_beams;
        log_count++;
      end

      if (model_state[{job_set, job_bank}] != 2'd2 || model_gen[{job_set, job_bank}] != job_gen)
        monitor_fail($sformatf("job (%0d, %0d) reads set %0d bank %0d, not committed with gen %0d",
                               job_period, job_user, job_set, job_bank, job_gen));
      if (seen_job[job_user] && $signed(job_period - last_period[job_user]) <= 0)
        monitor_fail($sformatf("user %0d: job for period %0d after one for period %0d",
                               job_user, job_period, last_period[job_user]));
      if (writing[job_user] && writing_half[job_user] == job_half)
        monitor_fail($sformatf("user %0d: job reads half %0d while it is being written",
                               job_user, job_half));
      if (job_stale) begin
        if (!seen_fresh[job_user])
          monitor_fail($sformatf("user %0d: stale job without good coefficients", job_user));
        else if (fresh_tags[job_user] != tags_of(job_half, job_set, job_bank, job_gen, job_rank,
                                                   job_beams))
          monitor_fail($sformatf("user %0d: stale job (%0d) does not carry its last good tags",
                                 job_user, job_period));
      end else begin
        seen_fresh[job_user] = 1;
        fresh_tags[job_user] = tags_of(job_half, job_set, job_bank, job_gen, job_rank, job_beams);
      end
      seen_job[job_user]    = 1;
      last_period[job_user] = job_period;
    end

    if (rst) begin
      flight_count = 0;
    end else begin
      if (job_done && flight_count > 0) begin
        for (int i = 0; i < 7; i++) begin
          flight_user[i] = flight_user[i+1];
          flight_half[i] = flight_half[i+1];
          flight_bank[i] = flight_bank[i+1];
        end
        flight_count--;
      end
      if (take) begin
        flight_user[flight_count] = job_user;
        flight_half[flight_count] = job_half;
        flight_bank[flight_count] = {job_set, job_bank};
        flight_count++;
      end
    end

    if (bt_wr_en)
      for (int i = 0; i < flight_count; i++)
        if (flight_bank[i] == bt_wr_addr[10:7])
          monitor_fail($sformatf("table write into set %0d bank %0d while a job reads it",
                                 bt_wr_addr[10:8], bt_wr_addr[7]));
  end

  // ---------------------------------------------------------------------------------------
  // scheduler engine
  localparam int ACT_DONE = 2, ACT_DECIDE = 3, ACT_ISSUE = 5;

  // An action executes only after five cycles without a change of the scheduler's state: an
  // action, the cycle after it, a wrap or a step of the coefficient ages.
  logic [4:0] change_history = '0;

  always @(posedge clk) begin
    logic change;
    change = dut.scheduler.action_q != 0 || dut.scheduler.executed || dut.scheduler.wrap_now
             || dut.scheduler.age_step;
    if (dut.scheduler.action_q != 0 && change_history != 0)
      monitor_fail($sformatf("action %0d executes with changes of state in the cycles %b before",
                             dut.scheduler.action_q, change_history));
    change_history <= {change_history[3:0], change};
  end

  // Every decision sees the coefficient state, ages included, in force when it executes, and
  // every issue the job next in order and the user's state. The order is the oldest waiting
  // fresh job, else the waiting stale job of the oldest period, lowest user first, with the
  // age taken over the whole period number. The scheduler takes the age from the low two
  // period bits, which tells the periods apart only within four of the counter's. Where
  // alias_allowed is set, an issue that follows the two-bit age instead is counted as an
  // alias departure, and anywhere else it is a monitor error.
  bit          alias_allowed = 0;
  int          alias_count = 0;
  logic [15:0] alias_issued_period, alias_passed_period;
  logic [4:0]  alias_issued_user, alias_passed_user;

  function automatic bit issue_fits(input logic [4:0] user, input bit fresh);
    return dut.scheduler.issue_fresh_q == fresh && dut.scheduler.issue_user_q == user
           && dut.scheduler.issue_live == (dut.scheduler.queued[user]
                                           && dut.scheduler.queued_stale[user] != fresh)
           && dut.scheduler.issue_half == dut.scheduler.good_half[user]
           && dut.scheduler.issue_bank == dut.scheduler.good_bank[user]
           && dut.scheduler.issue_set == dut.scheduler.good_set[user]
           && dut.scheduler.issue_rank == dut.scheduler.good_rank[user];
  endfunction

  always @(posedge clk) begin
    logic [4:0] head, bits_head;
    bit         fresh_waiting, stale_waiting;
    int         oldest, bits_oldest;
    if (dut.scheduler.action_q == ACT_DECIDE
        && dut.scheduler.pick_record.good_valid
           != dut.scheduler.user_good[dut.scheduler.pick_record.user])
      monitor_fail($sformatf("decision of user %0d sees an old coefficient state",
                             dut.scheduler.pick_record.user));
    if (dut.scheduler.action_q == ACT_DONE
        && dut.scheduler.done_record.good_valid
           != dut.scheduler.user_good[dut.scheduler.done_record.user])
      monitor_fail($sformatf("completion of user %0d sees an old coefficient state",
                             dut.scheduler.done_record.user));
    fresh_waiting = dut.scheduler.fresh_wr != dut.scheduler.fresh_rd;
    stale_waiting = 0;
    head = dut.scheduler.fresh_fifo[dut.scheduler.fresh_rd[4:0]];
    bits_head = head;
    oldest = -1;
    bits_oldest = -1;
    if (!fresh_waiting)
      for (int u = 0; u < 32; u++)
        if (dut.scheduler.queued[u] && dut.scheduler.queued_stale[u]) begin
          int bits_age;
          bits_age = int'(2'(dut.scheduler.period_q[1:0] - dut.scheduler.queued_period[u][1:0]));
          if (bits_age > 2) bits_age = 2;
          if (int'(16'(dut.scheduler.period_q - dut.scheduler.queued_period[u])) > oldest) begin
            oldest        = int'(16'(dut.scheduler.period_q - dut.scheduler.queued_period[u]));
            head          = 5'(u);
            stale_waiting = 1;
          end
          if (bits_age > bits_oldest) begin
            bits_oldest = bits_age;
            bits_head   = 5'(u);
          end
        end
    if (dut.scheduler.action_q == ACT_ISSUE
        && (!(fresh_waiting || stale_waiting) || !issue_fits(head, fresh_waiting))) begin
      if (alias_allowed && stale_waiting && bits_head != head && issue_fits(bits_head, 0)) begin
        if (alias_count < 8)
          $display("  alias departure at cycle %0d: stale job (%0d, %0d) issued, (%0d, %0d) older by period number",
                   cyc, dut.scheduler.queued_period[bits_head], bits_head,
                   dut.scheduler.queued_period[head], head);
        if (alias_count == 0) begin
          alias_issued_period = dut.scheduler.queued_period[bits_head];
          alias_issued_user   = bits_head;
          alias_passed_period = dut.scheduler.queued_period[head];
          alias_passed_user   = head;
        end
        alias_count++;
      end else begin
        monitor_fail(fresh_waiting || stale_waiting
                     ? $sformatf("issue of user %0d does not match the next job, the %s job of user %0d",
                                 dut.scheduler.issue_user_q, fresh_waiting ? "fresh" : "stale", head)
                     : $sformatf("issue of user %0d with no job waiting", dut.scheduler.issue_user_q));
      end
    end
  end

  // Decisions that count in STALE_DROPPED, each with the counter's period and the period
  // of the waiting stale job it replaced (-1 for none), so that a stale job replaced by
  // its user's fresh one can be told from other drops.
  localparam int DLOG = 1024;

  int          drop_count = 0;
  logic [15:0] drop_at      [DLOG];
  logic [4:0]  drop_user    [DLOG];
  logic [15:0] drop_period  [DLOG];
  logic        drop_fresh   [DLOG];
  int          drop_waiting [DLOG];
  int          drop_amount  [DLOG];

  always @(posedge clk)
    if (dut.scheduler.decide && dut.scheduler.effect.dropped != 0 && drop_count < DLOG) begin
      logic [4:0] user;
      user = dut.scheduler.decide_user;
      drop_at[drop_count]      = period;
      drop_user[drop_count]    = user;
      drop_period[drop_count]  = dut.scheduler.decide_period;
      drop_fresh[drop_count]   = dut.scheduler.decide_fresh;
      drop_waiting[drop_count] = dut.scheduler.new_job && dut.scheduler.queued[user]
                                 && dut.scheduler.queued_stale[user]
                                 ? int'(dut.scheduler.queued_period[user]) : -1;
      drop_amount[drop_count]  = int'(dut.scheduler.effect.dropped);
      drop_count++;
    end

  // With +trace_decisions every decision, job start and outage edge goes to the log with
  // the counter's period and phase, on lines the make target leaves out of its output.
  bit   trace = 0;
  logic outage_seen = 0;

  initial trace = $test$plusargs("trace_decisions");

  always @(posedge clk)
    if (trace) begin
      int    phase;
      string kind;
      phase = int'(dut.scheduler.slot) * SLOT + int'(dut.scheduler.sub);
      if (dut.scheduler.decide_fresh) kind = "fresh";
      else if (dut.scheduler.new_job) kind = "stale";
      else                            kind = "no job";
      if (dut.scheduler.decide)
        $display("- decide (%0d, %0d) %s at %0d:%0d, dropped %0d, waiting job of %0d",
                 dut.scheduler.decide_period, dut.scheduler.decide_user, kind, period, phase,
                 dut.scheduler.effect.dropped,
                 dut.scheduler.queued[dut.scheduler.decide_user]
                 ? int'(dut.scheduler.queued_period[dut.scheduler.decide_user]) : -1);
      kind = job_stale ? "stale" : "fresh";
      if (take) $display("- start (%0d, %0d) %s at %0d:%0d", job_period, job_user, kind, period, phase);
      if (dut.scheduler.outage && !outage_seen) $display("- outage on at %0d:%0d", period, phase);
      if (!dut.scheduler.outage && outage_seen) $display("- outage off at %0d:%0d", period, phase);
      outage_seen <= dut.scheduler.outage;
    end

  // STALE_DROPPED as the counter enters each period
  int          dropped_at [int];
  logic [15:0] period_seen = 0;

  always @(posedge clk) begin
    if (period != period_seen) dropped_at[int'(period)] = int'(stale_dropped);
    period_seen <= period;
  end

  // cycle at which the counter reached watch_period
  int   watch_period = -1, watch_cycle = 0;

  always @(posedge clk)
    if (watch_period >= 0 && period == 16'(watch_period) && watch_cycle == 0) watch_cycle <= cyc;

  // ---------------------------------------------------------------------------------------
  // frame events, presented at their scheduled cycle
  int          ev_head = 0, ev_tail = 0;
  int          ev_time   [EVQ];
  logic [1:0]  ev_kind   [EVQ];
  logic [4:0]  ev_user   [EVQ];
  logic [15:0] ev_period [EVQ];

  always @(posedge clk)
    if (rst) begin
      evt_valid <= 0;
    end else if (evt_valid && evt_ready) begin
      evt_valid <= 0;
      ev_head   <= ev_head + 1;
    end else if (!evt_valid && ev_head < ev_tail && cyc >= ev_time[ev_head]) begin
      evt_valid  <= 1;
      evt_kind   <= ev_kind[ev_head];
      evt_user   <= ev_user[ev_head];
      evt_period <= ev_period[ev_head];
    end

  task automatic add_event(input int at, input int kind, input int user, input int p);
    ev_time[ev_tail]   = at;
    ev_kind[ev_tail]   = 2'(kind);
    ev_user[ev_tail]   = 5'(user);
    ev_period[ev_tail] = 16'(p);
    ev_tail++;
  endtask

  // ---------------------------------------------------------------------------------------
  // coefficient side: half request, grant, write, completion
  int          cq_head = 0, cq_tail = 0;
  int          cq_time   [EVQ];
  logic [4:0]  cq_user   [EVQ];
  logic [15:0] cq_period [EVQ];
  logic [2:0]  cq_set    [EVQ];
  logic [7:0]  cq_gen    [EVQ];
  logic [1:0]  cq_rank   [EVQ];
  logic [39:0] cq_beams  [EVQ];
  int          cq_grant_cycle [EVQ];
  int          coef_state = 0, coef_wait = 0;
  logic        coef_half = 0;

  // Manual mode hands the coefficient side's ports to the main thread for cases that need
  // a second request before a completion. These blocks finish its handshakes.
  logic manual = 0, manual_gnt_ready = 0;
  int   manual_grants = 0, manual_grant_cycle = 0, manual_done_cycle = 0;
  logic manual_grant_half = 0;

  assign half_gnt_ready = manual ? manual_gnt_ready : coef_state == 2;

  always @(posedge clk)
    if (manual) begin
      if (half_req_valid && half_req_ready) half_req_valid <= 0;
      if (done_valid && done_ready) begin
        done_valid        <= 0;
        manual_done_cycle <= cyc;
      end
      if (half_gnt_valid && half_gnt_ready) begin
        manual_grants      <= manual_grants + 1;
        manual_grant_half  <= half_gnt_half;
        manual_grant_cycle <= cyc;
      end
    end

  always @(posedge clk)
    if (coef_rst) begin
      if (coef_state != 0) cq_head <= cq_head + 1;
      if (coef_state != 0) writing[cq_user[cq_head]] = 0;
      coef_state     <= 0;
      half_req_valid <= 0;
      done_valid     <= 0;
    end else if (rst) begin
      coef_state     <= 0;
      half_req_valid <= 0;
      done_valid     <= 0;
    end else if (!manual) begin
      case (coef_state)
        0: if (cq_head < cq_tail && cyc >= cq_time[cq_head]) begin
             half_req_valid <= 1;
             half_req_user  <= cq_user[cq_head];
             coef_state     <= 1;
           end
        1: if (half_req_ready) begin
             half_req_valid <= 0;
             coef_state     <= 2;
           end
        2: if (half_gnt_valid) begin
             coef_half               <= half_gnt_half;
             cq_grant_cycle[cq_head] <= cyc;
             for (int i = 0; i < flight_count; i++)
               if (flight_user[i] == cq_user[cq_head] && flight_half[i] == half_gnt_half)
                 monitor_fail($sformatf("user %0d granted half %0d that a running job reads",
                                        cq_user[cq_head], half_gnt_half));
             writing[cq_user[cq_head]]      = 1;
             writing_half[cq_user[cq_head]] = half_gnt_half;
             coef_wait  <= 20;
             coef_state <= 3;
           end
        3: if (coef_wait == 0) begin
             done_valid  <= 1;
             done_user   <= cq_user[cq_head];
             done_period <= cq_period[cq_head];
             done_set    <= cq_set[cq_head];
             done_gen    <= cq_gen[cq_head];
             done_half   <= coef_half;
             done_rank   <= cq_rank[cq_head];
             done_beams  <= cq_beams[cq_head];
             coef_state  <= 4;
           end else begin
             coef_wait <= coef_wait - 1;
           end
        4: if (done_ready) begin
             done_valid <= 0;
             writing[cq_user[cq_head]] = 0;
             cq_head    <= cq_head + 1;
             coef_state <= 0;
           end
        default: coef_state <= 0;
      endcase
    end

  function automatic logic [39:0] beams_of(input int user, input int p);
    logic [39:0] beams;
    for (int k = 0; k < 8; k++) beams[5*k +: 5] = 5'((user * 7 + p * 3 + k * 5) % 32);
    return beams;
  endfunction

  task automatic add_completion(input int at, input int user, input int p, input int set,
                                input int gen);
    cq_time[cq_tail]   = at;
    cq_user[cq_tail]   = 5'(user);
    cq_period[cq_tail] = 16'(p);
    cq_set[cq_tail]    = 3'(set);
    cq_gen[cq_tail]    = 8'(gen);
    cq_rank[cq_tail]   = 2'(1 + ((user + p) & 1));
    cq_beams[cq_tail]  = beams_of(user, p);
    cq_grant_cycle[cq_tail] = -1;
    cq_tail++;
  endtask

  task automatic manual_request(input int user);
    @(posedge clk);
    half_req_valid   <= 1;
    half_req_user    <= 5'(user);
    manual_gnt_ready <= 1;
  endtask

  // waits up to a number of cycles for the next grant, and says whether it came
  task automatic manual_wait_grant(input int grants, input int cycles, output bit granted);
    granted = 0;
    for (int i = 0; i < cycles && !granted; i++) begin
      @(posedge clk);
      granted = manual_grants > grants;
    end
  endtask

  task automatic manual_done(input int user, input int p, input int set, input int gen,
                             input logic half);
    @(posedge clk);
    done_valid  <= 1;
    done_user   <= 5'(user);
    done_period <= 16'(p);
    done_set    <= 3'(set);
    done_gen    <= 8'(gen);
    done_half   <= half;
    done_rank   <= 2'd2;
    done_beams  <= beams_of(user, p);
    @(posedge clk);
    while (done_valid) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------------------
  // Ethernet side: request entries, replies and reports
  int          up_head = 0, up_tail = 0;
  logic [1:0]  uq_op   [UPQ];
  logic [7:0]  uq_seq  [UPQ];
  logic [2:0]  uq_set  [UPQ];
  logic        uq_bank [UPQ];
  logic [7:0]  uq_gen  [UPQ];
  logic [4:0]  uq_beam [UPQ];
  logic [5:0]  uq_elem [UPQ];
  logic [35:0] uq_data [UPQ];
  logic        uq_last [UPQ];
  logic [31:0] uq_crc  [UPQ];

  localparam logic [47:0] HOST_MAC = 48'h02AA_BBCC_DDEE;

  always @(posedge eth_rx_clk)
    if (eth_rx_rst) begin
      up_valid <= 0;
      up_head  <= up_tail;
    end else if (up_valid && up_ready) begin
      up_valid <= 0;
      up_head  <= up_head + 1;
    end else if (!up_valid && up_head < up_tail) begin
      up_valid   <= 1;
      up_op      <= uq_op[up_head];
      up_seq     <= uq_seq[up_head];
      up_set     <= uq_set[up_head];
      up_bank    <= uq_bank[up_head];
      up_gen     <= uq_gen[up_head];
      up_beam    <= uq_beam[up_head];
      up_elem    <= uq_elem[up_head];
      up_data    <= uq_data[up_head];
      up_last    <= uq_last[up_head];
      up_crc     <= uq_crc[up_head];
      up_src_mac <= HOST_MAC;
    end

  int         ack_count = 0;
  logic [7:0] acks_status [4096];
  logic [7:0] acks_seq    [4096];
  logic [1:0] acks_op     [4096];
  logic [3:0] acks_bank   [4096];
  logic [7:0] acks_gen    [4096];
  logic       acks_mac_ok [4096];

  always @(posedge eth_tx_clk)
    if (ack_valid) begin
      acks_status[ack_count] = ack_status;
      acks_seq[ack_count]    = ack_seq;
      acks_op[ack_count]     = ack_op;
      acks_bank[ack_count]   = {ack_set, ack_bank};
      acks_gen[ack_count]    = ack_gen;
      acks_mac_ok[ack_count] = ack_dst_mac == HOST_MAC;
      ack_count++;
    end

  int           report_count = 0;
  logic [15:0]  reports_period [256];
  logic [255:0] reports_status [256];
  int           reports_cycle  [256];

  always @(posedge eth_tx_clk)
    if (rpt_valid) begin
      reports_period[report_count % 256] = rpt_period;
      reports_status[report_count % 256] = rpt_status;
      reports_cycle[report_count % 256]  = cyc;
      report_count++;
    end

  // Report record. The model takes the scheduler's events in the cycle they arrive, as the
  // report did before it registered them, and every report must read the same status. The
  // latest job the scheduler lets into a report is made two cycles before report_fire, and
  // those reports are counted, so the final check sees that the case came up.
  logic [3:0]   kind_model [2][32];
  logic [255:0] status_expected;
  logic         status_due = 0, last_made_slot = 0;
  int           fires_seen = 0, fires_after_late_job = 0, last_made_cycle = -10;

  always @(posedge clk) begin
    if (status_due && dut.report.rpt_status !== status_expected)
      monitor_fail($sformatf("report of period %0d differs from the job record", rpt_period));
    status_due = 0;

    if (dut.report.report_fire) begin
      for (int u = 0; u < 32; u++)
        status_expected[8*u +: 8] = {kind_model[dut.report.report_period[0]][u],
                                     dut.report.user_good[u], 3'b000};
      status_due = 1;
      fires_seen++;
      if (last_made_cycle == cyc - 2 && last_made_slot == dut.report.report_period[0])
        fires_after_late_job++;
    end

    if (dut.report.rst || dut.report.timebase_jump) begin
      for (int u = 0; u < 32; u++) begin
        kind_model[0][u] = '0;
        kind_model[1][u] = '0;
      end
    end else begin
      if (dut.report.period_wrap)
        for (int u = 0; u < 32; u++) kind_model[dut.report.period_slot][u] = '0;
      if (dut.report.unmade_valid)
        kind_model[dut.report.unmade_slot][dut.report.made_user] = '0;
      if (dut.report.made_valid) begin
        kind_model[dut.report.made_slot][dut.report.made_user] =
          {~dut.report.made_stale, dut.report.made_stale, dut.report.made_rank};
        last_made_cycle = cyc;
        last_made_slot  = dut.report.made_slot;
      end
    end
  end

  int refused_expected = 0;
  int slowest_reply = 0;
  logic [7:0] next_seq = 0;

  task automatic queue_entry(input int op, input int set, input int bank, input int gen,
                             input int beam, input int elem, input logic [35:0] data,
                             input bit last, input logic [31:0] crc);
    uq_op[up_tail]   = 2'(op);
    uq_seq[up_tail]  = next_seq;
    uq_set[up_tail]  = 3'(set);
    uq_bank[up_tail] = 1'(bank);
    uq_gen[up_tail]  = 8'(gen);
    uq_beam[up_tail] = 5'(beam);
    uq_elem[up_tail] = 6'(elem);
    uq_data[up_tail] = data;
    uq_last[up_tail] = last;
    uq_crc[up_tail]  = crc;
    up_tail++;
  endtask

  // Sends one request and waits for its reply. The reference bank model follows the replies.
  task automatic request(input int op, input int set, input int bank, input int gen,
                         input int beam, input logic [35:0] data [64], input logic [31:0] crc,
                         output int status);
    int reply_index, waited;
    logic [7:0] seq;
    reply_index = ack_count;
    seq    = next_seq;
    if (op == 2)
      for (int e = 0; e < 64; e++) queue_entry(op, set, bank, gen, beam, e, data[e], e == 63, crc);
    else
      queue_entry(op, set, bank, gen, 0, 0, 36'h0, 1, crc);
    next_seq = next_seq + 1;
    waited = 0;
    while (ack_count == reply_index && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    if (ack_count == reply_index) begin
      check(0, $sformatf("no reply to op %0d set %0d bank %0d gen %0d", op, set, bank, gen));
      status = -1;
      return;
    end
    if (waited > slowest_reply) slowest_reply = waited;
    status = acks_status[reply_index];
    if (acks_seq[reply_index] != seq || acks_op[reply_index] != 2'(op) || acks_bank[reply_index] != {3'(set), 1'(bank)}
        || acks_gen[reply_index] != 8'(gen) || !acks_mac_ok[reply_index])
      check(0, $sformatf("reply fields do not echo op %0d seq %0d", op, seq));
    if (status != OK) refused_expected++;
    if (status == OK && op == 1 && !(model_state[4'(set*2+bank)] != 0 && model_gen[4'(set*2+bank)] == 8'(gen))) begin
      for (int k = 0; k < 16; k++) if (model_state[k] == 1) model_state[k] = 0;
      model_state[4'(set*2+bank)] = 1;
      model_gen[4'(set*2+bank)]   = 8'(gen);
    end
    if (status == OK && op == 3) model_state[4'(set*2+bank)] = 2;
  endtask

  logic [35:0] no_data [64];
  logic [35:0] beam_data [64];
  logic [35:0] python_words [2048];
  logic [31:0] python_crc [1];

  task automatic simple(input int op, input int set, input int bank, input int gen,
                        input logic [31:0] crc, input int expected, input string what);
    int status;
    request(op, set, bank, gen, 0, no_data, crc, status);
    check(status == expected, $sformatf("%s: status %0d, expected %0d", what, status, expected));
  endtask

  // bank contents, generated or from the model's vectors
  function automatic logic [35:0] pattern(input int seed, input int beam, input int elem);
    logic [17:0] re, im;
    re = 18'((seed * 40503 + beam * 977 + elem * 131) % 262144);
    im = 18'((seed * 7919 + beam * 313 + elem * 1009 + 12345) % 262144);
    return {re, im};
  endfunction

  function automatic logic [35:0] bank_word(input int seed, input int beam, input int elem);
    return (seed == 0) ? python_words[beam * 64 + elem] : pattern(seed, beam, elem);
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] word_crc(input logic [31:0] crc, input logic [35:0] word);
    logic [47:0] bytes;
    bytes = {{6{word[35]}}, word[35:18], {6{word[17]}}, word[17:0]};
    for (int i = 5; i >= 0; i--) crc = crc_step(crc, bytes[8*i +: 8]);
    return crc;
  endfunction

  function automatic logic [31:0] seed_crc(input int seed);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int b = 0; b < 32; b++)
      for (int e = 0; e < 64; e++) crc = word_crc(crc, bank_word(seed, b, e));
    return ~crc;
  endfunction

  function automatic logic [31:0] memory_crc(input int set, input int bank);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int b = 0; b < 32; b++)
      for (int e = 0; e < 64; e++)
        crc = word_crc(crc, table_memory[e % 16][{3'(set), 1'(bank), 5'(b), 2'(e / 16)}]);
    return ~crc;
  endfunction

  // a whole upload: open, 32 write frames, commit
  task automatic upload(input int set, input int bank, input int gen, input int seed,
                        input string what);
    int status, bad;
    simple(1, set, bank, gen, 0, OK, {what, ": open"});
    check(bank_open, {what, ": STATUS shows a bank open"});
    bad = 0;
    for (int b = 0; b < 32; b++) begin
      for (int e = 0; e < 64; e++) beam_data[e] = bank_word(seed, b, e);
      request(2, set, bank, gen, b, beam_data, 0, status);
      if (status != OK) bad++;
    end
    check(bad == 0, $sformatf("%s: %0d write frames refused", what, bad));
    simple(3, set, bank, gen, seed_crc(seed), OK, {what, ": commit"});
    check(!bank_open, {what, ": no bank open after the commit"});
  endtask

  // ---------------------------------------------------------------------------------------
  // traffic: events and completions of whole periods
  int base_cycle = 0;
  int base_period = 0;

  // Periods from early_period on start early_cycles sooner, so the first of them opens with
  // a forward event before the counter wraps.
  int early_period = 0;
  int early_cycles = 0;

  function automatic int period_start(input int p);
    return base_cycle + (p - base_period) * PERIOD - ($signed(p - early_period) >= 0 ? early_cycles : 0);
  endfunction

  function automatic int outage_deadline(input int p, input int user);
    return period_start(p) + (user + 1) * SLOT + DEADLINE;
  endfunction

  // kind: 0 good, 1 good but dropped, 2 bad CRC, 3 lost, 4 good without completion,
  // 5 good with an unknown generation
  task automatic traffic(input int p, input int set, input int gen, input int kinds [32]);
    for (int u = 0; u < 32; u++) begin
      int at;
      at = period_start(p) + u * SLOT + FE;
      case (kinds[u])
        0: begin add_event(at, 0, u, p); add_completion(at + COEF_DELAY, u, p, set, gen); end
        1: add_event(at, 1, u, p);
        2: add_event(at, 2, (u + 3) % 32, 16'h7777);
        4: add_event(at, 0, u, p);
        5: begin add_event(at, 0, u, p); add_completion(at + COEF_DELAY, u, p, set, 99); end
        default: ;
      endcase
    end
  endtask

  int all_good [32];
  int kinds [32];

  // waits for the scheduler's own period counter to move on, and gives its new value
  int dut_period_start = 0;

  task automatic wait_dut_period(output int p);
    logic [15:0] current;
    current = period;
    while (period == current) @(posedge clk);
    dut_period_start = cyc;
    p = period;
  endtask

  task automatic wait_until(input int at);
    while (cyc < at) @(posedge clk);
  endtask

  function automatic int jobs_of(input int p, input int user, input int stale);
    int n = 0;
    for (int i = 0; i < log_count; i++)
      if (log_period[i] == 16'(p) && log_user[i] == 5'(user) && (stale < 0 || log_stale[i] == stale))
        n++;
    return n;
  endfunction

  function automatic int job_index(input int p, input int user);
    for (int i = 0; i < log_count; i++)
      if (log_period[i] == 16'(p) && log_user[i] == 5'(user)) return i;
    return -1;
  endfunction

  function automatic bit fresh_once(input int p);
    for (int u = 0; u < 32; u++)
      if (jobs_of(p, u, 0) != 1 || jobs_of(p, u, -1) != 1) return 0;
    return 1;
  endfunction

  function automatic int count_stale(input int first, input int last);
    int n = 0;
    for (int i = 0; i < log_count; i++)
      if (log_stale[i] && $signed(log_period[i] - 16'(first)) >= 0
          && $signed(16'(last) - log_period[i]) >= 0) n++;
    return n;
  endfunction

  // A departed user is stale once a period for AGE_LIMIT periods from first, then gets no
  // job up to last.
  task automatic check_departed(input int user, input int first, input int last,
                                input string expiry);
    bit ok;
    ok = 1;
    for (int p = first; p < first + AGE_LIMIT; p++)
      if (jobs_of(p, user, 1) != 1 || jobs_of(p, user, -1) != 1) ok = 0;
    check(ok, $sformatf("age: user %0d stale once a period for the %0d periods of the limit",
                        user, AGE_LIMIT));
    ok = 1;
    for (int p = first + AGE_LIMIT; p < last; p++)
      if (jobs_of(p, user, -1) != 0) ok = 0;
    check(ok, $sformatf("age: no job for user %0d once its coefficients have expired%s",
                        user, expiry));
  endtask

  // An outage over periods first to last, with headers back in last + 1. Every user of a
  // period followed by another outage period must get exactly one stale job. A user of the
  // last period may instead lose its stale job while the job still waits, replaced by the
  // user's fresh job of last + 1, and only that drop may count in STALE_DROPPED from the
  // counter's period first to last + 2.
  task automatic check_outage(input int first, input int last, input string scenario);
    bit    ok, counted;
    int    replaced, other, amount;
    string users, span;

    if (last - 1 == first) span = $sformatf("period %0d", first);
    else                   span = $sformatf("periods %0d to %0d", first, last - 1);
    ok = 1;
    for (int q = first; q < last; q++)
      for (int u = 0; u < 32; u++)
        if (jobs_of(q, u, 1) != 1 || jobs_of(q, u, -1) != 1) begin
          if (ok) $display("  %s first miss: user %0d of period %0d, %0d stale and %0d fresh jobs",
                           scenario, u, q, jobs_of(q, u, 1), jobs_of(q, u, 0));
          ok = 0;
        end
    check(ok && last > first,
          $sformatf("%s: one stale job per user in %s, each followed by another period without headers",
                    scenario, span));

    ok = 1;
    replaced = 0;
    users = "";
    for (int u = 0; u < 32; u++) begin
      bit found;
      if (jobs_of(last, u, 1) == 1 && jobs_of(last, u, -1) == 1) continue;
      found = 0;
      for (int i = 0; i < drop_count; i++)
        if (drop_user[i] == 5'(u) && drop_fresh[i] && drop_period[i] == 16'(last + 1)
            && drop_waiting[i] == last)
          found = 1;
      if (found && jobs_of(last, u, -1) == 0 && jobs_of(last + 1, u, 0) == 1) begin
        replaced++;
        users = {users, $sformatf(" %0d", u)};
      end else begin
        if (ok) $display("  %s first miss: user %0d of period %0d, %0d stale jobs and no replacement",
                         scenario, u, last, jobs_of(last, u, 1));
        ok = 0;
      end
    end
    check(ok, $sformatf("%s: every user of period %0d stale once, or its waiting stale job replaced by its fresh job of %0d",
                        scenario, last, last + 1));

    other = 0;
    amount = 0;
    for (int i = 0; i < drop_count; i++)
      if ($signed(drop_at[i] - 16'(first)) >= 0 && $signed(16'(last + 2) - drop_at[i]) >= 0) begin
        amount += drop_amount[i];
        if (!(drop_fresh[i] && drop_period[i] == 16'(last + 1) && drop_waiting[i] == last
              && drop_amount[i] == 1)) begin
          if (other == 0)
            $display("  %s other drop: user %0d, %s decision of period %0d, waiting job of %0d",
                     scenario, drop_user[i], drop_fresh[i] ? "fresh" : "stale", drop_period[i],
                     drop_waiting[i]);
          other++;
        end
      end
    counted = dropped_at.exists(first) && dropped_at.exists(last + 3)
              && dropped_at[last + 3] - dropped_at[first] == amount && amount == replaced;
    check(other == 0 && counted,
          $sformatf("%s: STALE_DROPPED counts only the %0d stale jobs replaced at the return (%0d other drops)",
                    scenario, replaced, other));
    $display("  %s: stale jobs of period %0d replaced at the return, users:%s", scenario, last,
             replaced == 0 ? " none" : users);
  endtask

  task automatic check_monitors(input string scenario);
    check(monitor_errors == 0, $sformatf("%s: %0d monitor errors", scenario, monitor_errors));
    monitor_errors = 0;
  endtask

  task automatic power_on();
    por = 1;
    rst = 1;
    eth_rx_rst = 1;
    eth_tx_rst = 1;
    repeat (10) @(posedge clk);
    por = 0;
    rst = 0;
    eth_rx_rst = 0;
    eth_tx_rst = 0;
    for (int k = 0; k < 16; k++) begin model_state[k] = 0; model_gen[k] = 0; end
    for (int u = 0; u < 32; u++) begin
      seen_fresh[u] = 0;
      seen_job[u]   = 0;
      writing[u]    = 0;
    end
    refused_expected = 0;
    repeat (10) @(posedge clk);
  endtask

  task automatic ws_reset(input int cycles);
    @(posedge clk);
    rst = 1;
    repeat (cycles) @(posedge clk);
    rst = 0;
    @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------------------
  // host expiry at the scheduler's ports

  // Planted fault: +plant_no_expiry drops every expiry before it reaches the scheduler.
  bit no_expiry = 0;
  initial no_expiry = $test$plusargs("plant_no_expiry");

  task automatic expire(input int user, input bit all);
    @(posedge clk);
    expire_valid <= !no_expiry;
    expire_all   <= all;
    expire_user  <= 5'(user);
    @(posedge clk);
    expire_valid <= 0;
  endtask

  // With expire_with_done set, the expiry of expire_target is driven into the cycle in which
  // that user's completion is taken, or expire_after_done cycles after it.
  bit expire_with_done = 0;
  int expire_target = 0, expire_after_done = 0, expire_done_cycle = -1;

  always @(negedge clk)
    if (expire_with_done && done_valid && done_ready && done_user == 5'(expire_target)) begin
      expire_with_done  = 0;
      expire_done_cycle = cyc;
      fork
        begin
          automatic int target = expire_target, delay = expire_after_done;
          repeat (delay) @(negedge clk);
          expire_valid = !no_expiry;
          expire_all   = 0;
          expire_user  = 5'(target);
          @(negedge clk);
          expire_valid = 0;
        end
      join_none
    end

  // the cycle in which one bank stops being referenced, and the cycles of one job in the
  // lanes, where the datapath reads its beam tables, that found it unreferenced
  int   watch_bank = 0, bank_free_cycle = -1;
  logic watch_ref_q = 0;
  int   watch_user = -1, watch_job_period = -1, watch_cycles = 0, watch_unreferenced = 0;
  bit   watch_in_job = 0;

  always @(posedge clk) begin
    watch_ref_q <= dut.scheduler.bank_ref[watch_bank];
    if (watch_ref_q && !dut.scheduler.bank_ref[watch_bank] && bank_free_cycle < 0) bank_free_cycle <= cyc;
    if (take && job_user == 5'(watch_user) && job_period == 16'(watch_job_period)) watch_in_job <= 1;
    else if (watch_in_job && dp_active && dp_left == 1) watch_in_job <= 0;
    if (watch_in_job) begin
      watch_cycles++;
      if (!dut.scheduler.bank_ref[watch_bank]) watch_unreferenced++;
    end
  end

  // a user's outcome over periods: stale once in each, or no job in any
  function automatic bit stale_each(input int user, input int first, input int last);
    for (int q = first; q <= last; q++)
      if (jobs_of(q, user, 1) != 1 || jobs_of(q, user, -1) != 1) return 0;
    return 1;
  endfunction

  function automatic bit no_job(input int user, input int first, input int last);
    for (int q = first; q <= last; q++)
      if (jobs_of(q, user, -1) != 0) return 0;
    return 1;
  endfunction

  `include "tb/unit/ws_sched/upload_cases.svh"
  `include "tb/unit/ws_sched/stale_cases.svh"
  `include "tb/unit/ws_sched/power_cases.svh"

  // ---------------------------------------------------------------------------------------
  initial begin
    int status, index, fresh_before, stale_before, rx_before, dropped_before, p, late;
    int first_fresh, busy_seen, ok_seen, gen_committed, gen_next, age_base;
    bit ok, in_step_117;
    logic first_half;

    $readmemh({`VECTOR_DIR, "/bank_words.mem"}, python_words);
    $readmemh({`VECTOR_DIR, "/bank_crc.mem"}, python_crc);
    for (int e = 0; e < 64; e++) no_data[e] = 36'h0;
    for (int u = 0; u < 32; u++) all_good[u] = 0;

    power_on();

    // The counterexamples of the upload models run alone, in unit-ws_upload.
`ifdef TB_UPLOAD_ONLY
    upload_model_cases();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
`endif

    // -------------------------------------------------------------------------------------
    // upload protocol
    check(seed_crc(0) == python_crc[0], "testbench bank CRC agrees with the model's bank_crc");

    upload(0, 0, 1, 0, "set 0 bank 0 gen 1");
    check(memory_crc(0, 0) == python_crc[0], "bank written as the model's table words");

    for (int e = 0; e < 64; e++) beam_data[e] = bank_word(0, 5, e);
    request(2, 0, 0, 1, 5, beam_data, 0, status);
    check(status == NOT_OPEN, "write of a committed bank's own generation is NOT_OPEN");
    for (int e = 0; e < 64; e++) beam_data[e] = 36'h1_2345_6789;
    request(2, 0, 0, 1, 3, beam_data, 0, status);
    check(status == NOT_OPEN && memory_crc(0, 0) == python_crc[0],
          "a write to a committed bank changes nothing");
    simple(3, 0, 0, 1, python_crc[0], OK, "repeated commit");
    simple(1, 0, 0, 1, 0, OK, "repeated open of a committed bank");
    check(model_state[0] == 2, "repeated open leaves the bank committed");
    simple(3, 0, 0, 1, python_crc[0] ^ 32'h1, BAD_CRC, "repeated commit with a wrong CRC");
    simple(2, 0, 0, 2, 0, NOT_OPEN, "write of another generation to a committed bank");
    simple(3, 0, 0, 2, 0, NOT_OPEN, "commit of another generation");
    simple(1, 0, 1, 1, 0, BAD_GEN, "open with a generation not newer than the set's newest");
    simple(0, 0, 0, 0, 0, BAD_ARG, "malformed request");
    simple(1, 1, 0, 7, 0, OK, "open set 1 bank 0 gen 7");
    simple(2, 1, 0, 7, 0, OK, "write into the open bank");
    simple(2, 1, 0, 8, 0, BAD_GEN, "write of another generation to an open bank");
    simple(3, 1, 0, 8, 0, BAD_GEN, "commit of another generation to an open bank");
    simple(3, 1, 0, 7, 32'h0, BAD_CRC, "commit with a wrong CRC");
    simple(1, 2, 0, 3, 0, OK, "a later open elsewhere");
    simple(2, 1, 0, 7, 0, NOT_OPEN, "the later open aborted the older upload");
    simple(1, 2, 0, 3, 0, OK, "repeated open of the open bank");
    simple(2, 2, 0, 3, 0, OK, "repeated open kept the bank open");
    repeat (20) @(posedge clk);
    check(upload_refused == 32'(refused_expected),
          $sformatf("UPLOAD_REFUSED %0d, expected %0d", upload_refused, refused_expected));
    check_monitors("upload protocol");

    // -------------------------------------------------------------------------------------
    // half grant waits while both halves are read (lanes held)
    dp_hold = 1;
    base_cycle  = cyc + 100;
    base_period = 50;
    add_event(base_cycle + FE, 0, 0, 50);
    add_completion(base_cycle + FE + 300, 3, 50, 0, 1);
    wait_until(period_start(51) + 100);
    add_completion(cyc, 3, 51, 0, 1);
    wait_until(cyc + 400);
    add_completion(cyc, 3, 51, 0, 1);
    index = cq_tail - 1;
    wait_until(cyc + 2000);
    check(cq_grant_cycle[index] < 0, "no half granted while one job reads a half and another waits on the other");
    dp_hold = 0;
    wait_until(cyc + 3 * JOB);
    check(cq_grant_cycle[index] > 0, "grant after the first job ends");
    index = job_index(50, 3);
    check(index >= 0 && cq_grant_cycle[cq_tail - 1] > log_cycle[index] + JOB,
          "grant waits until the job reading that half has finished");
    check(jobs_of(50, 3, 0) == 1 && jobs_of(51, 3, 0) == 1, "both completions ran as fresh jobs");
    check(rx_dropped == 1, $sformatf("duplicate completion dropped, RX_DROPPED %0d", rx_dropped));
    check_monitors("half grant");

    // coefficient reset with a grant outstanding
    add_completion(cyc, 4, 51, 0, 1);
    wait_until(cyc + 8);
    while (coef_state != 3) @(posedge clk);
    coef_rst = 1;
    repeat (10) @(posedge clk);
    coef_rst = 0;
    repeat (10) @(posedge clk);
    add_completion(cyc, 4, 51, 0, 1);
    wait_until(cyc + 400);
    check(cq_grant_cycle[cq_tail - 1] > 0, "grant after a coefficient reset took back the last one");
    check_monitors("coefficient reset");

    // ws reset: the timebase runs on, volatile records restart
    ws_reset(10);
    log_count = 0;

    // -------------------------------------------------------------------------------------
    // Traffic of periods 100 to 124, scheduled ahead; the link state follows in a process.
    base_cycle  = ((cyc + 2000) / 100) * 100;
    base_period = 100;
    fresh_before = fresh_jobs - log_count;
    stale_before = stale_jobs;
    rx_before    = rx_dropped;
    dropped_before = stale_dropped;
    for (p = 100; p < 105; p++) traffic(p, 0, 1, all_good);
    kinds = all_good;
    kinds[5] = 2;
    kinds[9] = 1;
    kinds[12] = 3;
    kinds[20] = 4;
    traffic(105, 0, 1, kinds);
    traffic(106, 0, 1, all_good);
    kinds = all_good;
    kinds[7] = 5;
    traffic(107, 0, 1, kinds);
    kinds = all_good;
    kinds[7] = 3;
    for (p = 108; p < 112; p++) traffic(p, 0, 1, kinds);
    for (p = 112; p < 114; p++) traffic(p, 0, 2, kinds);
    for (p = 114; p < 116; p++) traffic(p, 0, 2, all_good);
    for (p = 118; p < 120; p++) traffic(p, 0, 2, all_good);
    for (p = 121; p < 123; p++) traffic(p, 0, 2, all_good);
    kinds = all_good;
    for (int u = 8; u < 20; u++) kinds[u] = 3;
    traffic(123, 0, 2, kinds);
    traffic(124, 0, 2, all_good);

    fork
      begin
        wait_until(period_start(120) - 50);
        link_up = 0;
        wait_until(period_start(121) - 50);
        link_up = 1;
        wait_until(period_start(123) + 7 * SLOT + FE + 20);
        link_up = 0;
        wait_until(period_start(123) + 19 * SLOT + 200);
        link_up = 1;
        wait_until(period_start(125));
        link_up = 0;
      end
      begin
        wait_until(period_start(117) + 2 * SLOT);
        in_step_117 = period_in_step;
      end
    join_none

    // -------------------------------------------------------------------------------------
    // R1: more than three periods at the nominal cadence, exactly one fresh job each.
    // Rule 5: the scheduler has no view of the weight crossing, so its job stream is the
    // same whether or not the transmitter is open; this case only shows jobs keep going.
    wait_until(period_start(104) + 2 * DEADLINE + JOB);
    ok = 1;
    for (p = 100; p < 104; p++)
      for (int u = 0; u < 32; u++) begin
        index = job_index(p, u);
        if (jobs_of(p, u, -1) != 1 || index < 0 || log_stale[index]
            || log_beams[index] != beams_of(u, p) || log_rank[index] != 2'(1 + ((u + p) & 1))
            || log_gen[index] != 1 || log_set[index] != 0 || log_bank[index] != 0) begin
          if (ok) $display("  R1 first miss: period %0d user %0d jobs %0d", p, u, jobs_of(p, u, -1));
          ok = 0;
        end
      end
    check(ok, "R1: one fresh job per (period, user) with its own tags over four periods");
    check(count_stale(100, 104) == 0, "R1: no stale job at the nominal cadence");
    index = 0;
    for (int i = 0; i < log_count; i++) if (!log_stale[i]) index++;
    check(fresh_jobs - fresh_before == index && stale_jobs == stale_before
          && stale_dropped == dropped_before && rx_dropped == rx_before,
          $sformatf("R1 counters: fresh %0d of %0d logged, stale %0d dropped %0d rx %0d",
                    fresh_jobs - fresh_before, index, stale_jobs - stale_before,
                    stale_dropped - dropped_before, rx_dropped - rx_before));
    index = job_index(103, 31);
    check(index >= 0 && log_cycle[index] > period_start(104),
          "R1: the last user's completion lands after the next period's first header");
    ok = 0;
    for (int i = 0; i < report_count && i < 256; i++)
      if (reports_period[i] == 16'd101) begin
        ok = 1;
        for (int u = 0; u < 32; u++)
          if (reports_status[i][8*u +: 8] != {1'b1, 1'b0, 2'(1 + ((u + 101) & 1)), 1'b1, 3'b000})
            ok = 0;
      end
    check(ok, "report for period 101: every user fresh, its rank, holds coefficients");
    check(period == 16'd104, $sformatf("PERIOD follows the headers, %0d", period));
    check(period_in_step, "STATUS: period counter in step at the nominal cadence");
    check_monitors("R1");

    // -------------------------------------------------------------------------------------
    // rule 2: an open is refused while stored coefficients name the bank
    wait_until(period_start(107));
    simple(1, 0, 0, 5, 0, BUSY, "rule 2: open of a bank that stored coefficients name");

    // R7: a new generation goes to the other bank while user 7 stays stale
    upload(0, 1, 2, 2, "R7: set 0 bank 1 gen 2 during traffic");
    check(cyc < period_start(112), "R7: upload committed before its generation is used");

    // rule 4: bad CRC headers unused, lost users from gaps, the backstop for the rest
    wait_until(period_start(108) + 2 * DEADLINE + JOB);
    ok = 1;
    for (int u = 0; u < 32; u++) begin
      bit lost;
      lost = (u == 5 || u == 9 || u == 12 || u == 20);
      if (jobs_of(105, u, -1) != 1 || jobs_of(105, u, lost ? 1 : 0) != 1) ok = 0;
      if (jobs_of(106, u, 0) != 1 || jobs_of(106, u, -1) != 1) ok = 0;
    end
    check(ok, "rule 4: users 5, 9, 12 and 20 stale once, all others fresh");
    index = job_index(105, 12);
    check(index >= 0 && log_cycle[index] < period_start(106),
          "rule 4: a lost frame is found from the gap, before the backstop");
    index = job_index(105, 20);
    check(index >= 0 && log_cycle[index] >= period_start(106) + DEADLINE,
          "rule 4: a missing completion goes stale only at the backstop");
    check(jobs_of(16'h7777, 3, -1) == 0 && jobs_of(105, 3, 0) == 1,
          "rule 4: bad-CRC header fields move neither the timebase nor a user");
    ok = 0;
    for (int i = 0; i < report_count && i < 256; i++)
      if (reports_period[i] == 16'd105) begin
        ok = 1;
        for (int u = 0; u < 32; u++) begin
          bit lost;
          lost = (u == 5 || u == 9 || u == 12 || u == 20);
          if (reports_status[i][8*u +: 8] != {!lost, lost, 2'(1 + ((u + (lost ? 104 : 105)) & 1)),
                                              1'b1, 3'b000}) ok = 0;
        end
      end
    check(ok, "report for period 105: the four lost users stale with their last rank");

    // rule 2: the completion with an unknown generation
    check(rx_dropped == rx_before + 1,
          $sformatf("rule 2: completion with an unknown generation dropped (%0d dropped)",
                    rx_dropped - rx_before));
    index = job_index(107, 7);
    check(index >= 0 && log_stale[index] && log_gen[index] == 1,
          $sformatf("rule 2: its user goes stale with its last good coefficients (job %0d)", index));
    check_monitors("rule 4 and rule 2");

    // R7: user 7 still names bank 0, so it cannot open
    wait_until(period_start(113) + 100);
    simple(1, 0, 0, 3, 0, BUSY, "R7: open of the bank the stale user names");
    wait_until(period_start(114) + 2 * DEADLINE + JOB);
    ok = 1;
    for (p = 108; p < 114; p++) begin
      index = job_index(p, 7);
      if (index < 0 || !log_stale[index] || log_bank[index] != 0 || log_gen[index] != 1) ok = 0;
    end
    index = job_index(113, 8);
    check(ok && index >= 0 && log_bank[index] == 1 && log_gen[index] == 2,
          "R7: the stale user keeps its bank and generation while others move to the new one");

    // user 7 moves too; the old bank opens once no job reads it
    wait_until(period_start(115) + 2 * DEADLINE);
    status = BUSY;
    for (int tries = 0; tries < 20 && status == BUSY; tries++) begin
      request(1, 0, 0, 3, 0, no_data, 0, status);
      if (status == BUSY) repeat (200) @(posedge clk);
    end
    check(status == OK, "R7: the old bank opens once nothing names it");
    for (int b = 0; b < 32; b++) begin
      for (int e = 0; e < 64; e++) beam_data[e] = bank_word(3, b, e);
      request(2, 0, 0, 3, b, beam_data, 0, status);
    end
    simple(3, 0, 0, 3, seed_crc(3), OK, "R7: commit of set 0 bank 0 gen 3");
    check_monitors("R7");

    // -------------------------------------------------------------------------------------
    // rule 1: link dead but clock running over periods 116 and 117
    wait_until(period_start(120) + 2 * DEADLINE + JOB);
    check_outage(116, 117, "rule 1");
    late = 0;
    for (p = 116; p < 118; p++)
      for (int u = 0; u < 32; u++) begin
        index = job_index(p, u);
        if (index >= 0 && outage_deadline(p, u) <= period_start(118) + FE
            && log_cycle[index] < outage_deadline(p, u)) late++;
      end
    check(!in_step_117, "STATUS: period counter not in step in a period without headers");
    check(late == 0, $sformatf("rule 1: %0d stale jobs released before their user's slot deadline", late));
    ok = 1;
    for (int u = 0; u < 32; u++) if (jobs_of(118, u, 0) != 1 || jobs_of(119, u, 0) != 1) ok = 0;
    check(ok, "rule 1: every user fresh again after the headers return");
    check_monitors("rule 1");

    // -------------------------------------------------------------------------------------
    // R2: period 120 without the link, then its return
    dropped_before = stale_dropped;
    wait_until(period_start(123) + 2 * DEADLINE + JOB);
    ok = 1;
    late = 0;
    for (int u = 0; u < 32; u++) begin
      if (jobs_of(120, u, -1) > 1 || jobs_of(121, u, 0) != 1 || jobs_of(122, u, 0) != 1) begin
        if (ok) $display("  R2 first miss: user %0d jobs %0d %0d %0d", u, jobs_of(120, u, -1),
                         jobs_of(121, u, 0), jobs_of(122, u, 0));
        ok = 0;
      end
      index = job_index(120, u);
      if (index >= 0 && outage_deadline(120, u) <= period_start(121) + FE
          && log_cycle[index] < outage_deadline(120, u)) late++;
      first_fresh = job_index(121, u);
      for (int i = first_fresh + 1; first_fresh >= 0 && i < log_count; i++)
        if (log_user[i] == 5'(u) && log_stale[i] && $signed(log_period[i] - 16'd121) < 0) begin
          if (ok) $display("  R2 first miss: user %0d stale for %0d after fresh", u, log_period[i]);
          ok = 0;
        end
    end
    check(ok, "R2: at most one job per user per period, none stale after the first fresh one");
    check(late == 0, $sformatf("R2: %0d stale jobs released before their user's slot deadline", late));
    check(count_stale(120, 120) + int'(stale_dropped - dropped_before) == 32,
          $sformatf("R2: every user stale in period 120, run or replaced (%0d run, %0d replaced)",
                    count_stale(120, 120), stale_dropped - dropped_before));
    check_monitors("R2");

    // -------------------------------------------------------------------------------------
    // rule 3: the link drops after user 7 and returns before user 20, intact frames are used
    wait_until(period_start(124) + 2 * DEADLINE + JOB);
    ok = 1;
    late = 0;
    for (int u = 0; u < 32; u++) begin
      bit lost;
      lost = u >= 8 && u < 20;
      if (jobs_of(123, u, -1) != 1 || jobs_of(123, u, lost ? 1 : 0) != 1) ok = 0;
      index = job_index(123, u);
      if (lost && index >= 0 && outage_deadline(123, u) <= period_start(123) + 20 * SLOT + FE
          && log_cycle[index] < outage_deadline(123, u)) late++;
    end
    check(ok, "rule 3: users 8-19 stale, users after the return fresh");
    check(late == 0, $sformatf("rule 3: %0d stale jobs released before their user's slot deadline", late));
    check_monitors("rule 3");

    // -------------------------------------------------------------------------------------
    // R9: a ws reset in mid-upload aborts it and keeps banks and stored coefficients
    wait_until(period_start(125) + 100);
    simple(1, 1, 0, 9, 0, OK, "R9: open set 1 bank 0 gen 9");
    for (int b = 0; b < 6; b++) begin
      for (int e = 0; e < 64; e++) beam_data[e] = bank_word(5, b, e);
      request(2, 1, 0, 9, b, beam_data, 0, status);
    end
    for (int e = 0; e < 64; e++) queue_entry(2, 1, 0, 9, 6, e, bank_word(5, 6, e), e == 63, 0);
    next_seq = next_seq + 1;
    repeat (20) @(posedge clk);
    late = cyc;
    ws_reset(20);
    model_state[2] = 0;
    while (up_head != up_tail) @(posedge clk);
    repeat (400) @(posedge clk);
    simple(2, 1, 0, 9, 0, NOT_OPEN, "R9: the reset aborted the open upload");
    check(memory_crc(0, 1) == seed_crc(2) && memory_crc(0, 0) == seed_crc(3),
          "R9: committed banks intact after the reset");
    simple(3, 0, 1, 2, seed_crc(2), OK, "R9: committed bank still reads back its CRC");
    simple(1, 1, 0, 9, 0, BAD_GEN, "R9: the aborted generation cannot reopen");
    wait_until(period_start(128));
    ok = 1;
    for (int u = 0; u < 32; u++) begin
      index = job_index(125, u);
      if (jobs_of(126, u, 1) != 1 || jobs_of(125, u, -1) > 1 || (index >= 0 && log_cycle[index] > late)) begin
        if (ok) $display("  R9 first miss: user %0d jobs %0d in 125, %0d stale in 126", u,
                         jobs_of(125, u, -1), jobs_of(126, u, 1));
        ok = 0;
      end
    end
    check(ok, "R9: stored coefficients survive the reset, no job for 125 after it, all stale in 126");
    check(period == 16'd127, $sformatf("R9: the period counter ran on through the reset, %0d", period));

    // Ethernet reset in mid-upload, then a clean upload
    simple(1, 1, 1, 10, 0, OK, "R9: open set 1 bank 1 gen 10");
    for (int e = 0; e < 64; e++) queue_entry(2, 1, 1, 10, 0, e, bank_word(7, 0, e), e == 63, 0);
    next_seq = next_seq + 1;
    repeat (10) @(posedge clk);
    @(posedge eth_rx_clk);
    eth_rx_rst = 1;
    repeat (20) @(posedge eth_rx_clk);
    eth_rx_rst = 0;
    model_state[3] = 0;
    repeat (400) @(posedge clk);
    simple(2, 1, 1, 10, 0, NOT_OPEN, "R9: the Ethernet reset aborted the open upload");
    upload(1, 1, 11, 8, "R9: clean upload after the Ethernet reset");
    check(memory_crc(0, 1) == seed_crc(2) && memory_crc(0, 0) == seed_crc(3),
          "R9: committed banks intact after the Ethernet reset");
    check_monitors("R9");

    // -------------------------------------------------------------------------------------
    // The cases below drive the coefficient side by hand at the scheduler's ports, with the
    // link still down, so every (period, user) is open until its outage deadline.
    manual = 1;

    // A second half request of a user waits until its first grant has completed.
    wait_dut_period(p);
    repeat (100) @(posedge clk);
    index = manual_grants;
    manual_request(20);
    manual_wait_grant(index, 200, ok);
    check(ok, "grant for a first half request");
    first_half = manual_grant_half;
    index = manual_grants;
    manual_request(20);
    manual_wait_grant(index, 600, ok);
    check(!ok, "a second request of the same user waits while its first grant is open");
    manual_done(20, p, 0, 2, first_half);
    manual_wait_grant(index, 200, ok);
    check(ok && manual_grant_cycle > manual_done_cycle && manual_grant_half != first_half,
          "the second request is granted the other half once the first completion is taken");
    manual_done(20, p, 0, 2, manual_grant_half);
    repeat (3 * JOB) @(posedge clk);
    index = job_index(p, 20);
    check(index >= 0 && !log_stale[index] && log_half[index] == first_half,
          "the first completion ran as a fresh job on its own half");
    check_monitors("grant wait");

    // A newer fresh job replaces a waiting fresh job of the same user, and the report of
    // the older period no longer shows it.
    wait_dut_period(p);
    repeat (20) @(posedge clk);
    dp_hold = 1;
    index = manual_grants;
    manual_request(29);
    manual_wait_grant(index, 200, ok);
    manual_done(29, p, 0, 2, manual_grant_half);
    index = manual_grants;
    manual_request(31);
    manual_wait_grant(index, 200, ok);
    manual_done(31, p - 1, 0, 2, manual_grant_half);
    index = manual_grants;
    manual_request(31);
    manual_wait_grant(index, 200, ok);
    check(ok, "grant while a fresh job of the user waits");
    manual_done(31, p, 0, 2, manual_grant_half);
    check(cyc < dut_period_start + DEADLINE, "replacement case finished before the backstop");
    repeat (50) @(posedge clk);
    dp_hold = 0;
    repeat (4 * JOB) @(posedge clk);
    index = job_index(p, 31);
    check(jobs_of(p - 1, 31, -1) == 0 && index >= 0 && !log_stale[index]
          && jobs_of(p, 29, 0) == 1, "the newer fresh job replaced the waiting one");
    wait_dut_period(late);
    wait_until(cyc + DEADLINE + 200);
    ok = 0;
    for (int i = 0; i < report_count && i < 256; i++)
      if (reports_period[i] == 16'(p - 1)) ok = reports_status[i][8*31 +: 8] == 8'h08;
    check(ok, "a replaced job leaves the report of its period");
    check_monitors("fresh replacement");

    // An open and a completion naming the same bank, swept over relative timings from the
    // open's arrival to past its decision: either the completion is taken first and the
    // open is refused, or the open wins and the completion goes stale. Both outcomes must
    // show up across the sweep.
    gen_committed = 3;
    gen_next      = 4;
    busy_seen     = 0;
    ok_seen       = 0;
    for (int step = 0; step < 44; step++) begin
      int user, k;
      k    = (step < 24) ? step : 24 + 4 * (step - 24);
      user = 2 + (step % 28);
      wait_dut_period(p);
      repeat (50) @(posedge clk);
      index = manual_grants;
      manual_request(user);
      manual_wait_grant(index, 200, ok);
      rx_before = rx_dropped;
      fork
        request(1, 0, 0, gen_next, 0, no_data, 0, status);
        begin
          repeat (k) @(posedge clk);
          manual_done(user, p, 0, gen_committed, manual_grant_half);
        end
      join
      repeat (2 * JOB + 100) @(posedge clk);
      index = job_index(p, user);
      if (status == OK) begin
        ok_seen++;
        check(!(index >= 0 && !log_stale[index]) && rx_dropped == rx_before + 1,
              $sformatf("race %0d: open taken, so the completion is dropped", k));
        simple(3, 0, 0, gen_next, seed_crc(3), OK, $sformatf("race %0d: commit", k));
        gen_committed = gen_next;
        gen_next++;
      end else begin
        busy_seen++;
        check(status == BUSY && index >= 0 && !log_stale[index] && log_bank[index] == 0
              && log_gen[index] == 8'(gen_committed),
              $sformatf("race %0d: completion taken, so the open is refused", k));
        refused_expected--;
        wait_dut_period(p);
        repeat (50) @(posedge clk);
        index = manual_grants;
        manual_request(user);
        manual_wait_grant(index, 200, ok);
        manual_done(user, p, 0, 2, manual_grant_half);
        repeat (3 * JOB) @(posedge clk);
      end
    end
    $display("  open and completion race: %0d refused, %0d opened", busy_seen, ok_seen);
    check(busy_seen > 0 && ok_seen > 0, "the race sweep saw both outcomes");
    check_monitors("open and completion race");
    manual = 0;

    // -------------------------------------------------------------------------------------
    // Coefficient age. The link has been down since period 125, and an outage ages nobody,
    // so more than AGE_LIMIT periods later every user still gets its stale job.
    wait_dut_period(p);
    while ($signed(16'(p) - 16'(128 + AGE_LIMIT)) < 0) wait_dut_period(p);
    wait_until(dut_period_start + 2 * DEADLINE + JOB);
    ok = 1;
    for (int u = 0; u < 32; u++)
      if (jobs_of(p - 1, u, 1) != 1) begin
        if (ok) $display("  age first miss: user %0d has %0d stale jobs in period %0d", u,
                         jobs_of(p - 1, u, 1), p - 1);
        ok = 0;
      end
    check(ok, $sformatf("age: every user stale in period %0d after %0d periods of outage",
                        p - 1, p - 125));
    ok = 0;
    for (int i = 0; i < report_count && i < 256; i++)
      if (reports_period[i] == 16'(p - 1)) begin
        ok = 1;
        for (int u = 0; u < 32; u++)
          if (reports_status[i][8*u+7] || !reports_status[i][8*u+6] || !reports_status[i][8*u+3])
            ok = 0;
      end
    check(ok, "age: the report after the long outage shows every user stale and holding");
    check_monitors("age in an outage");

    // User 29 departs after period age_base + 1, on set 0 bank 1, while every other user
    // moves to set 2. It stays stale for AGE_LIMIT periods, then gets no job and its bank
    // opens. It comes back on the new generation of that bank and goes stale again. User 28
    // departs a period later, and the period in which it would expire ends with a forward
    // event rather than the wrap, since its frames come early from age_base + AGE_LIMIT + 3.
    link_up = 1;
    upload(2, 0, 4, 4, "age: set 2 bank 0 gen 4");
    wait_dut_period(p);
    age_base     = p + 2;
    base_period  = age_base;
    base_cycle   = dut_period_start + 2 * PERIOD;
    early_period = age_base + AGE_LIMIT + 3;
    early_cycles = FE + SLOT / 8;
    watch_period = early_period;
    traffic(age_base, 0, 2, all_good);
    traffic(age_base + 1, 0, 2, all_good);
    kinds = all_good;
    kinds[29] = 3;
    for (p = age_base + 2; p < age_base + AGE_LIMIT + 8; p++) begin
      // A bad-CRC event held over a wrap that ages the users executes in the first cycle
      // the quiet rule allows after it.
      if (p == age_base + 4) add_event(period_start(p), 2, 0, 16'h7777);
      kinds[28] = p == age_base + 2 ? 0 : 3;
      traffic(p, 2, 4, kinds);
    end
    p = age_base + AGE_LIMIT + 8;
    for (int u = 0; u < 32; u++) begin
      int at;
      at = period_start(p) + u * SLOT + FE;
      add_event(at, 0, u, p);
      add_completion(at + COEF_DELAY, u, p, u == 29 ? 0 : 2, u == 29 ? gen_next : 4);
    end
    traffic(age_base + AGE_LIMIT + 9, 2, 4, kinds);
    traffic(age_base + AGE_LIMIT + 10, 2, 4, all_good);

    wait_until(period_start(age_base + 3));
    dropped_before = stale_dropped;

    wait_until(period_start(age_base + AGE_LIMIT + 1) + 2 * DEADLINE + JOB);
    simple(1, 0, 1, gen_next, 0, BUSY, "age: open of the departed user's bank in its last stale period");
    ok = 0;
    for (int i = 0; i < report_count && i < 256; i++)
      if (reports_period[i] == 16'(age_base + AGE_LIMIT))
        ok = reports_status[i][8*29 +: 8] == {2'b01, 2'(1 + ((29 + age_base + 1) & 1)), 1'b1, 3'b000};
    check(ok, "age: the report of a stale period within the limit shows the user holding coefficients");

    // The lanes are held from before the user's last stale job until after its expiry, so
    // the job still waits when the user's coefficients stop naming the bank.
    wait_until(period_start(age_base + AGE_LIMIT + 1) + 29 * SLOT);
    dp_hold = 1;
    wait_until(period_start(age_base + AGE_LIMIT + 2) + 200);
    check(job_index(age_base + AGE_LIMIT + 1, 29) < 0, "age: the last stale job still waits after the expiry");
    simple(1, 0, 1, gen_next, 0, BUSY, "age: a waiting job of an expired user keeps its bank named");
    dp_hold = 0;
    while (job_index(age_base + AGE_LIMIT + 1, 29) < 0 && cyc < period_start(age_base + AGE_LIMIT + 3))
      @(posedge clk);
    repeat (JOB + 100) @(posedge clk);
    upload(0, 1, gen_next, 6, "age: upload into the released bank");
    check(cyc < period_start(age_base + AGE_LIMIT + 7), "age: upload done before the user returns");

    wait_until(period_start(age_base + AGE_LIMIT + 11) + 2 * DEADLINE + JOB);
    check_departed(29, age_base + 2, age_base + AGE_LIMIT + 8, "");
    check(watch_cycle > 0 && watch_cycle < period_start(early_period) + early_cycles,
          $sformatf("age: period %0d opened with a forward event, %0d cycles before its wrap",
                    early_period, period_start(early_period) + early_cycles - watch_cycle));
    check_departed(28, age_base + 3, age_base + AGE_LIMIT + 8, " at a forward event");
    check(stale_dropped == dropped_before,
          $sformatf("age: an expired user counts no dropped stale job (%0d counted)",
                    stale_dropped - dropped_before));
    ok = 0;
    for (int i = 0; i < report_count && i < 256; i++)
      if (reports_period[i] == 16'(age_base + AGE_LIMIT + 4)) ok = reports_status[i][8*29 +: 8] == 8'h00;
    check(ok, "age: the report shows an expired user with no job and no coefficients");
    ok = 0;
    for (int i = 0; i < report_count && i < 256; i++)
      if (reports_period[i] == 16'(age_base + AGE_LIMIT + 1))
        ok = reports_status[i][8*29 +: 8] == {2'b01, 2'(1 + ((29 + age_base + 1) & 1)), 1'b0, 3'b000};
    check(ok, "age: the report of the last stale period, built after the expiry, shows no coefficients");
    index = job_index(age_base + AGE_LIMIT + 8, 29);
    check(index >= 0 && !log_stale[index] && log_set[index] == 0 && log_bank[index] == 1
          && log_gen[index] == 8'(gen_next), "age: the user returns fresh on the new bank");
    index = job_index(age_base + AGE_LIMIT + 9, 29);
    check(index >= 0 && log_stale[index] && log_gen[index] == 8'(gen_next),
          "age: a returned user goes stale again on its new coefficients");
    ok = 1;
    for (int u = 0; u < 32; u++)
      if (u != 28 && u != 29 && (jobs_of(age_base + AGE_LIMIT + 4, u, 0) != 1
                     || jobs_of(age_base + AGE_LIMIT + 10, u, 0) != 1)) ok = 0;
    check(ok, "age: the other users stay fresh throughout");
    check_monitors("age of a departed user");

    // -------------------------------------------------------------------------------------
    // Counter drift through a long outage. The frames come back PERIOD / 25 cycles (20 us
    // at full size) later than the free-running counter expects, and every frame after user
    // 0's ends late in its slot. The link returns just before user 0, whose frame is lost,
    // so the first good event is user 1's in the counter's own period. Every user must still
    // get its fresh job in that period and the next, and user 31's completion, which comes
    // after the backstop of the drifted counter, must find its period open.
    p = age_base + AGE_LIMIT + 11;
    wait_until(period_start(p));
    link_up = 0;
    base_cycle = base_cycle + PERIOD / 25;
    p = p + 3;
    for (int q = p; q < p + 3; q++)
      for (int u = 0; u < 32; u++) begin
        int at;
        at = period_start(q) + (u == 0 ? FE : (u + 1) * SLOT - 40);
        if (q != p || u != 0) begin
          add_event(at, 0, u, q);
          add_completion(at + COEF_DELAY, u, q, 2, 4);
        end
      end
    rx_before = rx_dropped;
    wait_until(period_start(p) - 50);
    check(period == 16'(p), $sformatf("drift: the counter reached period %0d early, at %0d", p, period));
    link_up = 1;
    wait_until(period_start(p + 2) + 2 * DEADLINE + JOB);
    ok = 1;
    for (int u = 0; u < 32; u++) begin
      if (jobs_of(p, u, -1) != 1 || jobs_of(p, u, u == 0 ? 1 : 0) != 1
          || jobs_of(p + 1, u, 0) != 1 || jobs_of(p + 1, u, -1) != 1) begin
        if (ok) $display("  drift first miss: user %0d, %0d fresh and %0d stale in %0d, %0d in %0d",
                         u, jobs_of(p, u, 0), jobs_of(p, u, 1), p, jobs_of(p + 1, u, -1), p + 1);
        ok = 0;
      end
    end
    check(ok, "drift: user 0 stale once, every other user of the return's period and the next fresh once");
    check(rx_dropped == rx_before,
          $sformatf("drift: no completion dropped after the return (%0d dropped)", rx_dropped - rx_before));
    check_outage(p - 3, p - 1, "drift");
    check_monitors("counter drift through an outage");

    // -------------------------------------------------------------------------------------
    // Burst. Every frame of period p + 3 comes back to back, so all its users are decided
    // well before it ends, and its report must still wait for the next period's backstop.
    p = p + 3;
    for (int u = 0; u < 32; u++) begin
      int at;
      at = period_start(p) + u * SPACING + FE;
      add_event(at, 0, u, p);
      add_completion(at + COEF_DELAY, u, p, 2, 4);
    end
    traffic(p + 1, 2, 4, all_good);
    kinds = all_good;
    for (int u = 25; u < 32; u++) kinds[u] = 3;
    traffic(p + 2, 2, 4, kinds);
    wait_until(period_start(p + 2) + FE);
    ok = 1;
    for (int u = 0; u < 32; u++) if (jobs_of(p, u, 0) != 1) ok = 0;
    check(ok, "burst: every user fresh once in a period of back-to-back frames");
    index = -1;
    for (int i = 0; i < report_count && i < 256; i++) if (reports_period[i] == 16'(p)) index = i;
    check(index >= 0 && reports_cycle[index] > period_start(p + 1) + DEADLINE,
          $sformatf("burst: the period's report follows the next backstop (%0d cycles after it)",
                    index >= 0 ? reports_cycle[index] - period_start(p + 1) - DEADLINE : 0));
    check_monitors("burst");

    // -------------------------------------------------------------------------------------
    // A long outage. The frames stop after user 24 in the period after the burst's next one,
    // and three periods without headers follow with the link up, then two nominal ones.
    // The silence outage starts just after user 0's deadline in the first of them, so
    // users 25 to 31 of the period before go stale together at its backstop, and user 0
    // of the first outage period goes stale at the next backstop, behind the stale jobs
    // that queued up in between.
    p = p + 2;
    traffic(p + 4, 2, 4, all_good);
    traffic(p + 5, 2, 4, all_good);

    // The next case's frames follow at once, since they are queued in time order.
    for (int u = 0; u < 25; u++) begin
      int at;
      at = period_start(p + 6) + (u == 14 || u == 24 ? (u + 1) * SLOT + 8 : u * SLOT + FE);
      if (u > 14 && u < 24) begin
        add_event(at, 2, (u + 3) % 32, 16'h7777);
      end else begin
        add_event(at, 0, u, p + 6);
        add_completion(at + COEF_DELAY, u, p + 6, 2, 4);
      end
    end
    traffic(p + 9, 2, 4, all_good);
    traffic(p + 10, 2, 4, all_good);

    // Planted fault: lanes held for more than a period inside the outage, so stale jobs
    // still wait when their users' next outage periods are decided.
    if ($test$plusargs("hold_lanes_in_outage")) begin
      $display("  planted fault: lanes held from period %0d to a quarter into %0d", p + 2, p + 3);
      wait_until(period_start(p + 2));
      dp_hold = 1;
      wait_until(period_start(p + 3) + 8 * SLOT);
      dp_hold = 0;
    end

    wait_until(period_start(p + 6) + 2 * DEADLINE + JOB);
    ok = 1;
    for (int u = 0; u < 32; u++)
      if (jobs_of(p, u, u < 25 ? 0 : 1) != 1 || jobs_of(p, u, -1) != 1) ok = 0;
    check(ok, "long outage: users 0-24 fresh and 25-31 stale once in the period before it");
    check_outage(p + 1, p + 3, "long outage");
    check(fresh_once(p + 4) && fresh_once(p + 5),
          "long outage: every user fresh once in the two periods after the return");
    check_monitors("long outage");

    // -------------------------------------------------------------------------------------
    // Outage after a run of bad CRCs. In period p + 6 users 14 and 24 end their frames at
    // the end of their slots, the nine frames between them fail their CRC, and the frames
    // stop after user 24. The gap makes nine stale jobs at user 24's event, which run on
    // into the next period ahead of the stale jobs of users 25 to 31 from its backstop.
    // User 0 of p + 7 goes stale at the backstop of p + 8, behind everything that queued up
    // in p + 7. Two periods without headers follow, then two nominal ones.
    wait_until(period_start(p + 11) + 2 * DEADLINE + JOB);
    ok = 1;
    for (int u = 0; u < 32; u++) begin
      bit lost;
      lost = (u > 14 && u < 24) || u > 24;
      if (jobs_of(p + 6, u, lost ? 1 : 0) != 1 || jobs_of(p + 6, u, -1) != 1) ok = 0;
    end
    check(ok, "bad CRCs: users 15-23 and 25-31 stale once and the others fresh in the period before");
    check_outage(p + 7, p + 8, "bad CRCs");
    check(fresh_once(p + 9) && fresh_once(p + 10),
          "bad CRCs: every user fresh once in the two periods after the return");
    check_monitors("outage after bad CRCs");

    // -------------------------------------------------------------------------------------
    // Host expiry. Users 5 and 6 take banks of their own, set 5 and set 6 bank 0, the other
    // users stay on set 2. The cases run from period p + 13, after two periods without headers.
    begin : expiry
      int q, start, released;
      bit reset_outcome;

      q = p + 13;
      simple(1, 5, 0, 1, 0, OK, "expiry: open set 5 bank 0 gen 1");
      simple(3, 5, 0, 1, memory_crc(5, 0), OK, "expiry: commit set 5 bank 0 gen 1");
      simple(1, 6, 0, 1, 0, OK, "expiry: open set 6 bank 0 gen 1");
      simple(3, 6, 0, 1, memory_crc(6, 0), OK, "expiry: commit set 6 bank 0 gen 1");
      check(cyc < period_start(q), "expiry: banks committed before the first period");

      // traffic of periods q to q + 13: users 5 and 6 depart and come back at q + 5, users
      // 10 and 11 are lost from q + 4 to q + 8, users 12 and 13 in the two periods after the
      // ws reset, and the link is down over q + 10 and q + 11
      for (int r = q; r < q + 14; r++) begin
        if (r == q + 10 || r == q + 11) continue;
        for (int u = 0; u < 32; u++) begin
          int at, set, gen;
          bit lost;
          at   = period_start(r) + u * SLOT + FE;
          set  = 2;
          gen  = 4;
          lost = 0;
          if (u == 5 || u == 6) begin
            if (r < q + 5) begin set = u; gen = 1; end
            lost = (u == 5 && r > q && r < q + 5) || (u == 6 && r > q + 1 && r < q + 5);
          end
          if ((u == 10 || u == 11) && r > q + 3 && r < q + 9) lost = 1;
          if (u > 10 && u < 14 && (r == q + 7 || r == q + 8)) lost = 1;
          if (!lost) begin
            add_event(at, 0, u, r);
            add_completion(at + COEF_DELAY, u, r, set, gen);
          end
        end
      end
      fork
        begin
          wait_until(period_start(q + 10) - 50);
          link_up = 0;
          wait_until(period_start(q + 12) - 50);
          link_up = 1;
        end
      join_none

      // one user with no job: its bank is free within 1 us and opens
      watch_bank = 5 * 2;
      wait_until(period_start(q + 1) + 12 * SLOT);
      check(jobs_of(q + 1, 5, 1) == 1, "expiry: departed user 5 stale in its first lost period");
      simple(1, 5, 0, 2, 0, BUSY, "expiry: open of user 5's bank refused before the expiry");
      bank_free_cycle = -1;
      start = cyc + 1;
      expire($test$plusargs("plant_expire_other") ? 4 : 5, 0);
      repeat (200) @(posedge clk);
      released = bank_free_cycle < 0 ? -1 : bank_free_cycle - start;
      $display("  expiry of user 5: bank released %0d cycles after the expiry", released);
      check(released >= 0 && real'(released) * 25.0 / 3.0 <= 1000.0,
            $sformatf("expiry: user 5's bank released %0d cycles after the expiry (-1: not), 1 us bound", released));
      simple(1, 5, 0, 2, 0, OK, "expiry: open of the released bank accepted");
      simple(3, 5, 0, 2, memory_crc(5, 0), OK, "expiry: commit of the released bank");

      // a waiting stale job: it runs, and its bank stays referenced until its last read
      watch_bank       = $test$plusargs("plant_watch_other_bank") ? 6 * 2 + 1 : 6 * 2;
      watch_user       = 6;
      watch_job_period = q + 2;
      wait_until(period_start(q + 2) + 7 * SLOT);
      if (!$test$plusargs("plant_lanes_free")) dp_hold = 1;
      wait_until(period_start(q + 2) + 7 * SLOT + FE + 50);
      check(job_index(q + 2, 6) < 0 && jobs_of(q + 2, 5, -1) == 0,
            "expiry: user 6's stale job waits at the expiry, expired user 5 has none");
      if ($test$plusargs("plant_lanes_free")) repeat (2 * JOB) @(posedge clk);
      expire(6, 0);
      repeat (200) @(posedge clk);
      check(dut.scheduler.bank_ref[6 * 2], "expiry: a waiting stale job of an expired user keeps its bank referenced");
      dp_hold = 0;
      wait_until(period_start(q + 2) + 16 * SLOT);
      check(jobs_of(q + 2, 6, 1) == 1 && watch_cycles == JOB && watch_unreferenced == 0,
            $sformatf("expiry: the waiting stale job ran, its bank referenced in each of its %0d cycles in the lanes (%0d not)",
                      watch_cycles, watch_unreferenced));
      simple(1, 6, 0, 2, 0, OK, "expiry: the bank opens once the kept job has run");
      simple(3, 6, 0, 2, memory_crc(6, 0), OK, "expiry: commit of set 6 bank 0 gen 2");

      // expiry and completion in one cycle (user 10), completion first (user 11)
      wait_until(period_start(q + 3));
      expire_target     = 10;
      expire_after_done = $test$plusargs("plant_expire_after_done") ? 100 : 0;
      expire_with_done  = 1;
      while (expire_with_done && cyc < period_start(q + 3) + 20 * SLOT) @(posedge clk);
      check(expire_done_cycle > 0, "expiry: user 10's expiry met its completion");
      expire_done_cycle = -1;
      expire_target     = 11;
      expire_after_done = 100;
      expire_with_done  = 1;
      while (expire_with_done && cyc < period_start(q + 3) + 24 * SLOT) @(posedge clk);
      check(expire_done_cycle > 0, "expiry: user 11's expiry followed its completion");

      // an expiry held as ws enters reset (user 12), one written during the reset (user
      // 13), and user 11's, which took effect earlier
      wait_until(period_start(q + 6) + 20 * SLOT);
      if ($test$plusargs("plant_expire_after_reset")) begin
        ws_reset(10);
        expire(13, 0);
        expire(12, 0);
      end else begin
        @(posedge clk);
        expire_valid <= !no_expiry;
        expire_user  <= 5'd12;
        @(posedge clk);
        expire_valid <= 0;
        rst          <= 1;
        repeat (4) @(posedge clk);
        expire_valid <= !no_expiry;
        expire_user  <= 5'd13;
        @(posedge clk);
        expire_valid <= 0;
        repeat (5) @(posedge clk);
        rst <= 0;
        @(posedge clk);
      end

      // every user, in the outage of q + 10 and q + 11, after user 15's outage deadline
      wait_until($test$plusargs("plant_expire_all_early") ? period_start(q + 10) + 100
                                                          : outage_deadline(q + 10, 15) + 300);
      start = cyc;
      expire(0, 1);

      wait_until(period_start(q + 14) + 2 * DEADLINE + JOB);
      check(no_job(5, q + 2, q + 4), "expiry: no job of user 5 once expired");
      check(jobs_of(q + 5, 5, 0) == 1 && jobs_of(q + 5, 6, 0) == 1 && no_job(6, q + 3, q + 4),
            "expiry: users 5 and 6 renewed by their next completions, nothing between");
      check(jobs_of(q + 3, 10, 0) == 1 && stale_each(10, q + 4, q + 5),
            "expiry: a completion taken with the expiry leaves user 10 good, stale in its lost periods");
      check(jobs_of(q + 3, 11, 0) == 1 && no_job(11, q + 4, q + 5),
            "expiry: a completion taken before the expiry runs, then user 11 gets no stale job");
      check(no_job(11, q + 6, q + 8) && jobs_of(q + 9, 11, 0) == 1,
            "expiry: an expiry that took effect stays through a ws reset, until the next completion");
      check(stale_each(13, q + 7, q + 8), "expiry: an expiry written during a ws reset has no effect");
      reset_outcome = stale_each(12, q + 7, q + 8);
      check(reset_outcome || no_job(12, q + 7, q + 8),
            "expiry: an expiry held as ws enters reset either took effect or was lost");
      if (reset_outcome) $display("  expiry held at the ws reset: lost");
      else               $display("  expiry held at the ws reset: took effect");
      ok = 1;
      for (int u = 0; u < 32; u++)
        if (u != 5 && u != 6 && u != 10 && u != 11 && u != 12 && u != 13)
          for (int r = q; r < q + 10; r++)
            if (r != q + 6 && (jobs_of(r, u, 0) != 1 || jobs_of(r, u, -1) != 1)) ok = 0;
      check(ok, "expiry: the other users fresh once in every period with frames, the reset's aside");
      ok = 1;
      for (int u = 0; u < 15; u++) if (!stale_each(u, q + 10, q + 10)) ok = 0;
      check(ok, "expiry of every user: stale jobs decided before it run");
      ok = 1;
      for (int u = 16; u < 32; u++) if (!no_job(u, q + 10, q + 10)) ok = 0;
      for (int u = 0; u < 32; u++) if (!no_job(u, q + 11, q + 11)) ok = 0;
      check(ok, "expiry of every user: no job decided after it in the outage");
      check(fresh_once(q + 12) && fresh_once(q + 13),
            "expiry of every user: every user fresh once in the two periods after the return");
      check_monitors("expiry");
    end

    // -------------------------------------------------------------------------------------
    // Stale order: users left to the backstop behind the stale jobs of the period before,
    // then a resync to a period number eight ahead
    stale_backstop_case(p + 28);
    stale_resync_case(p + 35);
    check(dec_count < DECQ && drop_count < DLOG && log_count < JLOG && ev_tail < EVQ && cq_tail < EVQ,
          $sformatf("logs and queues within their sizes (decisions %0d, drops %0d, jobs %0d, events %0d, completions %0d)",
                    dec_count, drop_count, log_count, ev_tail, cq_tail));

    $display("  slowest reply %0d ws cycles", slowest_reply);
    check(slowest_reply < 12000,
          $sformatf("every request answered within 100 us, slowest %0d cycles", slowest_reply));
    index = 0;
    for (int i = 0; i < log_count; i++) if (log_stale[i]) index++;
    check(stale_made_count >= index && stale_made_count > 0,
          $sformatf("stale-job events %0d cover the %0d stale jobs logged since the last reset",
                    stale_made_count, index));

    $display("  reports checked against the job record: %0d, %0d with a job made two cycles before",
             fires_seen, fires_after_late_job);
    check(fires_seen > 0 && fires_after_late_job > 0,
          $sformatf("%0d reports checked against the job record, %0d of them with a job made two cycles before",
                    fires_seen, fires_after_late_job));

    // -------------------------------------------------------------------------------------
    // First events after power-on, and after a ws reset, at the counter's period and the
    // one before. Each power-on clears every earlier record, so these come last.
    first_event_case(1, 0);
    first_event_case(0, 0);
    first_event_case(1, 1);
    first_event_case(0, 1);

    // -------------------------------------------------------------------------------------
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(20ms * PERIOD / 9600);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
