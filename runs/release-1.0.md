# Release 1.0

Commit `78a2c39`, 24 subbands, nextpnr-0.11.1, Yosys 0.69, Verilator 5.046,
Icarus 13. One command, run in a clean clone of that commit with an empty
build folder:

    make release

It clones the commit again into its own folder, synthesizes once, and then
runs side by side the model tests and CI, `make pnr` on the committed seed
(1) and `make pnr-seed-N` on seeds 2 to 4, each followed by its crossing
delays, the full-length rate runs, coverage, the netlist smoke test and the
four-state run. It took 79 minutes (4,754 s) of wall time on the 15-core
machine, with other runs beside it, and its summary ends in `15 passed, 0
failed`. The longest parts were coverage (75 minutes) and the committed
seed's place and route (46 minutes).

The directed, outage, resynchronization and arrival cases are not part of
`make release`. They ran at the same commit in a clone of their own, with
`make sim-directed`, `sim-outages`, `sim-resync` and `sim-arrival`.

## Clocks

| clock | target MHz | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| rx_clk | 150 | 161.42 | 168.38 | 169.58 | 175.47 |
| tx_clk | 150 | 181.82 | 179.99 | 185.53 | 171.41 |
| ws_clk | 120 | 125.71 | 125.45 | 121.89 | 122.96 |
| coef_clk | 90 | 101.49 | 107.42 | 114.65 | 107.27 |
| rgmii_rxc | 125 | 140.90 | 138.27 | 141.86 | 137.89 |
| eth_tx_clk | 125 | 137.23 | 135.52 | 138.18 | 143.80 |
| reg_clk | 50 | 146.37 | 147.17 | 146.63 | 141.48 |
| ref_clk_25 | 25 | 120.50 | 121.39 | 119.93 | 117.62 |
| est_clk | 300 | 459.98 | 496.03 | 449.24 | 458.93 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings over their bound | | 0 of 164 | 0 of 164 | 0 of 164 | 0 of 164 |
| routing, min | | 28.0 | 10.7 | 19.9 | 8.8 |
| whole run, min | | 46 | 30 | 40 | 28 |
| bitstream | | packed | packed | packed | packed |

Every clock meets its target on all four seeds, and each run packed its
bitstream with `ecppack` (1.25 MB, not committed). The design takes 42,386
LUTs (50.7%), 35,113 flip-flops, 116 of 208 EBRs and 116 of 156 multipliers
after placement. The thinnest margin is ws on seed 3, 1.6%. The worst paths
of seed 1:

    9.85 ns  coef_clk, 5 levels, coef_rst to the coefficient units' base register enable
    8.43 ns  rx_clk to coef_clk, 9 levels, the estimate buffer's held descriptor
             to a slot state enable (bound 11.11 ns, receiving period)
    8.30 ns  ref_clk_25, 17 levels, the RGMII clock monitor's count
    7.96 ns  ws_clk, 9 levels, from scheduler.done_user_q

The committed seed's router logged nothing from 18:22 to 18:39, with 79
overused wires left, and then finished; the first release run's seed 1 did
the same for 27 minutes before it was stopped (`full-size-5.md`). `make pnr`
now stops a run after 90 minutes and fails.

## Hold

nextpnr-ecp5 0.11.1 checks hold in its common timing analyser with the least
cell and routing delays and the Trellis database's hold times, as if every
clock reached every flip-flop at the same moment: the routing delay of the
launching and capturing clock is left out, so the skew of the global network
and of the edge clocks is not in the check. It prints violations only to the
log. `flow/report.py` reads that count and fails a run with any; all four
runs report none. Ports are not timed, because the constraints give no input
or output delays, so the I/O budgets of the specification stand on data-sheet
figures (*Known issues*, A3).

## Crossings

`make crossing-check` lists 240 crossings in the netlist, each a row of
*Clock crossings*, none unlisted. `make crossing-delays` gives every routed
crossing of each seed against the bound of its kind: 164 each, none over.
The memory and storage crossings and the PLL lock have no timing arc in
nextpnr and so no figure (*Known issues*, W11).

