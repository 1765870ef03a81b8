# Release 2.1

Commit `073b561`, 26 subbands, nextpnr-0.11.1, Yosys 0.69, Verilator 5.046,
Icarus 13. In a clean clone of that commit, with an empty build folder:

    make release PYTHON=/usr/bin/python3

It ran from 03:34 to 05:50, 8,130 s of wall time on the 15-core machine, and its
summary ends in `19 passed, 0 failed`. `073b561` has the RTL, constraints and flow
of `03da30a` (the lane training for every skew within ±1.0 ns and the
register-port fix); the commits after `03da30a` change the release and coverage
targets, the planted faults' time limit and documents.

The earlier tries are the run records *Release 2.1, first try* (`6cd4ee0`, rx and
ws missed), *Release 2.1, second try* (`03da30a`, stalled with the whole memory in
use) and *Release 2.1, third try* (`1078f81`, the planted faults timed out and
coverage had not ended after 2 hours 10 minutes). `073b561` runs coverage's cases
four at a time and starts coverage with the first group.

## Memory

From about 03:57 to 04:21 the compiles of `make ci` (the short model, built by
`sim-short` and by each planted fault) and of coverage's four builds held 14
compiler processes of 2.0 to 2.8 GB each beside three place-and-route runs, and
the 47 GB were in use. A 16 GB swap file was added to the machine at 03:58, while
the run went on, and held up to 10.3 GB. From 04:14 to 04:21 coverage's four
compiles were paused (SIGSTOP, then SIGCONT), so that the planted faults' builds
finished inside their 3,000 s; the longest fault took 2,271 s. Neither step
changes a result; both changed the run's timing.

## Place and route

Every seed ends `0 clocks below target, 0 crossings over their bound, 0 hold
violations` and packed its bitstream (not committed). The figures are the same,
to the last digit, as those of the third try at `1078f81`, which has the same RTL,
constraints and flow.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| coef_clk | 90 | 111.92 | 105.65 | 114.94 | 102.67 |
| est_clk | 300 | 459.98 | 493.83 | 477.78 | 460.83 |
| ref_clk_25 | 25 | 121.89 | 116.65 | 117.76 | 116.74 |
| rgmii_rxc | 125 | 144.76 | 143.70 | 148.39 | 141.22 |
| rx_clk | 150 | 175.41 | 172.35 | 171.76 | 164.10 |
| tx_clk | 150 | 184.37 | 174.86 | 180.34 | 176.43 |
| ws_clk | 120 | 138.54 | 138.10 | 136.82 | 133.89 |
| eth_tx_clk | 125 | 149.86 | 150.51 | 156.74 | 162.28 |
| eth_tx_clk90 | 125 | 777.00 | 738.55 | 755.86 | 920.81 |
| reg_clk | 50 | 149.19 | 136.37 | 153.89 | 154.58 |

| Check | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| place and route, s | 2,609 | 2,578 | 2,590 | 2,920 |
| router, s | 1,027 | 1,052 | 839 | 1,839 |
| `crossing-delays` | 166 routed, 0 over | 166, 0 over | 166, 0 over | 166, 0 over |
| `clock-check` | 26 of 27 clock nets on the network, 1 listed pad entry, 0 failed | the same | the same | the same |
| smallest hold margin without skew | 0.317 ns, ws_clk | 0.359 ns, tx_clk | 0.317 ns, tx_clk | 0.263 ns, ws_clk |

43,683 LUTs (52.2 %), 37,489 flip-flops, 119 of 208 EBRs and 116 of 156 multipliers
after placement. The listed pad entry is the reference pin (known issue T6). `make
crossing-check` in `make ci` lists 245 crossings at 26 subbands, none unlisted. The
thinnest margins are rx_clk (9.4 %), ws_clk (11.6 %) and rgmii_rxc (13.0 %), all on seed 4.
Placement of seed 1: `release-2.1-try-3-seed-1.png`, byte for byte the picture of
this run.

## Release checks

| Check | Result |
|---|---|
| `make model-test` | 84 passed |
| `make ci` | 31 passed, 0 failed, 2,457 s; the planted faults 4 passed, 0 failed, the longest 2,271 s |
| `make sim-full` (one period, 32 users by 26 subbands) | 32 passed, 0 failed |
| `make sim-periods` (three periods at 26 subbands) | 32 passed, 0 failed: the case's 96 estimate frames in (53,248 estimates a period), 192 of 192 weight frames (106,496 weights a period) equal to the model, worst latency 26.10 µs (period 21, user 10) |
| `make coverage` | 24 cases, all with coverage data; 3,063 of 3,143 lines, 97.5 %; 7,663 s |
| `make sim-netlist` | 35 passed, 0 failed on the 4-subband netlist, 3,353 s |
| `make sim-short-4state` | 41 passed, 0 failed; no unknown control output from 61.0 µs on, the tx pins low or held through the edge clock's stop |

Coverage by unit; the lines not run are listed, with their text, in the coverage
folder's `uncovered.txt`:

