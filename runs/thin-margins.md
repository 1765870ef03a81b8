# Thin clock margins of release 2.0

nextpnr-0.11.1, Yosys 0.69, static placer, 26 subbands.

Release 2.0 (`make release` at `cc07273`) met every clock on all four seeds, but two only
just: eth_tx_clk on seed 4 at 126.79 MHz (1.4% over 125) and rx_clk on seed 1 at 158.40
MHz (5.6% over 150). We read both clocks' critical paths in each seed's `pnr_report.json`
and `pnr.log`. nextpnr reports one path per clock, so no further endpoints were available.
The RTL, floorplan and constraints of `ee59e6a`, where this work starts, are those of
`cc07273`, so the release figures stand as the figures before the change.

## eth_tx_clk

All four seeds had the same worst eth_tx path, from the report FIFO's read pointer through
its distributed RAM and the transmitter's byte mux to the staged byte (7.08, 7.61, 7.14 and
7.89 ns). On seed 4:

    clk-to-q  0.40  scheduler.report_fifo.rd_binary_TRELLIS_FF_Q      (54,20)
    routing   1.65  rd_binary[1] (54,20) -> (47,30)
    logic     0.18  scheduler.report_fifo.storage.0.27$DPRAM_COMB1
    ...             seven LUTs of the byte mux, (46,29) to (50,28)
    routing   1.03  (50,28) -> (54,23)
    logic     0.18  ethernet.mac.transmitter.stage_byte_TRELLIS_FF_Q_1_DI_LUT4_Z
    setup     0.00  ethernet.mac.transmitter.stage_byte_TRELLIS_FF_Q_1.DI
    7.89 ns, 2.02 ns logic, 5.87 ns routing

The transmitter read the report's 32 status bytes straight from the head of the report
FIFO, whose storage is placed with the scheduler in the ws block, while it took the
report's period and every other field into its own registers at the frame start. The
64-to-1 byte mux therefore started at the FIFO's read pointer and LUT RAM, two hops and a
RAM read away from the transmitter.

`3dca7dc` takes the status bytes into a register of `eth_tx` at the frame start, as the
period already was. A FIFO entry stays at the head until its frame is done, so the bytes
sent are the same. The one difference is a ws reset during a report frame. The FIFO's read
side then empties and its RAM output moves to slot 0, which the old mux sent for the rest
of the frame under the frame's period. The frame now carries the status it started with.
Synthesis keeps 160 of the 256 new flip-flops, since 96 status bits are constant (35,272
to 35,432 flip-flops in all).

After the change the worst eth_tx path on both seeds lies inside the transmitter, from its
byte index through the byte mux (6.69 ns and seven LUTs on seed 1, 6.70 ns and eight on
seed 4). It was left as it is, with 19% margin on both seeds.

## rx_clk

rx's worst path on seeds 1 to 3 of the release, and on both seeds of `3dca7dc`, runs from
the framer's `frm_good` to the estimate buffer's frame-end decision. On release seed 1:

    clk-to-q  0.40  receiver.core.framer.frm_good_TRELLIS_FF_Q          (8,71)
    routing   2.46  frm_good (8,71) -> (35,50)
    logic     0.18  estimate_buffer.has_slot_LUT4_B
    ...             three more LUTs, (35,50) to (30,45)
    routing   0.95  (30,45) -> (23,48)
    setup     0.29  estimate_buffer.desc_out_TRELLIS_FF_Q_36.LSR
    6.31 ns, 1.40 ns logic, 4.91 ns routing

The framer sits with the receiver by the estimate-link pins, and the buffer uses
`frm_good` unregistered, so a 2.0 to 2.5 ns hop across the die comes before the buffer's
slot and descriptor logic in one cycle. The cause is in the receiver's RTL and was not
changed here. It is listed in `doc/known_issues.rst` (W17) with a proposed fix.
`make ooc-rx` cannot show it, since `est_rx_core` and `est_buf` are timed as separate tops
and `frm_good` is a port of both (211.51 and 206.19 MHz for rx at `3dca7dc`).

## Figures

    make ooc-eth                                   at ee59e6a and 3dca7dc
    make synth pnr-seed-4 pnr-seed-1               at 3dca7dc, the two side by side
    make crossing-delays-seed-N clock-check-seed-N at 3dca7dc, N = 1 and 4

| `make ooc-eth` | `ee59e6a` | `3dca7dc` |
|---|---|---|
| eth_tx_clk | 177.30 MHz | 185.94 MHz |
| eth_rx_clk | 205.25 MHz | 207.38 MHz |

Out of context the report FIFO is outside the unit, so its path did not show there. The
worst path there is the byte mux both times, and it moved with the placement.

| Clock (MHz) | target | seed 1, `cc07273` | seed 1, `3dca7dc` | seed 4, `cc07273` | seed 4, `3dca7dc` |
|---|---|---|---|---|---|
| eth_tx_clk | 125 | 141.18 | 149.50 | **126.79** | 149.28 |
| rx_clk | 150 | **158.40** | 163.51 | 180.02 | 171.03 |
| rgmii_rxc | 125 | 135.56 | 141.00 | 139.70 | 136.71 |
| ws_clk | 120 | 140.53 | 149.05 | 149.54 | 138.18 |
| coef_clk | 90 | 113.96 | 103.32 | 106.44 | 109.21 |
| tx_clk | 150 | 179.82 | 177.71 | 168.35 | 167.73 |
| reg_clk | 50 | 150.56 | 155.30 | 150.90 | 145.43 |
| ref_clk_25 | 25 | 123.66 | 116.75 | 121.30 | 115.67 |
| est_clk | 300 | 445.04 | 478.01 | 477.78 | 479.85 |

Both runs of `3dca7dc` met every clock with 0 hold violations and packed their bitstreams.
On each, 167 routed crossings were within their bounds (the release had 166). The extra row
is an asynchronous reset pin that the release's crossing list counted under
`registers.rx_bridge` (three pins there, two here) and this synthesis names under
`registers.rx_port.reply.req_sync`. On both runs 26 of 27 clock nets were on the clock
network beside the listed reference pad entry, and the smallest hold margin without skew was
0.317 ns. The other clocks moved by up to 11 MHz either way because the placement changed
with the netlist, not because of their logic. rx on seed 4 fell from 180.02 to 171.03 MHz on
the `frm_good` path above. Seeds 2 and 3 were not rerun.

`make ci` at `3dca7dc` in its git worktree passed 28 targets and failed `mutants`, which
stopped before its first job because it copies `.git` as a folder and a worktree has a
file there. In a clean clone of `8a744b5`, run as
`env -i PATH=/usr/local/bin:/usr/bin:/bin HOME= TMPDIR=/tmp make ci PYTHON=/usr/bin/python3
MUTANT_JOBS=2`, it ended `29 passed, 0 failed` in 22 minutes, `mutants` taking 1,321 s
with two jobs on a shared machine.