## Release checks

| check | result |
|---|---|
| `make ci` | 23 passed, 0 failed (988 s) |
| `make sim-full`, one period, 32 users by 24 subbands | 30 passed, 0 failed (1,014 s) |
| `make sim-periods`, three periods at the nominal cadence | 30 passed, 0 failed (138 s), 192 of 192 frames equal, worst latency 24.24 µs |
| `make coverage` | 2,826 of 2,903 lines, 97.3%, over 15 top-level cases (4,505 s) |
| `make sim-netlist`, the short case on the 4-subband netlist | 36 passed, 0 failed (2,602 s) |
| `make sim-short-4state` in Icarus | 37 passed, 0 failed (1,836 s) |

`sim-periods` carries 96 estimate frames of 1,536 estimates and 192 weight
frames of 1,536 weights in three periods, one frame per (period, user,
layer), every weight frame equal to the model bit for bit: 49,152 estimates
in and 98,304 weights out per period.

Coverage by unit, with the lines no case ran:

| unit | lines | not run |
|---|---|---|
| `rtl/cdc` | 48 of 48, 100% | |
| `rtl/coef` | 482 of 486, 99.2% | `coef_isqrt.sv` 29-30, `coef_quant.sv` 374-375 |
| `rtl/eth` | 223 of 230, 97.0% | `eth_rx.sv` 154, 161-162, 194; `eth_tx.sv` 109-111 |
| `rtl/reg` | 194 of 200, 97.0% | `reg_domain_port.sv` 51, 55-56; `reg_top.sv` 151, 260, 264 |
| `rtl/rx` | 638 of 667, 95.7% | `est_buf.sv` 114-115, 345-346; `est_rx_align.sv` 76-79, 259, 303-306, 487, 552-556, 582; `est_rx_eye.sv` 140-141; `est_rx_frame.sv` 71-76, 78 |
| `rtl/top` | 111 of 111, 100% | |
| `rtl/tx` | 163 of 180, 90.6% | `wt_tx.sv` 212, 255-260, 263-269, 271, 404-405 |
| `rtl/ws` | 967 of 981, 98.6% | `ws_bank_control.sv` 215-219, 326; `ws_lane.sv` 149-151; `ws_scheduler.sv` 500, 620, 868-869, 1016 |

Files in which Verilator puts no line points are not counted: `cdc_pair_reset.sv`,
`eth_mac.sv`, `eth_rgmii_tx.sv`, `eth_top.sv`, `est_square.sv`,
`bfw_clocks.sv`, `bfw_pll.sv`, `wt_tx_buffer.sv`, `wt_tx_lanes.sv`,
`ws_control_top.sv` and `ws_dp_multiplier.sv`. The text of every line not run
is in `build/tb/coverage/uncovered.txt` of the run.

## Top-level cases at the release commit

| target | cases | result |
|---|---|---|
| `make sim-directed` | bank_busy, clock_drops, domain_resets, late_eyes, link_dead, link_outage, outage_burst, resync_24, resync_26, skew_bound, tx_pll_loss, upload_resets | all pass (30 to 36 checks each), 31 min |
| `make sim-outages` | full_clock_stop, full_lanes_dead, full_tx_pll | 31, 31 and 32 passed; slowest first fresh precoder 235.4 µs after the return |
| `make sim-resync` | resync_24, resync_26 | 31 passed each; worst user 645.1 µs and 637.5 µs against 900 µs |
| `make sim-arrival` | burst_24, burst_26, period_wrap, full_period_26 | 30 passed each; worst latency 91.44 µs and 90.88 µs against 100 µs |

## What was not checked

The 26-subband build was not synthesized or placed (*Known issues*, T4).
Hold is checked without clock skew, and no port is timed. The 300 MHz tx
edge clock has no paths in nextpnr's report, because its DDR cells are packed
into the I/O logic. The rate runs cover three periods; longer runs were not
made.
