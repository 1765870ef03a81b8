// First frame events after power-on and after a ws reset, at the counter's period and the one before

// Users 0 to 3 of period P - back, with P the counter's period when the events are made.
// After power-on the first good event is a resync into that period, and nothing of it or of
// the period before is done yet, so every user is served and the period is reported. After a
// ws reset P and P - 1 count as done, so the same events are dropped and neither period is
// reported.
task automatic first_event_case(input bit after_power_on, input int back);
  int    target, rx_before, reports_before, served, jobs, dropped, entered, reset_cycle;
  bit    reported;
  string scenario, cause, span, report_cycles;

  cause = "power-on";
  if (!after_power_on) cause = "a ws reset";
  span = "P";
  if (back != 0) span = "P - 1";
  scenario = $sformatf("first events after %s at %s", cause, span);

  // Earlier cases leave no event or completion behind, since one would resync the counter.
  while (ev_head != ev_tail || cq_head != cq_tail || evt_valid || done_valid) @(posedge clk);
  repeat (100) @(posedge clk);
  reset_cycle = cyc;
  if (after_power_on) begin
    // The link comes up some time after power-on, as it trains, and the bank is
    // committed before the first frame.
    link_up = 0;
    power_on();
    repeat (2000) @(posedge clk);
    link_up = 1;
    upload(4, 1, 30, 6, {scenario, ": upload"});
  end else begin
    link_up = 1;
    ws_reset(10);
  end
  log_count = 0;

  // clear of the period's last cycles
  if (int'(dut.scheduler.slot) * SLOT + int'(dut.scheduler.sub) > PERIOD - 3000)
    wait_dut_period(target);
  target         = int'(16'(period - 16'(back)));
  rx_before      = rx_dropped;
  reports_before = report_count;
  for (int u = 0; u < 4; u++) begin
    add_event(cyc + 100 + u * SPACING, 0, u, target);
    add_completion(cyc + 100 + u * SPACING + COEF_DELAY, u, target, 4, 30);
  end
  wait_until(cyc + 100 + FE + 40);
  entered = period;

  // the period's report comes at the backstop of the period after it
  repeat (2 * PERIOD + 2 * DEADLINE + 4 * JOB) @(posedge clk);
  served = 0;
  jobs   = 0;
  for (int u = 0; u < 4; u++) begin
    if (jobs_of(target, u, 0) == 1 && jobs_of(target, u, -1) == 1) served++;
    jobs += jobs_of(target, u, -1);
  end
  dropped  = rx_dropped - rx_before;
  reported = 0;
  report_cycles = "";
  for (int i = reports_before; i < report_count; i++)
    if (reports_period[i % 256] == 16'(target)) begin
      reported = 1;
      report_cycles = {report_cycles, $sformatf(" %0d", reports_cycle[i % 256] - reset_cycle)};
    end
  $display("  %s: period %0d, counter at %0d after the first event, %0d users served, %0d dropped, reported%s",
           scenario, target, entered, served, dropped,
           reported ? {report_cycles, " cycles after the reset"} : " never");
  if (after_power_on) begin
    check(entered == target, $sformatf("%s: the counter enters period %0d, reads %0d", scenario, target, entered));
    check(served == 4 && dropped == 0,
          $sformatf("%s: users 0 to 3 of period %0d fresh once, none dropped (%0d served, RX_DROPPED up by %0d)",
                    scenario, target, served, dropped));
    check(reported, $sformatf("%s: period %0d reported", scenario, target));
  end else begin
    check(jobs == 0 && dropped == 4,
          $sformatf("%s: period %0d counts as done, its 4 completions dropped (%0d jobs, RX_DROPPED up by %0d)",
                    scenario, target, jobs, dropped));
    check(!reported, $sformatf("%s: period %0d not reported", scenario, target));
  end
  check_monitors(scenario);
endtask
