// Counterexamples of the upload protocol models as testbench cases
//
// Every case starts from power-on with the link down, so each (period, user) stays open until
// its outage deadline, and drives the coefficient side by hand. Two hosts share one requester
// address here, because bank control keeps no state per host.

// job_done pulses and the rise of the open-bank status, by ws cycle
int upload_done_at [8192];
int upload_done_count = 0;
int open_rise_cycle = -1;
logic bank_open_last = 1'b0;

always @(posedge clk) begin
  if (job_done && upload_done_count < 8192) begin
    upload_done_at[upload_done_count] = cyc;
    upload_done_count++;
  end
  if (bank_open && !bank_open_last) open_rise_cycle = cyc;
  bank_open_last = bank_open;
end

// A stale job may be offered only while the lanes are idle or hold one job with at most 32
// cycles left. The lanes' cycles left are recorded at every offer of a stale job.
localparam int STALE_LEAD = 32;

int   stale_offer_left = -1;
int   stale_offers = 0;
int   early_stale_offers = 0;
logic job_valid_last = 1'b0;

always @(posedge clk) begin
  if (!rst && job_valid && job_stale && !job_valid_last) begin
    stale_offer_left = dp_active ? dp_left : 0;
    stale_offers++;
    if (stale_offer_left > STALE_LEAD) early_stale_offers++;
  end
  job_valid_last = job_valid;
end

function automatic int done_after(input int at);
  for (int i = 0; i < upload_done_count; i++)
    if (upload_done_at[i] > at) return upload_done_at[i];
  return -1;
endfunction

task automatic fresh_start(input string name);
  check(ev_head == ev_tail && cq_head == cq_tail, {name, ": no frame event or completion left over"});
  manual  = 1;
  dp_hold = 0;
  link_up = 0;
  power_on();
  log_count = 0;
endtask

// one completion through the half grant, with the half it was written to
task automatic give(input int user, input int p, input int gen, output logic half);
  int grants;
  bit granted;
  grants = manual_grants;
  manual_request(user);
  manual_wait_grant(grants, 1000, granted);
  check(granted, $sformatf("user %0d granted a half for period %0d", user, p));
  half = manual_grant_half;
  manual_done(user, p, 0, gen, half);
endtask

task automatic give_users(input int first, input int last, input int p, input int gen);
  logic half;
  for (int u = first; u <= last; u++) give(u, p, gen, half);
endtask

// lanes idle and no job waiting
task automatic drain();
  repeat (2 * JOB + 50) @(posedge clk);
  while (job_valid || flight_count != 0) @(posedge clk);
endtask

function automatic bit jobs_read(input int p, input int first, input int last, input int stale,
                                 input int bank, input int gen);
  int index;
  for (int u = first; u <= last; u++) begin
    index = job_index(p, u);
    if (jobs_of(p, u, -1) != 1 || index < 0 || log_stale[index] != 1'(stale)
        || log_set[index] != 0 || log_bank[index] != 1'(bank) || log_gen[index] != 8'(gen))
      return 0;
  end
  return 1;
endfunction

// An open and the cycles from its request to the bank showing open, -1 if it never did
task automatic timed_open(input int bank, input int gen, output int status, output int effect);
  int start;
  start = cyc;
  request(1, 0, bank, gen, 0, no_data, 0, status);
  effect = open_rise_cycle > start ? open_rise_cycle - start : -1;
endtask

task automatic finish_case(input string name);
  repeat (20) @(posedge clk);
  check(upload_refused == 32'(refused_expected),
        $sformatf("%s: UPLOAD_REFUSED %0d, expected %0d", name, upload_refused, refused_expected));
  check_monitors(name);
endtask

// The open bank is committed again as it stands, since an open keeps the contents.
task automatic recommit(input int bank, input int gen, input string what);
  simple(3, 0, bank, gen, memory_crc(0, bank), OK, what);
endtask

