Design review
=============

The plan was reviewed before design work, by working concrete cases through
it and recomputing its budgets. Rows R1 to R10 come from the architecture
review, rows S1 to S5 from a second review of the fixed plan, and rows M1 to
M9 from the Murphi models of the beam-set upload (``model/murphi``, run by
``make model``). The fixes are in the specification and the interface.

The last column names the tests and runs that check each case: unit
testbenches by their target and scenario, top-level cases of ``tb/top`` by
name (``make sim-directed``, or the target given), model tests of
``model/tests`` and runs of ``make model``. A test is named only where it
checks the case itself. ``planned:`` names a test that is not written yet,
with the reason. Whether a named test passes is in its own run record.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At the nominal cadence user 31's coefficients complete near 500.6 µs,
       after user 0's header has closed the period at 500.0 µs. User 31 got
       a stale precoder and then a fresh one, or was stale every period.
     - serious
     - Jobs carry their frame's period. Each (period, user) is decided once,
       with a backstop 25 µs into the next period.
     - ``make unit-ws_sched`` scenario R1 (four periods at the nominal cadence,
       the last user's completion after the next header);
       ``make sim-periods`` (``three_periods``, one frame per (period, user,
       layer), none stale); ``make sim-period-wrap`` (``period_wrap``, user
       31's completion taken for period 65535 after the counter has wrapped
       to 0); ``model/tests/test_scenario.py``
       test_nominal_cadence_gives_one_fresh_frame_each (model only)
   * - R2
     - The link is down for one period and back for the next, at 26
       subbands. 32 stale and 32 fresh jobs need 888 µs in a 500 µs period,
       and stale frames trail fresh ones for about 4 ms. Sixteen bad CRCs in
       one period do the same.
     - serious
     - One waiting job per user, fresh jobs first, a fresh job replaces a
       waiting stale one, and a stale job still waiting when its user's next
       period is decided is dropped.
     - ``make unit-ws_sched`` scenario R2; ``link_outage`` (a period without the
       estimate clock, period order per user); ``ws_pipeline.m`` order
       assertion; ``make sim-burst-24`` and ``make sim-burst-26`` (frames at
       the contract's fastest spacing across three periods, a stale job
       ahead of a burst, latency against 100 µs)
   * - R3
     - Four complex MACs per lane per cycle need 256 multipliers against
       156 on the device, and contradict the 1,536-cycle job.
     - serious
     - One complex MAC per lane per cycle, element by element.
     - ``make unit-ws_dp`` (jobs back to back without a bubble, job length
       ``NSB * 64``); run record *Whole design with the scheduler and the
       coefficient path* (64 multipliers, with the coefficient path not yet
       fed and removed by synthesis)
   * - R4
     - A 32-frame burst at 26 subbands is 355.6 µs back to back. Training on
       idle time after a return at its start ends near 511 µs, or after 1 ms
       with a full retrain.
     - serious
     - Four idle words between frames (assumed of the receiver card), lane
       delays kept from the first link-up, alignment on the idle words,
       retraining that resumes across gaps.
     - ``make unit-rx`` (the clock back in the middle of a burst with
       four-word gaps, and retraining after an alignment that keeps
       failing); ``clock_drops``, ``link_outage`` and ``link_dead`` (first
       fresh precoder within 1 ms of the return). planned: a full retrain
       during a burst at the pins, because no case combines a failed
       alignment with a burst
   * - R5
     - At 12.5 MHz SCK, MISO changes 85 to 107 ns after the rising edge that
       the host follows with a sample at 80 ns, so reads return the previous
       bit.
     - serious
     - MISO launched on the detected sampling edge, a turnaround byte before
       read data, SCK at most 10 MHz.
     - ``make unit-reg`` (10 MHz host, MISO within 40 to 67 ns of the SCK
       edge); every ``tb/top`` case (SPI host at 10 MHz sampling where a
       host does); specification, I/O budgets, SPI
   * - R6
     - The estimate clock stops at word 900 of a frame and its buffer slot
       stays marked as written. Six such drops starve the buffer. An
       Ethernet receive reset mid-upload leaves the FIFO read side at 37
       while the write side restarts at 0.
     - serious
     - A reset on either side clears both ends of a crossing, which reopens
       only when both are out of reset. The coef side owns and reclaims the
       buffer slots.
     - ``make unit-rx`` (seven clock stops mid-frame, then all six slots in
       use); ``clock_drops``; ``make unit-ws_sched`` scenario R9 and
       ``upload_resets`` (an Ethernet reset mid-upload, then a clean upload);
       ``ci_short`` first_cycle_eth (a request in the first cycle after an
       eth reset) and ``make unit-reg`` (reads swept across the reg reset
       release). planned: a transfer in the first cycle after the ws, rx,
       coef and tx resets, because the testbench times these from the
       ``CONTROL`` write and not from the reset net (``ci_short``
       first_cycle_ws and its rx and coef resets come close)
   * - R7
     - Set 3 holds generation 6 in bank A and user 7 has been stale for three
       periods. After generation 7 is committed to bank B, user 7's stale
       jobs apply generation-6 coefficients to generation-7 beams.
     - serious
     - The header names set and generation, and the bank is stored with the
       coefficients.
     - ``make unit-ws_sched`` scenario R7; ``bank_busy`` (a commit during
       traffic with user 3 stale, precoders against the model); ``make
       model``, both models
   * - R8
     - tx, ws and reg come from one PLL. Its loss of lock stops the monitors,
       the 10 µs timer and the edge-clock restart, and resets or unclocks
       retained state.
     - serious
     - The weight link has its own PLL. Monitors and the sequencer run on
       the 25 MHz reference.
     - ``tx_pll_loss`` (lock lost for 20 µs in traffic, the weight link back
       within 1 ms, later precoders against the model)
   * - R9
     - Set 3 is active in bank B and generation 7 is half written into bank
       A. A ws reset returns the bank bits to A while the upload stays open,
       and the next write lands in the bank that jobs read.
     - serious
     - Retained state is cleared only at power-on. A ws or Ethernet reset
       aborts every open upload and leaves its bank empty.
     - ``make unit-ws_sched`` scenario R9 (ws and Ethernet resets);
       ``upload_resets``; ``upload_msgs.m`` domain reset. planned: rx, coef
       and tx resets during an upload, because ``domain_resets`` resets them
       in traffic but with no upload open
   * - R10
     - Six slots of 1,664 words need 19.5 EBRs, not 18. The coefficient
       store with four table EBRs needs 17.
     - minor
     - 20 EBRs for the estimate buffer at 26 subbands with one shared read
       port, and one dequantizer EBR.
     - planned: synthesis records at 24 and 26 subbands with every unit fed,
       because the whole-design record was made with the estimate receiver
       and buffer tied off
   * - S1
     - Estimate data and frame pairs die while the clock runs. No header
       arrives, the period counter stops and the card goes silent.
     - serious
     - The period counter free-runs when a header is overdue. Loss of the
       idle pattern or of the frame clock is a link loss.
     - ``make unit-ws_sched`` scenario rule 1; ``link_dead`` (the outage of
       ``outage_burst`` with the clock running and every lane low);
       ``full_lanes_dead`` (``make sim-outages``, the same at full size for
       1.26 periods); ``ci_short`` (a silence with the link up, whose users
       must go stale within their own period)
   * - S2
     - Opening a beam bank deletes the last good precoders that refer to it,
       and buffered frames later read the overwritten bank.
     - serious
     - ``BUSY`` while the bank is referenced. A completion whose generation
       names no committed bank is dropped and its user goes stale.
     - ``make unit-ws_sched`` scenario rule 2 and the open and completion
       race; ``bank_busy``; ``make model`` runs upload_msgs CONFIG 1 PLANT 1,
       ws_pipeline PLANT 1 and 2. planned: sched_completion_names_open_bank,
       because no unit scenario presents a completion naming the generation
       of a bank that is open
   * - S3
     - After an outage, stale jobs run ahead of frames that arrive intact and
       use up their turns.
     - serious
     - A stale job is released only after its user's slot in the
       free-running period has passed, plus 25 µs.
     - ``make unit-ws_sched`` scenario rule 3; ``clock_drops`` (the intact
       frames after each drop are fresh); ``full_clock_stop`` (``make
       sim-outages``, users 15 to 31 fresh in the period the link returns)
   * - S4
     - A bad-CRC frame's header is trusted. One bit error in the user field
       makes other users stale.
     - serious
     - Header fields are used only after a good CRC.
     - ``make unit-ws_sched`` scenario rule 4; ``bank_busy`` (a header bit
       error)
   * - S5
     - The lanes stall while the weight link is down, and the backlog breaks
       the 1 ms recovery.
     - serious
     - Jobs keep running and their weights are discarded while the tx
       crossing is closed.
     - ``make unit-ws_dp`` (``wt_open`` windows); ``ci_short`` and
       ``domain_resets`` (tx reset in traffic); ``tx_pll_loss``
   * - M1
     - A delayed open of generation 2 reaches bank B after another host has
       committed generation 3 there, and reopens it.
     - serious
     - An open must name a generation newer than the set's newest.
     - ``make model`` upload_msgs CONFIG 1 PLANT 2; ``make unit-ws_sched``
       upload protocol (an open not newer than the set's newest). planned:
       upload_late_old_open at the Ethernet port, because ``tb/top`` has no
       second host and cannot hold a frame back
   * - M2
     - Two hosts use generation 2 for one bank. The second host's write
       lands after the first host's commit and changes the committed bank.
     - serious
     - A write changes only a bank open for its generation.
     - ``make model`` upload_msgs CONFIG 2 PLANT 3; ``make unit-ws_sched``
       upload protocol (a write to a committed bank changes nothing).
       planned: upload_write_after_commit at the Ethernet port, for the same
       reason as M1
   * - M3
     - A stale job's last reads of bank A are still in the lanes when the
       open of bank A is accepted, because the user's last good
       coefficients have just moved to bank B.
     - serious
     - A job refers to its bank until its last beam-table read has left the
       lanes.
     - ``make model`` ws_pipeline PLANT 3; ``make unit-ws_sched`` bank monitor
       in every scenario (no table write into a bank before the ``job_done``
       of a job that reads it). planned: sched_open_during_lane_tail, because
       no scenario sweeps the open over the cycles after a stale job's last
       issue
   * - M4
     - A completion naming bank A and the open of bank A are taken in the
       same ws cycle, each checking the other's previous state.
     - serious
     - No upload request is taken in a cycle that accepts a completion.
     - ``make model`` ws_pipeline PLANT 4; ``make unit-ws_sched`` open and
       completion race (44 offsets, both outcomes seen)
   * - M5
     - A user with no job asks for a half and is granted the half holding its
       last good coefficients.
     - serious
     - The grant never picks the last good half.
     - ``make model`` ws_pipeline PLANT 5; ``make unit-ws_sched`` grant wait
       (the second grant is the half the first completion did not make last
       good)
   * - M6
     - A half request overtakes its user's previous completion in the
       crossings and is granted the half that completion makes last good.
       The arrival contract keeps a user's frames 318 µs apart, so this
       needs a slower completion path than specified.
     - minor
     - A user's next grant waits until its previous grant has completed or
       the coef domain has been reset.
     - ``make model`` ws_pipeline PLANT 6; ``make unit-ws_sched`` grant wait
       (a second request waits until the first completion is taken)
   * - M7
     - A completion and the start of its user's waiting stale job fall in
       one cycle, and the new fresh job is lost from the queue.
     - serious
     - The queue entry is never lost. The completion is taken first.
     - ``make model`` ws_pipeline PLANT 7. planned:
       sched_start_with_completion_same_cycle, because no scenario sweeps a
       completion over the start of the user's waiting stale job
   * - M8
     - With the M6 fix, a coef reset loses a grant's completion, and the
       user's next half request waits for good.
     - serious
     - A coef reset clears the waits.
     - ``make model`` ws_pipeline PLANT 8; ``make unit-ws_sched`` scenario
       coefficient reset
   * - M9
     - A user whose frames stay lost keeps its last good coefficients on a
       bank, and every open of that bank is answered ``BUSY``.
     - minor
     - None. The last good precoders must be kept, and the host retries.
       The specification states the consequence.
     - ``make unit-ws_sched`` scenario R7 (``BUSY`` while user 7 stays stale,
       ``OK`` once it moves); ``ws_pipeline.m`` upload liveness
