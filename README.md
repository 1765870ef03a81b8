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
crossing, clock-network and unit-resource checks and of the check runner's
memory budgets, lint with Verilator, Icarus and Yosys at 24 and 26 subbands,
the elaboration of the four-state testbench build and of the netlist
testbench on Yosys's 4-subband netlist with `make synth`'s memory mapping
(`make sim-netlist-lint`), every unit testbench (the coefficient path and
the lanes also at 26 subbands, the scheduler's expiry action and the DP16KD
block-RAM model), synthesis of the 26-subband product with `synth_ecp5`,
`nextpnr-ecp5 --pack-only` and the check of the netlist's clock crossings
against the crossing list, the same synthesis and crossing check of the
24-subband build, the pinout probe placed and routed with a load on every
clock and its clock-network check, the top-level short case in Verilator (4
subbands, shortened period, with stalls, a bad CRC, resets, a silence of the
link and a drifting estimate clock) and the reset-boundary case on the same
build (a transfer at the pins in the first cycle after each domain's reset),
and the planted faults of `tests/mutants.tsv`, each of which must make its
check fail. The Verilator builds compile through ccache in `build/ccache`, so
a planted fault recompiles only the files it changes. It ends with one
`N passed, M failed` line.

Tools: Yosys with read_slang, nextpnr-ecp5 and ecppack with the Trellis
database, Verilator 5 and Icarus 13 come with the machine image. Python 3
with NumPy, pytest and docutils, and ccache, come from Debian's packages.

## Full-size targets (outside CI)

| Target | What it runs |
|---|---|
| `make release` | every release result below from a clone of the committed HEAD, into an empty `build/release`, ending in `release_summary.txt` |
| `make release-outside` | after `make release`, in its clone and build folder: `sim-directed`, `sim-outages` (six cases); `sim-arrival` (worst latency 90.89 µs at 26 subbands, 91.45 µs at 24, period starts corrected by at most 126 cycles); `sim-resync`, `sim-dense`, `sim-drift`, `unit-ws_sched-full` and the 24-subband image on four seeds with `sim-full` and `sim-periods` at 24, ending in `outside_summary.txt` |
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
| `make sim-netlist` | the short case against Yosys's netlist of the whole design, synthesized as `make synth` does but at 4 subbands and the 2,400-cycle period, so the run stays short and its elaboration can be in CI |
| `make sim-netlist-26` | a three-user case against the product's own netlist, `make synth`'s at 26 subbands, with the real 60,000-cycle period |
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
    apt-get install -y make git gcc ccache python3 python3-numpy python3-pytest python3-docutils
    make release PYTHON=/usr/bin/python3
    make release-outside PYTHON=/usr/bin/python3

`make release` builds and checks the 26-subband image and ends in
`build/release/build/release_summary.txt`. `make release-outside` runs, in
the release's clone once the release has ended, the top-level cases outside
it (`sim-directed`, `sim-outages` (six cases); `sim-arrival` (worst latency 90.89 µs at 26 subbands, 91.45 µs at 24, period starts corrected by at most 126 cycles); `sim-resync`, `sim-dense`,
`sim-drift` and the scheduler at full size) and the 24-subband image
(synthesis, four seeds with their crossing delays and clock checks, and
`sim-full` and `sim-periods` at 24 subbands), and ends in
`outside_summary.txt` beside the release's. Both start every group at once
and start each target only once its memory budget
(`tools/memory_budgets.tsv`) fits beside those of the targets running, within
`RELEASE_MEMORY_GB` (40 GB); `make ci` inside the release draws on the same
pool. Each summary gives the run's wall time, its peak memory from the
sampled memory log and each target's own peak (run record *Release
scheduling*). One seed of the 24-subband image alone is
`make pnr crossing-delays clock-check NUM_SUBBANDS=24 BUILD=build/build-24`.

## Release 2.2

Release 2.2 is commit `bc28e6d`, with the 26-subband image as the product and
the 24-subband image beside it. Its RTL, constraints and flow are those of
`8e5981e`; the commits between change documents only, and main after it
changes documents, run records and the outside run's summary tool (`4260099`). The release run is `make release` and
then `make release-outside` in a clone of that commit with an empty build
folder, on the machine with no swap, nothing added, paused or restarted by hand
(run record *Release 2.2*).

