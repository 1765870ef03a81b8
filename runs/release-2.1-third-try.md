# Release 2.1, third try at `1078f81`

`make release PYTHON=/usr/bin/python3` in a clean clone of `1078f81`, 26 subbands,
nextpnr-0.11.1, Yosys 0.69, Verilator 5.046, Icarus 13, nothing else on the machine.
`1078f81` has the RTL of `03da30a` (the lane training for every skew and the
register-port fix) and starts at most five check groups at once (run record
*Release 2.1, second try*). It started at 00:16.

## Place and route

`make ci` and the four place-and-route runs went first, side by side. Every seed
ends `0 clocks below target, 0 crossings over their bound, 0 hold violations` and
packed its bitstream (not committed).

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
| place and route, s | 1,751 | 1,820 | 1,875 | 2,335 |
| `crossing-delays` | 166 routed, 0 over | 166, 0 over | 166, 0 over | 166, 0 over |
| `clock-check` | 26 of 27 clock nets on the network, 1 listed pad entry, 0 failed | the same | the same | the same |
| smallest hold margin without skew | 0.317 ns, ws_clk | 0.359 ns, tx_clk | 0.317 ns, tx_clk | 0.263 ns, ws_clk |

43,683 LUTs, 37,489 flip-flops and 119 of 208 EBRs after placement. The listed pad
entry is the reference pin (known issue T6). `make crossing-check` lists 245 crossings
at 26 subbands and 241 at 24, none unlisted. rx_clk has 9.4 to 16.9 % to spare; on
seeds 2 and 3 of `664345a`, before the new training, it had 1.7 and 4.8 % (run record
*Seeds 2 and 3 at 26 subbands and the 24-subband build*).

## make ci inside the release

30 passed, 1 failed. Every check but the planted faults passed (`sim-short` 40
passed in 1,570 s, `ci-reset-boundaries` 45 passed, `crossing-check` 245 listed,
`unit-rx` passed). The planted faults failed on time, not on their logic:

    clean-sim-short: the unmutated tree fails this check (timeout):
    M002: TIMEOUT counts as a miss (1500 s)
    M005: TIMEOUT counts as a miss (1500 s)
    M006: TIMEOUT counts as a miss (1500 s)

Their builds of the short Verilator model ran beside four place-and-route runs, and the
same faults had taken 1,560 to 1,580 s in the clean-clone `make ci` at `03da30a`, so
the 1,500 s limit was already thin. `17b1d6d` gives each 3,000 s. A time-out still
counts as a miss.

The same planted faults at `17b1d6d` (the 3,000 s limit, RTL of `03da30a`), run
alone with `make mutants` in a clean clone beside the release's simulation groups:
`mutants: 4 passed, 0 failed` in 1,447 s, the longest fault 1,445 s.

## Simulations

| Check | Result | Wall time |
|---|---|---|
| `make sim-full` | 32 passed, 0 failed | 1,354 s |
| `make sim-periods` | 32 passed, 0 failed; 192 of 192 weight frames equal to the model, worst latency 26.10 µs of 100 µs | 198 s |
| `make sim-short-4state` | 41 passed, 0 failed; no unknown control output from 61.0 µs on, no unknown weight-link pin | 1,714 s |
| `make sim-netlist` | 35 passed, 0 failed | 2,843 s |
| `make coverage` | still running when this record was written | |

## Not done at this commit

The run does not end `N passed, 0 failed`, because of the planted faults'
time-out in its `make ci`, so this is not the release run of release 2.1. Still to
run at a commit with the RTL of `03da30a`: the release run again with the longer
limit, `make pnr NUM_SUBBANDS=24` with its crossing and clock checks, and the
cases outside the release run (`make sim-directed`, `sim-outages`, `sim-resync`,
`sim-dense`, `sim-drift`, `sim-arrival`, `unit-ws_sched-full` at 26 subbands).
