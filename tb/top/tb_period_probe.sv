`timescale 1ns / 1ps
// Period-start probe, bound into tb_top beside the return probe
//
// Every completion that reaches the scheduler after its period has ended is printed with
// the counter's phase, which the backstop must not have passed. When the estimate stream
// ends, the stale-job, dropped-job, late-completion and link-loss counts are printed
// before the counter's own free-running periods can add to them.
module tb_period_probe;

  int slot_cycles;

  initial slot_cycles = tb_top.PERIOD_CYCLES / 32;

  always @(posedge tb_top.card.scheduler.scheduler.clk)
    if (tb_top.card.scheduler.scheduler.done_valid && tb_top.card.scheduler.scheduler.done_ready
        && tb_top.card.scheduler.scheduler.done_period != tb_top.card.scheduler.scheduler.period_q)
      $display("completion of period %0d user %0d at %0.3f us, phase %0d of period %0d",
               tb_top.card.scheduler.scheduler.done_period, tb_top.card.scheduler.scheduler.done_user,
               $realtime / 1000.0,
               tb_top.card.scheduler.scheduler.slot * slot_cycles + tb_top.card.scheduler.scheduler.sub,
               tb_top.card.scheduler.scheduler.period_q);

  initial begin
    wait (tb_top.stream_end > 0.0);
    $display("period probe: stream end at %0.3f us, STALE_JOBS %0d, STALE_DROPPED %0d, RX_DROPPED %0d, LINK_LOSS %0d",
             tb_top.stream_end / 1000.0, tb_top.card.stale_jobs, tb_top.card.stale_dropped,
             tb_top.card.ws_rx_dropped, tb_top.card.link_loss_count);
  end

endmodule

bind tb_top tb_period_probe period_probe ();
