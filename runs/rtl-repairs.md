# Three RTL repairs, and the layout at 26 and 24 subbands

Three faults were seen at the pins or with our ECP5 models:

* A frame whose sync word follows the previous frame's CRC word with no idle
  word between them starts in the rx cycle in which the previous frame is
  taken. `est_buf` then gave it the slot at the pool's head, which was the
  slot just taken, so it was written over a slot that a coefficient unit was
  reading, and its descriptor named a full slot and was dropped.
* The first frames after power-on that carried the counter's period or the
  one before were dropped as late, because power-on left both periods
  decided, as a ws reset does. The report of the entered period was skipped
  for the same reason.
* A tx stop set ECLKSYNCB `STOP` and the CLKDIVF and ODDRX2F `RST` on the same
  ref edge. `STOP` acts at a later edge of the edge clock and `RST` at once,
  so the divider could be reset while the edge clock ran.

`7025e3e` gives a frame that starts as the previous one is taken the slot
behind it (or the one granted in that cycle), makes the first resync after
power-on open its period and report it, and sets the divider reset a ref cycle
after `STOP`. The new scheduler case for a ws reset then found a fourth fault
of the same family: a resync to `P - 1`, possible only as the first event
after a ws reset, reopened `P` when the counter returned to it, and the
users of `P` got a second job. `8e5981e` keeps the decided flags and the
report skip of the period that such a resync leaves for the counter's return.

## Cases before and after

The cases were written from *Interface* and *Specification* and run on the
RTL of `dbf0c53` first.

| Case | `dbf0c53` | `7025e3e` | `8e5981e` |
|---|---|---|---|
| `idle_gaps_26` (26 subbands, no idle word between three pairs of frames, one to three elsewhere) | 30 passed, 4 failed: user 1's words differ from the model, user 2 stale, later frames dropped (`RX_DROPPED` 18) | 34 passed, 0 failed | in `sim-directed` below |
| `idle_gaps` (4 subbands) | fails as at 26 | 34 passed, 0 failed | in `sim-directed` |
| `power_on_period_0`, `power_on_period_65535` | 31 passed, 3 failed each: no frame of the period, `RX_DROPPED` 4, report missing or wrong | 34 passed, 0 failed each | in `sim-directed` |
| `make unit-rx` (burst with no idle word) | 3,934 passed, 3 failed: the first frame's slot overwritten, the second without a descriptor | 3,941 passed, 0 failed | 3,941 passed, 0 failed |
| `make unit-ws_sched` (power-on and ws reset at `P` and `P - 1`) | 308 passed, 3 failed | 310 passed, 1 failed: four jobs for a period already served after the ws reset at `P - 1` | 311 passed, 0 failed |
| `make unit-resets` (stop order, tx clock phases from the ECLKSYNCB and CLKDIVF models) | 95 passed, 6 failed: four of four stops on one ref edge, phases of 1.675 and 2.571 ns | 101 passed, 0 failed, shortest phase 3.334 ns | 101 passed, 0 failed |

`make unit-rx-full` at `7025e3e` (26 subbands) failed one check: its
matched-lanes return had the link up 167.1 µs after the release against a
fixed bound of 100 µs, which is below the sweep alone in back-to-back frames at
26 subbands (144.8 µs, *Link loss and recovery*). The check now takes that
table's bound, 28.3 µs and 15 frame spacings (195.4 µs at 26 subbands, 54.6 µs
at 4), and at `8e5981e` it passes with the same 167.1 µs (3,941 passed).

## Units out of context

`make ooc-rx` at `7025e3e`: est_buf 212.59 MHz, est_rx_core 207.90 MHz against
the 200 MHz aim. `make ooc-ws_sched`: 185.77 MHz at `7025e3e` and 176.80 MHz
at `8e5981e` against 160.

## Layout at `8e5981e`

In a clone of `8e5981e`, both syntheses, then `make pnr pnr-seed-2 pnr-seed-3
pnr-seed-4` at 26 and at 24 subbands (`NUM_SUBBANDS=24 BUILD=.../build-24`),
all eight place-and-route runs side by side, then `crossing-check`,
`crossing-delays` and `clock-check` for each run. The checks below ran on the
same machine meanwhile. The whole layout took 1,522 s of wall time, each
place and route about 20 minutes.

| Clock | Target MHz | 26, seed 1 | 26, seed 2 | 26, seed 3 | 26, seed 4 | 24, seed 1 | 24, seed 2 | 24, seed 3 | 24, seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| coef_clk | 90 | 101.40 | 97.96 | 107.00 | 109.03 | 113.07 | 100.61 | 105.16 | 107.00 |
| est_clk | 300 | 477.78 | 477.78 | 477.78 | 477.78 | 494.07 | 477.78 | 460.83 | 445.43 |
| ref_clk_25 | 25 | 118.02 | 115.33 | 122.73 | 117.25 | 118.02 | 113.29 | 126.21 | 118.19 |
| rgmii_rxc | 125 | 145.18 | 145.84 | 148.04 | 140.79 | 146.03 | 142.76 | 144.32 | 142.45 |
| rx_clk | 150 | 179.99 | 181.16 | 187.72 | 188.68 | 180.64 | 190.15 | 183.49 | 183.22 |
| tx_clk | 150 | 192.31 | 196.04 | 178.25 | 200.08 | 198.49 | 202.47 | 196.50 | 196.12 |
| ws_clk | 120 | 148.24 | 144.03 | 146.33 | 150.53 | 146.61 | 141.04 | 151.35 | 151.26 |
| eth_tx_clk | 125 | 160.03 | 147.28 | 156.32 | 155.28 | 150.76 | 157.01 | 155.96 | 154.01 |
| eth_tx_clk90 | 125 | 862.07 | 836.82 | 736.92 | 872.60 | 738.55 | 656.60 | 613.12 | 846.74 |
| reg_clk | 50 | 151.26 | 137.80 | 150.20 | 136.02 | 142.29 | 139.08 | 135.37 | 146.95 |