Since release 2.1 it adds the receiver's framer-input and CRC-share cuts, the
tx reset mute, the report's event stage, a DP16KD model for every block-RAM
mode, the netlist smoke test on `make synth`'s memory mapping and on the
product's own netlist, a short model that builds in a tenth of the time, a
release run bounded by memory, and four RTL repairs: a frame with no idle word
before it, the first frames after power-on, the tx divider's reset at a stop,
and a resync one period back after a ws reset.

### Met

| Item | Figure | Run |
|---|---|---|
| Every clock at its target, hold included, both images on the committed seed and three others | 26 subbands, seed 1: ws 148.24, coef 101.40, rx 179.99, tx 192.31, rgmii_rxc 145.18, eth_tx 160.03 MHz; over the eight runs ws 141.04 to 151.35, rx 179.99 to 190.15, coef 97.96 to 113.07 MHz; 0 hold violations on each | `make release` (26), `make release-outside` (24) |
| Every clock on the global or edge-clock network | 26 of 27 clock nets on the network on every run, the reference pin's entry listed (known issue T6); smallest hold margin without skew 0.263 ns | `make clock-check` in both runs |
| Bitstream packed at full size | all eight runs (not committed) | both runs |
| Resources | 44,014 LUTs, 37,742 flip-flops, 119 of 208 EBRs, 116 of 156 multipliers after placement at 26 subbands; 43,946 LUTs at 24 | `make release` |
| Clock crossings listed, synchronized and bounded | 246 crossings at 26 subbands and 243 at 24, none unlisted; 167 routed crossings within their bounds on every run | `make crossing-check`, `crossing-delays` |
| CI | 33 passed, 0 failed in 1,140 s inside the release; 525 s and 731 s from clean clones | `make ci` in `make release`; run record *CI from a clean clone* |
| Stated rates at full size | three periods at 26 subbands: 96 estimate frames in (53,248 estimates a period) and 192 weight frames out (106,496 weights a period), 192 of 192 equal to the model, worst latency 26.10 µs; at 24 subbands 33 passed, worst 24.25 µs | `make sim-periods` at 26 and 24 |
| One period, 32 users, at 26 and 24 subbands | 33 passed, 0 failed each | `make sim-full` |
| Line coverage of the RTL | 3,120 of 3,210 lines, 97.2 %, 30 cases; lowest unit `rtl/tx` at 91.4 % | `make coverage` |
| Netlist smoke tests | Yosys's 4-subband netlist with `make synth`'s memory mapping: 35 passed; the product's own 26-subband netlist with the 60,000-cycle period: 29 passed, all six weight frames equal to the model | `make sim-netlist`, `make sim-netlist-26` |
| Four-state run | 43 passed, 0 failed, no unknown control output after reset | `make sim-short-4state` |
| Directed cases | 27 cases, all pass, among them the tx-reset cuts (`tx_reset_cut_26`, `tx_pll_cut_26`), frames with no idle word between them (`idle_gaps_26`, `idle_gaps`) and the first frames after power-on (`power_on_period_0`, `power_on_period_65535`) | `make sim-directed` |
| Link outages at full size, 24 and 26 subbands | all six cases pass | `make sim-outages` |
| Latency at the arrival contract's fastest spacing, period wrap and period starts | bursts at the fastest spacing: worst 90.89 µs at 26 subbands (`burst_26`), 91.45 µs at 24 (`burst_24`), against 100 µs; `period_wrap` (worst 31.24 µs) and `full_period_26` (26.10 µs) 33 passed each; period starts late, early and slow 33 passed each, every load correcting the counter by at most 126 cycles | `make sim-arrival` |
| Resynchronization with a full retrain | worst user 623.7 µs at 26 subbands (619.5 µs at 24); in the contract's densest traffic 780.6 µs (807.8 µs at 24) | `make sim-resync`, `make sim-dense` |
| Counter drift after 200 periods of outage | every user fresh within 1.359 periods of the return | `make sim-drift` |
| Scheduler at 26 subbands | 311 passed, 0 failed, the stale-order, power-on and ws-reset cases among them | `make unit-ws_sched-full` |
| RTL repairs, each case failing before its repair | `idle_gaps_26` 30 passed, 4 failed before, 34 passed after; the power-on cases 31 and 3 before, 34 after; `make unit-rx` 3 failed before, 3,941 passed after; `make unit-ws_sched` 3 failed before, 311 passed after; `make unit-resets` 6 failed before, 101 passed after | `dbf0c53` before, `8e5981e` after, run record *Three RTL repairs, and the layout at 26 and 24 subbands* |
| Release within the machine | `make release` 2,177 s, peak 15.5 GB in use; `make release-outside` 3,226 s, peak 8.5 GB; no swap, every target within its memory budget | run record *Release 2.2* |
| Model statistics | not rerun: the model's arithmetic is that of release 2.0, and `runs/model-stats.md` stands | `make model-stats` at `cc07273` |

