# Release 2.2

Commit `bc28e6d`, both images, nextpnr-0.11.1, Yosys 0.69, Verilator 5.046,
Icarus 13. Its RTL, constraints and flow are those of `8e5981e`; the commits
after `8e5981e` up to it change documents only. On the 15-core, 47 GB machine
with no swap, prepared by the README's release instructions (the Debian
packages it lists; rumur was also installed), with an empty `build/release`:

    make release PYTHON=/usr/bin/python3
    make release-outside PYTHON=/usr/bin/python3

Nothing was added, paused or restarted while they ran. A clean-clone
`.ci/run` of the next commit ran beside the first 12 minutes of `make
release` (run record *CI from a clean clone*).

| Run | Wall time | Peak memory in use | Swap | Result |
|---|---|---|---|---|
| `make release` | 2,177 s, 07:54:37 to 08:30:54 | 15,459 MB, 662 s in, with the clean-clone CI beside it | 0 MB | 24 passed, 0 failed |
| `make release-outside` | 3,226 s, 08:31:26 to 09:25:13 | 8,529 MB, 341 s in | 0 MB | 14 passed, 0 failed; the run then ended in error at its summary (below) |

The targets' own peaks stayed within their budgets
(`tools/memory_budgets.tsv`). The closest were `crossing-delays` at 2.5 GB of
2.5, the 24-subband seeds at 2.4 GB of 2.5 (place and route and crossing
delays one after another), and `sim-netlist-26` at 5.9 GB of 6. Synthesis took
1.0 GB of its 8 and the coverage builds 3.0 GB of 12. `release-24-synth` took
4 s, because `make ci` inside the release had already synthesized the
24-subband build of the same commit in the same build folder.

## Place and route

Every one of the eight runs ends `0 clocks below target, 0 crossings over
their bound, 0 hold violations`, packs its bitstream (not committed), routes
167 listed crossings within their bounds and passes its clock check (26 of 27
clock nets on the network, the reference pin's listed entry, known issue T6).
The smallest hold margin without skew is 0.263 ns (26 subbands, seed 2,
ws_clk), 0.317 ns on the others. The clock figures are the same, to the last
digit, as those of the layout at `8e5981e`, and seed 1's bitstream at 26
subbands is the same file (run record *Three RTL repairs, and the layout at 26
and 24 subbands*, which has the table and the placement picture).

| Image | coef_clk | rx_clk | tx_clk | ws_clk | rgmii_rxc | eth_tx_clk | MHz, targets 90, 150, 150, 120, 125, 125 |
|---|---|---|---|---|---|---|---|
| 26, seed 1 | 101.40 | 179.99 | 192.31 | 148.24 | 145.18 | 160.03 | |
| 26, seeds 1 to 4, lowest | 97.96 | 179.99 | 178.25 | 144.03 | 140.79 | 147.28 | |
| 24, seeds 1 to 4, lowest | 100.61 | 180.64 | 196.12 | 141.04 | 142.45 | 150.76 | |

Resources at 26 subbands: 44,014 LUTs, 119 of 208 EBRs, 116 of 156
multipliers after placement (43,946 LUTs at 24). `make crossing-check`: 246
crossings at 26 subbands and 243 at 24, none unlisted.

## Release checks

| Check | Result |
|---|---|
| `make ci` inside the release | 33 passed, 0 failed, 1,140 s |
| `sim-full`, `sim-periods`, 26 subbands | 33 passed each; three periods of 96 estimate frames in (53,248 estimates a period) and 192 weight frames out (106,496 weights a period), 192 of 192 equal to the model, worst latency 26.10 µs |
| `sim-full`, `sim-periods`, 24 subbands | 33 passed each, worst latency 24.25 µs |
| `coverage` | 3,120 of 3,210 lines of `rtl/`, 97.2 %, 30 cases; lowest `rtl/tx` 91.4 % |
| `sim-netlist` (4-subband netlist) | 35 passed, 0 failed |
| `sim-netlist-26` (the product's netlist) | 29 passed, 0 failed |
| `sim-short-4state` | 43 passed, 0 failed, no unknown control output from 61.0 µs |
| `sim-directed` | 27 cases, all pass, the tx-reset, cut-frame, no-gap and power-on cases among them |
| `sim-outages` | six cases at 24 and 26 subbands, all pass |
| `sim-arrival` | bursts at the fastest spacing: worst 90.89 µs at 26 subbands (`burst_26`), 91.45 µs at 24 (`burst_24`), against 100 µs; `period_wrap` (worst 31.24 µs) and `full_period_26` (26.10 µs) 33 passed each; period starts late, early and slow 33 passed each, every load correcting the counter by at most 126 cycles |
| `sim-resync` | worst user 623.7 µs at 26 subbands, 619.5 µs at 24 |
| `sim-dense` | worst user 780.6 µs at 26 subbands, 807.8 µs at 24 |
| `sim-drift` | 4 passed, 0 failed, worst user 1.359 periods |
| `unit-ws_sched-full` | 311 passed, 0 failed, the stale-order and power-on cases among them |

`make unit-ws_expire` and the block-RAM model tests (`make unit-ecp5`) run in
`make ci`. `make model-stats` was not rerun: the model's arithmetic is that of
release 2.0, and `runs/model-stats.md` stands.

## The outside run's summary

Every one of the 14 targets of `make release-outside` passed, but the run
ended in `Error 2`: its summary looked for the release's own figures
(coverage, the 26-subband `sim-full`, the netlist and four-state runs), found
none of them in the outside run's logs, and listed each as `MISSING`. The
summary had never run on a whole outside run before. `release_summary.py`
now takes `--figures outside`, the outside run's own result files (the
24-subband cases, resynchronization, densest traffic, counter drift, the
arrival cases and the scheduler at full size), and `make release-outside`
passes it. A new test in `tools/test_run_checks.py` checks both sets and
fails on a missing file. The summary was then made again from the same logs
with the fixed tool, which returned 0:

    Figures

      one period and three periods at 24 subbands: 33 passed, 0 failed
      resynchronization: resync worst user 30: 623.7 us
      densest traffic: return worst user 20: 780.56 us, 1.561 periods
      counter drift: return worst user 8: 108.70 us, 1.359 periods
      arrival contract: 7 passed, 0 failed
      scheduler at full size: 311 passed, 0 failed

The outside run itself was not repeated with the fixed tool.
