// Scheduler testbench for the host's coefficient expiry
`timescale 1ns / 1ps

module tb_ws_expire;

  import bfw_pkg::*;

  localparam int NSB     = 4;
  localparam int PERIOD  = 9600;
  localparam int SPACING = ((NSB * 64 + 3 + MIN_IDLE_WORDS) * 4 + 2) / 5;
  localparam int FE      = ((NSB * 64 + 3) * 4 + 2) / 5 + 8;
  localparam int JOB     = NSB * 64;
  localparam int FIRST   = 100;
  localparam int GEN     = 7;

  logic clk = 0, rst = 1, por = 1;

  always #4.1667 clk = ~clk;

  int cyc = 0;
  always @(posedge clk) cyc <= cyc + 1;

  // scheduler ports
  logic                      evt_valid = 0, evt_ready;
  logic [1:0]                evt_kind = 0;
  logic [USER_W-1:0]         evt_user = 0;
  logic [PERIOD_W-1:0]       evt_period = 0;
  logic                      half_req_ready, half_gnt_valid, half_gnt_half;
  logic                      done_valid = 0, done_ready;
  logic [USER_W-1:0]         done_user = 0;
  logic [PERIOD_W-1:0]       done_period = 0;
  logic [SET_W-1:0]          done_set = 0;
  logic                      expire_valid = 0, expire_all = 0;
  logic [USER_W-1:0]         expire_user = 0;
  logic                      job_valid, job_ready, job_stale, job_half, job_bank;
  logic [PERIOD_W-1:0]       job_period;
  logic [USER_W-1:0]         job_user;
  logic [1:0]                job_rank;
  logic [SET_W-1:0]          job_set;
  logic [GEN_W-1:0]          job_gen;
  logic [NUM_SEL*BEAM_W-1:0] job_beams;
  logic                      job_started = 0, job_done = 0;
  logic [2*NUM_SETS-1:0]     bank_committed, bank_ref;
  logic [2*NUM_SETS*GEN_W-1:0] bank_gen;
  logic [PERIOD_W-1:0]       period, report_period;
  logic                      period_wrap, timebase_jump, period_in_step, stale_made;
  logic [NUM_USERS-1:0]      user_good;
  logic                      made_valid, made_slot, made_stale, unmade_valid, unmade_slot;
  logic [USER_W-1:0]         made_user;
  logic [1:0]                made_rank;
  logic                      report_fire;
  logic [31:0]               fresh_jobs, stale_jobs, stale_dropped, rx_dropped;

  // bank 0 of every set committed on one generation
  for (genvar b = 0; b < 2 * NUM_SETS; b++) begin : banks
    assign bank_committed[b]          = b % 2 == 0;
    assign bank_gen[GEN_W*b +: GEN_W] = GEN_W'(GEN);
  end

  ws_scheduler #(.NUM_SUBBANDS(NSB), .PERIOD_CYCLES(PERIOD)) dut (
    .clk, .rst, .por, .link_down(1'b0), .coef_down(1'b0),
    .evt_valid, .evt_ready, .evt_kind, .evt_user, .evt_period,
    .half_req_valid(1'b0), .half_req_ready, .half_req_user('0),
    .half_gnt_valid, .half_gnt_ready(1'b1), .half_gnt_half,
    .done_valid, .done_ready, .done_user, .done_period, .done_set, .done_gen(GEN_W'(GEN)),
    .done_half(1'b0), .done_rank(2'd1), .done_beams('0),
    .expire_valid, .expire_all, .expire_user,
    .job_valid, .job_ready, .job_period, .job_user, .job_half, .job_rank, .job_stale,
    .job_set, .job_gen, .job_bank, .job_beams, .job_started, .job_done,
    .bank_committed, .bank_gen, .bank_lock(1'b0), .bank_ref,
    .period, .period_wrap, .timebase_jump, .user_good, .period_in_step, .stale_made,
    .made_valid, .made_user, .made_slot, .made_stale, .made_rank, .unmade_valid, .unmade_slot,
    .report_fire, .report_period,
    .counter_clear(4'd0), .fresh_jobs, .stale_jobs, .stale_dropped, .rx_dropped
  );

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cyc, what);
    end
  endtask

  // A good frame event for every user of every period from FIRST on, at the times the
  // scheduler's phase expects them, so the counter stays in step and no outage starts.
  int start_cycle = -1;
  int next_event = 0;

  function automatic int period_start(input int p);
    return start_cycle + (p - FIRST) * PERIOD;
  endfunction

  function automatic int event_cycle(input int p, input int u);
    return period_start(p) + u * SPACING + FE;
  endfunction

  always @(posedge clk)
    if (rst) begin
      evt_valid <= 0;
    end else if (evt_valid && evt_ready) begin
      evt_valid  <= 0;
      next_event <= next_event + 1;
    end else if (!evt_valid && start_cycle >= 0
                 && cyc >= event_cycle(FIRST + next_event / 32, next_event % 32)) begin
      evt_valid  <= 1;
      evt_kind   <= 2'd0;
      evt_user   <= USER_W'(next_event % 32);
      evt_period <= PERIOD_W'(FIRST + next_event / 32);
    end

  // lanes: one job at a time, closed while lanes_open is low
  logic lanes_open = 1;
  logic lane_busy = 0;
  int   lane_left = 0;
  int   job_count = 0;
  int   log_user [256];
  int   log_period [256];
  bit   log_stale [256];
  int   log_done [256];

  assign job_ready = lanes_open && !lane_busy;

  always @(posedge clk) begin
    job_started <= 0;
    job_done    <= 0;
    if (job_valid && job_ready) begin
      lane_busy             <= 1;
      lane_left             <= JOB;
      job_started           <= 1;
      log_user[job_count]   = job_user;
      log_period[job_count] = job_period;
      log_stale[job_count]  = job_stale;
      log_done[job_count]   = -1;
      job_count++;
    end else if (lane_busy) begin
      if (lane_left == 0) begin
        job_done                  <= 1;
        lane_busy                 <= 0;
        log_done[job_count - 1]   = cyc;
      end else begin
        lane_left <= lane_left - 1;
      end
    end
  end

  function automatic int job_of(input int user, input int p, input bit stale);
    for (int i = 0; i < job_count; i++)
      if (log_user[i] == user && log_period[i] == p && log_stale[i] == stale) return i;
    return -1;
  endfunction

  // jobs made for a user since a cycle
  int made_cycle [$];
  int made_for [$];

  always @(posedge clk)
    if (made_valid) begin
      made_cycle.push_back(cyc);
      made_for.push_back(made_user);
    end

  function automatic int made_since(input int user, input int since);
    int count;
    count = 0;
    foreach (made_cycle[i]) if (made_for[i] == user && made_cycle[i] >= since) count++;
    return count;
  endfunction

  task automatic wait_until(input int at);
    while (cyc < at) @(posedge clk);
  endtask

  // A completion, with an expiry of the same user strobed in the same cycle if asked.
  task automatic complete(input int user, input int p, input int set, input bit with_expiry);
    @(negedge clk);
    check(done_ready, $sformatf("completion of user %0d ready", user));
    done_valid  = 1;
    done_user   = USER_W'(user);
    done_period = PERIOD_W'(p);
    done_set    = SET_W'(set);
    if (with_expiry) begin
      expire_valid = 1;
      expire_all   = 0;
      expire_user  = USER_W'(user);
    end
    @(negedge clk);
    done_valid   = 0;
    expire_valid = 0;
  endtask

  task automatic expire(input int user, input bit all);
    @(negedge clk);
    expire_valid = 1;
    expire_all   = all;
    expire_user  = USER_W'(user);
    @(negedge clk);
    expire_valid = 0;
    expire_all   = 0;
  endtask

  // cycles from now until a user's good flag, or a bank's reference, is clear, or -1
  task automatic cycles_until_clear(input bit bank, input int index, input int limit,
                                    output int cycles);
    cycles = -1;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (!(bank ? bank_ref[index] : user_good[index])) begin
        cycles = i + 1;
        break;
      end
    end
  endtask

  initial begin
    int strobe, cycles, index, dropped_before;

    repeat (10) @(posedge clk);
    por <= 0;
    repeat (10) @(posedge clk);
    rst <= 0;
    start_cycle = cyc + 100;

    // users 5, 6, 7 and 8 take coefficients on sets 0 to 3 in the first period
    for (int u = 5; u <= 8; u++) begin
      wait_until(event_cycle(FIRST, u) + 60);
      complete(u, FIRST, u - 5, 0);
    end
    wait_until(period_start(FIRST) + PERIOD / 2);
    check(user_good[8:5] == 4'hF, "users 5 to 8 hold good coefficients");
    check(bank_ref[6:0] == 7'b1010101, "their banks are referenced");

    // no job: the user is expired and its bank leaves the references
    strobe = cyc;
    expire(5, 0);
    cycles_until_clear(0, 5, 100, cycles);
    $display("user 5 expired %0d cycles after the strobe", cycles);
    check(cycles > 0 && cycles <= 40, "expiry takes effect within 40 cycles of the strobe");
    cycles_until_clear(1, 0, 150, cycles);
    $display("set 0 bank 0 released %0d cycles after that", cycles);
    check(cycles > 0 && cycles <= 70, "the bank leaves the references within 70 cycles");
    check(user_good[8:6] == 3'h7, "the other users keep their coefficients");

    // an expiry and a completion of the same user in one cycle: the completion renews
    wait_until(event_cycle(FIRST + 1, 6) + 60);
    complete(6, FIRST + 1, 1, 1);
    repeat (100) @(posedge clk);
    check(user_good[6], "a completion strobed with the expiry leaves user 6 good");
    check(bank_ref[2], "user 6's bank stays referenced");

    // a completion accepted before the expiry: its fresh job is kept and runs
    wait_until(event_cycle(FIRST + 1, 7) + 30);
    lanes_open = 0;
    complete(7, FIRST + 1, 2, 0);
    repeat (30) @(posedge clk);
    expire(7, 0);
    repeat (60) @(posedge clk);
    check(!user_good[7], "user 7 expired after its completion");
    check(bank_ref[4], "user 7's waiting fresh job keeps its bank referenced");
    lanes_open = 1;
    wait_until(cyc + 3 * JOB);
    index = job_of(7, FIRST + 1, 0);
    check(index >= 0 && log_done[index] > 0, "user 7's fresh job runs after the expiry");
    repeat (80) @(posedge clk);
    check(!bank_ref[4], "user 7's bank is free once its job is done");

    // a waiting stale job: kept and run, and the user's next decision makes no job
    lanes_open = 0;
    while (!(made_valid && made_user == 8 && made_stale) && cyc < period_start(FIRST + 4))
      @(posedge clk);
    check(cyc < period_start(FIRST + 4), "user 8 gets a stale job");
    repeat (20) @(posedge clk);
    strobe = cyc;
    dropped_before = stale_dropped;
    expire(8, 0);
    repeat (60) @(posedge clk);
    check(!user_good[8], "user 8 expired with its stale job waiting");
    check(bank_ref[6], "user 8's waiting stale job keeps its bank referenced");
    lanes_open = 1;
    wait_until(period_start(FIRST + 5));
    index = -1;
    for (int i = 0; i < job_count; i++)
      if (log_user[i] == 8 && log_stale[i] && log_done[i] > strobe) index = i;
    check(index >= 0, "user 8's waiting stale job runs after the expiry");
    check(made_since(8, strobe) == 0,
          $sformatf("user 8's decisions after the expiry make no job (%0d made)",
                    made_since(8, strobe)));
    check(stale_dropped == dropped_before,
          $sformatf("nothing counts in STALE_DROPPED (%0d counted)", stale_dropped - dropped_before));
    check(!bank_ref[6], "user 8's bank is free after its stale job");
    check(user_good[6], "user 6 still holds good coefficients");

    // every user
    expire(0, 1);
    repeat (60) @(posedge clk);
    check(user_good == '0, "an expiry of every user leaves none with good coefficients");
    wait_until(period_start(FIRST + 6) + PERIOD / 2);
    check(made_since(6, period_start(FIRST + 6)) == 0, "user 6 gets no job after it");

    // an expiry held when ws enters reset is lost
    wait_until(event_cycle(FIRST + 7, 9) + 60);
    complete(9, FIRST + 7, 4, 0);
    repeat (100) @(posedge clk);
    check(user_good[9], "user 9 takes coefficients");
    @(negedge clk);
    expire_valid = 1;
    expire_user  = 5'd9;
    @(negedge clk);
    expire_valid = 0;
    rst = 1;
    repeat (20) @(posedge clk);
    rst = 0;
    repeat (200) @(posedge clk);
    check(user_good[9], "an expiry held as ws enters reset is lost");

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
