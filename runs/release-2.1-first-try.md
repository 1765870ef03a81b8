# Release 2.1, first try at `6cd4ee0`

`make release PYTHON=/usr/bin/python3` in a clean clone of `6cd4ee0`, 26 subbands,
nextpnr-0.11.1, Yosys 0.69, Verilator 5.046, Icarus 13. The commit has the field
registers (`EXPIRE`, `RX_TRAININGS`, `RX_LANE_0` to `RX_LANE_8`), the scheduler's
earliest-deadline order for stale jobs, the estimate buffer's registered framer inputs
and the weight link's clear of its output registers in a tx reset, but not the
receiver's new lane training. The run was not finished: the machine ran out of memory
while other builds ran beside it, and its figures are kept here because they show a
closure regression that the release must not carry. The build folder was lost with the
machine, so only the figures noted during the run remain, and no report lines.

## What passed

`make model-test`, `make sim-full` (32 passed, 0 failed), `make sim-periods` (32 passed,
0 failed), `make clock-check` on all four seeds (smallest hold margin without skew
0.317 ns), and the bitstream of every seed packed.

## What the machine stopped

The kernel killed processes for memory (seen in `dmesg`): the Verilator build of `make
sim-netlist` (signal 9), two checks inside `make ci` (`sim-netlist-lint` and the
planted faults, 29 passed, 2 failed) and the coverage build. These are failures of the
run, not results, and were not repeated on this commit. The release alone peaks near 40
GB of the machine's 47 GB, so a release is now run with nothing else beside it.

## Closure regression

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| rx_clk | 150 | 136.26 | 136.05 | 126.06 | 120.89 |
| ws_clk | 120 | 113.47 | 132 to 139 on seeds 2 to 4 | | |
| eth_tx_clk | 125 | 153 to 159 on all four | | | |
| coef_clk | 90 | 98.6 to 113 on all four | | | |

rx failed on every seed and ws on seed 1; the other clocks met. The worst rx path ran
from the aligner's `word_valid` to the rx register port's reply word (10 logic levels).
The port answered in the cycle a request arrived, with the address compare of all 13 rx
registers and their 32-bit answer mux in front of the reply crossing, and the new lane
registers made that mux three times as wide as before. The same logic put the request
crossing from reg_clk over its routed bound on every seed (6.92 to 6.93 ns against
6.67 ns in `make crossing-delays`). ws's worst path on seed 1 ran from the scheduler's
reset copy into the data input of the expiry mask (8.81 ns).

The fix is to register the port's decode and answer in the domain before the reply
crossing, and to take the expiry write into a register of its own before the mask. It
is `2d9e856`, whose seeds 1 and 4 are in the run record *rx and ws clocks after the field
registers* (known issue T7).

## 24-subband build at the same commit

`make pnr NUM_SUBBANDS=24` at `6cd4ee0`: rx 160.95 MHz met, ws 117.10 MHz against 120,
failed, the other clocks met. A probe of the 24-subband build at `ee59e6a` (release 2.0's
RTL) had met every clock (ws 150.38, coef 99.03, rx 178.76 MHz) with 166 crossings within
bounds and a hold margin of 0.317 ns.
