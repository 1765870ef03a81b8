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
T5     Release 1.0's bitstreams clock neither the ws nor the coef      nextpnr 0.11.1 promoted ten clocks to globals and routed
       domain                                                          eight. It gives a clock that reaches block RAM, multiplier or
                                                                       PLL pins one of globals 0 to 7 only and passed over ws and
                                                                       coef without a message, and its timing report took both as
                                                                       met. ``make clock-check`` found this on the release 1.0
                                                                       routing (``78a2c39``, all four seeds, run record *Clock
                                                                       networks*). Fixed at ``0a69718`` by DCCA buffers on the three
                                                                       clocks that reach only flip-flops and I/O registers and by
                                                                       internal PLL feedback, and release 2.0 routes all ten globals
                                                                       on every seed. Release 1.0 stays as built, and its ws and
                                                                       coef figures are those of an unclocked bitstream.
T6     The 25 MHz reference reaches its global buffer over general     Its frozen pin A24 is the upper-right PLL's input, not a
       routing                                                         clock input, so about 15 general pips take it to its DCC.
                                                                       From there its registers and the other PLLs' inputs are on
                                                                       the global network. The detour is common to the whole domain,
                                                                       so it adds insertion delay but no skew. The PLL's REFCLK
                                                                       output has no route to a DCC in nextpnr (tried on the probe).
                                                                       ``make clock-check`` and ``make pin-probe`` list this pad
                                                                       entry by name and fail any other general routing on a clock.
T7     rx_clk and ws_clk missed their targets at 26 subbands after     A ``make release`` at ``6cd4ee0`` gave rx 136.26, 136.05,
       the field registers, and the request crossing from reg_clk      126.06 and 120.89 MHz on seeds 1 to 4 against 150, ws 113.47
       into rx exceeded its routed bound. Fixed in release 2.1         MHz on seed 1 against 120, and the reg_clk to rx_clk request
                                                                       crossing at 6.92 to 6.93 ns against 6.67 ns (run record
                                                                       *Release 2.1, first try*). ``2d9e856`` registers the register
                                                                       ports' decode and answer and takes the expiry write off the
                                                                       reset copy. Seeds 1 and 4 at ``2d9e856`` meet every clock
                                                                       (rx 179.66 and 168.01, ws 147.43 and 137.91 MHz), the crossing
                                                                       is 3.67 and 3.11 ns, 165 crossings within bounds, hold margin
                                                                       0.263 and 0.317 ns (run record *rx and ws clocks after the
                                                                       field registers*). Seeds 2 and 3 at ``664345a`` meet every
                                                                       clock too (rx 152.56 and 157.26, ws 147.86 and 140.47 MHz),
                                                                       165 crossings within bounds, hold margin 0.317 ns, and so
                                                                       does the 24-subband build (ws 142.78 MHz, run record *Seeds
                                                                       2 and 3 at 26 subbands and the 24-subband build*). rx on seed
                                                                       2 has 1.7 % to spare, behind the aligner's word hop into the
                                                                       framer. A register at the framer's input gave 177.53 MHz on
                                                                       seed 2 but moved the coef-release boundary of the interface
                                                                       and was taken out. In the release run at ``1078f81``, with the
                                                                       new lane training, all four seeds meet every clock (rx 164.10
                                                                       to 175.41, ws 133.89 to 138.54 MHz, run record *Release 2.1,
                                                                       third try*), but that run failed on the planted faults'
                                                                       time-out (W23). The release run of release 2.1 at
                                                                       ``073b561``, with the same RTL, gives the same figures on
                                                                       all four seeds and ends 19 passed, 0 failed (run record
                                                                       *Release 2.1*). rx's thinnest margin is 9.4 % on seed 4.
                                                                       At main (6a13439) rx's worst path at 24 subbands on seed 1
                                                                       (158.73 MHz) and at 26 on seed 4 (168.61 MHz) ran from the
                                                                       aligner's word through six or seven LUTs of the framer's sync
                                                                       and idle compares. ``5de1ad5`` and ``5ee870f`` register a
                                                                       sync and an idle match per lane beside the word, end the
                                                                       estimates on a registered count flag, keep the CRC byte
                                                                       shares two LUTs deep and the aligner's OBSERVE test on one
                                                                       net, with no cycle added. rx then reaches 189.47 MHz at 24 on
                                                                       seed 1, and 186.19 and 194.21 MHz at 26 on seeds 1 and 4,
                                                                       every clock met, 165 crossings within bounds (run record
                                                                       *rx_clk margins at 26 and 24 subbands*). ws at 24 subbands on
                                                                       seed 1 fell to 124.89 MHz (4.1 %), by placement. Seeds 2 to 4
                                                                       at 24 were not run at ``5ee870f``, and at ``94ec7dc`` all
                                                                       four seeds at 24 meet every clock (W24). The new count_last
                                                                       check in tb_rx has not been seen to fail on a planted fault.
