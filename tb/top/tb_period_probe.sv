`timescale 1ns / 1ps
// Period-start probe, bound into tb_top beside the return probe
//
// Every completion that reaches the scheduler after its period has ended is printed with
// the counter's phase, which the backstop must not have passed, and so is every stale
// decision or dropped stale job of the case's periods. The counters are printed one cycle
// before the first outage deadline of the period after the case, the last moment at which
// every count still belongs to the case.
module tb_period_probe;

  int slot_cycles;
  int stale_decisions = 0;
  int dropped         = 0;

  initial slot_cycles = tb_top.PERIOD_CYCLES / 32;

  function automatic bit in_case(input logic [15:0] period);
    return 16'(period - 16'(tb_top.first_period)) < tb_top.num_periods;
  endfunction

  function automatic int phase();
    return tb_top.card.scheduler.scheduler.slot * slot_cycles + tb_top.card.scheduler.scheduler.sub;
  endfunction

  always @(posedge tb_top.card.scheduler.scheduler.clk) begin
    if (tb_top.card.scheduler.scheduler.done_valid && tb_top.card.scheduler.scheduler.done_ready
        && tb_top.card.scheduler.scheduler.done_period != tb_top.card.scheduler.scheduler.period_q)
      $display("completion of period %0d user %0d at %0.3f us, phase %0d of period %0d",
               tb_top.card.scheduler.scheduler.done_period, tb_top.card.scheduler.scheduler.done_user,
               $realtime / 1000.0, phase(), tb_top.card.scheduler.scheduler.period_q);

    if (tb_top.card.scheduler.scheduler.decide && in_case(tb_top.card.scheduler.scheduler.decide_period)) begin
      if (!tb_top.card.scheduler.scheduler.decide_fresh) begin
        stale_decisions++;
        $display("stale decision of period %0d user %0d at %0.3f us, phase %0d of period %0d",
                 tb_top.card.scheduler.scheduler.decide_period, tb_top.card.scheduler.scheduler.decide_user,
                 $realtime / 1000.0, phase(), tb_top.card.scheduler.scheduler.period_q);
      end
      dropped += tb_top.card.scheduler.scheduler.effect.dropped;
    end
  end

  // A stale job decided at the backstop starts within a job time, well before this phase.
  initial begin
    wait (tb_top.est_link.streaming);
    do
      @(posedge tb_top.card.scheduler.scheduler.clk);
    while (tb_top.card.scheduler.scheduler.period_q != 16'(tb_top.first_period + tb_top.num_periods)
           || phase() < slot_cycles + tb_top.PERIOD_CYCLES / 20 - 1);
    $display("period probe: periods %0d to %0d, %0d stale decisions, %0d dropped, at phase %0d of period %0d STALE_JOBS %0d, STALE_DROPPED %0d, RX_DROPPED %0d, LINK_LOSS %0d",
             tb_top.first_period, tb_top.first_period + tb_top.num_periods - 1, stale_decisions, dropped,
             phase(), tb_top.card.scheduler.scheduler.period_q, tb_top.card.stale_jobs,
             tb_top.card.stale_dropped, tb_top.card.ws_rx_dropped, tb_top.card.link_loss_count);
  end

endmodule

bind tb_top tb_period_probe period_probe ();
