Known issues
============

This is the project's one list of missed targets, failing tests, parts not
built yet, unchecked claims and weaknesses found by tests, probes or
reasoning. Each entry gives its reason. Figures name the run that made them.

Targets not met
---------------

=====  ==============================================================  =============================================================
No.    Issue                                                           Reason and state
=====  ==============================================================  =============================================================
T1     rgmii_rxc routed at 118.55 MHz against 125 MHz                  Third full-size run (``runs/full-size-3.md``, commit
                                                                       ``61da4e2``). Worst path: the Ethernet receiver's read slot
                                                                       through the upload port's operation field, 8.43 ns. It met at
                                                                       133.87 MHz in the first run.
T2     tx_clk meets 150 MHz by 0.8% (151.19 MHz) and ws_clk 120 MHz    Same run. Two runs of one netlist on one seed differed by up
       by 5.5%, within the spread between runs                         to 19 MHz (``runs/full-size-2.md``), so neither is closed. The
                                                                       rx clock, which failed at 112.64 and 131.27 MHz before its
                                                                       local reset register, reached 168.55 MHz.
T3     No run has met every clock, and only seed 1 has run             The release needs the committed seed and one of three others.
                                                                       A full run takes 75 to 150 minutes.
T4     The 26-subband build has not been placed and routed             It synthesizes in unit runs; the full build waits for T1.
T5     Routing takes about an hour where about 11 minutes were         The static placer's legalisation moves multipliers (74% used
       expected for this size                                          against its 70% density target) far from their logic, which
                                                                       doubles the wirelength (``runs/full-size-3.md``). router2
                                                                       did not converge in 66 minutes
                                                                       (``runs/full-size-3-router2.md``).
T6     No bitstream packed at full size                                nextpnr stops on a failed clock before ecppack.
=====  ==============================================================  =============================================================

Parts departing from the plan
-----------------------------