task automatic upload_model_cases();
  int   status, p, index, open_latency;
  int   rx_before, dropped_before, refused_before;
  bit   ok, granted;
  logic half, first_half;

  // ---------------------------------------------------------------------------------------
  // upload_busy_while_referenced: an open of the bank that every user's coefficients name is
  // refused until they have moved to the other bank.
  fresh_start("busy while referenced");
  upload(0, 0, 1, 11, "busy while referenced: bank A gen 1");
  upload(0, 1, 2, 12, "busy while referenced: bank B gen 2");
  wait_dut_period(p);
  give_users(0, 3, p, 2);
  wait_dut_period(p);
  give_users(0, 3, p, 2);
  refused_before = upload_refused;
  simple(1, 0, 1, 3, 0, BUSY, "busy while referenced: open of bank B, which users 0 to 3 name");
  repeat (20) @(posedge clk);
  check(upload_refused == refused_before + 1,
        $sformatf("busy while referenced: UPLOAD_REFUSED +%0d", upload_refused - refused_before));
  drain();
  check(jobs_read(p - 1, 0, 3, 0, 1, 2) && jobs_read(p, 0, 3, 0, 1, 2),
        "busy while referenced: fresh jobs of both periods read bank B gen 2");
  wait_dut_period(p);
  give_users(0, 3, p, 1);
  drain();
  check(jobs_read(p, 0, 3, 0, 0, 1), "busy while referenced: users moved to bank A gen 1");
  simple(1, 0, 1, 3, 0, OK, "busy while referenced: open of bank B once nothing names it");
  finish_case("busy while referenced");

  // ---------------------------------------------------------------------------------------
  // upload_late_old_open: an open of generation 2, held back in the network, arrives after
  // generation 3 was opened, written and committed in the same bank.
  fresh_start("late old open");
  upload(0, 0, 1, 21, "late old open: bank A gen 1");
  upload(0, 1, 3, 22, "late old open: bank B gen 3 from the second host");
  simple(1, 0, 1, 2, 0, BAD_GEN, "late old open: the held-back open of gen 2");
  check(memory_crc(0, 1) == seed_crc(22) && !bank_open,
        "late old open: bank B still holds the committed gen 3");
  simple(3, 0, 1, 3, seed_crc(22), OK, "late old open: repeated commit of gen 3");
  wait_dut_period(p);
  give_users(0, 1, p, 3);
  drain();
  check(jobs_read(p, 0, 1, 0, 1, 3), "late old open: fresh jobs read bank B gen 3");
  finish_case("late old open");

  // ---------------------------------------------------------------------------------------
  // upload_write_after_commit: two hosts open bank B for generation 2, the first writes and
  // commits, and the second host's write and commit come after.
  fresh_start("write after commit");
  upload(0, 0, 1, 31, "write after commit: bank A gen 1");
  simple(1, 0, 1, 2, 0, OK, "write after commit: first host opens bank B gen 2");
  simple(1, 0, 1, 2, 0, OK, "write after commit: second host's open of gen 2 is a repeat");
  for (int b = 0; b < 32; b++) begin
    for (int e = 0; e < 64; e++) beam_data[e] = bank_word(32, b, e);
    request(2, 0, 1, 2, b, beam_data, 0, status);
    if (status != OK) check(0, $sformatf("write after commit: write of beam %0d", b));
  end
  simple(3, 0, 1, 2, seed_crc(32), OK, "write after commit: first host commits");
  for (int e = 0; e < 64; e++) beam_data[e] = bank_word(33, 0, e);
  request(2, 0, 1, 2, 0, beam_data, 0, status);
  check(status == NOT_OPEN, $sformatf("write after commit: second host's write is NOT_OPEN, %0d",
                                      status));
  check(memory_crc(0, 1) == seed_crc(32), "write after commit: committed bank unchanged");
  simple(3, 0, 1, 2, seed_crc(33), BAD_CRC,
         "write after commit: second host's commit with its own CRC");
  wait_dut_period(p);
  give_users(0, 1, p, 2);
  drain();
  check(jobs_read(p, 0, 1, 0, 1, 2) && memory_crc(0, 1) == seed_crc(32),
        "write after commit: jobs read bank B with the first host's beams");
  finish_case("write after commit");

  // ---------------------------------------------------------------------------------------
  // upload_across_other_resets: rx and coef resets while a write is in the crossing leave the
  // upload open, since only ws and Ethernet resets abort it.
  fresh_start("upload across rx and coef resets");
  simple(1, 0, 1, 2, 0, OK, "other resets: open bank B gen 2");
  for (int b = 0; b < 32; b++) begin
    for (int e = 0; e < 64; e++) beam_data[e] = bank_word(101, b, e);
    if (b == 16)
      fork
        request(2, 0, 1, 2, b, beam_data, 0, status);
        begin
          repeat (30) @(posedge clk);
          rx_rst   = 1;
          coef_rst = 1;
          repeat (20) @(posedge clk);
          rx_rst   = 0;
          coef_rst = 0;
        end
      join
    else
      request(2, 0, 1, 2, b, beam_data, 0, status);
    check(status == OK, $sformatf("other resets: write of beam %0d, status %0d", b, status));
  end
  simple(3, 0, 1, 2, seed_crc(101), OK, "other resets: commit of the whole bank");
  check(memory_crc(0, 1) == seed_crc(101), "other resets: bank B holds every beam written");
  finish_case("upload across rx and coef resets");

  // ---------------------------------------------------------------------------------------
  // sched_completion_names_open_bank: a completion naming the generation of an open bank is
  // dropped and its user goes stale; after the commit the same generation is accepted.
  fresh_start("completion names an open bank");
  upload(0, 0, 1, 41, "completion names an open bank: bank A gen 1");
  upload(0, 1, 2, 42, "completion names an open bank: bank B gen 2");
  wait_dut_period(p);
  give_users(0, 1, p, 2);
  drain();
  simple(1, 0, 0, 3, 0, OK, "completion names an open bank: open of bank A gen 3");
  wait_dut_period(p);
  rx_before = rx_dropped;
  give(1, p, 3, half);
  drain();
  index = job_index(p, 1);
  check(rx_dropped == rx_before + 1, "completion names an open bank: completion dropped");
  check(jobs_of(p, 1, -1) == 1 && index >= 0 && log_stale[index] && log_bank[index] == 1
        && log_gen[index] == 2, "completion names an open bank: user 1 stale on bank B gen 2");
  ok = 1;
  for (int i = 0; i < log_count; i++) if (log_bank[i] == 0) ok = 0;
  check(ok, "completion names an open bank: no job reads bank A");
  for (int b = 0; b < 32; b++) begin
    for (int e = 0; e < 64; e++) beam_data[e] = bank_word(43, b, e);
    request(2, 0, 0, 3, b, beam_data, 0, status);
  end
  simple(3, 0, 0, 3, seed_crc(43), OK, "completion names an open bank: commit of bank A gen 3");
  wait_dut_period(p);
  give(1, p, 3, half);
  drain();
  check(jobs_read(p, 1, 1, 0, 0, 3), "completion names an open bank: gen 3 accepted after the commit");
  finish_case("completion names an open bank");

  // ---------------------------------------------------------------------------------------
  // sched_open_during_lane_tail: user 0's stale job runs on one bank while its new completion
  // moves its coefficients to the other, and the open of the first bank is swept across the
  // stale job's job_done. The open must be refused while that job reads the bank and taken
  // after. The references reach the open's check through a few registers, so an open decided
  // up to ten cycles after job_done may still be refused. The two banks swap roles every
  // round.
  begin : lane_tail
    int bank_gen [2];
    int next_gen, stale_bank, take_cycle, done_cycle, busy_seen, ok_seen, last_ok_offset;
    int offsets [14] = '{-40, -12, -8, -4, -2, 0, 2, 4, 5, 6, 7, 8, 12, 40};
    bit order_ok;

    fresh_start("open during the lane tail");
    upload(0, 0, 1, 51, "open during the lane tail: bank A gen 1");
    upload(0, 1, 2, 52, "open during the lane tail: bank B gen 2");
    bank_gen = '{1, 2};
    next_gen = 3;

    // The latency from the request to the bank showing open, measured on an unreferenced
    // bank, places the open's decision against job_done.
    timed_open(0, next_gen, status, open_latency);
    check(status == OK && open_latency > 0,
          $sformatf("open during the lane tail: open latency %0d cycles", open_latency));
    recommit(0, next_gen, "open during the lane tail: bank A committed again");
    bank_gen[0] = next_gen;
    next_gen++;

    wait_dut_period(p);
    give(0, p, bank_gen[0], half);
    stale_bank = 0;
    busy_seen = 0;
    ok_seen = 0;
    last_ok_offset = 1000;
    order_ok = 1;
    foreach (offsets[k]) begin
      wait_dut_period(p);
      wait_until(dut_period_start + SLOT + DEADLINE - 100);
      dp_hold = 1;
      wait_dut_period(p);
      repeat (10) @(posedge clk);
      index = log_count;
      dp_hold = 0;
      while (log_count == index) @(posedge clk);
      take_cycle = log_cycle[index];
      check(log_stale[index] && log_user[index] == 0 && log_period[index] == 16'(p - 1)
            && log_bank[index] == 1'(stale_bank),
            $sformatf("lane tail %0d: user 0's stale job runs on bank %0d", offsets[k], stale_bank));
      give(0, p, bank_gen[1 - stale_bank], half);
      wait_until(take_cycle + JOB + 6 + offsets[k] - open_latency);
      open_rise_cycle = -1;
      request(1, 0, stale_bank, next_gen, 0, no_data, 0, status);
      done_cycle = done_after(take_cycle);
      $display("  lane tail: open %0d cycles off job_done, status %0d, applied %0d cycles after it",
               offsets[k], status, open_rise_cycle < 0 ? 0 : open_rise_cycle - done_cycle);
      if (status == OK) begin
        ok_seen++;
        check(done_cycle > 0 && open_rise_cycle > done_cycle,
              $sformatf("lane tail %0d: open applied only after the stale job's job_done", offsets[k]));
        check(offsets[k] >= -4, $sformatf("lane tail %0d: open taken while the lanes read its bank",
                                          offsets[k]));
        if (offsets[k] < last_ok_offset) last_ok_offset = offsets[k];
        for (int e = 0; e < 64; e++) beam_data[e] = table_memory[e % 16][{3'd0, 1'(stale_bank), 5'd0, 2'(e / 16)}];
        request(2, 0, stale_bank, next_gen, 0, beam_data, 0, status);
        check(status == OK, $sformatf("lane tail %0d: write into the opened bank", offsets[k]));
        recommit(stale_bank, next_gen, $sformatf("lane tail %0d: commit", offsets[k]));
        bank_gen[stale_bank] = next_gen;
        next_gen++;
      end else begin
        busy_seen++;
        check(status == BUSY && offsets[k] <= 10,
              $sformatf("lane tail %0d: status %0d after job_done", offsets[k], status));
        if (offsets[k] > last_ok_offset) order_ok = 0;
      end
      stale_bank = 1 - stale_bank;
    end
    $display("  open during the lane tail: %0d refused, %0d opened", busy_seen, ok_seen);
    check(busy_seen > 0 && ok_seen > 0 && order_ok,
          "open during the lane tail: refused before job_done and opened after");
    finish_case("open during the lane tail");
  end

  // ---------------------------------------------------------------------------------------
  // sched_open_with_completion_same_cycle: the completion of a user naming bank A reaches the
  // scheduler around the cycle in which bank control takes the open of bank A. Either the
  // completion goes first and the open is refused, or the open goes first and the completion
  // is dropped with its user stale on its old bank. Offsets count from the open's take.
  begin : same_cycle
    int take_latency, gen_a, next_gen, user, start, busy_seen, ok_seen, first_ok;
    int offsets [14] = '{-16, -8, -6, -4, -3, -2, -1, 0, 1, 2, 3, 4, 6, 12};
    bit order_ok;

    fresh_start("open with a completion in the same cycle");
    upload(0, 0, 1, 61, "same cycle: bank A gen 1");
    upload(0, 1, 2, 62, "same cycle: bank B gen 2");
    gen_a = 1;
    next_gen = 3;
    wait_dut_period(p);
    give_users(1, 14, p, 2);
    drain();

    // latency from the request to bank control taking it
    start = cyc;
    fork
      request(1, 0, 0, next_gen, 0, no_data, 0, status);
      begin
        while (!(dut.bank_control.take && dut.bank_control.up_op == 2'd1)) @(posedge clk);
        take_latency = cyc - start;
      end
    join
    check(status == OK, "same cycle: open of bank A for the latency");
    recommit(0, next_gen, "same cycle: bank A committed again");
    gen_a = next_gen;
    next_gen++;

    busy_seen = 0;
    ok_seen = 0;
    first_ok = 1000;
    order_ok = 1;
    foreach (offsets[k]) begin
      user = 1 + k;
      wait_dut_period(p);
      repeat (20) @(posedge clk);
      index = manual_grants;
      manual_request(user);
      manual_wait_grant(index, 1000, granted);
      half = manual_grant_half;
      rx_before = rx_dropped;
      start = cyc + 20;
      fork
        begin
          wait_until(start);
          request(1, 0, 0, next_gen, 0, no_data, 0, status);
        end
        begin
          wait_until(start + take_latency + offsets[k]);
          manual_done(user, p, 0, gen_a, half);
        end
      join
      drain();
      index = job_index(p, user);
      if (status == OK) begin
        ok_seen++;
        if (offsets[k] < first_ok) first_ok = offsets[k];
        check(rx_dropped == rx_before + 1 && jobs_of(p, user, -1) == 1 && index >= 0
              && log_stale[index] && log_bank[index] == 1,
              $sformatf("same cycle %0d: open first, completion dropped, user %0d stale on bank B",
                        offsets[k], user));
        recommit(0, next_gen, $sformatf("same cycle %0d: commit", offsets[k]));
        gen_a = next_gen;
        next_gen++;
      end else begin
        busy_seen++;
        if (offsets[k] > first_ok) order_ok = 0;
        check(status == BUSY && rx_dropped == rx_before && index >= 0 && !log_stale[index]
              && log_bank[index] == 0 && log_gen[index] == 8'(gen_a),
              $sformatf("same cycle %0d: completion first, open refused, user %0d fresh on bank A",
                        offsets[k], user));
        wait_dut_period(p);
        give(user, p, 2, half);
        drain();
      end
    end
    $display("  open with a completion around its take: %0d refused, %0d opened, first open at %0d",
             busy_seen, ok_seen, first_ok);
    check(busy_seen > 0 && ok_seen > 0 && order_ok,
          "same cycle: completions before the take refuse the open, later ones are dropped");
    finish_case("open with a completion in the same cycle");
  end

  // ---------------------------------------------------------------------------------------
  // sched_grant_spares_last_good: a half request of a user without a job is granted the half
  // that does not hold its last good coefficients, and a stale job meanwhile reads those.
  fresh_start("grant spares the last good half");
  upload(0, 0, 1, 71, "grant spares: bank A gen 1");
  wait_dut_period(p);
  give(0, p, 1, first_half);
  check(first_half == 0, "grant spares: a user without coefficients is granted half 0");
  drain();
  wait_dut_period(p);
  index = manual_grants;
  manual_request(0);
  manual_wait_grant(index, 1000, granted);
  check(granted && manual_grant_half == 1, "grant spares: the next grant is half 1");
  repeat (SLOT + DEADLINE) @(posedge clk);
  drain();
  index = job_index(p, 0);
  check(jobs_of(p, 0, -1) == 1 && index >= 0 && log_stale[index] && log_half[index] == 0,
        "grant spares: the stale job while half 1 is written reads half 0");
  wait_dut_period(p);
  manual_done(0, p, 0, 1, 1'b1);
  drain();
  index = job_index(p, 0);
  check(index >= 0 && !log_stale[index] && log_half[index] == 1,
        "grant spares: the completion of half 1 runs on half 1");
  wait_dut_period(p);
  give(0, p, 1, half);
  check(half == 0, "grant spares: after it the grant is half 0 again");
  finish_case("grant spares the last good half");

  // ---------------------------------------------------------------------------------------
  // sched_request_overtakes_completion: a user's next half request waits for the completion
  // of its previous grant, which would otherwise be granted again.
  fresh_start("request overtakes completion");
  upload(0, 0, 1, 81, "request overtakes: bank A gen 1");
  wait_dut_period(p);
  give(0, p, 1, half);
  drain();
  wait_dut_period(p);
  index = manual_grants;
  manual_request(0);
  manual_wait_grant(index, 1000, granted);
  first_half = manual_grant_half;
  check(granted && first_half == 1, "request overtakes: period's grant is half 1");
  index = manual_grants;
  manual_request(0);
  manual_wait_grant(index, 300, granted);
  check(!granted, "request overtakes: no grant while the previous completion is held back");
  manual_done(0, p, 0, 1, first_half);
  manual_wait_grant(index, 1000, granted);
  check(granted && manual_grant_cycle > manual_done_cycle && manual_grant_half == 0,
        "request overtakes: released completion taken, then half 0 granted");
  drain();
  index = job_index(p, 0);
  check(index >= 0 && !log_stale[index] && log_half[index] == 1,
        "request overtakes: the held completion ran fresh on half 1");
  wait_dut_period(p);
  manual_done(0, p, 0, 1, 1'b0);
  drain();
  index = job_index(p, 0);
  check(index >= 0 && !log_stale[index] && log_half[index] == 0,
        "request overtakes: the next completion runs on half 0");
  finish_case("request overtakes completion");

  // ---------------------------------------------------------------------------------------
  // sched_start_with_completion_same_cycle: user 0's stale job waits behind a fresh job of
  // user 1 that the lanes hold over the period boundary, and user 0's next completion is
  // swept across the cycle in which the stale job is offered, when user 1's job has
  // STALE_LEAD cycles left in the lanes. The fresh job is never lost, and the stale one
  // either runs first or is replaced and counted in STALE_DROPPED.
  begin : start_same_cycle
    int offsets [13] = '{-40, -24, -16, -12, -8, -6, -4, -2, 0, 2, 4, 8, 16};
    int ran_seen, dropped_seen, fresh_index, stale_index, release_at, offered_left;
    logic other_half;

    fresh_start("start with a completion in the same cycle");
    upload(0, 0, 1, 91, "start with completion: bank A gen 1");
    wait_dut_period(p);
    give(0, p, 1, half);
    ran_seen = 0;
    dropped_seen = 0;
    foreach (offsets[k]) begin
      wait_dut_period(p);
      repeat (20) @(posedge clk);
      index = manual_grants;
      manual_request(1);
      manual_wait_grant(index, 1000, granted);
      other_half = manual_grant_half;
      wait_until(dut_period_start + SLOT + DEADLINE - 100);
      dp_hold = 1;
      manual_done(1, p, 0, 1, other_half);
      wait_dut_period(p);
      repeat (20) @(posedge clk);
      index = manual_grants;
      manual_request(0);
      manual_wait_grant(index, 1000, granted);
      half = manual_grant_half;
      dropped_before = stale_dropped;
      release_at = cyc + 60;
      stale_offer_left = -1;
      fork
        begin
          wait_until(release_at);
          dp_hold = 0;
        end
        begin
          wait_until(release_at + JOB - STALE_LEAD + offsets[k]);
          manual_done(0, p, 0, 1, half);
        end
      join
      drain();
      repeat (20) @(posedge clk);
      fresh_index = job_index(p, 0);
      stale_index = job_index(p - 1, 0);
      check(jobs_of(p, 0, 0) == 1 && fresh_index >= 0 && jobs_of(p - 1, 1, 0) == 1,
            $sformatf("start with completion %0d: user 1's job and user 0's fresh job run",
                      offsets[k]));
      if (stale_index >= 0) begin
        ran_seen++;
        check(log_stale[stale_index] && stale_index < fresh_index && stale_dropped == dropped_before,
              $sformatf("start with completion %0d: stale job ran before the fresh one, not counted",
                        offsets[k]));
      end else begin
        dropped_seen++;
        check(stale_dropped == dropped_before + 1,
              $sformatf("start with completion %0d: stale job replaced and counted in STALE_DROPPED",
                        offsets[k]));
      end
      $display("  start with completion %0d: stale job %0s, completion taken %0d cycles after the release, stale job offered with %0d lane cycles left",
               offsets[k], stale_index >= 0 ? "ran first" : "replaced", manual_done_cycle - release_at,
               stale_offer_left);
    end
    $display("  start with a completion: stale job ran %0d times, replaced %0d times", ran_seen,
             dropped_seen);
    check(ran_seen > 0 && dropped_seen > 0, "start with completion: both orders seen");
    finish_case("start with a completion in the same cycle");
  end

  check(early_stale_offers == 0,
        $sformatf("%0d of %0d stale jobs offered with more than %0d lane cycles left",
                  early_stale_offers, stale_offers, STALE_LEAD));
endtask
