# Fifth full-size place and route: a first release run

Commit `6f259bb`, 24 subbands, nextpnr-0.11.1, Yosys 0.69, static placer with
the floorplan. `make release` from a clean clone, which synthesizes once and
then runs `make pnr` and `make pnr-seed-N` for seeds 2 to 4 side by side with
the rate runs, coverage and the netlist smoke test.

    make release

This commit carries the three fixes that the fourth run asked for: the word
aligner's 8-lane comparison from registers, the scheduler's wrap flag from the
current phase, and local copies of the crossings' joint resets. Its netlist
has 42,401 LUTs, 35,113 flip-flops, 116 EBRs and 116 multipliers after
placement.

## Clocks

| clock | target MHz | seed 3 | seed 4 |
|---|---|---|---|
| rx_clk | 150 | 169.06 | 159.54 |
| tx_clk | 150 | 182.42 | 172.35 |
| ws_clk | 120 | **119.42** | 124.05 |
| coef_clk | 90 | 103.81 | 101.00 |
| rgmii_rxc | 125 | 135.04 | 138.41 |
| eth_tx_clk | 125 | 139.41 | 135.98 |
| reg_clk | 50 | 142.86 | 147.32 |
| ref_clk_25 | 25 | 113.43 | 115.89 |
| hold violations | | 0 | 0 |
| routing, min | | 10.0 | 8.6 |
| whole run, min | | 29 | 29 |

Seed 4 met every clock and packed a bitstream, and every one of its 166
routed crossings was within its bound (`make crossing-delays-seed-4`). The rx
clock, which failed on two seeds of the fourth run, now has 6% and 13% to
spare. Seed 3 missed ws by 0.5%.

Seeds 1 and 2 did not finish. Seed 1's router logged its last line at 17:41,
with 192 overused wires left, and nothing more until it was stopped at 18:08.
Seed 2 was stopped at 38 minutes with 37,118 overused wires, once seed 3 had
shown the ws path below and the next commit was under way. The release run's
seed 1 later went 17 minutes without a line at the same stage and then
finished, so this one may well have finished too.

## The ws path

Both finished seeds have the same worst ws path:

    8.37 ns  ws_clk, 8 logic levels, from scheduler.done_set_q
             to scheduler.done_found (seed 3)
    8.06 ns  ws_clk, 7 logic levels, the same path (seed 4)

The completion's bank lookup selected a bank's 8-bit generation by the set
(an 8:1 select) and compared it after. Its first net took 2.38 ns, because
`done_set_q` also writes every user's good state and sat 33 rows from the
lookup. The next commit gives the lookup its own copies of the set and
generation and compares all sixteen banks first, so the set only picks two
results.

## Other release checks of this run

| check | result |
|---|---|
| `make ci` | 20 passed, 0 failed (987 s) |
| `make sim-full` | 30 passed, 0 failed (1,000 s) |
| `make sim-periods` | 30 passed, 0 failed (187 s) |
| `make sim-netlist` | 36 passed, 0 failed (3,188 s) |
| `make sim-short-4state` | failed at elaboration |
| `make coverage` | 2,808 of 2,887 lines, 97.3% |

The four-state build stopped on a testbench line that Icarus rejects (a
ternary of a string literal and `$sformatf`), which Verilator had taken. The
line was rewritten, and `make tb-icarus` now elaborates that build in CI. The
whole run ended after 92 minutes with seeds 1 and 2 stopped.

## Placement

Seed 4. Logic grey, EBRs blue, multipliers red, I/O green, clocking orange.

![placement](full-size-5.png)