Every run ends `0 clocks below target, 0 crossings over their bound, 0 hold
violations` and packs its bitstream (1.29 to 1.31 MB, not committed). Every
run routes 167 listed crossings, none over its bound, and its clock check
passes (26 of 27 clock nets on the network, the reference pin's listed entry,
known issue T6). The smallest hold margin without skew is 0.263 ns (26
subbands, seed 2, ws_clk), 0.317 ns on the others. `make crossing-check` lists
246 crossings at 26 subbands and 243 at 24, none unlisted. LUTs: 44,014 at 26
subbands and 43,946 at 24. Placement of 26 subbands, seed 1:
`layout-8e5981e-26.png`.

The thinnest margin is coef_clk on seed 2 at 26 subbands, 97.96 MHz (8.8 %).
ws_clk has 17.5 % or more, rx_clk 20.0 % or more.

## Checks at `8e5981e`

Run with `tools/run_checks.py` in groups side by side, within 30 GB of
memory budgets, in the same clone and build folder as the layout.

| Check | Result | Wall time |
|---|---|---|
| `sim-full`, `sim-periods` at 26 subbands | 33 passed, 0 failed each; worst latency 26.10 µs | 94 s, 132 s |
| `sim-full`, `sim-periods` at 24 subbands | 33 passed, 0 failed each; worst latency 24.25 µs | 352 s with the build |
| `sim-directed` | 27 cases, all pass, the four new cases among them | 619 s |
| `sim-outages` | six cases at 24 and 26 subbands, all pass | 206 s |
| `sim-arrival` | bursts at the contract's fastest spacing, worst latency 90.89 µs at 26 subbands and 91.45 µs at 24; period wrap (31.24 µs) and full period at 26 (26.10 µs); period starts late, early and slow, 33 passed each, every load correcting the counter by at most 126 cycles | 2,207 s |
| `sim-resync` | 34 passed each; worst user 623.7 µs at 26 subbands, 619.5 µs at 24 | 589 s |
| `sim-dense` | 2 passed; worst user 780.6 µs at 26 subbands, 807.8 µs at 24 | 593 s |
| `sim-drift` | 34 and 4 passed; worst user 1.359 periods, a load 376 cycles early corrected | 660 s |
| `unit-ws_sched-full` | 311 passed, 0 failed | 183 s |
| `unit-ws_expire` | 30 passed, 0 failed | 167 s |
| `unit-rx-full` | 3,941 passed, 0 failed | 900 s |
| `unit-rx`, `unit-ws_sched`, `unit-resets` | 3,941, 311 and 101 passed, 0 failed | 333, 43, 6 s |
| `sim-netlist` | 35 passed, 0 failed | 563 s, and 627 s to build |
| `sim-netlist-26` | 29 passed, 0 failed, on the product netlist of this layout | 1,136 s |
| `sim-short-4state` | 43 passed, 0 failed | 1,151 s |
| `coverage` | 30 cases; 3,120 of 3,210 lines of `rtl/`, 97.2 %; lowest unit `rtl/tx` 91.4 %, then `rtl/reg` 95.1 % and `rtl/rx` 95.4 % | 1,277 s |

`.ci/run` passed from a clean clone of `bc28e6d`, whose RTL is that of
`8e5981e` (run record *CI from a clean clone*).

## Before: the 26-subband layout at `7025e3e`

The first three repairs, before the scheduler's return to `P`, were placed and
routed at 26 subbands on seeds 1 to 4, all clocks met, 167 crossings within
bounds, 246 listed, hold 0.317 ns, clock check passed (placement of seed 1:
`layout-7025e3e-26.png`):

| Clock | Target MHz | 26, seed 1 | 26, seed 2 | 26, seed 3 | 26, seed 4 |
|---|---|---|---|---|---|
| coef_clk | 90 | 110.35 | 107.67 | 93.90 | 104.23 |
| est_clk | 300 | 494.07 | 477.78 | 493.83 | 460.83 |
| ref_clk_25 | 25 | 118.48 | 117.27 | 119.67 | 121.65 |
| rgmii_rxc | 125 | 136.61 | 145.96 | 145.35 | 147.36 |
| rx_clk | 150 | 177.27 | 179.24 | 189.97 | 195.12 |
| tx_clk | 150 | 185.29 | 195.89 | 198.45 | 182.02 |
| ws_clk | 120 | 150.04 | 147.91 | 144.57 | 143.84 |
| eth_tx_clk | 125 | 151.06 | 136.84 | 158.48 | 155.62 |
| eth_tx_clk90 | 125 | 791.14 | 875.66 | 813.67 | 717.88 |
| reg_clk | 50 | 134.84 | 135.23 | 143.70 | 141.70 |

Its thinnest margin was coef_clk on seed 3, 93.90 MHz (4.3 %): a path from
the coef reset register across the die into the estimate buffer's descriptor
pop and on to a coefficient unit's base register, 9.35 of 10.65 ns in
routing. The 24-subband runs of that commit were stopped when `8e5981e`
changed the scheduler. Of the checks run on `7025e3e`, all passed except
`unit-rx-full` (above) and `release-directed-builds`, which failed because
that run built the same 26-subband testbench in two groups at once; `make
release` and `make release-outside` never run those two side by side.
