// Weighted-sum scheduler
//
// A period counter follows the first good header of each period and free-runs in between,
// and every (period, user) of the current and previous period is decided once: fresh on an
// accepted completion, stale on a known loss, at the backstop or at an outage deadline.
// Host expiries, events, completions, decisions, half grants and job issue are actions;
// each candidate is worked out in registers, and one is chosen after four cycles without a
// write and executes in the next. A user holds at most one waiting job. Fresh jobs go first
// in the order they were made, stale jobs oldest period first and lowest user first within
// a period, and a stale job is offered only when the lanes are about to need one.
module ws_scheduler
  import bfw_pkg::NUM_USERS, bfw_pkg::NUM_SEL, bfw_pkg::NUM_SETS, bfw_pkg::MIN_IDLE_WORDS,
         bfw_pkg::PERIOD_W, bfw_pkg::USER_W, bfw_pkg::BEAM_W, bfw_pkg::SET_W, bfw_pkg::GEN_W;
#(
  parameter int NUM_SUBBANDS         = 24,
  parameter int PERIOD_CYCLES        = bfw_pkg::PERIOD_CYCLES,
  parameter int SLOT_CYCLES          = PERIOD_CYCLES / NUM_USERS,
  parameter int DEADLINE_CYCLES      = PERIOD_CYCLES / 20,
  parameter int FRAME_CYCLES         = ((NUM_SUBBANDS * 64 + 3) * 4 + 2) / 5,
  parameter int FRAME_SPACING_CYCLES = ((NUM_SUBBANDS * 64 + 3 + MIN_IDLE_WORDS) * 4 + 2) / 5,
  parameter int EVENT_LATENCY        = 8,
  // A period too short for every user's frame back to back exists only in simulation
  // builds, and there the limit is half a period, above the gap one lost frame leaves.
  parameter int SILENCE_CYCLES       = (PERIOD_CYCLES >= NUM_USERS * FRAME_SPACING_CYCLES
                                        ? PERIOD_CYCLES - (NUM_USERS - 1) * FRAME_SPACING_CYCLES
                                        : PERIOD_CYCLES / 2)
                                       + PERIOD_CYCLES / 100,
  parameter int JOB_CYCLES           = NUM_SUBBANDS * 64,
  parameter int STALE_LEAD_CYCLES    = 32,
  parameter int AGE_LIMIT_PERIODS    = 64
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        por,
  input  logic                        link_down,
  input  logic                        coef_down,

  // frame events
  input  logic                        evt_valid,
  output logic                        evt_ready,
  input  logic [1:0]                  evt_kind,
  input  logic [USER_W-1:0]           evt_user,
  input  logic [PERIOD_W-1:0]         evt_period,

  // coefficient halves
  input  logic                        half_req_valid,
  output logic                        half_req_ready,
  input  logic [USER_W-1:0]           half_req_user,
  output logic                        half_gnt_valid,
  input  logic                        half_gnt_ready,
  output logic                        half_gnt_half,

  // completions
  input  logic                        done_valid,
  output logic                        done_ready,
  input  logic [USER_W-1:0]           done_user,
  input  logic [PERIOD_W-1:0]         done_period,
  input  logic [SET_W-1:0]            done_set,
  input  logic [GEN_W-1:0]            done_gen,
  input  logic                        done_half,
  input  logic [1:0]                  done_rank,
  input  logic [NUM_SEL*BEAM_W-1:0]   done_beams,

  // coefficient expiry from the host, one user or every user
  input  logic                        expire_valid = 1'b0,
  input  logic                        expire_all = 1'b0,
  input  logic [USER_W-1:0]           expire_user = '0,

  // jobs
  output logic                        job_valid,
  input  logic                        job_ready,
  output logic [PERIOD_W-1:0]         job_period,
  output logic [USER_W-1:0]           job_user,
  output logic                        job_half,
  output logic [1:0]                  job_rank,
  output logic                        job_stale,
  output logic [SET_W-1:0]            job_set,
  output logic [GEN_W-1:0]            job_gen,
  output logic                        job_bank,
  output logic [NUM_SEL*BEAM_W-1:0]   job_beams,
  input  logic                        job_started,
  input  logic                        job_done,

  // bank tags
  input  logic [2*NUM_SETS-1:0]       bank_committed,
  input  logic [2*NUM_SETS*GEN_W-1:0] bank_gen,
  input  logic                        bank_lock,
  output logic [2*NUM_SETS-1:0]       bank_ref,

  // timebase and the report feed
  output logic [PERIOD_W-1:0]         period,
  output logic                        period_wrap,
  output logic                        timebase_jump,
  output logic [NUM_USERS-1:0]        user_good,
  output logic                        period_in_step,
  output logic                        stale_made,
  output logic                        made_valid,
  output logic [USER_W-1:0]           made_user,
  output logic                        made_slot,
  output logic                        made_stale,
  output logic [1:0]                  made_rank,
  output logic                        unmade_valid,
  output logic                        unmade_slot,
  output logic                        report_fire,
  output logic [PERIOD_W-1:0]         report_period,

  // counters: fresh jobs, stale jobs, stale dropped, completions dropped
  input  logic [3:0]                  counter_clear,
  output logic [31:0]                 fresh_jobs,
  output logic [31:0]                 stale_jobs,
  output logic [31:0]                 stale_dropped,
  output logic [31:0]                 rx_dropped
);

  localparam int SUB_W     = $clog2(SLOT_CYCLES);
  localparam int DL_SLOTS  = DEADLINE_CYCLES / SLOT_CYCLES;
  localparam int DL_SUB    = DEADLINE_CYCLES % SLOT_CYCLES;
  localparam int SILENCE_W = $clog2(SILENCE_CYCLES + 1);
  localparam int RUN_W     = $clog2(JOB_CYCLES + 1);
  localparam int INFLIGHT  = 4;
  localparam int TAG_W     = GEN_W + NUM_SEL * BEAM_W;

  localparam logic [SUB_W-1:0]     LAST_SUB      = SUB_W'(SLOT_CYCLES - 1);
  localparam logic [SUB_W-1:0]     SOON_SUB      = SUB_W'(SLOT_CYCLES - 6);
  localparam logic [SILENCE_W-1:0] SILENCE_LIMIT = SILENCE_W'(SILENCE_CYCLES);

  typedef enum logic [2:0] {
    ACT_NONE, ACT_EVENT, ACT_DONE, ACT_DECIDE, ACT_GRANT, ACT_ISSUE, ACT_EXPIRE
  } action_t;

  // value > bound as a bit chain, which maps to a few LUTs instead of a carry chain
  function automatic logic exceeds(input logic [6:0] value, input logic [6:0] bound);
    logic greater;
    greater = 1'b0;
    for (int i = 0; i < 7; i++)
      greater = bound[i] ? (value[i] & greater) : (value[i] | greater);
    return greater;
  endfunction

  // Phase at which the event of user u's frame arrives if every earlier frame of the period
  // came back to back, the earliest it can, so deadlines derived from it are late. Written
  // as a table of constants, so it maps to a small ROM rather than a divider.
  function automatic logic [5+SUB_W-1:0] event_time(input logic [USER_W-1:0] user);
    logic [5+SUB_W-1:0] value;
    value = '0;
    for (int u = 0; u < NUM_USERS; u++) begin
      int phase;
      phase = u * FRAME_SPACING_CYCLES + FRAME_CYCLES + EVENT_LATENCY;
      if (phase > 32 * SLOT_CYCLES - 8) phase = 32 * SLOT_CYCLES - 8;
      if (user == USER_W'(u)) value = {5'(phase / SLOT_CYCLES), SUB_W'(phase % SLOT_CYCLES)};
    end
    return value;
  endfunction

  // -------------------------------------------------------------------------------------
  // state

  // timebase
  logic [PERIOD_W-1:0]  period_q;
  logic [4:0]           slot;
  logic [SUB_W-1:0]     sub;
  logic                 resync_needed, synced_cur, wrap_now, wrap_soon;
  logic [63:0]          deadline_passed;
  logic                 backstop, outage;
  logic [SILENCE_W-1:0] silence;

  // per-user records
  logic [NUM_USERS-1:0] decided_cur, decided_prev, lost_cur, lost_prev;
  logic [NUM_USERS-1:0] decided_next;
  logic [NUM_USERS-1:0] queued, queued_stale, reserved;
  logic [PERIOD_W-1:0]  queued_period [NUM_USERS];

  // last good coefficients, retained across a ws reset
  logic [NUM_USERS-1:0]            good_valid, good_half, good_bank;
  logic [NUM_USERS-1:0][SET_W-1:0] good_set;
  logic [NUM_USERS-1:0][1:0]       good_rank;
  logic [TAG_W-1:0]                good_tag [NUM_USERS];
  logic [NUM_USERS-1:0]            good_expired;

  // last good frame
  logic                position_valid;
  logic [PERIOD_W-1:0] position_period;
  logic [USER_W-1:0]   position_user;

  // waiting fresh jobs in order, and the low period bits of every user's waiting job
  logic [USER_W-1:0]         fresh_fifo [NUM_USERS];
  logic [USER_W:0]           fresh_wr, fresh_rd;
  logic [NUM_USERS-1:0][1:0] waiting_slot;

  // jobs in the presentation register or in the lanes, oldest first
  logic [2:0]        inflight_count;
  logic [USER_W-1:0] inflight_user [INFLIGHT];
  logic              inflight_half [INFLIGHT];
  logic [SET_W-1:0]  inflight_set  [INFLIGHT];
  logic              inflight_bank [INFLIGHT];
  logic              present_valid;
  logic [RUN_W-1:0]  run_left;

  logic half_gnt_valid_q, half_gnt_half_q;
  logic skip_cur, skip_prev, skip_next, reported;

  // engine
  action_t action, action_q;

  // decoded copies of action_q, so no decode sits in front of the state an action writes
  logic       event_go, done_go, decide_go, grant_go, issue_go;
  logic       wrote, quiet;
  logic [3:0] wrote_history;

  assign user_good      = good_valid & ~good_expired;
  assign period         = period_q;
  assign half_gnt_valid = half_gnt_valid_q;
  assign half_gnt_half  = half_gnt_half_q;
  assign job_valid      = present_valid;

  // -------------------------------------------------------------------------------------
  // held inputs
  logic                      event_held, event_held_q, event_held_qq;
  logic [1:0]                event_kind;
  logic [USER_W-1:0]         event_user;
  logic [PERIOD_W-1:0]       event_period;

  assign evt_ready = ~rst & ~event_held;

  always_ff @(posedge clk)
    if (rst) begin
      event_held    <= 1'b0;
      event_held_q  <= 1'b0;
      event_held_qq <= 1'b0;
    end else begin
      if (evt_valid && evt_ready)     event_held <= 1'b1;
      else if (event_go)          event_held <= 1'b0;
      event_held_q  <= event_held && !event_go;
      event_held_qq <= event_held_q && !event_go;
    end

  always_ff @(posedge clk)
    if (evt_valid && evt_ready) begin
      event_kind   <= evt_kind;
      event_user   <= evt_user;
      event_period <= evt_period;
    end

  // The expiry is taken in the cycle it is chosen. A second expiry that arrives while one is
  // held is merged into its mask, and one that arrives as it is taken waits for an action of
  // its own. SPI writes come microseconds apart, so neither happens in practice.
  // The mask never sees the take. Every write is merged into it, and the cycle after a take
  // removes the bits taken, which the delayed copy still holds. A bit written again as it is
  // taken is removed with them, and that user was just expired anyway.
  logic                 expire_held, expire_held_q, expire_take, expire_taken;
  logic [NUM_USERS-1:0] expire_mask, expire_mask_q, expire_new;

  always_ff @(posedge clk)
    if (rst) begin
      expire_held   <= 1'b0;
      expire_held_q <= 1'b0;
    end else begin
      if (expire_valid)     expire_held <= 1'b1;
      else if (expire_take) expire_held <= 1'b0;
      expire_held_q <= expire_held && !expire_take;
    end

  assign expire_new = expire_all ? '1 : NUM_USERS'(1) << expire_user;

  always_ff @(posedge clk)
    if (rst)
      expire_mask <= '0;
    else
      expire_mask <= (expire_mask & ~(expire_taken ? expire_mask_q : '0))
                   | (expire_valid ? expire_new : '0);

  always_ff @(posedge clk) begin
    expire_taken  <= expire_take;
    expire_mask_q <= expire_mask;
  end

  logic                      done_held, done_held_q;
  logic [USER_W-1:0]         done_user_q;
  logic [PERIOD_W-1:0]       done_period_q;
  logic [SET_W-1:0]          done_set_q;
  logic [GEN_W-1:0]          done_gen_q;
  logic                      done_half_q;
  logic [1:0]                done_rank_q;
  logic [NUM_SEL*BEAM_W-1:0] done_beams_q;

  assign done_ready = ~rst & ~done_held;

  always_ff @(posedge clk)
    if (rst) begin
      done_held   <= 1'b0;
      done_held_q <= 1'b0;
    end else begin
      if (done_valid && done_ready)  done_held <= 1'b1;
      else if (done_go)              done_held <= 1'b0;
      done_held_q <= done_held && !done_go;
    end

  // The bank lookup gets copies of the set, as a one-hot select, and of the generation of
  // its own, since the originals also feed every user's good state and were placed far from
  // it. Each half of the banks has a generation copy of its own, to spread its 128 loads.
  logic [NUM_SETS-1:0] done_set_select;
  logic [GEN_W-1:0]    done_gen_lower_replica, done_gen_upper_replica;

  always_ff @(posedge clk)
    if (done_valid && done_ready) begin
      done_set_select        <= NUM_SETS'(1) << done_set;
      done_gen_lower_replica <= done_gen;
      done_gen_upper_replica <= done_gen;
    end

  always_ff @(posedge clk)
    if (done_valid && done_ready) begin
      done_user_q   <= done_user;
      done_period_q <= done_period;
      done_set_q    <= done_set;
      done_gen_q    <= done_gen;
      done_half_q   <= done_half;
      done_rank_q   <= done_rank;
      done_beams_q  <= done_beams;
    end

  // -------------------------------------------------------------------------------------
  // deadlines

  // The deadline count is slot + 32 - DL_SLOTS, less one while sub is below DL_SUB. Users
  // u with u + 32 below it have passed their outage deadline, (u + 1) slots plus the
  // backstop delay, in the current period, and users u below it have passed it in the
  // previous period. It reaches 32 at the backstop. We keep it as a thermometer code, bit i
  // set for a count above i, registered straight from the phase, so no adder or compare
  // sits between it and the state it feeds.
  function automatic logic slot_above(input logic [4:0] value, input int bound);
    if (bound < 0)  return 1'b1;
    if (bound > 30) return 1'b0;
    return exceeds({2'b00, value}, 7'(bound));
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      deadline_passed <= '0;
    end else begin
      logic early;
      early = sub < SUB_W'(DL_SUB);
      for (int i = 0; i < 64; i++)
        deadline_passed[i] <= early ? slot_above(slot, i - 32 + DL_SLOTS + 1)
                                    : slot_above(slot, i - 32 + DL_SLOTS);
    end

  assign backstop = deadline_passed[31];

  logic [NUM_USERS-1:0] cur_passed, prev_passed, due;

  // users whose deadline was reached while an outage was on, set below
  logic [NUM_USERS-1:0] reached_cur, reached_prev;

  for (genvar u = 0; u < NUM_USERS; u++) begin : deadline
    assign cur_passed[u]  = deadline_passed[u + 32];
    assign prev_passed[u] = deadline_passed[u];
  end

  // An outage lasts from a link loss or an overdue header until the next good frame. The
  // silence count is still at its limit while that frame's event executes, so the event
  // must win over it, or the outage would run on to the frame after.
  logic event_good;

  always_ff @(posedge clk)
    if (rst)                                      outage <= 1'b0;
    else if (link_down)                           outage <= 1'b1;
    else if (event_go && event_good) outage <= 1'b0;
    else if (silence == SILENCE_LIMIT)            outage <= 1'b1;

  always_ff @(posedge clk)
    if (rst) due <= '0;
    else     due <= (~decided_prev & (lost_prev | {NUM_USERS{backstop}} | ({NUM_USERS{outage}} & reached_prev)))
                  | (~decided_cur & (lost_cur | ({NUM_USERS{outage}} & reached_cur)));

  // -------------------------------------------------------------------------------------
  // candidate: the lowest due user, and its record a cycle later
  logic [USER_W-1:0] pick_user;
  logic              pick_valid;

  // The lowest set bit comes from a carry chain, then its position is encoded.
  logic [NUM_USERS-1:0] lowest_due;

  always_ff @(posedge clk)
    if (rst) lowest_due <= '0;
    else     lowest_due <= due & (~due + 1'b1);

  always_ff @(posedge clk)
    if (rst) begin
      pick_valid <= 1'b0;
      pick_user  <= '0;
    end else begin
      pick_valid <= |lowest_due;
      for (int b = 0; b < USER_W; b++) begin
        logic bit_set;
        bit_set = 1'b0;
        for (int u = 0; u < NUM_USERS; u++)
          if (((u >> b) & 1) != 0) bit_set = bit_set | lowest_due[u];
        pick_user[b] <= bit_set;
      end
    end

  // A subject's record as the engine needs it for a decision.
  typedef struct packed {
    logic [USER_W-1:0] user;
    logic              decided_prev, decided_cur, lost_prev, lost_cur;
    logic              prev_passed, cur_passed;
    logic              queued, queued_stale, good_valid;
    logic [1:0]        good_rank, queued_slot;
  } record_t;

  function automatic record_t record_of(input logic [USER_W-1:0] user);
    record_t r;
    r.user          = user;
    r.decided_prev  = decided_prev[user];
    r.decided_cur   = decided_cur[user];
    r.lost_prev     = lost_prev[user];
    r.lost_cur      = lost_cur[user];
    r.prev_passed   = reached_prev[user];
    r.cur_passed    = reached_cur[user];
    r.queued        = queued[user];
    r.queued_stale  = queued_stale[user];
    r.good_valid    = user_good[user];
    r.good_rank     = good_rank[user];
    r.queued_slot   = queued_period[user][1:0];
    return r;
  endfunction

  record_t pick_record, done_record;

  always_ff @(posedge clk) begin
    pick_record <= record_of(pick_user);
    done_record <= record_of(done_user_q);
  end

  // candidate: the held completion, looked up against the committed banks
  logic done_now, done_open, done_found, done_bank, lock_seen;

  // Every bank is compared with the generation first, and the one-hot set select and the
  // committed flag are ANDed in after, so neither sits in front of the compare and no
  // multiplexer follows it.
  always_ff @(posedge clk) begin
    logic [NUM_SETS-1:0] holds0, holds1;
    logic found0, found1;
    logic [PERIOD_W-1:0] age;
    for (int set = 0; set < NUM_SETS; set++) begin
      logic [GEN_W-1:0] gen;
      gen         = set < NUM_SETS / 2 ? done_gen_lower_replica : done_gen_upper_replica;
      holds0[set] = done_set_select[set] && bank_committed[2*set]
                    && bank_gen[GEN_W*2*set +: GEN_W] == gen;
      holds1[set] = done_set_select[set] && bank_committed[2*set+1]
                    && bank_gen[GEN_W*(2*set+1) +: GEN_W] == gen;
    end
    found0 = |holds0;
    found1 = |holds1;
    age        = period_q - done_period_q;
    done_found <= found0 | found1;
    done_bank  <= ~found0;
    done_now   <= age == '0;
    done_open  <= (age == '0) ? ~decided_cur[done_user_q]
                              : (age == 16'd1) & ~decided_prev[done_user_q];
    lock_seen  <= bank_lock;
  end

  // candidate: the held frame event, in three register stages
  logic                ahead_same, ahead_next, ahead_last, age_same, age_last, age_newer;
  logic                next_same, next_last, next_newer;

  assign event_good = event_kind == 2'd0 || event_kind == 2'd1;

  always_ff @(posedge clk) begin
    logic [PERIOD_W-1:0] event_ahead, age, age_next;
    event_ahead = event_period - period_q;
    age         = period_q - position_period;
    age_next    = event_period - position_period;
    ahead_same <= event_ahead == '0;
    ahead_next <= event_ahead == 16'd1;
    ahead_last <= event_ahead == '1;
    age_same   <= age == '0;
    age_last   <= age == 16'd1;
    age_newer  <= age[PERIOD_W-1];
    next_same  <= age_next == '0;
    next_last  <= age_next == 16'd1;
    next_newer <= age_next[PERIOD_W-1];
  end

  // Events within one period either way follow the timebase. Any other good event, and the
  // first after power-on or a ws reset, is a resync. The first good event after an outage
  // also loads the phase when it falls in the counter's own period, because a counter that
  // free-ran through a long outage can be early by tens of microseconds. The load may move
  // the phase back, but never the period, so no decision repeats. Positions in the
  // two-period window run 0-31 in the previous period and 32-63 in the current one. Users
  // after the last good frame and before this one were lost, and so was the frame of a good
  // but dropped one.
  logic       class_jump, class_forward, class_sync, class_none, class_dropped, class_same;
  logic       class_last;
  logic [5:0] class_event_slot, class_position_slot;

  always_ff @(posedge clk) begin
    logic jump, forward, same, last, newer;
    jump    = event_good && (resync_needed || !(ahead_same || ahead_next || ahead_last));
    forward = event_good && !resync_needed && ahead_next;
    same    = forward ? next_same  : age_same;
    last    = forward ? next_last  : age_last;
    newer   = forward ? next_newer : age_newer;
    class_jump       <= jump;
    class_forward    <= forward;
    class_sync       <= event_good && !jump && ahead_same
                        && ((event_user == '0 && !synced_cur) || outage);
    class_none       <= !jump && (!position_valid || !(same || last || newer));
    class_dropped    <= event_kind == 2'd1;
    class_same       <= ahead_same;
    class_last       <= ahead_last;
    class_event_slot <= {!(!jump && ahead_last), event_user};
    if (jump)       class_position_slot <= 6'd31;
    else if (same)  class_position_slot <= {1'b1, position_user};
    else if (last)  class_position_slot <= {1'b0, position_user};
    else            class_position_slot <= 6'd63;
  end

  logic        event_jump, event_forward, event_sync, event_advance;
  logic        jump_same, jump_last;

  // The first resync after power-on opens its period as for any other p, since
  // nothing of P or P - 1 was decided. A ws reset later counts both as done.
  logic first_resync, rst_last;

  always_ff @(posedge clk) begin
    rst_last <= rst;
    if (por)
      first_resync <= 1'b1;
    else if ((rst && !rst_last) || (event_go && event_jump))
      first_resync <= 1'b0;
  end

  logic [63:0] event_lost;
  logic [4:0]  event_time_slot;
  logic [SUB_W-1:0] event_time_sub;

  always_ff @(posedge clk) begin
    event_advance <= event_good
                     && (class_none || class_event_slot > class_position_slot);
    for (int i = 0; i < 64; i++) begin
      logic after_position, before_event;
      after_position = class_none
                     || (i > 0 && !exceeds({1'b0, class_position_slot}, 7'(i - 1)));
      before_event   = exceeds({1'b0, class_event_slot}, 7'(i))
                     || (class_dropped
                         && (i == 0 || exceeds({1'b0, class_event_slot}, 7'(i - 1))));
      event_lost[i] <= event_good && after_position && before_event;
    end
    event_jump    <= class_jump;
    event_forward <= class_forward;
    event_sync    <= class_sync;
    jump_same     <= class_same && !first_resync;
    jump_last     <= class_last && !first_resync;
    {event_time_slot, event_time_sub} <= event_time(event_user);
  end

  // candidate: a half grant, in two register stages
  logic              grant_possible, grant_half, grant_half_a, grant_clear_a, grant_valid_a;
  logic [USER_W-1:0] grant_user, grant_user_a;

  always_ff @(posedge clk) begin
    grant_valid_a <= half_req_valid;
    grant_user_a  <= half_req_user;
    grant_half_a  <= good_valid[half_req_user] & ~good_half[half_req_user];
    grant_clear_a <= ~reserved[half_req_user];
  end

  always_ff @(posedge clk) begin
    logic clear;
    clear = grant_clear_a;
    for (int i = 0; i < INFLIGHT; i++)
      if (3'(i) < inflight_count && inflight_user[i] == grant_user_a
          && inflight_half[i] == grant_half_a)
        clear = 1'b0;
    grant_possible <= grant_valid_a && half_req_valid && grant_user_a == half_req_user
                      && !half_gnt_valid_q && !coef_down && clear;
    grant_half     <= grant_half_a;
    grant_user     <= grant_user_a;
  end

  // candidate: the next job, in five register stages
  logic [2:0]        lane_jobs;
  logic              stale_window, issue_possible, issue_fresh, issue_fresh_q, issue_live;
  logic [USER_W-1:0] issue_user, issue_user_q;
  logic              issue_half, issue_bank;
  logic [SET_W-1:0]  issue_set;
  logic [1:0]        issue_rank;
  logic [PERIOD_W-1:0] issue_period;
  logic [TAG_W-1:0]  issue_tag;

  // start_pending covers the cycle between the lanes taking a job and its start, in which
  // run_left still holds the previous job's count: without it a waiting stale job was
  // offered while the lanes held a whole job.
  logic start_pending;

  assign lane_jobs    = inflight_count - {2'b00, present_valid};
  assign stale_window = (lane_jobs == 3'd0)
                      || (lane_jobs == 3'd1 && !start_pending
                          && run_left <= RUN_W'(STALE_LEAD_CYCLES));

  // issue_possible takes the lane state straight from its registers, so the stale lead is
  // not spent on the pick below. Which job goes is worked out from state that the quiet rule
  // holds steady through all five stages.
  logic stale_any;

  always_ff @(posedge clk)
    issue_possible <= !rst && !present_valid && inflight_count != 3'(INFLIGHT)
                      && (fresh_wr != fresh_rd || (stale_any && stale_window));

  // A waiting stale job is dropped when its user's next period is decided, and those
  // decisions come in (period, user) order, so taking the stale jobs in that order serves
  // them by their deadlines. We sort them by age against the counter into two or more
  // periods, one and none, and take the lowest user of the oldest.
  logic [2:0][NUM_USERS-1:0] stale_by_age, stale_first;
  logic [2:1]                stale_present;
  logic [NUM_USERS-1:0]      stale_select;

  always_ff @(posedge clk) begin
    for (int u = 0; u < NUM_USERS; u++) begin
      logic       waiting;
      logic [1:0] age;
      waiting = queued[u] & queued_stale[u];
      age     = period_q[1:0] - waiting_slot[u];
      stale_by_age[2][u] <= waiting & age[1];
      stale_by_age[1][u] <= waiting & (age == 2'd1);
      stale_by_age[0][u] <= waiting & (age == 2'd0);
    end
    stale_any <= |(queued & queued_stale);
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) stale_first[a] <= stale_by_age[a] & (~stale_by_age[a] + 1'b1);
    stale_present[2] <= |stale_by_age[2];
    stale_present[1] <= |stale_by_age[1];
  end

  logic              fresh_waiting;
  logic [USER_W-1:0] fresh_user;

  always_ff @(posedge clk) begin
    stale_select  <= stale_present[2] ? stale_first[2]
                   : stale_present[1] ? stale_first[1] : stale_first[0];
    fresh_waiting <= fresh_wr != fresh_rd;
    fresh_user    <= fresh_fifo[fresh_rd[USER_W-1:0]];
  end

  logic [NUM_USERS-1:0] issue_select;

  always_ff @(posedge clk) begin
    logic [USER_W-1:0] stale_user;
    for (int b = 0; b < USER_W; b++) begin
      stale_user[b] = 1'b0;
      for (int u = 0; u < NUM_USERS; u++)
        if (((u >> b) & 1) != 0) stale_user[b] = stale_user[b] | stale_select[u];
    end
    issue_fresh  <= fresh_waiting;
    issue_user   <= fresh_waiting ? fresh_user : stale_user;
    issue_select <= fresh_waiting ? NUM_USERS'(1) << fresh_user : stale_select;
  end

  always_ff @(posedge clk) begin
    issue_fresh_q <= issue_fresh;
    issue_user_q  <= issue_user;
    issue_period  <= queued_period[issue_user];
    issue_tag     <= good_tag[issue_user];
  end

  // The user's flags are picked with the one-hot select, because a 32-way multiplexer on
  // the user number took six levels of logic.
  always_ff @(posedge clk) begin
    logic [SET_W-1:0] set;
    logic [1:0]       rank;
    set  = '0;
    rank = '0;
    for (int u = 0; u < NUM_USERS; u++) begin
      set  = set | (good_set[u] & {SET_W{issue_select[u]}});
      rank = rank | (good_rank[u] & {2{issue_select[u]}});
    end
    issue_live <= |(issue_select & queued & (queued_stale ^ {NUM_USERS{issue_fresh}}));
    issue_half <= |(issue_select & good_half);
    issue_bank <= |(issue_select & good_bank);
    issue_set  <= set;
    issue_rank <= rank;
  end

  // -------------------------------------------------------------------------------------
  // select and execute

  assign quiet = !rst && action_q == ACT_NONE && wrote_history == '0 && !wrap_soon;

  always_comb begin
    action = ACT_NONE;
    if (quiet) begin
      if (expire_held_q)                                    action = ACT_EXPIRE;
      else if (event_held_qq)                               action = ACT_EVENT;
      else if (done_held_q && !bank_lock && !lock_seen)     action = ACT_DONE;
      else if (pick_valid)                                  action = ACT_DECIDE;
      else if (grant_possible)                              action = ACT_GRANT;
      else if (issue_possible)                              action = ACT_ISSUE;
    end
  end

  // The expiry is first in priority, so it is taken whenever it is held and the engine is
  // quiet. Taken from those two flags, it leaves the other candidates' decode out of the
  // hold and mask enables.
  assign expire_take = quiet && expire_held_q;

  logic executed;

  always_ff @(posedge clk) executed <= action_q != ACT_NONE;

  assign wrote = action_q != ACT_NONE || executed || wrap_now;

  always_ff @(posedge clk)
    if (rst) begin
      action_q      <= ACT_NONE;
      event_go      <= 1'b0;
      done_go       <= 1'b0;
      decide_go     <= 1'b0;
      grant_go      <= 1'b0;
      issue_go      <= 1'b0;
      wrote_history <= '1;
    end else begin
      action_q      <= action;
      event_go      <= action == ACT_EVENT;
      done_go       <= action == ACT_DONE;
      decide_go     <= action == ACT_DONE || action == ACT_DECIDE;
      grant_go      <= action == ACT_GRANT;
      issue_go      <= action == ACT_ISSUE;
      wrote_history <= {wrote_history[2:0], wrote};
    end

  // Decision of one (period, user). Both candidates, the lowest due user and the held
  // completion, are worked out into registers every cycle, and the executing action takes
  // one of them. A new job replaces the user's waiting job, but a new stale job gives way to
  // a waiting fresh one. Closing the current period while the previous one is still open
  // skips the previous one. Dropped and skipped stale jobs of a user with coefficients count.
  typedef struct packed {
    logic [USER_W-1:0]   user;
    logic                decide, decide_now, fresh, new_job, push_fresh, unmade;
    logic                unmade_slot;
    logic [1:0]          dropped, rank;
    logic [PERIOD_W-1:0] period;
  } effect_t;

  function automatic effect_t effect_of(input record_t r, input logic completion,
                                        input logic open, input logic now, input logic found);
    effect_t e;
    logic prev_due, cur_due, queued_fresh, queued_old_stale, skipped, replaced, refused;
    logic [1:0] age;
    prev_due = ~r.decided_prev & (r.lost_prev | backstop | (outage & r.prev_passed));
    cur_due  = ~r.decided_cur & (r.lost_cur | (outage & r.cur_passed));
    e.user       = r.user;
    e.decide     = completion ? open : (prev_due | cur_due);
    e.decide_now = completion ? now : ~prev_due;
    e.fresh      = completion & found;
    e.period     = e.decide_now ? period_q : period_q - 1'b1;
    queued_fresh     = r.queued & ~r.queued_stale;
    queued_old_stale = r.queued &  r.queued_stale;
    skipped  = e.decide & e.decide_now & ~r.decided_prev & r.good_valid;
    replaced = 1'b0;
    refused  = 1'b0;
    e.new_job    = 1'b0;
    e.push_fresh = 1'b0;
    if (e.decide && e.fresh) begin
      replaced     = r.queued;
      e.new_job    = 1'b1;
      e.push_fresh = ~queued_fresh;
    end else if (e.decide && r.good_valid) begin
      if (queued_fresh) begin
        refused = 1'b1;
      end else begin
        replaced  = queued_old_stale;
        e.new_job = 1'b1;
      end
    end
    e.dropped = 2'(skipped) + 2'(replaced & queued_old_stale) + 2'(refused);
    e.rank    = e.fresh ? done_rank_q : r.good_rank;

    // a waiting job replaced before its period was reported leaves the report
    age           = period_q[1:0] - r.queued_slot;
    e.unmade      = replaced && age <= 2'd1;
    e.unmade_slot = r.queued_slot[0];
    return e;
  endfunction

  effect_t pick_effect, done_effect, effect;
  logic [NUM_USERS-1:0] pick_select, done_select, decide_select, done_accept, accept_user;

  always_ff @(posedge clk) begin
    pick_effect <= effect_of(pick_record, 1'b0, 1'b0, 1'b0, 1'b0);
    done_effect <= effect_of(done_record, 1'b1, done_open, done_now, done_found);
    pick_select <= NUM_USERS'(1) << pick_record.user;
    done_select <= NUM_USERS'(1) << done_record.user;
    // the completion's accept as a user mask
    done_accept <= (done_open && done_found) ? NUM_USERS'(1) << done_record.user : '0;
  end

  // the executing decision
  logic              decide, decide_now, decide_fresh, accept, new_job, push_fresh;
  logic [USER_W-1:0] decide_user;
  logic [PERIOD_W-1:0] decide_period;

  assign effect        = done_go ? done_effect : pick_effect;
  assign decide_select = done_go ? done_select : pick_select;
  assign decide        = decide_go && effect.decide;
  assign decide_now    = effect.decide_now;
  assign decide_fresh  = effect.fresh;
  assign decide_user   = effect.user;
  assign decide_period = effect.period;
  assign accept        = done_go && done_effect.decide && done_effect.fresh;
  assign accept_user   = {NUM_USERS{done_go}} & done_accept;
  assign new_job       = decide & effect.new_job;
  assign push_fresh    = decide & effect.push_fresh;

  // report feed: jobs made, and waiting jobs replaced before their period was reported
  always_ff @(posedge clk)
    if (rst) begin
      made_valid   <= 1'b0;
      unmade_valid <= 1'b0;
      stale_made   <= 1'b0;
    end else begin
      made_valid   <= new_job;
      unmade_valid <= decide & effect.unmade;
      stale_made   <= new_job & ~decide_fresh;
    end

  always_ff @(posedge clk) begin
    made_user   <= decide_user;
    made_slot   <= decide_period[0];
    made_stale  <= ~decide_fresh;
    made_rank   <= effect.rank;
    unmade_slot <= effect.unmade_slot;
  end

  // -------------------------------------------------------------------------------------
  // Timebase. The period number is retained across a ws reset, the phase restarts from
  // zero and the first good frame after the reset resyncs it.
  logic event_moves;

  assign event_moves = event_go && (event_jump || event_forward);

  // a good header loads the phase from its user's event time
  logic event_load;

  assign event_load = event_moves || (event_go && event_sync);

  always_ff @(posedge clk)
    if (por)              period_q <= '0;
    else if (event_moves) period_q <= event_period;
    else if (wrap_now)    period_q <= period_q + 1'b1;

  // The phase counts slots and cycles within a slot. The wrap flags are registered from
  // the next phase, so they cost no logic on the paths they feed.
  logic [4:0]       slot_next;
  logic [SUB_W-1:0] sub_next;

  always_comb
    if (por || rst) begin
      slot_next = '0;
      sub_next  = '0;
    end else if (event_load) begin
      slot_next = event_time_slot;
      sub_next  = event_time_sub;
    end else if (wrap_now) begin
      slot_next = '0;
      sub_next  = '0;
    end else if (sub == LAST_SUB) begin
      slot_next = slot + 5'd1;
      sub_next  = '0;
    end else begin
      slot_next = slot;
      sub_next  = sub + 1'b1;
    end

  // Actions pause for the last cycles of a period. The flag is taken from the current
  // phase, a cycle late, which the wider window covers.
  // wrap_now is set when the next phase is the period's last cycle. It is written from the
  // current phase rather than from slot_next and sub_next, so the event decode does not sit
  // in front of the phase compare. A loaded phase is never the last cycle, because
  // event_time stops 8 cycles before it, and a wrap or the last cycle of a slot never leads
  // to it either.
  always_ff @(posedge clk) begin
    slot      <= slot_next;
    sub       <= sub_next;
    wrap_now  <= !(por || rst) && !event_load && !wrap_now
                 && slot == 5'd31 && sub == LAST_SUB - 1'b1;
    wrap_soon <= slot == 5'd31 && sub >= SOON_SUB;
  end

  // In step: a good header corrected the counter in this period.
  always_ff @(posedge clk)
    if (por || rst)                                              period_in_step <= 1'b0;
    else if (event_moves || (event_go && event_sync)) period_in_step <= 1'b1;
    else if (wrap_now)                                           period_in_step <= 1'b0;

  always_ff @(posedge clk)
    if (por || rst) begin
      resync_needed <= 1'b1;
      synced_cur    <= 1'b0;
    end else if (event_moves) begin
      resync_needed <= 1'b0;
      synced_cur    <= event_user == '0;
    end else if (event_go && event_sync) begin
      synced_cur <= 1'b1;
    end else if (wrap_now) begin
      synced_cur <= 1'b0;
    end

  always_ff @(posedge clk)
    if (por) begin
      period_wrap   <= 1'b0;
      timebase_jump <= 1'b0;
    end else begin
      period_wrap   <= wrap_now || (event_go && event_forward);
      timebase_jump <= event_go && event_jump;
    end

  // The report of the previous period goes out once all its users are decided at the
  // backstop, except for a period whose deadlines a reset or resync skipped. backstop lags
  // the phase by a cycle and still shows the closed period's in the cycle after a period
  // end, so that cycle is left out, or a period decided in full before its end would be
  // reported at once.
  logic closed_last;

  always_ff @(posedge clk)
    if (rst) begin
      skip_cur    <= 1'b1;
      skip_prev   <= 1'b1;
      skip_next   <= 1'b0;
      reported    <= 1'b0;
      report_fire <= 1'b0;
      closed_last <= 1'b0;
    end else begin
      report_fire <= 1'b0;
      closed_last <= wrap_now || (event_go && event_forward);
      if (wrap_now || (event_go && event_forward)) begin
        skip_prev <= skip_cur;
        skip_cur  <= skip_next;
        skip_next <= 1'b0;
        reported  <= 1'b0;
      end else if (event_go && event_jump) begin
        skip_prev <= 1'b1;
        skip_cur  <= jump_same ? skip_cur : jump_last && skip_prev;
        skip_next <= jump_last && skip_cur;
      end else if (backstop && !closed_last && &decided_prev && !skip_prev && !reported
                   && !made_valid) begin
        reported    <= 1'b1;
        report_fire <= 1'b1;
      end
    end

  // The report reads report_period only with report_fire, so it follows the period without
  // an enable, which kept the all-decided test off a 16-bit clock enable.
  always_ff @(posedge clk) report_period <= period_q - 1'b1;

  // An outage stales a user only when its deadline is reached during the outage, as a rising
  // edge of its passed flag. A user whose deadline had already gone by when the link went
  // is left to the gap rule and the backstop, so its frame is still used if it arrives
  // whole. The flags move with the periods as the decided flags do. The edges come from the
  // deadline count alone, which lags the phase by a cycle, so a wrap makes none.
  logic [NUM_USERS-1:0] cur_passed_last, prev_passed_last;

  always_ff @(posedge clk)
    if (rst) begin
      cur_passed_last  <= '1;
      prev_passed_last <= '1;
      reached_cur      <= '0;
      reached_prev     <= '0;
    end else begin
      logic [NUM_USERS-1:0] cur_next, prev_next;
      cur_next  = reached_cur | ({NUM_USERS{outage}} & cur_passed & ~cur_passed_last);
      prev_next = reached_prev | ({NUM_USERS{outage}} & prev_passed & ~prev_passed_last);
      if (wrap_now || (event_go && event_forward)) begin
        prev_next = cur_next;
        cur_next  = '0;
      end else if (event_go && event_jump) begin
        cur_next  = jump_same ? cur_next : jump_last ? prev_next : '0;
        prev_next = '0;
      end
      cur_passed_last  <= cur_passed;
      prev_passed_last <= prev_passed;
      reached_cur      <= cur_next;
      reached_prev     <= prev_next;
    end

  // -------------------------------------------------------------------------------------
  // per-user records and queues
  always_ff @(posedge clk)
    if (rst) begin
      silence          <= '0;
      decided_cur      <= '1;
      decided_prev     <= '1;
      decided_next     <= '0;
      lost_cur         <= '0;
      lost_prev        <= '0;
      queued           <= '0;
      queued_stale     <= '0;
      reserved         <= '0;
      position_valid   <= 1'b0;
      position_period  <= '0;
      position_user    <= '0;
      fresh_wr         <= '0;
      fresh_rd         <= '0;
      half_gnt_valid_q <= 1'b0;
      half_gnt_half_q  <= 1'b0;
    end else begin
      if (event_go && event_good) silence <= '0;
      else if (silence != SILENCE_LIMIT)       silence <= silence + 1'b1;

      if (half_gnt_valid_q && half_gnt_ready) half_gnt_valid_q <= 1'b0;

      if (wrap_now) begin
        decided_prev <= decided_cur;
        decided_cur  <= decided_next;
        decided_next <= '0;
        lost_prev    <= lost_cur;
        lost_cur     <= '0;
      end

      if (event_go) begin
        // A resync closes the previous period. The frame's own period keeps what was
        // already decided in it, and its users before the frame's user are lost. A
        // resync one period back, only ever the first after a ws reset, keeps the
        // period it leaves for the counter's return, so nothing of it is sent twice.
        if (event_jump) begin
          decided_prev <= '1;
          decided_next <= jump_last ? decided_cur : '0;
          lost_prev    <= '0;
          if (jump_same) begin
            lost_cur <= lost_cur | event_lost[63:32];
          end else if (jump_last) begin
            decided_cur <= decided_prev;
            lost_cur    <= lost_prev | event_lost[63:32];
          end else begin
            decided_cur <= '0;
            lost_cur    <= event_lost[63:32];
          end
        end else if (event_forward) begin
          decided_prev <= decided_cur;
          decided_cur  <= decided_next;
          decided_next <= '0;
          lost_prev    <= lost_cur | event_lost[31:0];
          lost_cur     <= event_lost[63:32];
        end else begin
          lost_prev <= lost_prev | event_lost[31:0];
          lost_cur  <= lost_cur | event_lost[63:32];
        end
        if (event_advance) begin
          position_valid  <= 1'b1;
          position_period <= event_period;
          position_user   <= event_user;
        end
      end

      if (done_go) reserved[done_user_q] <= 1'b0;

      if (grant_go && !coef_down) begin
        reserved[grant_user] <= 1'b1;
        half_gnt_valid_q     <= 1'b1;
        half_gnt_half_q      <= grant_half;
      end

      if (issue_go) begin
        if (issue_fresh_q) fresh_rd <= fresh_rd + 1'b1;
        if (issue_live) queued <= queued & ~issue_select;
      end

      if (decide) begin
        decided_prev <= decided_prev | decide_select;
        if (decide_now) decided_cur <= decided_cur | decide_select;
      end

      if (new_job) begin
        queued       <= queued | decide_select;
        queued_stale <= decide_fresh ? queued_stale & ~decide_select : queued_stale | decide_select;
      end

      if (push_fresh) fresh_wr <= fresh_wr + 1'b1;

      // A reset coefficient side takes back every grant it had not completed.
      if (coef_down) begin
        reserved         <= '0;
        half_gnt_valid_q <= 1'b0;
      end
    end

  assign half_req_ready = grant_go && !coef_down;

  // The stale order reads every waiting job's period at once, which the distributed RAM
  // copy cannot give, so its low bits are kept in flip-flops as well.
  always_ff @(posedge clk)
    for (int u = 0; u < NUM_USERS; u++)
      if (new_job && decide_select[u]) waiting_slot[u] <= decide_period[1:0];

  // Distributed RAM writes land a cycle after the action, which keeps their write enables
  // off the action's paths. The cycle counts as a write for the quiet rule.
  logic                write_period, write_fresh, write_tag;
  logic [USER_W-1:0]   write_user;
  logic [PERIOD_W-1:0] write_value;
  logic [USER_W-1:0]   write_fresh_slot;
  logic [TAG_W-1:0]    write_tag_value;

  always_ff @(posedge clk) begin
    write_period     <= new_job;
    write_fresh      <= push_fresh;
    write_tag        <= accept;
    write_user       <= decide_user;
    write_value      <= decide_period;
    write_fresh_slot <= fresh_wr[USER_W-1:0];
    write_tag_value  <= {done_gen_q, done_beams_q};
  end

  always_ff @(posedge clk) begin
    if (write_period) queued_period[write_user]  <= write_value;
    if (write_fresh)  fresh_fifo[write_fresh_slot] <= write_user;
    if (write_tag)    good_tag[write_user]       <= write_tag_value;
  end

  // last good coefficients
  always_ff @(posedge clk)
    if (por) begin
      good_valid <= '0;
      good_half  <= '0;
      good_bank  <= '0;
      good_set   <= '0;
      good_rank  <= '0;
    end else begin
      for (int u = 0; u < NUM_USERS; u++)
        if (accept_user[u]) begin
          good_valid[u] <= 1'b1;
          good_half[u]  <= done_half_q;
          good_bank[u]  <= done_bank;
          good_set[u]   <= done_set_q;
          good_rank[u]  <= done_rank_q;
        end
    end

  // Coefficient age, in periods that took at least one good frame event, so an outage of
  // any length ages nobody. Each user keeps the count of such periods at its last accepted
  // completion, and expires at the period end that takes the count AGE_LIMIT_PERIODS + 1
  // past it. Expired coefficients name no bank and make no stale job until the next accepted
  // completion, while a job already waiting keeps its bank named until it issues. The host's
  // expiry action sets the flags as aging does. Expiry moves only at a period end or in an
  // action, both writes to the quiet rule, so no candidate is worked out from an old value.
  localparam int AGE_W = $clog2(AGE_LIMIT_PERIODS + 2);

  logic                            heard, period_closed, forward_counted, age_step;
  logic [AGE_W-1:0]                periods_counted, expiry_stamp;
  logic [NUM_USERS-1:0][AGE_W-1:0] good_stamp;

  assign period_closed = wrap_now || (event_go && event_forward);
  assign expiry_stamp  = periods_counted - AGE_W'(AGE_LIMIT_PERIODS);

  always_ff @(posedge clk)
    if (rst)                                      heard <= 1'b0;
    else if (period_closed)                       heard <= event_go && event_good;
    else if (event_go && event_good) heard <= 1'b1;

  // A forward event steps the ages in the cycle after it, which the quiet rule counts as a
  // write already, to keep the action decode off the expiry enables. A wrap steps them at
  // once, because a step in the cycle after the wrap would fall inside the four quiet
  // cycles before the period's first action.
  always_ff @(posedge clk)
    if (por) forward_counted <= 1'b0;
    else     forward_counted <= event_go && event_forward && heard;

  assign age_step = (wrap_now && heard) || forward_counted;

  // The host's expiry reaches the flags a cycle after its take, from the registered take and
  // the delayed mask, so neither the action decode nor the mask sits in front of their enables.
  logic [NUM_USERS-1:0] expire_set;

  assign expire_set = expire_taken ? expire_mask_q : '0;

  always_ff @(posedge clk)
    if (por) begin
      periods_counted <= '0;
      good_stamp      <= '0;
      good_expired    <= '0;
    end else begin
      if (age_step) periods_counted <= periods_counted + 1'b1;
      for (int u = 0; u < NUM_USERS; u++)
        if (accept_user[u]) begin
          good_stamp[u]   <= periods_counted;
          good_expired[u] <= 1'b0;
        end else if ((age_step && good_stamp[u] == expiry_stamp) || expire_set[u]) begin
          good_expired[u] <= 1'b1;
        end
    end

  // -------------------------------------------------------------------------------------
  // jobs
  logic handshake, load;

  assign handshake = job_valid & job_ready;
  assign load      = issue_go && issue_live;

  always_ff @(posedge clk)
    if (rst) begin
      present_valid <= 1'b0;
      job_period    <= '0;
      job_user      <= '0;
      job_half      <= 1'b0;
      job_rank      <= '0;
      job_stale     <= 1'b0;
      job_set       <= '0;
      job_gen       <= '0;
      job_bank      <= 1'b0;
      job_beams     <= '0;
    end else if (handshake) begin
      present_valid <= 1'b0;
    end else if (load) begin
      present_valid <= 1'b1;
      job_period    <= issue_period;
      job_user      <= issue_user_q;
      job_half      <= issue_half;
      job_rank      <= issue_rank;
      job_stale     <= ~issue_fresh_q;
      job_set       <= issue_set;
      job_bank      <= issue_bank;
      {job_gen, job_beams} <= issue_tag;
    end

  always_ff @(posedge clk)
    if (rst)              start_pending <= 1'b0;
    else if (handshake)   start_pending <= 1'b1;
    else if (job_started) start_pending <= 1'b0;

  always_ff @(posedge clk)
    if (rst)                 run_left <= '0;
    else if (job_started)    run_left <= RUN_W'(JOB_CYCLES);
    else if (run_left != '0) run_left <= run_left - 1'b1;

  // in-flight list, pushed at issue and popped at each job's done
  always_ff @(posedge clk)
    if (rst) begin
      inflight_count <= '0;
    end else begin
      logic [2:0] count;
      count = inflight_count;
      if (job_done && count != '0) begin
        for (int i = 0; i < INFLIGHT - 1; i++) begin
          inflight_user[i] <= inflight_user[i+1];
          inflight_half[i] <= inflight_half[i+1];
          inflight_set[i]  <= inflight_set[i+1];
          inflight_bank[i] <= inflight_bank[i+1];
        end
        count = count - 3'd1;
      end
      if (load) begin
        inflight_user[count[1:0]] <= issue_user_q;
        inflight_half[count[1:0]] <= issue_half;
        inflight_set[count[1:0]]  <= issue_set;
        inflight_bank[count[1:0]] <= issue_bank;
        count = count + 3'd1;
      end
      inflight_count <= count;
    end

  // Banks named by stored coefficients, gathered one user a cycle, so a new name shows in
  // bank_ref at most two scans after it was stored. Jobs in flight add theirs at once.
  logic [USER_W-1:0]     scan_user;
  logic                  scan_first, scan_last, scan_valid;
  logic [3:0]            scan_bank;
  logic [2*NUM_SETS-1:0] scan_named, stored_named, scan_next;

  always_ff @(posedge clk) begin
    scan_first <= scan_user == '0;
    scan_last  <= scan_user == USER_W'(NUM_USERS - 1);
    scan_valid <= good_valid[scan_user] & (~good_expired[scan_user] | queued[scan_user]);
    scan_bank  <= {good_set[scan_user], good_bank[scan_user]};
  end

  always_comb begin
    scan_next = scan_first ? '0 : scan_named;
    if (scan_valid) scan_next[scan_bank] = 1'b1;
  end

  always_ff @(posedge clk)
    if (rst) begin
      scan_user    <= '0;
      scan_named   <= '0;
      stored_named <= '1;
    end else begin
      scan_user  <= scan_user + 1'b1;
      scan_named <= scan_next;
      if (scan_last) stored_named <= scan_next;
    end

  always_ff @(posedge clk) begin
    logic [2*NUM_SETS-1:0] named;
    named = stored_named;
    for (int i = 0; i < INFLIGHT; i++)
      if (3'(i) < inflight_count) named[{inflight_set[i], inflight_bank[i]}] = 1'b1;
    bank_ref <= named;
  end

  // counters
  ws_sched_counter fresh_counter (
    .clk, .rst, .clear(counter_clear[0]), .add({1'b0, handshake & ~job_stale}), .count(fresh_jobs)
  );
  ws_sched_counter stale_counter (
    .clk, .rst, .clear(counter_clear[1]), .add({1'b0, handshake & job_stale}), .count(stale_jobs)
  );
  ws_sched_counter dropped_counter (
    .clk, .rst, .clear(counter_clear[2]), .add(decide ? effect.dropped : 2'd0), .count(stale_dropped)
  );
  ws_sched_counter rx_counter (
    .clk, .rst, .clear(counter_clear[3]), .add({1'b0, done_go && !accept}),
    .count(rx_dropped)
  );

endmodule
