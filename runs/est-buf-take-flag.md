# The 24-subband build's rx miss and the estimate buffer's slot take

## The miss at 24 subbands

`make pnr crossing-delays clock-check NUM_SUBBANDS=24 BUILD=build/build-24` in a
clean clone of `d90c779`, seed 1. The RTL, constraints and flow of `d90c779` are
those of release 2.1 (`073b561` changes only the coverage target, the release
targets and documents). The run started beside a trial of `make coverage` on three cases and, from
03:34, beside the release run.

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| coef_clk | 90 | 110.57 |
| est_clk | 300 | 477.78 |
| ref_clk_25 | 25 | 122.82 |
| rgmii_rxc | 125 | 148.02 |
| rx_clk | 150 | **141.30, failed** |
| tx_clk | 150 | 163.56 |
| ws_clk | 120 | 139.24 |
| eth_tx_clk | 125 | 153.35 |
| eth_tx_clk90 | 125 | 689.66 |
| reg_clk | 50 | 163.69 |

`make pnr` stopped on the failed clock, so the crossing and clock-network checks
were run after it on the same routing: 165 routed crossings, 0 over their bound;
26 of 27 clock nets on the network and the reference pin's entry listed (known
issue T6); smallest hold margin without skew 0.317 ns (tx_clk). 43,606 LUTs and
116 of 208 EBRs after placement. Placement: `release-2.1-24.png`.

The rx worst path, 7.08 ns of which 5.78 ns routing:

    estimate_buffer.frame_end (23,57) -> has_slot term (36,57) -> (50,54) -> (41,51)
      -> granted term (45,59) -> (45,59) -> estimate_buffer.pool[0] (47,61)

The registered frame end went through the buffered condition (frame end, good
CRC, slot held, no descriptor in flight) and the pool's next-value mux, five
gates spread over 27 columns. The same logic set est_buf's out-of-context figure
(known issue W22): 191.28 MHz at 26 subbands and 213.77 MHz at 24 with
`make ooc-rx RX_OOC_TOPS=est_buf` at `073b561`, seed 1, where the path ends at
the descriptor's load, whose 40 beam bits were cleared through their
flip-flops' set/reset input.

## The fix, `32dcf76`

- `take_armed` is registered from the next values of `has_slot` and
  `desc_state`, so `buffered` is `frame_end && frame_good && take_armed`, one
  gate from three flip-flops. It equals `has_slot && desc_state == DESC_IDLE`
  in every cycle out of reset.
- At the frame end the descriptor takes only its header fields. The beams
  are written in `DESC_SELECT`, which every descriptor passes before it is
  sent, so the cleared beam bits were never read.

The rx unit testbench checks the flag against the two registers in every rx
cycle out of reset. `make unit-rx`: 3581 passed, 0 failed (3580 before, plus
this check). The check seen to fail, on the first form of the change (before the
descriptor's header-only load): with `take_armed` registered from
`has_slot_next` alone, `make unit-rx` gave 3580 passed, 1 failed, "wrong in
1608 of 169343 rx cycles"; no other check of the testbench caught that fault.
`make lint-rx` and `make lint` pass. `make sim-short` and `ci-reset-boundaries`
on the merged `f36337f`: 40 and 45 passed, 0 failed. The clean-clone `.ci/run` of
`de2e261`, which has this RTL: 31 passed, 0 failed; its `crossing-check` lists
245 crossings at 26 subbands as before and 243 at 24 (241 at `073b561`), none
unlisted. The clean-clone `.ci/run` of `2c48763` (the same RTL, with the CI builds
of release 2.1): 31 passed, 0 failed in 1,844 s.

`make ooc-rx RX_OOC_TOPS=est_buf` at `32dcf76`, rx_clk, aim 200 MHz:

| Subbands | Seed 1 | Seed 2 | Before (`073b561`, seed 1) |
|---|---|---|---|
| 24 | 235.63 | 225.02 | 213.77 |
| 26 | 239.52 | 227.95 | 191.28 |

The worst rx path out of context is then in the power selection's sums. LUTs:
2,164 against 2,174 at 26 subbands.

## Place and route at `32dcf76`, seed 1

`make pnr` and then `make crossing-delays clock-check`, each size in its own
build folder, beside the release run's last groups.

| Clock | Target MHz | 24 subbands | 26 subbands |
|---|---|---|---|
| coef_clk | 90 | 107.30 | 106.68 |
| est_clk | 300 | 453.31 | 495.54 |
| ref_clk_25 | 25 | 122.29 | 125.80 |
| rgmii_rxc | 125 | 146.74 | 144.30 |
| rx_clk | 150 | 158.73 | 174.31 |
| tx_clk | 150 | 177.84 | 164.83 |
| ws_clk | 120 | 146.05 | 142.69 |
| eth_tx_clk | 125 | 145.90 | 162.71 |
| eth_tx_clk90 | 125 | 780.03 | 786.78 |
| reg_clk | 50 | 143.41 | 149.68 |
| crossings | | 167 routed, 0 over | 166 routed, 0 over |
| clock networks | | 26 of 27, 1 listed, 0 failed | 26 of 27, 1 listed, 0 failed |
| smallest hold margin without skew | | 0.317 ns, ws_clk | 0.317 ns, ws_clk |
| LUTs, EBRs | | 43,603, 116 | 43,734, 119 |

Both sizes meet every clock. At 24 subbands rx's worst path (6.30 ns) is now the
aligner's word into the framer's state enable, the hop that had 1.7 % to spare
on seed 2 of `664345a` (known issue T7); it has 5.8 % here. Seeds 2 to 4 were
not run at `32dcf76`. Placements: `est-buf-take-24.png`, `est-buf-take-26.png`.
