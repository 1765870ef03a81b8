# Fourth full-size place and route: the floorplan

Commit `d0af200`, 24 subbands, nextpnr-0.11.1, Yosys 0.69. Each run used the
same synthesized netlist in a checkout of its own.

    make pnr                          # static placer, floorplan, seed 1
    make pnr PLACER=heap              # heap placer, floorplan, seed 1
    make pnr-seed-N                   # static placer, floorplan, seeds 2 to 4

The third run (`full-size-3.md`) traced the hour of routing and the worst ws
and coef paths to the static placer's legalisation, which moved multipliers
and EBRs 40 to 85 columns from their logic. This commit fixes every multiplier
and EBR on a site of `flow/floorplan.py` before placement (see the floorplan
document), registers the Ethernet receiver's upload port fields, and gives the
ws units and the power-select array their own reset copies.

## Placers

| run | floorplan | HPWL after legalisation | after annealing | packing and placement | routing | whole run |
|---|---|---|---|---|---|---|
| third run, static | no | 475,494 | 432,000 | 15 min | 62 min | 77 min |
| heap, `d0af200` netlist | no | 611,138 | 477,875 | 28 min | stopped | |
| static | yes | 338,190 | 307,576 | 13 min | 14 min (`Router1 time 855.35s`) | 27 min |
| heap | yes | 345,730 | 300,816 | 14 min | 10 min (`Router1 time 576.39s`) | 24 min |

With the hard blocks fixed, the static placer's final legalisation adds
58,596 to the wirelength instead of 244,870, and the whole run takes 27
minutes instead of 77. The heap placer without the floorplan spent 722 s in
strict legalisation and ended its annealing at 477,875, its estimates far
below every clock (ws 81, coef 71 MHz), so it was stopped before routing.
With the floorplan the heap placer gives 2% less wire and a run three minutes
shorter, but misses three clocks where the static placer misses one, so
`make pnr` keeps the static placer.

## Clocks

| clock | target MHz | third run | static, floorplan | heap, floorplan |
|---|---|---|---|---|
| rx_clk | 150 | 168.55 | **144.01** | **137.74** |
| tx_clk | 150 | 151.19 | 186.36 | 156.67 |
| ws_clk | 120 | 126.60 | 127.08 | **106.89** |
| coef_clk | 90 | 104.48 | 121.54 | 100.31 |
| rgmii_rxc | 125 | **118.55** | 143.14 | **118.11** |
| eth_tx_clk | 125 | 130.29 | 130.09 | 140.06 |
| reg_clk | 50 | 155.88 | 152.16 | 149.66 |
| ref_clk_25 | 25 | 123.50 | 114.35 | 112.94 |

Every crossing of the static run is within its bound (rx to coef 7.07 ns of
the 11.11 ns coef period). The rgmii_rxc path of the third run is gone, and
the ws and coef worst paths no longer run to far multipliers.

## Seeds

The static placer with the floorplan on seeds 2 to 4, side by side with
`make pnr-seed-N` on the same netlist.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| rx_clk | 150 | **144.01** | 150.17 | 157.98 | **143.88** |
| tx_clk | 150 | 186.36 | 186.99 | 159.13 | 166.17 |
| ws_clk | 120 | 127.08 | 125.06 | 121.49 | 122.41 |
| coef_clk | 90 | 121.54 | 114.42 | 109.54 | 105.85 |
| rgmii_rxc | 125 | 143.14 | 142.94 | 137.17 | **143.88**C |
| eth_tx_clk | 125 | 130.09 | 132.68 | 138.66 | 139.59 |
| routing, min | | 14 | 20 | 12 | 27 |
| whole run, min | | 27 | 40 | 31 | 45 |

Seeds 2 and 3 meet every clock, so this netlist closes on two of four seeds,
and seeds 2 and 3 packed the first full-size bitstreams with `ecppack`. The
runs took longer side by side than alone (the machine carried other jobs),
and seed 4 routed for 27 minutes. The margins are thin on the rx and ws
clocks. The ws clock is headed on every seed by the scheduler's period-wrap
flag (8.00 to 8.23 ns, from `action_q` through the event decode and the
next-phase count to `wrap_now`). The rx clock fails on seed 1 in the word
aligner (below) and on seed 4 in the estimate buffer, where the joint reset of
the descriptor crossing, an OR of the rx reset and the bridged coef reset,
runs through the slot logic to the descriptor register's reset (6.95 ns, 5.55
ns of it routing). Each of the three paths gets a register in the next
commit. The coef clock's worst
path on seeds 2 and 3 is the estimate buffer's read-block select into the
coefficient units' read word (8.74 to 9.13 ns), 18% inside its period.

## Worst paths of the static run

    6.94 ns  rx_clk, 8 logic levels, from receiver.core.align.position[0]
             through lane_index to receiver.core.align.offsets_same

The word aligner's frame-window select, the 4:1 index select of every lane
and the 8-lane comparison sit in one cycle. It needs a register between the
select and the comparison.

    7.69 ns  eth_tx_clk, 6 logic levels, from eth_tx_rst (75,39) through
             bad_fifo.rst_b_joint and the report FIFO's empty flag to the
             transmitter's position LSR at (51,18), 2.45 ns on the reset net

The Ethernet domain resets come from one register each, placed far from the
Ethernet logic. They now get copies of their own as the ws reset did.

    7.87 ns  ws_clk, 7 logic levels, scheduler.action_q to wrap_now
    8.23 ns  coef_clk, 1 logic level, mul_v6 to mul_v2 product register

## Placement

Logic grey, EBRs blue, multipliers red, I/O green, clocking orange.

![placement](full-size-4.png)

## What was not checked

Seeds 1 and 4 packed no bitstream, because nextpnr stops on the failed rx
clock; seeds 2 and 3 did (1.25 MB each, not committed). Hold was not reported
separately in these runs.