| Unit | Lines | Covered | Files under 95 % |
|---|---|---|---|
| `rtl/cdc` | 48 of 48 | 100.0 % | |
| `rtl/coef` | 482 of 486 | 99.2 % | `coef_isqrt.sv` 85.7 % (lines 29-30) |
| `rtl/eth` | 224 of 231 | 97.0 % | |
| `rtl/reg` | 213 of 224 | 95.1 % | `reg_domain_port.sv` 93.2 % (57, 61-62), `reg_top.sv` 94.0 % (266, 270, 394-399) |
| `rtl/rx` | 778 of 806 | 96.5 % | `est_rx_frame.sv` 89.7 % (71-76, 78) |
| `rtl/top` | 111 of 111 | 100.0 % | |
| `rtl/tx` | 165 of 182 | 90.7 % | `wt_tx.sv` 90.7 % (214, 257-262, 265-271, 273, 412-413) |
| `rtl/ws` | 1,042 of 1,055 | 98.8 % | `ws_lane.sv` 94.1 % (149-151) |

Verilator gives no line points to `cdc_pair_reset.sv`, `eth_mac.sv`,
`eth_rgmii_tx.sv`, `eth_top.sv`, `est_square.sv`, `bfw_clocks.sv`, `bfw_pll.sv`
and `wt_tx_buffer.sv`, modules of instances and assignments alone.

Coverage was the longest group: its five builds with line coverage took 33 to
83 minutes each beside the other groups (the first four ran together for 83
minutes, seven of them paused), against 49 minutes for the whole of
coverage in release 2.0, which had fewer cases and builds (known issue W23).

## Cases outside `make release`

In a clean clone of `073b561`, from 05:02, beside the release run's last groups:
`make release-outside-run BUILD=... PYTHON=/usr/bin/python3 RELEASE_GROUPS=3
TB_PARALLEL=2`. With two directed cases at a time and the release's coverage
builds beside it, `sim-directed` was still building its models after 55 minutes,
so at 05:56 its group (`sim-directed`, `sim-outages`, `sim-arrival`) was stopped;
that run's summary therefore ends `4 passed, 3 failed`, the three being the
stopped targets. They ran again in the same clone and build folder with
`tools/run_checks.py` and `TB_PARALLEL=5 TB_JOBS=4` (`sim-directed`), then
`TB_PARALLEL=6 TB_JOBS=4` (`sim-outages` and `sim-arrival` side by side, once the
directed cases had built every model they use). The copies of `sim-outages` and
`sim-arrival` that the second run would have started after `sim-directed` were
stopped at their start, so that summary reads `1 passed, 2 failed` for the same
reason. `sim-arrival` runs its three period-start cases one after another, each
several full-size periods long; at 07:43, once its `late` case had passed, it
was stopped and its `early` and `slow` cases ran side by side as `make
sim-period-starts-early` and `make sim-period-starts-slow` in the same clone, so
its own summary line reads failed as well. Every result below is from a target
or case that ran to its end.

| Target | Result |
|---|---|
| `make sim-directed` | 21 cases, all pass: `bank_busy` 36, `bank_busy_26` 36, `burst_retrain_26` 36, `clock_drops` 33, `cluster_return_26` 36, `domain_resets` 39, `expire_busy` 37, `late_eyes` 32, `link_dead` 33, `link_outage` 33, `outage_burst` 33, `reset_boundaries` 45, `reset_boundaries_26` 45, `resync_24` 33, `resync_26` 33, `skew_bound` 32, `spread_return_26` 36, `training_registers` 38, `tx_pll_loss` 34, `upload_resets` 39, `upload_resets_26` 39 checks passed, 0 failed in each |
| `make sim-outages` | six cases, 24 and 26 subbands (`full_clock_stop`, `full_lanes_dead`, `full_tx_pll`), 33 or 34 passed, 0 failed each |
| `make sim-resync` | worst user's first fresh precoder 623.7 µs at 26 subbands (user 30), 619.5 µs at 24 (user 29), link up 59.0 and 56.4 µs after the return |
| `make sim-dense` | 780.6 µs at 26 subbands (user 20), 807.8 µs at 24 (user 24), one unknown sweep step each (taps 96 and 88), link up 159.3 and 149.1 µs after the return |
| `make sim-drift` | 33 passed and 4 figures passed: counter 376 cycles early loaded by user 9's event, the silence outage's phase 1,543 cycles late, every user fresh within 1.359 periods of the return |
| `make sim-arrival` | `burst_24` worst latency 91.45 µs, `burst_26` 90.89 µs against 100 µs, `period_wrap` (worst 31.24 µs) and `full_period_26` (worst 26.10 µs) 32 passed each, `period_starts_26_late` 32 passed and 7 figures passed; the stopped target's `early` and `slow` cases ran alone as `make sim-period-starts-early` (32 passed, 6 figures, 9 loads, each correcting at most 126 cycles) and `make sim-period-starts-slow` (32 passed, 7 figures, 23 loads, at most 114 cycles, 24 completions before the backstop) |
| `make unit-ws_sched-full` (26 subbands) | 273 passed, 0 failed |

`make model-stats` was not run: the model's arithmetic is that of release 2.0;
its one change since (`39c70fe`) lets a case give each period's length, and
existing cases write byte-identical files.

## The 24-subband build

`make pnr NUM_SUBBANDS=24` at `d90c779`, whose RTL, constraints and flow are
those of `073b561`, missed rx_clk on the committed seed: 141.30 MHz against 150,
every other clock met, 165 crossings within bounds, hold margin 0.317 ns (run
record *The 24-subband build's rx miss and the estimate buffer's slot take*,
known issue T8). Release 2.1 therefore has no 24-subband image that meets its
clocks. `32dcf76`, after the release, meets every clock at 24 subbands on seed 1
(rx 158.73 MHz).