### Open

| Item | Best figure and what limits it | Run |
|---|---|---|
| Estimate link timing budget | not met: -51 ps each side of the sampling point for a lane centred at tap 64 after one chance training step, 37 ps at the worst lane without; the assumed 15 % drift of the uncompensated DELAYF at 1.60 ns and a band step that reads stable by chance (about one eye edge in 22) | *Specification*, I/O budgets; known issue T9 |
| Thinnest clock margin | coef_clk 97.96 MHz (8.8 %) on seed 2 at 26 subbands | known issue W24 |
| DP16KD model | its rules follow Yosys's memory library and are not checked against Lattice's text | known issue V8 |
| tx mute | rests on the device's serializer keeping no more than eight words; a PLL loss that stops the clock first leaves the pins to the device | known issue W20 |
| Reference clock entry | over general routing from its frozen pin to its buffer | known issue T6 |
| Hold and port timing | hold is checked without clock skew, and no port is timed; the I/O budgets rest on data-sheet and assumed figures | known issues A1, A3 |
| Power-on cases | run at the pins at 4 subbands only | known issue V20 |
| `make release-outside` verdict | its 14 targets passed, but the run ended in error at its summary, which looked for the release's own figures; the tool is fixed at `4260099` and the summary was made again from the same logs | run record *Release 2.2* |

Everything open, with its reason, is in `doc/known_issues.rst`.

## Release 2.1

