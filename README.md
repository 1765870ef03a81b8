# elkford-bfw

The reciprocity beam-selection combiner for the LFE5U-85F, speed grade 8,
CABGA554. Every 0.5 ms it takes beam-domain channel estimates for 32 users
over an 8-pair LVDS link, keeps each user's eight strongest of 32 beams,
derives per-subband coefficients for up to two layers, quantizes them into
the 4-bit amplitude and 5-bit phase coefficient format, and rebuilds each
layer's 64-element precoder on sixteen weighted-sum lanes, streamed out over
a 12-pair LVDS link. Beam sets are uploaded and reports sent over gigabit
Ethernet (RGMII), and the host reaches the registers over SPI.

The documents are in `doc/`, starting with `doc/index.rst`. The bit-exact
model is in `model/bfw`, the RTL in `rtl/`, the testbenches in `tb/`, the
pin and clock constraints in `constraints/bfw.lpf` and the run records in
`runs/`.

## Test command

    make ci

`.ci/run` installs what it needs and runs this. It runs, side by side and
each logged under `build/ci/`: the generated-table check, the model's unit
tests, the document check, the constraint check, the self-tests of the
crossing, clock-network and unit-resource checks, lint with Verilator, Icarus
and Yosys at 24 and 26 subbands, the elaboration of the four-state testbench
build and of the netlist testbench on Yosys's 4-subband netlist (`make
sim-netlist-lint`), every unit testbench (the coefficient path and the lanes also at 26
subbands, and the scheduler's expiry action), synthesis of the 26-subband product with `synth_ecp5`,
`nextpnr-ecp5 --pack-only` and the check of the netlist's clock crossings
against the crossing list, the same synthesis and crossing check of the
24-subband build, the pinout probe placed and routed with a load on every
clock and its clock-network check, the top-level short case in Verilator (4
subbands, shortened period, with stalls, a bad CRC, resets, a silence of the
link and a drifting estimate clock) and the reset-boundary case on the same
build (a transfer at the pins in the first cycle after each domain's reset),
and the planted faults of
`tests/mutants.tsv`, each of which must make its check fail. It ends with one
`N passed, M failed` line.

Tools: Yosys with read_slang, nextpnr-ecp5 and ecppack with the Trellis
database, Verilator 5 and Icarus 13 come with the machine image; Python 3
with NumPy, pytest and docutils come from Debian's packages.

## Full-size targets (outside CI)

| Target | What it runs |
|---|---|
| `make release` | every release result below from a clone of the committed HEAD, into an empty `build/release`, ending in `release_summary.txt` |
| `make release-outside` | after `make release`, in its clone and build folder: `sim-directed`, `sim-outages`, `sim-arrival`, `sim-resync`, `sim-dense`, `sim-drift` and `unit-ws_sched-full`, ending in `outside-logs.txt` |
| `make pnr` | synthesis, place and route on the committed seed (`flow/seed`), bitstream, summary and placement picture in `build/flow/` |
| `make pnr-seed-N` | the same on seed N, in `build/flow/seed-N/` |
| `make crossing-check`, `crossing-delays` | the netlist's crossings against *Clock crossings*, and each listed crossing's routed delay |
| `make clock-check`, `clock-check-seed-N` | every register clock pin of a routed run on the global or edge-clock network, and the smallest hold margin |
| `make pin-probe` | the pinout placed and routed with a load on every clock, and its clock-network check (also in CI) |
| `make synth-units` | synthesis with the hierarchy kept, summed by the rows of the requirements' unit estimates |
| `make sim-full` | one period, 32 users by `NUM_SUBBANDS` subbands, frame by frame against the model |
| `make sim-periods` | three periods at the nominal cadence, one frame per (period, user, layer) |
| `make sim-directed` | the directed top-level cases of the design review |
| `make sim-outages` | the estimate clock stopped, the estimate lanes dead and the tx PLL unlocked, each for more than a period, at full size |
| `make sim-resync` | every user's first fresh precoder after a link return with a full retrain, at 24 and 26 subbands |
| `make sim-dense` | the same in the densest traffic of the receiver card contract, at the worst return of the derivation |
| `make sim-drift` | a return after 200 periods of outage with the estimate clock 200 ppm slow against the period counter, in a build with a 9,600-cycle period |
| `make sim-arrival` | bursts at the receiver card contract's fastest spacing, a period-number wrap and a full period at 26 subbands |
| `make coverage` | line coverage of `rtl/` over the top-level cases, by unit |
| `make sim-netlist` | the short case against Yosys's netlist of the whole design |
| `make sim-short-4state` | the short case in Icarus, with no unknown control output after reset |
| `make model` | the Murphi models of the beam-set upload (rumur) |
| `make model-stats` | quantization loss, rank and selection statistics of the model |
| `make unit-coef-full`, `unit-rx-full`, `unit-ws_sched-full` | unit testbenches at full size (`unit-coef-full` at 24 and 26 subbands, the others at `NUM_SUBBANDS`) |
| `make unit-ws_expire` | the scheduler's `EXPIRE` action against completions, waiting jobs, every user and a ws reset |
| `make ooc-rx`, `ooc-ws_sched`, `ooc-coef`, `ooc-eth`, `ooc-reg`, `ooc-ws_dp`, `ooc-top` | units placed and routed out of context |

The 26-subband build is the product and the default. `NUM_SUBBANDS=24` selects
the build of release 1.0.

## Release run

On a fresh machine with the FPGA tools, a release needs the Debian packages
that `.ci/run` installs, and make must be given Debian's Python, since
another `python3` on the path may lack pytest. In a clean clone of the
release commit:

    apt-get update
    apt-get install -y make git gcc python3 python3-numpy python3-pytest python3-docutils
    make release PYTHON=/usr/bin/python3

`make release` builds and checks the 26-subband image. The top-level cases
outside it are `make sim-directed`, `sim-outages`, `sim-resync`, `sim-dense`,
`sim-drift` and `sim-arrival`; `make release-outside PYTHON=/usr/bin/python3`
runs them, with the scheduler at full size, in the release's clone once the
release has ended. The 24-subband build is
`make pnr crossing-delays clock-check NUM_SUBBANDS=24 BUILD=build/build-24`.

## Since release 2.0 (not released)

main carries the field registers (`EXPIRE`, `RX_TRAININGS`, `RX_LANE_0` to
`RX_LANE_8`, `STATUS` bit 7, `VERSION` 3), the scheduler's deadline order for
stale jobs, which closes the stale-precoder miss at 26 subbands, the
weight link's behaviour through a tx reset stated in `doc/interface.rst`, the
period-start cases at the receiver card contract's limits, the netlist
testbench's build in CI, and a lane training that places every lane inside its
eye for any data-lane skew within ±1.0 ns. No release has been made from it. Release 2.1 still
needs a release run that ends without a failure, the 24-subband build and the
cases outside the release run, all at one commit with this RTL. What is met and
open, with the commit and run of each figure:

| item | state | run |
|---|---|---|
| `make ci` from a clean clone | 31 passed, 0 failed, 28 minutes (33 at `03da30a`), over the 20-minute aim (known issue W23) | `9653574` |
| `make sim-short-4state` | 41 passed, 0 failed; the unknown weight-link pins at power-on of `567bf33` (40 passed, 1 failed) are gone since `tx_word` and `tx_enable` start at their reset value | `664345a` |
| closure at 26 subbands | rx_clk failed on all four seeds (120.89 to 136.26 MHz), ws_clk on seed 1 (113.47 MHz), reg to rx crossing over its bound | `6cd4ee0`, run record *Release 2.1, first try* |
| closure after the register-port fix | every clock met on seeds 1 and 4 (rx 179.66 and 168.01, ws 147.43 and 137.91 MHz), 165 crossings within bounds, hold margin 0.263 ns | `2d9e856`, run record *rx and ws clocks after the field registers* |
| closure, seeds 2 and 3 | every clock met (rx 152.56 and 157.26, ws 147.86 and 140.47 MHz), 165 crossings within bounds, hold margin 0.317 ns | `664345a`, run record *Seeds 2 and 3 at 26 subbands and the 24-subband build* |
| lane training for every skew within ±1.0 ns | known issue W16 fixed: every `make unit-rx-skews` case at seeds 1 to 3, `make unit-rx` 3580 passed, rx core 203.29 MHz out of context, `spread_return_26` and `cluster_return_26` 36 passed each with the worst user at 780.6 µs, derived recovery bound 863.8 µs (841.4 µs at 26 subbands) | `60389a2`, run record *Lane training for every skew within ±1.0 ns* |
| release run | every clock met on all four seeds (rx 164.10 to 175.41, ws 133.89 to 138.54 MHz), 166 crossings within bounds on each, clock check passed, hold margin 0.263 ns or more; `sim-full` and `sim-periods` 32 passed each, worst latency 26.10 µs; four-state 41 passed; netlist smoke test 35 passed; its `make ci` 30 passed, 1 failed on the planted faults' 1,500 s limit (4 passed, 0 failed alone with 3,000 s at `17b1d6d`); coverage not finished when recorded | `1078f81`, run record *Release 2.1, third try* |
| release run without a group limit | stalled with the whole memory in use, no figures | `03da30a`, run record *Release 2.1, second try* |
| 24-subband place and route | every clock met (ws 142.78, rx 183.62 MHz), 165 crossings within bounds, clock check passed, hold margin 0.317 ns; at `6cd4ee0` ws_clk had missed (117.10 MHz) | `664345a`, same run record |

The release 2.0 image below stays the one to build, at 26 subbands and at
24.

## Release 2.0

Release 2.0 is commit `cc07273`, the 26-subband image, the product from this
release on. Its RTL, constraints and flow made every figure in this section.
The release run is `make release` on that commit with an empty build folder
(run record `runs/release-2.0.md`), and the cases outside it ran on the same
RTL at `cc07273`, `4f5f083` and `d4a5456`, whose later commits change only
tests and documents. The pinout and the clocks are those of release 1.0.

### Met

| Item | Figure | Run |
|---|---|---|
| Every clock at its target, hold included, on the committed seed and three others | seed 1: ws 140.53, coef 113.96, rx 158.40, tx 179.82, rgmii_rxc 135.56, eth_tx 141.18 MHz; seeds 2 to 4 meet every clock too; 0 hold violations on each | `make release` |
| ws margin of about 10% in the full device | 17.1 to 24.6% on the four seeds (140.53 to 149.54 MHz); 175.32 and 181.82 MHz out of context at `942175a` | `make release`, `make ooc-ws_sched` |
| Every clock on the global or edge-clock network | all ten globals routed on every seed, 26 of 27 clock nets on the network and the reference pin's entry listed (known issue T6) | `make clock-check` in `make release`, `make pin-probe` in CI |
| Bitstream packed at full size | all four seeds, 1.28 MB each (not committed) | `make release` |
| Resources | 42,319 LUTs, 35,272 flip-flops, 119 of 208 EBRs, 116 of 156 multipliers after placement; by unit against the estimates in `runs/synthesis-26.md` | `make release`, `make synth-units` |
| Clock crossings listed, synchronized and bounded | 245 crossings in the netlist, none unlisted; 166 routed crossings within their bounds on each seed | `make crossing-check`, `crossing-delays` |
| CI | 28 passed, 0 failed, 582 s | `make ci` in `make release` |
| Stated rates at full size | three periods, 53,248 estimates in and 106,496 weights out per period, 192 of 192 frames equal to the model, worst latency 26.09 µs | `make sim-periods` |
| One period, 32 users by 26 subbands | 30 passed, 0 failed | `make sim-full` |
| Line coverage of the RTL | 2,871 of 2,946 lines, 97.5%; lowest unit `rtl/tx` at 90.6% | `make coverage` |
| Netlist smoke test | 36 passed, 0 failed on the 4-subband netlist | `make sim-netlist` |
| Four-state run | 37 passed, 0 failed, no unknown control output after reset | `make sim-short-4state` |
| Link outages at full size, 24 and 26 subbands | all six cases pass, stale precoders throughout, fresh within 237.4 µs of the return | `make sim-outages` |
| Resynchronization with a full retrain | worst user 623.7 µs at 26 subbands (619.5 µs at 24); in the contract's densest back-to-back traffic 780.6 µs (807.7 µs); derived worst case over the contract's traffic 865.0 µs (892.5 µs) | `make sim-resync`, `make sim-dense`, `tb/unit/rx/recovery_scan.py --unknown 5` |
| Counter drift after 200 periods of outage | every user fresh within 1.36 periods of the return in a 9,600-cycle build, the drifted counter loaded by the first good event | `make sim-drift` |
| Latency at the arrival contract's fastest spacing | worst 90.88 µs at 26 subbands, 91.44 µs at 24, against 100 µs | `make sim-arrival` |
| Resets at the pins | a transfer in the first cycle after each domain's reset, at 4 and 26 subbands, and no port taking a transfer in reset; a full retrain in a burst; a tx reset during an upload | `make sim-directed` (`reset_boundaries` also in CI) |
| Model statistics at 26 subbands | loss 0.014 dB mean, 0.063 dB 99th percentile; figures in `runs/model-stats.md` | `make model-stats` |
| Clean-checkout rebuild | `make release`, 51 minutes of wall time, 19 passed, 0 failed | `runs/release-2.0.md` |

### Open

| Item | Best figure and what limits it | Run |
|---|---|---|
| tx PLL loss | `tx_pll_loss` fails its in-reset check: the weight-link pins hold their last bit, not low, while the tx edge clock is stopped | `make sim-directed`, known issue V18, closed after the release by the interface's *Weight link through a tx reset* and the RTL's clear of the word sent at the edge clock's restart (design review E7) |
| Evenly spread lane skews | training can find every step unknown and never bring the link up | known issue W16, fixed after the release by the idle test of two steady lanes (design review E2) |
| Reference clock entry | over general routing from its frozen pin to its buffer | known issue T6 |
| Hold and port timing | hold is checked without clock skew (smallest margin 0.317 ns), and no port is timed; the I/O budgets rest on data-sheet figures | known issue A3 |
| Scheduler test at 26 subbands | `make unit-ws_sched-full`: 226 passed, 1 failed, a check stricter than the specification; the corrected check then found user 0 of an outage period without a stale precoder, fixed after the release by serving stale jobs oldest period first (244 passed, 0 failed at `45275fa`) | known issue V16, closed |

Everything open, with its reason, is in `doc/known_issues.rst`.

## Release 1.0

Release 1.0 is commit `78a2c39`, the 24-subband build. Its RTL, constraints
and flow made every figure in this section, and the commits that followed it
up to release 2.0's work changed only tests, checks, documents and the flow's
run time limit. After the release, the clock-network check found that its
bitstreams have no global routing for the ws and coef clocks, which nextpnr
promoted but never routed while reporting both as met (known issue T5, run
record `runs/clock-networks.md`). Its ws and coef figures below are therefore
those of unclocked domains, and release 2.0 fixes this. The release run (run
record `runs/release-1.0.md`) is `make release NUM_SUBBANDS=24` in a clean
clone of that commit (24 was then the default), and the top-level cases
outside it ran at the same commit.

### Met

| Item | Figure | Run |
|---|---|---|
| Every clock at its target, hold included, on the committed seed and three others | seed 1: rx 161.42, tx 181.82, ws 125.71, coef 101.49, rgmii_rxc 140.90, eth_tx 137.23 MHz; seeds 2 to 4 meet every clock too, thinnest ws 121.89 MHz on seed 3; 0 hold violations on each (ws and coef as timed by nextpnr, with their clocks unrouted, known issue T5) | `make release` |
| Bitstream packed at full size | all four seeds, 1.25 MB each (not committed) | `make release` |
| Resources | 42,386 LUTs, 35,113 flip-flops, 116 of 208 EBRs, 116 of 156 multipliers | `make release` |
| Clock crossings listed, synchronized and bounded | 240 crossings in the netlist, none unlisted; 164 routed crossings within their bounds on each seed | `make crossing-check`, `crossing-delays` |
| Every port on its pin with its I/O standard | `make check-constraints`, 99 checks | `make ci` |
| CI | 23 passed, 0 failed, 988 s | `make ci` in `make release` |
| Stated rates at full size | three periods, 49,152 estimates in and 98,304 weights out per period, 192 of 192 frames equal to the model, worst latency 24.24 µs | `make sim-periods` |
| One period, 32 users by 24 subbands | 30 passed, 0 failed | `make sim-full` |
| Line coverage of the RTL | 2,826 of 2,903 lines, 97.3%; lowest unit `rtl/tx` at 90.6% | `make coverage` |
| Netlist smoke test | 36 passed, 0 failed on the 4-subband netlist | `make sim-netlist` |
| Four-state run | 37 passed, 0 failed, no unknown control output after reset | `make sim-short-4state` |
| Directed cases of the design review | 12 cases, all pass | `make sim-directed` |
| Link outages at full size | estimate clock stopped, lanes dead, tx PLL unlocked: all pass, stale precoders for every user throughout, fresh within 235.4 µs of the return | `make sim-outages` |
| Resynchronization with a full retrain | worst user 645.1 µs (24 subbands), 637.5 µs (26) against 1 ms; derived worst case in the densest traffic 867.7 µs (841.6 µs) | `make sim-resync`, `tb/unit/rx/recovery_scan.py --edge` |
| Latency at the arrival contract's fastest spacing | worst 91.44 µs (24 subbands), 90.88 µs (26) against 100 µs | `make sim-arrival` |
| Upload replies | slowest 35.0 µs against 100 µs | every top-level case |
| Bit-exact model, upload protocol models | 74 model tests; 5 rumur runs clean and 11 planted bugs caught at `27a03b5`, the models unchanged since | `make ci`, `make model` (`runs/murphi-models.md`) |
| Clean-checkout rebuild | `make release` in a clean clone, 79 minutes of wall time, 15 passed, 0 failed | `runs/release-1.0.md` |

### Open

| Item | Best figure and what limits it | Run |
|---|---|---|
| 26-subband build placed and routed | not run at this release; closed by release 2.0 | known issue T4, closed |
| ws margin | 1.6 to 4.8% in the full device; 137.78 MHz out of context where about 160 is the aim; closed by release 2.0 | `make release`, `make ooc-ws_sched` (W15, closed) |
| Resynchronization in the densest traffic of the contract | derived only, 867.7 µs; run at the pins in release 2.0 | known issue A4 |
| ws and coef clocks | promoted to globals but not routed, found after the release | known issue T5 |
| Estimate receiver without the DLL | reviewed (design review D1 to D6), budget 39 ps at the worst lane on assumed figures | known issues P1, A1 |
| Hold and port timing | hold is checked without clock skew, and no port is timed; the I/O budgets rest on data-sheet figures | `runs/release-1.0.md`, known issue A3 |

Everything open, with its reason, is in `doc/known_issues.rst`.