=====  ==============================================================  =============================================================
No.    Issue                                                           Reason and state
=====  ==============================================================  =============================================================
P1     The estimate link has no DDRDLLA and DLLDELD 90° shift          nextpnr-0.11.1 rejects DLLDELD ("cell type 'DLLDELD' is
                                                                       unsupported", ``runs/pinout-proof.md``). Each lane, the frame
                                                                       lane included, is centred by its own DELAYF sweep instead, 13
                                                                       steps of eight taps that set it on its eye nearest tap 24.
                                                                       This departs from the architecture and has not had a design
                                                                       review of its own.
P2     One ECLKSYNCB drives the edge clocks of both weight-link        Two behind the bridge did not place (``runs/pinout-proof.md``).
       banks through ECLKBRIDGECS
P3     The receiver takes 3,039 LUTs against the requirements'         Out-of-context figure of ``est_rx_core``. The estimate is not a
       estimate of 2,500 for receiver, deskew, framing and CRC         target; recorded for the resource budget.
P4     The scheduler, bank control and report take about 5,400         Per-user state is held in flip-flops behind 32:1 multiplexers.
       LUTs
=====  ==============================================================  =============================================================

Unchecked figures and assumptions
---------------------------------

=====  ==============================================================  =============================================================
No.    Issue                                                           Reason and state
=====  ==============================================================  =============================================================
A1     The estimate-link budget leaves 39 ps at its worst lane and     Without the DLL the assumed 15% drift of the delay in use is
       rests on assumed figures                                        not compensated. Training sets no lane above 1.60 ns (tap
                                                                       64), where 49 ps are left. The lowest margin is a lane on an
                                                                       eye that tap 0 cuts off 16 taps in, placed by the assumed 1.5
                                                                       ns eye width; 75 ps more width leaves nothing. No data-sheet
                                                                       drift figure was found, and the eye width is not measured.
A2     Assumed board and device figures: lane skew within ±1.0 ns      Marked as assumed in the specification. None is checked against
       of the frame lane, DELAYF step 25 ps, IDDRX2F oldest bit on     hardware; the primitive models encode the same assumptions, so
       Q0, IDDRX1F rising-edge sample on Q0, RGMII capture window,     the testbench cannot catch a wrong one.
       SPI pad delays, bank 2 to 3 skew across the bridge
A3     nextpnr reports no port timing                                  The I/O budgets stand on data-sheet figures only.
A4     Every user's first fresh precoder after a return with a full    The scenario model cannot write the contract's densest
       retrain is derived at 867.7 µs (841.6 µs at 26 subbands) for    traffic, 25 back-to-back frames and then the burst bound, so
       the densest traffic, but simulated only in evenly spaced        ``tb/unit/rx/recovery_scan.py --edge`` steps the training
       frames (645 µs and 638 µs)                                      through it by its cycle counts, with two unknown sweep steps
                                                                       at most. The runs (run record *Resynchronization after a link
                                                                       return*) force the retrain by holding the frame lane low at
                                                                       the return. The first good event after an outage sets the
                                                                       counter's phase, so a drifted counter no longer stales users
                                                                       of the first period after the return. The unit testbench
                                                                       covers 20 µs of drift (``make unit-ws_sched``). A drift above
                                                                       about 180 µs, 0.9 s of outage at 0.1 µs per period, could
                                                                       still stale late users of that period. That bound is derived
                                                                       by hand only.
A5     nextpnr treats the multipliers' internal registers as free      Not checked against the data sheet.
       of delay
=====  ==============================================================  =============================================================

Design weaknesses
-----------------

=====  ==============================================================  =============================================================
No.    Issue                                                           Reason and state
=====  ==============================================================  =============================================================
W1     While no user sends a good frame and the link stays up, the     Coefficients expire 65 counted periods after their completion,
       last good coefficients keep their banks referenced, and an      and a period without a good frame counts for nobody, so that an
       open of such a bank answers BUSY until a frame arrives or       outage expires no user. No register drops one user's
       power-on reset                                                  coefficients, and the limit is a build parameter. Both would
                                                                       need new ports from the register file to the scheduler.
W2     Two hosts uploading at once abort each other and can            Only one bank is open on the card at a time. The interface asks
       livelock                                                        hosts to upload one bank at a time. The message model has one set.
W3     Training judges a step only on words where at least six of the  Length-matched lanes reach their eye edges at the same step,
       eight data lanes repeat a rotation of the idle nibble           where idle words pass only by chance. Such a step is marked
                                                                       unknown after 2,048 words and costs up to 13.7 µs, two of
                                                                       them at most. An unknown step at the border of a lane's own
                                                                       eye, away from the common edge, shortens that lane's eye by
                                                                       one step and moves its centre by up to four taps, which the
                                                                       placement term does not cover. The rx unit test covers
                                                                       matched lanes with a step on their transition in back-to-back
                                                                       frames only.
W4     A frame descriptor is lost if rx resets within about 0.1 µs     The frame event is sent before the descriptor crosses; the
       of a frame end; an aborted frame produces no event; an          scheduler's backstop makes the user stale.
       event is lost when its queue holds 16 or ws is in reset
W6     The 100 µs reply bound holds only with at most two upload       Each commit read-back takes 34 µs.
       requests outstanding
W8     At OUT_SHIFT 25, 15% of frames have at least one saturated      Model statistics (``runs/model-stats.md``); 0.05% of parts, no
       weight part                                                     measurable gain loss. At 26 none saturate.
W9     The transmitter's frame reset after a ws reset is six LUT       Added in ``0ff3c72``; out of context tx reaches 177.6 MHz
       levels into a synchronous reset                                 against the 200 MHz aim. Registering it is the fix.
W10    The ws reset and the estimate buffer's rx reset still come      Only the receiver got a local reset register.
       from single flip-flops far from their logic
W11    The routed delays of memory and storage crossings and of the    nextpnr has no timing arc from a memory's write clock to its
       PLL lock synchronizer are not checked                           read data, and no clock launches the lock. The pair bounds
                                                                       now follow the crossing list of *Clock crossings*, which
                                                                       ``make crossing-check`` derives from the netlist, and the check
                                                                       is not in ``make ci`` yet.
=====  ==============================================================  =============================================================

Tests missing or failing
------------------------

=====  ==============================================================  =============================================================
No.    Issue                                                           Reason and state
=====  ==============================================================  =============================================================
V3     The pipeline model is cut to two users and two periods,         Larger sizes ran past five minutes.
       with no ws reset, closed transmitter or period phases
V5     The burst cases at the contract's fastest spacing cannot        ``burst_24`` and ``burst_26`` pass with a worst latency of
       reach the latency budget's worst case, a stale job starting     91.45 and 90.88 µs (run record *Top-level cases at the
       just before a burst's first completion                          arrival limits*, RTL of ``25c7290``), and so do
                                                                       ``period_wrap`` and ``full_period_26``. Every rule that makes
                                                                       a stale job inside the contract fires at least about ``Tc``
                                                                       before the next completion, so the latency stays 8.5 µs
                                                                       (9.1 µs) under 100 µs and the budget's stale term is only
                                                                       partly tested. The cases never make a coefficient unit wait
                                                                       for a store half, so by the specification's count they use
                                                                       two estimate buffer slots at most.
V7     A domain watched by a clock monitor can leave reset 9.3 µs      ``make unit-resets`` on ``268a4bd``: the first of the eight
       after its clock returns, not the 10.24 µs of eight windows      good windows may be partial, since half the nominal edges make
                                                                       a window good (236.8 ref cycles after a return from 100 MHz,
                                                                       268.5 after a stop). The unit test checks the window rule,
                                                                       7.25 to 9 windows.
V8     The EHXPLLL model stops its outputs while unlocked, and the     Both are the project's own behavioural models.
       DP16KD model does not handle mixed port widths
V9     ``make release`` has not run in full                            Its place-and-route part was only dry-run (``make -n``), and
                                                                       the full-length rate runs and coverage were not run at the
                                                                       release branch's commits.
V10    The netlist smoke test maps memories wider than 18 bits to      The DP16KD model has ports of at most 18 bits and no initial
       flip-flops, not to block RAM as ``make synth`` does             contents. The rest of the netlist is Yosys's ``synth_ecp5``
                                                                       result at 4 subbands.
V11    The four-state run takes 40 minutes                             ``make sim-short-4state``: 36 passed, 0 failed in 39.6
                                                                       minutes on the RTL of ``a68c7d5``. The uploads and the power-on
                                                                       take 420 of its 900 µs, so a shorter run needs a case of its
                                                                       own.
V12    The 2,400-cycle CI build cannot run the outage rules as the     Its frames are longer than a slot and end after their users'
       full-size card does                                             outage deadlines, and a job lasts more than three slots, so
                                                                       the frame that ends an outage can find its user stale and a
                                                                       second stale job in a row can be replaced before it starts.
                                                                       ``ci_short`` checks the silence outage only after its stream.
                                                                       The full-size cases of ``make sim-outages`` are not affected.
=====  ==============================================================  =============================================================