T8     The 24-subband build missed rx_clk on the committed seed with   ``make pnr NUM_SUBBANDS=24`` at ``d90c779``, whose RTL, constraints
       the release 2.1 RTL. Fixed after the release, not yet in a      and flow are those of release 2.1, gave rx 141.30 MHz against
       release                                                         150, every other clock met (run record *Release 2.1*). Its
                                                                       worst path ran from the estimate buffer's registered frame end
                                                                       through five gates into the slot pool, with 5.78 ns of its
                                                                       7.08 ns in routing (known issue W22). ``32dcf76`` takes a good
                                                                       frame's slot through one gate on a flag registered a cycle
                                                                       ahead: seed 1 then meets every clock at 24 subbands (rx 158.73
                                                                       MHz) and at 26 (rx 174.31 MHz). rx's worst path at 24 is then
                                                                       the aligner's word hop into the framer, with 5.8 % to spare
                                                                       (T7).
                                                                       At ``5ee870f`` seed 1 at 24 subbands gives rx 189.47 MHz, its
                                                                       worst path no longer behind the aligner's word (T7). No
                                                                       release has it yet.
T9     The estimate link's timing budget is negative for a lane        *Specification*, I/O budgets, Estimate link in: at 1.60 ns of
       centred at tap 64 after one chance training step: -51 ps each   delay (tap 64, the most that training sets) the terms leave
       side of the sampling point (37 ps at the worst lane without a   489 - 50 - 150 - 240 = 49 ps, and a band step beside the eye
       chance step), on assumed figures                                that reads stable by chance during the sweep (about one eye
                                                                       edge in 22, W21) moves the centre 100 ps more. The drift term
                                                                       is the assumed 15 % of the delay in use, because the DELAYF
                                                                       runs without DLL compensation. Such a lane can take bit
                                                                       errors after training, so frames fail their CRC and their
                                                                       users' precoders go stale until a loss more than 13.7 us
                                                                       after the last good frame retrains the lanes, which draws the
                                                                       chance again. A test on random bits cannot rule a chance step
                                                                       out. A second gap per step (W21) would multiply two gaps'
                                                                       chances and lengthen the sweep by 13 gaps, so it would make
                                                                       the case rarer but not meet the budget, and it was not made.
                                                                       No training change has been tried for it.
=====  ==============================================================  =============================================================

Parts departing from the plan
-----------------------------

