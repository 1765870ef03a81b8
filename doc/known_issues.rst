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
                                                                       lane included, is centred by its own DELAYF sweep instead. This
                                                                       departs from the architecture and has not had a design review
                                                                       of its own.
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
A1     The estimate-link budget has -54 ps of margin at a 3.2 ns       Without the DLL the assumed 15% drift of the delay in use is not
       lane delay                                                      compensated. The budget closes up to 2.8 ns. No data-sheet drift
                                                                       figure was found.
A2     Assumed board and device figures: lane skew within ±1.0 ns      Marked as assumed in the specification. None is checked against
       of the frame lane, DELAYF step 25 ps, IDDRX2F oldest bit on     hardware; the primitive models encode the same assumptions, so
       Q0, IDDRX1F rising-edge sample on Q0, RGMII capture window,     the testbench cannot catch a wrong one.
       SPI pad delays, bank 2 to 3 skew across the bridge
A3     nextpnr reports no port timing                                  The I/O budgets stand on data-sheet figures only.
A4     The worst case to the first fresh precoder after a link         Derived from reading the alignment logic (17 cycles a tap), not
       return is 967 µs at 24 subbands, 33 µs under 1 ms               simulated. A full retrain inside a burst is not simulated.
A5     nextpnr treats the multipliers' internal registers as free      Not checked against the data sheet.
       of delay
=====  ==============================================================  =============================================================

Design weaknesses
-----------------

=====  ==============================================================  =============================================================
No.    Issue                                                           Reason and state
=====  ==============================================================  =============================================================
W1     A user that stops sending frames keeps its beam bank            Stated in the specification. An age limit or a register to drop
       referenced, so an open of that bank answers BUSY until          one user's coefficients would fix it.
       power-on reset
W2     Two hosts uploading at once abort each other and can            Only one bank is open on the card at a time. The interface asks
       livelock                                                        hosts to upload one bank at a time. The message model has one set.
W3     Data-lane training counts only words where all eight lanes      With several lanes on an eye edge at one tap such words become
       show the idle pattern                                           rare, and in dense bursts the time-out could restart training.
                                                                       Not tested.
W4     A frame descriptor is lost if rx resets within about 0.1 µs     The frame event is sent before the descriptor crosses; the
       of a frame end; an aborted frame produces no event; an          scheduler's backstop makes the user stale.
       event is lost when its queue holds 16 or ws is in reset
W5     A BAD_ARG reply is lost without a count when its queue is       Not documented in the interface yet.
       full or eth tx is in reset
W6     The 100 µs reply bound holds only with at most two upload       Each commit read-back takes 34 µs.
       requests outstanding
W8     At OUT_SHIFT 25, 15% of frames have at least one saturated      Model statistics (``runs/model-stats.md``); 0.05% of parts, no
       weight part                                                     measurable gain loss. At 26 none saturate.
W9     The transmitter's frame reset after a ws reset is six LUT       Added in ``0ff3c72``; out of context tx reaches 177.6 MHz
       levels into a synchronous reset                                 against the 200 MHz aim. Registering it is the fix.
W10    The ws reset and the estimate buffer's rx reset still come      Only the receiver got a local reset register.
       from single flip-flops far from their logic
W11    The crossing check bounds the rx to coef pair by the coef       The list of such pairs in ``flow/report.py`` is kept by hand,
       period                                                          so a future Gray count on that pair would be hidden.
W12    The transmitter drops a frame if weight beats come closer       The datapath never sends them closer; not asserted.
       than eight ws cycles
=====  ==============================================================  =============================================================

Tests missing or failing
------------------------

=====  ==============================================================  =============================================================
No.    Issue                                                           Reason and state
=====  ==============================================================  =============================================================
V2     Testbench cases for nine counterexamples of the upload          Listed in ``model/murphi/README.md``; not written.
       models are not written
V3     The pipeline model is cut to two users and two periods,         Larger sizes ran past five minutes.
       with no ws reset, closed transmitter or period phases
V4     The SPI checks accept MISO from 40 ns, looser than the          The testbench and the register unit test still use 40 ns.
       47 ns the specification now gives
V5     No bursts at the latency limit, period-number wrap, or          The model's cases do not cover them yet.
       26-subband system case
V7     No committed unit test of the reset block and clock monitors    Checked only through the top-level cases.
V8     The EHXPLLL model stops its outputs while unlocked, and the     Both are the project's own behavioural models.
       DP16KD model does not handle mixed port widths
V9     The 2,400-cycle CI build cannot run the outage rules as the     Its frames are longer than a slot and end after their users'
       full-size card does                                             outage deadlines, and a job lasts more than three slots, so
                                                                       the frame that ends an outage can find its user stale and a
                                                                       second stale job in a row can be replaced before it starts.
                                                                       ``ci_short`` checks the silence outage only after its stream.
                                                                       The full-size cases of ``make sim-outages`` are not affected.
=====  ==============================================================  =============================================================