Release 2.1 is commit `073b561`, the 26-subband image. Its RTL, constraints and
flow are those of `03da30a`; the commits between change the release and coverage
targets, the planted faults' time limit and documents. The release run is `make
release` on that commit with an empty build folder (run record *Release 2.1*),
and the cases outside it ran in a clean clone of the same commit. Since release
2.0 it adds the field registers (`EXPIRE`, `RX_TRAININGS`, `RX_LANE_0` to
`RX_LANE_8`, `STATUS` bit 7, `VERSION` 3), the scheduler's deadline order for
stale jobs, the weight link's behaviour through a tx reset stated in
`doc/interface.rst`, the period-start cases at the receiver card contract's
limits, the netlist testbench's elaboration in CI, and a lane training that
places every lane inside its eye for any data-lane skew within ±1.0 ns.

### Met

| Item | Figure | Run |
|---|---|---|
| Every clock at its target, hold included, on the committed seed and three others | seed 1: ws 138.54, coef 111.92, rx 175.41, tx 184.37, rgmii_rxc 144.76, eth_tx 149.86 MHz; seeds 2 to 4 meet every clock too, thinnest rx 164.10 and ws 133.89 MHz on seed 4; 0 hold violations on each | `make release` |
| Every clock on the global or edge-clock network | 26 of 27 clock nets on the network on every seed, the reference pin's entry listed (known issue T6); smallest hold margin without skew 0.263 ns | `make clock-check` in `make release` |
| Bitstream packed at full size | all four seeds (not committed) | `make release` |
| Resources | 43,683 LUTs, 37,489 flip-flops, 119 of 208 EBRs, 116 of 156 multipliers after placement | `make release` |
| Clock crossings listed, synchronized and bounded | 245 crossings in the netlist, none unlisted; 166 routed crossings within their bounds on each seed | `make crossing-check`, `crossing-delays` |
| CI | 31 passed, 0 failed, 2,457 s inside the release run | `make ci` in `make release` |
| Stated rates at full size | three periods at 26 subbands: the case's 96 estimate frames in (53,248 estimates a period) and 192 weight frames out (106,496 weights a period), 192 of 192 equal to the model, worst latency 26.10 µs | `make sim-periods` |
| One period, 32 users by 26 subbands | 32 passed, 0 failed | `make sim-full` |
| Line coverage of the RTL | 3,063 of 3,143 lines, 97.5 %, 24 cases; lowest unit `rtl/tx` at 90.7 % | `make coverage` |
| Netlist smoke test | 35 passed, 0 failed on the 4-subband netlist | `make sim-netlist` |
| Four-state run | 41 passed, 0 failed, no unknown control output after reset, the tx pins low or held through the edge clock's stop | `make sim-short-4state` |
| Directed cases, field-register cases and the new training's returns | 21 cases, all pass, `tx_pll_loss` included (known issue V18 closed), `spread_return_26` and `cluster_return_26` 36 passed each, `training_registers` 38 passed | `make sim-directed` |
| Link outages at full size, 24 and 26 subbands | estimate clock stopped, lanes dead with the clock running, tx PLL unlocked: all six cases pass | `make sim-outages` |
| Resynchronization with a full retrain | worst user 623.7 µs at 26 subbands (619.5 µs at 24), link up 59.0 and 56.4 µs after the return; in the contract's densest traffic 780.6 µs (807.8 µs at 24) with one unknown sweep step; derived worst case over the contract's traffic 841.4 µs (863.8 µs at 24) | `make sim-resync`, `make sim-dense`; `tb/unit/rx/recovery_scan.py --unknown 8` at `60389a2`, the receiver of this release |
| Counter drift after 200 periods of outage | every user fresh within 1.36 periods of the return in a 9,600-cycle build, the counter 376 cycles early loaded by user 9's event, the silence outage's phase 1,543 cycles late | `make sim-drift` |
| Latency at the arrival contract's fastest spacing, period wrap and period starts | worst 90.89 µs at 26 subbands (`burst_26`), 91.45 µs at 24 (`burst_24`), against 100 µs; `period_wrap` (worst 31.24 µs) and `full_period_26` (worst 26.10 µs) 32 passed each; period starts 499 µs apart (late), as early as the contract allows and 501 µs apart (slow): 32 passed each and every period-counter figure passed, each load correcting at most 126 cycles | `make sim-arrival` (its period-start cases also alone as `make sim-period-starts-early` and `-slow`) |
| Scheduler at 26 subbands | 273 passed, 0 failed | `make unit-ws_sched-full` |
| Model statistics | not rerun: the model's arithmetic is that of release 2.0 (its one change, `39c70fe`, lets a case give each period's length, and existing cases write byte-identical files), so `runs/model-stats.md` stands | `make model-stats` at `cc07273` |
| Clean-checkout rebuild | `make release`, 8,130 s of wall time, 19 passed, 0 failed; a swap file was added while it ran (run record *Release 2.1*) | `runs/release-2.1.md` |

### Open

| Item | Best figure and what limits it | Run |
|---|---|---|
| 24-subband build | rx_clk 141.30 MHz against 150 on the committed seed, from the estimate buffer's frame end into its slot pool; every other clock met | `make pnr NUM_SUBBANDS=24` at `d90c779` (release RTL), known issue T8, fixed after the release at `32dcf76` |
| rx margin behind the aligner's word hop | 5.8 % on the 24-subband build at `32dcf76`; a register at the framer's input moves the coef-release boundary of the interface | known issue T7 |
| Reference clock entry | over general routing from its frozen pin to its buffer | known issue T6 |
| Hold and port timing | hold is checked without clock skew (smallest margin 0.263 ns), and no port is timed; the I/O budgets rest on data-sheet figures | known issue A3 |
| Estimate link timing budget | not met: -51 ps each side of the sampling point for a lane centred at tap 64 after one chance training step, 37 ps at the worst lane without, from the assumed drift of the uncompensated DELAYF; the release's training is that of main | *Specification*, I/O budgets; known issue T9 |
| CI run time | 31 passed in 28 to 33 minutes from a clean clone at this RTL, over the 20-minute aim | known issue W23 |
| Release run's memory | the compiles of `make ci` and coverage filled the 47 GB, and a swap file was added while it ran | run record *Release 2.1*, known issue W23 |

Everything open, with its reason, is in `doc/known_issues.rst`.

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