=====  ==============================================================  =============================================================
No.    Issue                                                           Reason and state
=====  ==============================================================  =============================================================
P1     The estimate link has no DDRDLLA and DLLDELD 90° shift          nextpnr-0.11.1 rejects DLLDELD ("cell type 'DLLDELD' is
                                                                       unsupported", ``runs/pinout-proof.md``). Each lane, the frame
                                                                       lane included, is centred by its own DELAYF sweep, 13 steps
                                                                       of eight taps that set it on its eye nearest tap 24. A review
                                                                       of the receiver's text against the requirements found three
                                                                       serious faults and three minor ones (*Design review*, rows D1
                                                                       to D6). D1 and D2 are fixed in the receiver and D3 in the
                                                                       scheduler. The departure stands, with the budget of T9.
P2     One ECLKSYNCB drives the edge clocks of both weight-link banks  Two behind the bridge did not place
       through ECLKBRIDGECS                                            (``runs/pinout-proof.md``).
P3     The receiver takes 3,077 LUTs in the design against the         ``make synth-units`` on the release 2.0 RTL, 26 subbands (run
       requirements' estimate of 2,500 for receiver, deskew, framing   record *Synthesis of the 26-subband build*). The estimate is
       and CRC                                                         not a target and is recorded for the resource budget.
P4     The scheduler, bank control and report, with the lanes'         ``make synth-units`` on the release 2.0 RTL. Per-user state
       control and the dequantizer, take 5,267 LUTs, a part the        is held in flip-flops behind 32:1 multiplexers, and the
       estimates have no row for                                       coefficient age keeps a stamp per user. The estimates' lane
                                                                       row counts the lanes alone (13,366 LUTs for sixteen).
=====  ==============================================================  =============================================================

Unchecked figures and assumptions
---------------------------------

=====  ==============================================================  =============================================================
No.    Issue                                                           Reason and state
=====  ==============================================================  =============================================================
A1     The estimate-link budget rests on assumed figures               Without the DLL the drift of the delay in use is not
                                                                       compensated, and the 15 % assumed for it is no data-sheet
                                                                       figure, since none was found. The eye width is not measured.
                                                                       With these figures the budget is not met after a chance step
                                                                       (T9).
A2     Assumed board and device figures: lane skew within ±1.0 ns of   Marked as assumed in the specification. None is checked
       the frame lane, DELAYF step 25 ps, IDDRX2F oldest bit on Q0,    against hardware; the primitive models encode the same
       IDDRX1F rising-edge sample on Q0, RGMII capture window, SPI     assumptions, so the testbench cannot catch a wrong one.
       pad delays, bank 2 to 3 skew across the bridge
A3     Hold is checked without clock skew, and nextpnr reports no      nextpnr gives the global network no delay. ``make clock-
       port timing                                                     check`` shows every register clock pin on the global or edge-
                                                                       clock network apart from the listed pad entry of T6, and
                                                                       gives the smallest hold margin without skew, 0.317 ns
                                                                       (specification, *Clocks*, Hold). The data sheet's skew figure
                                                                       for the primary clock network could not be read for this
                                                                       document, so the margin is not compared with it. The I/O
                                                                       budgets stand on data-sheet figures only.
A4     Every user's first fresh precoder after a return with a full    ``tb/unit/rx/recovery_scan.py --unknown 8`` at ``fdd9bb3``
       retrain is derived at 863.8 µs (841.4 µs at 26 subbands) for    steps the training through idle gaps of 4 to 48 words with up
       the contract's traffic, and simulated at one return in its      to eight unknown sweep steps (*Design review*, E4), which end
       densest back-to-back traffic                                    with their gap and give the same figure, 36.2 µs under the
                                                                       900 µs design target. ``make sim-dense`` runs one return at
                                                                       the pins in 25 (22) back-to-back frames on the release 2.0
                                                                       training. ``spread_return_26`` and ``cluster_return_26`` run
                                                                       one on spread and clustered skews with the window on, worst
                                                                       user 780.6 µs on both at ``60389a2``. A drift above about
                                                                       180 µs, 0.9 s of outage at 0.1 µs per period, is derived by
                                                                       hand only.
A5     nextpnr treats the multipliers' internal registers as free of   Not checked against the data sheet.
       delay
=====  ==============================================================  =============================================================

Design weaknesses
-----------------

=====  ==============================================================  =============================================================
No.    Issue                                                           Reason and state
=====  ==============================================================  =============================================================
W1     While no user sends a good frame and the link stays up, the     Coefficients expire 65 counted periods after their
       last good coefficients keep their banks referenced, and an      completion, and a period without a good frame counts for
       open of such a bank answers BUSY until a frame arrives, the     nobody, so that an outage expires no user. The host frees a
       host writes EXPIRE or a power-on reset                          departed user's bank with a write of EXPIRE (one user, or
                                                                       every user with bit 8). ``make tb-case-expire_busy`` at
                                                                       ``2d9e856`` shows the open refused BUSY, EXPIRE 0x100 and the
                                                                       open accepted (37 passed, 0 failed). The card itself still
                                                                       holds the bank without that write.
W2     Two hosts uploading at once abort each other and can livelock   Only one bank is open on the card at a time. The interface
                                                                       asks hosts to upload one bank at a time. The message model
                                                                       has one set.
W3     Training cannot judge a step where seven or eight data lanes    A word is idle when every data lane is half steady and two
       sit in their transition band, and such an unknown step cuts     are steady, so a step is unknown only with at most one data
       the eye of a lane that is inside its eye there                  lane inside its eye. The unknown step ends with its gap and
                                                                       costs no time. It closes a run, so a lone lane inside its eye
                                                                       there can lose up to two steps of it (centre up to 8 taps
                                                                       further off) or fall back to a hidden eye (up to 12 taps
                                                                       off). ``make unit-rx-skews`` covers this with the cases
                                                                       matched and cluster_7_1 at ``60389a2``.
W4     A frame descriptor is lost if rx resets within about 0.1 µs of  The frame event is sent before the descriptor crosses; the
       a frame end; an aborted frame produces no event; an event is    scheduler's backstop makes the user stale.
       lost when its queue holds 16 or ws is in reset
W6     The 100 µs reply bound holds only with at most two upload       Each commit read-back takes 34 µs.
       requests outstanding
W8     At OUT_SHIFT 25, 15% of frames have at least one saturated      Model statistics (``runs/model-stats.md``); 0.05% of parts,
       weight part                                                     no measurable gain loss. At 26 none saturate.
W11    The routed delays of the memory and storage crossings and of    nextpnr has no timing arc from a memory's write clock to its
       the PLL lock synchronizer have no figure                        read data, and no clock launches the lock, so ``make
                                                                       crossing-delays`` lists them without a delay. Their bounds
                                                                       rest on the rules of *Clock crossings*. The list of crossings
                                                                       itself is derived from the netlist and checked against that
                                                                       document in ``make ci`` (``make crossing-check``, 246 listed
                                                                       at 26 subbands and 243 at 24, ``8e5981e``).
W12    Every return of the forwarded clock, and any other link loss    A clock absence can mean a refitted receiver card, whose
       more than 13.7 µs after the last good frame, retrains every     lanes the kept delays no longer fit (*Design review*, E1).
       lane                                                            The alignment time-out runs until the first good frame, so
                                                                       that kept delays which no longer fit are dropped after other
                                                                       losses too (D2), and ordinary losses between frames 15.6 µs
                                                                       apart therefore retrain. The recovery bound of A4 includes a
                                                                       full retrain.
W13    A lane three bits off on its kept delays, or a real skew of     The data-lane window is one bit either way of the frame lane,
       two bits, is not caught on idle words                           so a lane two bits off finds no idle nibble and the lanes
                                                                       train again before the first frame (``make unit-rx``, case
                                                                       lane 0 two bits late on kept delays, at ``9aff166``). A lane
                                                                       three bits off (5 ns) aliases to one bit the other way and is
                                                                       dropped at the first sync word. A real two-bit skew keeps the
                                                                       link down and trains again about every 20 µs (case lane 5 two
                                                                       bits later). Both lie outside the assumed ±1.0 ns lane skew.
W14    After a silence outage with the counter in step, the next good  The first good event after any outage loads the phase
       event can set the phase late                                    (*Design review*, D3). The load can only delay a stale
                                                                       decision until the next user-0 event corrects the phase,
                                                                       never bring one forward. ``make sim-drift`` runs it in a
                                                                       9,600-cycle build on the release 2.0 RTL: the silence
                                                                       outage's last event set the phase 1,543 cycles late on a
                                                                       counter in step, every later user was fresh, and the next
                                                                       user-0 event put the phase back within 9 cycles.
W16    Data-lane skews spread evenly over the assumed ±1.0 ns left     Release 2.0 asks six of eight data lanes steady on a word,
       every training step unknown or placed lanes outside their eyes  and three or four lanes sit in the 0.788 ns band at every tap
                                                                       (*Design review*, E2). ``make unit-rx-skews`` at ``664345a``
                                                                       failed spread_dense (lane 3 at tap 36, 0.438 ns from its eye
                                                                       centre, 0.419 ns allowed) and cluster_6_2_idle (lane 3, 0.433
                                                                       ns). Fixed at ``60389a2`` by an idle test of two steady lanes
                                                                       with every data lane half steady, and by unknown steps that
                                                                       end with their gap and close a run (specification, *Lane
                                                                       training*). Every skew case passes at seeds 1 to 3. Release
                                                                       2.0 stays as built.
W17    rx's worst routed path in release 2.0 is the framer's           The framer sits with the receiver by the estimate-link pins,
       frame-good flag into the estimate buffer's frame-end decision,  and ``est_buf`` used ``frm_good`` unregistered, so a 2.0 to
       on five of six runs                                             2.5 ns hop came before three or four LUTs and the load of the
                                                                       descriptor, in one 6.67 ns cycle. It gave rx 158.40 MHz on
                                                                       release 2.0's seed 1 (``cc07273``) and 163.51 MHz on seed 1
                                                                       of ``3dca7dc`` (run record *Thin clock margins of release
                                                                       2.0*). ``make ooc-rx`` times the two units apart and cannot
                                                                       show it. Fixed at ``85a46aa`` by a register stage at the
                                                                       buffer's input for every framer output, which delays each
                                                                       frame by one rx cycle. Seed 1 then gave rx 181.13 MHz (``make
                                                                       pnr-seed-1`` at ``85a46aa``), its worst rx path lying inside
                                                                       the receiver. Release 2.0 stays as built.
W18    Outside an outage only user 0's event corrects an early         Another user's event loads the phase only after an outage,
       counter, so a run of lost user-0 frames lets it drift           and a forward move only on a late counter. While user 0's
                                                                       frames are lost and the others arrive, the counter drifts by
                                                                       up to 0.1 µs a period. The backstop's 25 µs cover ``Tc``, a
                                                                       store-half wait and 1 µs of start jitter with 3.7 µs to spare
                                                                       (*Deadlines and lost users*), which is 37 periods of drift.
                                                                       Starts that accumulated, beyond the receiver card contract,
                                                                       would use it up in about four. Not run, since the period-start
                                                                       cases lose no frame (run record *Period starts at the
                                                                       contract's limits*).
W19    The stale order follows the stale jobs' deadlines only as far   A user whose outage deadline passed before the outage was
       as the decisions that drop them come in (period, user) order    declared is decided at the next backstop, after the higher
                                                                       users of its period, so a waiting stale job of its period
                                                                       before goes ahead of jobs whose deadlines come earlier. The
                                                                       backstop case of ``make unit-ws_sched-full`` at 26 subbands
                                                                       on ``6a13439`` builds this with users 23 to 27 left to the
                                                                       backstop: 15 issues went ahead of jobs due earlier, yet all
                                                                       50 stale jobs of its three periods ran before their users'
                                                                       next decisions, the nearest 9,384 cycles (78.2 µs) ahead, and
                                                                       nothing counted in ``STALE_DROPPED``. The order compares the
                                                                       low two bits of the period, so after a resync stale jobs four
                                                                       or more periods apart can go in the wrong order. The resync
                                                                       case jumps eight periods ahead with eight stale jobs of the
                                                                       old numbering waiting: the three jobs the resync made went
                                                                       first, and all eight old ones were replaced by their users'
                                                                       fresh jobs and counted, two of which an order by whole period
                                                                       numbers would have sent. *Jobs* allows this, and with the
                                                                       lanes giving four or five stale turns a period some stale
                                                                       precoder is lost after such a resync in either order. The
                                                                       issue monitor allows the two-bit order in that case only (run
                                                                       record *Stale order at the backstop and across a resync*). A
                                                                       resync to a lower period number was not run.
W20    After a tx PLL loss whose clock stops before the mute acts,     Every tx reset mutes the serializer inputs and stops the edge
       the weight-link pins hold the level of the cut word, and the    clock three ref cycles later (``11cdf64``), so after a
       restart can send the rest of that word while tx is still in     ``CONTROL`` reset, a card reset or a lock loss with the clock
       reset. The mute itself rests on an assumption about the         running every serializer holds zeros over the stop.
       device's serializer                                             ``ci_short``, ``reset_boundaries``, ``domain_resets`` and
                                                                       ``upload_resets`` showed every pin low through the stop and
                                                                       no clock edge in reset (``c2dc568``), where ``8073755`` sent
                                                                       two clock cycles at the restart. At ``300a5bb``
                                                                       ``tx_reset_cut_26`` cut three frames this way, with the mute
                                                                       set in bit 0 of word 705, in bit 3 of word 702, and with the
                                                                       CRC word as the first muted word. Each showed frame and data
                                                                       low from a word boundary after a whole word, six clock words,
                                                                       every pin low to the release, the stop 120.3 to 123.2 ns
                                                                       after the mute and no edge in reset (run record *Weight
                                                                       frames cut by a tx reset or a tx PLL loss*). A PLL loss can
                                                                       stop the clock before the loss is seen, and then the mute
                                                                       cannot reach the pins (``tx_pll_loss`` held ``wt_frame`` 1
                                                                       and ``wt_data`` ``12'h0F4``). Our ODDRX2F model clears at the
                                                                       returning clock's first edge, so the models send nothing at
                                                                       the restart, but whether the device does the same is not
                                                                       known. The mute assumes that the device's ODDRX2F holds or
                                                                       repeats no more than the last eight words it was given, which
                                                                       no documentation we found states and which is to be confirmed
                                                                       on hardware. After a lock loss the tx reset now comes 0.12 µs
                                                                       later than before.
W21    A lane inside its band reads as stable by chance on about one   Each sweep step in back-to-back frames sees a single gap,
       sweep step in eleven, which can move its placement by one step  where a lane inside its band repeats a rotation by chance
                                                                       (bit-level model: 0.06 to 0.09 of steps). Half of these show
                                                                       the rotation of the eye next to it and stretch the eye by a
                                                                       step, moving its centre 4 taps (100 ps). Four such steps in a
                                                                       row at one end, about 4e-6 per eye edge, would put a lane
                                                                       outside its eye. One is within the testbench eye check but
                                                                       not the budget term of *Estimate link in* at the highest
                                                                       delay (T9). Observing a second gap per step would make it rarer
                                                                       and costs a second sweep time.
W22    The estimate buffer timed at 191.28 MHz out of context, under   ``make ooc-rx`` at ``60389a2`` (est_buf, seed 1), and at
       the aim of a third above its 150 MHz clock. Fixed at            ``073b561`` 191.28 MHz at 26 subbands and 213.77 at 24. Its
       ``32dcf76``, not yet in a release                               worst path ran from the registered frame end through the
                                                                       descriptor's load into the slot pool, and the same path set
                                                                       the 24-subband build's rx miss in the device (T8).
                                                                       ``32dcf76`` registers the slot-take condition a cycle ahead
                                                                       and loads only the descriptor's header at the frame end:
                                                                       225.02 to 239.52 MHz at 24 and 26 subbands on seeds 1 and 2,
                                                                       where the worst path is now in the power sums. The receiver
                                                                       core reaches 203.29 MHz, with about 3 MHz above the aim, on
                                                                       the eye search's width check.
W23    ``make ci`` took 28 to 33 minutes from a clean clone, over the  The short Verilator model had grown threefold since release
       aim of 20, and release 2.1 ran only with a swap file and        2.0 because each of the testbench's 64 action slots inlined
       compiles paused by hand. Closed by release 2.2                  the whole action code. Since ``c5e5c0e`` the actions run from
                                                                       one forked process, and since ``15f37eb`` every Verilator
                                                                       build goes through a compiler cache in the build folder (run
                                                                       record *CI build time*). The netlist smoke test takes ``make
                                                                       synth``'s memory mapping (V10). ``eff03aa`` starts each
                                                                       target of a release only once its memory budget fits within
                                                                       40 GB. Clean-clone ``.ci/run`` took 525 s at ``bc28e6d`` and
                                                                       731 s at ``4977210``, each with other runs beside it (run
                                                                       record *CI from a clean clone*). Release 2.2 ran unattended
                                                                       on the machine without swap: ``make release`` 2,177 s with a
                                                                       peak of 15.5 GB in use, ``make release-outside`` 3,226 s with
                                                                       8.5 GB, every target within its budget (run record *Release
                                                                       2.2*).
W24    Clock margins under 10 % on some placements: coef_clk 97.96     The eight runs at ``8e5981e`` meet every clock with ws 141.04
       MHz (8.8 %) on seed 2 at 26 subbands at ``8e5981e``, and 93.90  to 151.35 MHz, rx 179.99 to 190.15 and coef 97.96 to 113.07
       MHz (4.3 %) on seed 3 at ``7025e3e``                            (run record *Three RTL repairs, and the layout at 26 and 24
                                                                       subbands*). At ``7025e3e``, the same RTL less the scheduler's
                                                                       return to ``P``, coef_clk on seed 3 at 26 subbands ran from
                                                                       the coef reset register across the die through the estimate
                                                                       buffer's descriptor pop to a coefficient unit's base
                                                                       register, 9.35 ns of its 10.65 ns in routing. A clock's
                                                                       figure moves by up to 15 % between seeds. The RTL was not
                                                                       changed for that path. ws_clk's earlier thin placements,
                                                                       124.89 MHz at 24 subbands on seed 1 at ``5ee870f`` (a
                                                                       readback flip-flop left 74 tiles from its EBR) and 130.70 MHz
                                                                       on seed 4 at 26 at ``94ec7dc`` (the report's path, registered
                                                                       once more at ``af79c36``), are in run records *ws_clk at 24
                                                                       subbands, seed 1* and *ws_clk and the report's job kinds*.
=====  ==============================================================  =============================================================

Tests missing or failing
------------------------

=====  ==============================================================  =============================================================
No.    Issue                                                           Reason and state
=====  ==============================================================  =============================================================
V3     The pipeline model is cut to two users and two periods, with    Larger sizes ran past five minutes.
       no ws reset, closed transmitter or period phases
V5     The burst cases at the contract's fastest spacing cannot reach  ``burst_24`` and ``burst_26`` pass with a worst latency of
       the latency budget's worst case, a stale job starting just      91.44 and 90.88 µs (``make sim-arrival`` at ``cc07273``), and
       before a burst's first completion                               so do ``period_wrap`` and ``full_period_26``. Every rule that
                                                                       makes a stale job inside the contract fires at least about
                                                                       ``Tc`` before the next completion, so the latency stays 8.6
                                                                       µs (9.1 µs) under 100 µs and the budget's stale term is only
                                                                       partly tested. The cases never make a coefficient unit wait
                                                                       for a store half, so by the specification's count they use
                                                                       two estimate buffer slots at most.
V7     A domain watched by a clock monitor can leave reset 9.3 µs      ``make unit-resets`` on ``268a4bd``: the first of the eight
       after its clock returns, not the 10.24 µs of eight windows      good windows may be partial, since half the nominal edges
                                                                       make a window good (236.8 ref cycles after a return from 100
                                                                       MHz, 268.5 after a stop). The unit test checks the window
                                                                       rule, 7.25 to 9 windows.
V8     The EHXPLLL model stops its outputs while unlocked, and the     Both are the project's own behavioural models. The DP16KD
       DP16KD model's rules are not checked against Lattice's text     model covers every mode of the product's netlists and passes
                                                                       ``make unit-ecp5`` (run record *Netlist smoke test on block
                                                                       RAM*), but the data sheet's sysMEM section and the memory
                                                                       usage guide were not at hand when it was written. Its rules
                                                                       follow Yosys's memory library for the block, and four are our
                                                                       choice: a narrow port sees the eight low bits of each byte, a
                                                                       reset also ignores OCE, an unmatched chip select idles the
                                                                       port, and a narrow port's unused DO pins read zero. GSR and
                                                                       ASYNC_RESET_RELEASE are not modelled. No netlist of the
                                                                       project uses mixed widths, chip selects, inverted clocks or
                                                                       an ASYNC reset with a SYNC release.
V10    The netlist smoke test mapped memories wider than 18 bits to    The DP16KD model had ports of at most 18 bits and no initial
       flip-flops, not to block RAM as ``make synth`` does. Fixed at   contents. The smoke netlist now takes ``make synth``'s passes
       ``5d48773``                                                     at 4 subbands, with 88 block RAMs (six 36-bit, one with
                                                                       initial contents) and 410 LUT RAMs in 38 MB against 72.
                                                                       ``make sim-netlist`` at ``a4dfa67``: 35 passed, 0 failed in
                                                                       1,133 s against 3,353 s. It still runs at 4 subbands and the
                                                                       2,400-cycle period. ``make sim-netlist-26`` runs a three-user
                                                                       case on the product's own netlist at 26 subbands and the
                                                                       60,000-cycle period: 29 passed, 0 failed in 1,399 s at
                                                                       ``a4dfa67`` (run record *Netlist smoke test on block RAM*).
V11    The four-state run takes 20 to 37 minutes                       ``make sim-short-4state``: 37 passed, 0 failed in 20.1
                                                                       minutes at ``cc07273`` and 30.6 minutes at ``78a2c39``, 41
                                                                       passed, 0 failed in 25.4 minutes at ``664345a`` and in 36.7
                                                                       minutes beside the release run at ``073b561``. The
                                                                       uploads and the power-on take 420 of its 900 µs, so a shorter
                                                                       run needs a case of its own.
V12    The 2,400-cycle CI build cannot run the outage rules as the     Its frames are longer than a slot and end after their users'
       full-size card does                                             outage deadlines, and a job lasts more than three slots, so
                                                                       the frame that ends an outage can find its user stale and a
                                                                       second stale job in a row can be replaced before it starts.
                                                                       ``ci_short`` checks the silence outage only after its stream.
                                                                       The full-size cases of ``make sim-outages`` are not affected.
V17    The testbench's ws clock runs about 80 ppm slow                 The EHXPLLL model rounds each half period to 1 ps.
                                                                       ``drift_return`` therefore sets the estimate clock 280 ppm
                                                                       slow to get the specification's 200 ppm against the counter,
                                                                       outside the contract's figure measured against a nominal
                                                                       clock.
V19    ``tools/mutants.py run`` fails in a git worktree                It copies ``.git`` into each fault's folder as a directory,
                                                                       but in a worktree ``.git`` is a file, and the run stops with
                                                                       ``NotADirectoryError`` (seen at ``d74f507``). ``make
                                                                       mutants`` in a clone, as CI runs it, is not affected.
V20    The first frames after power-on are run at the pins at 4        ``power_on_period_0`` and ``power_on_period_65535`` need
       subbands only, and frames with no idle word between them at 4   their frames inside the counter's period 0, after a bank
       and 26 subbands, not 24                                         upload that ends about 430 us after power-on. They were
                                                                       written for the 4-subband build with the 500 us period, and
                                                                       no 26-subband case was written. The scheduler's own cases of
                                                                       the same rule run at 4 and 26 subbands (``make
                                                                       unit-ws_sched`` and ``unit-ws_sched-full``). ``idle_gaps_26``
                                                                       and ``idle_gaps`` cover the frame spacing at 26 and 4
                                                                       subbands, and ``make unit-rx`` at 4.
=====  ==============================================================  =============================================================
