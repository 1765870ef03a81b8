# Seeds 2 and 3 at 26 subbands and the 24-subband build at `664345a`

nextpnr-0.11.1, Yosys 0.69, static placer. In a clean worktree of `664345a`:

    make synth
    make synth NUM_SUBBANDS=24 BUILD=build/build-24
    make pnr-seed-2 crossing-delays-seed-2 clock-check-seed-2    # beside the next two
    make pnr-seed-3 crossing-delays-seed-3 clock-check-seed-3
    make pnr crossing-delays clock-check NUM_SUBBANDS=24 BUILD=build/build-24
    make crossing-check NUM_SUBBANDS=24 BUILD=build/build-24

`664345a` is the register-port and expiry-mask fix of `2d9e856` (run record *rx and ws
clocks after the field registers*, seeds 1 and 4) with the weight link's `tx_word` and
`tx_enable` given starting values, so the four seeds together cover the RTL that closes
known issue T7. Seeds 1 and 4 were not run again at `664345a`.

## Results

Every run ends `0 clocks below target, 0 crossings over their bound, 0 hold violations`
and packed its bitstream (not committed).

| Clock | Target MHz | 26, seed 2 | 26, seed 3 | 24, seed 1 |
|---|---|---|---|---|
| coef_clk | 90 | 104.74 | 105.71 | 109.93 |
| est_clk | 300 | 460.83 | 479.85 | 458.93 |
| ref_clk_25 | 25 | 119.32 | 118.47 | 121.77 |
| rgmii_rxc | 125 | 141.58 | 145.41 | 144.20 |
| rx_clk | 150 | 152.56 | 157.26 | 183.62 |
| tx_clk | 150 | 183.52 | 177.05 | 180.54 |
| ws_clk | 120 | 147.86 | 140.47 | 142.78 |
| eth_tx_clk | 125 | 154.63 | 147.34 | 150.69 |
| eth_tx_clk90 | 125 | 920.81 | 1069.52 | 867.30 |
| reg_clk | 50 | 154.42 | 147.06 | 156.62 |

| Check | 26, seed 2 | 26, seed 3 | 24, seed 1 |
|---|---|---|---|
| `crossing-delays` | 165 routed, 0 over their bound | 165 routed, 0 over | 165 routed, 0 over |
| `clock-check` | 27 clock nets, 26 on the clock network, 1 listed pad entry, 0 failed | the same | the same |
| smallest hold margin without skew | 0.317 ns, tx_clk | 0.317 ns, tx_clk | 0.317 ns, ws_clk |
| LUTs, EBRs after placement | 43,221, 119 | 43,221, 119 | 43,037, 116 |

The listed pad entry is the reference pin (known issue T6). `make crossing-check` lists 244
crossings at 26 subbands (in `make ci`) and 241 at 24, none unlisted.

The 24-subband build at `6cd4ee0` had missed ws_clk (117.10 MHz). Its worst ws path then
was the expiry mask that `2d9e856` rebuilt, and it now reaches 142.78 MHz.

## rx margin on seed 2

rx_clk met with 1.7 % to spare on seed 2 and 4.8 % on seed 3. Both worst paths start at the
aligner's word register by the estimate-link pins:

    seed 2  6.55 ns  receiver.core.align.word[29] (10,66) -> framer byte_share (20,55), 1.81 ns hop, 7 LUTs
    seed 3  6.36 ns  receiver.core.align.word[18] -> framer frm_abort -> framer state (CE), 2.1 ns hop, 7 LUTs

Seed 4 at `2d9e856` had the same start (`align.word[2]` to `framer.state`, 5.95 ns). The
framer's CRC shares and state logic are placed with the estimate buffer, away from the
pins, so the hop comes in front of the framer's whole depth. The fix that follows this run
is a register for the word and its valid flag at the framer's input, which costs one rx
cycle per frame (`make unit-rx` 3580 passed, 0 failed with it).

## Seed 2 with the framer's input register

The same commands on seed 2 with the register (`make pnr-seed-2 crossing-delays-seed-2
clock-check-seed-2`) end `0 clocks below target, 0 crossings
over their bound, 0 hold violations`, with 166 routed crossings within bounds, the same clock
check and 0.317 ns of hold margin. `make crossing-check` lists 245 crossings on this
netlist, one more `rgmii_rxc` to `reg_clk` bit than on `664345a`'s, none unlisted.

| Clock | Target MHz | Seed 2 before | Seed 2 after |
|---|---|---|---|
| rx_clk | 150 | 152.56 | 177.53 |
| ws_clk | 120 | 147.86 | 140.49 |
| coef_clk | 90 | 104.74 | 96.71 |
| tx_clk | 150 | 183.52 | 166.22 |
| eth_tx_clk | 125 | 154.63 | 160.67 |
| reg_clk | 50 | 154.42 | 139.76 |

rx's worst path now starts in the estimate buffer (`has_slot`, 5.63 ns), no longer at the
aligner. The other clocks moved with the new placement and all stay above target. Seeds
1, 3 and 4 were not run with the register.

The register was then taken out again. `make ci` in a clean clone with it failed
`ci-reset-boundaries` (43 passed, 2 failed):

    RX_DROPPED reads 0, expected 1
    FRESH_JOBS reads 27, expected 26
    FAIL weight frames match the model bit for bit: 52 of 54 received frames equal

The case puts a sync word on the pins in the first coef cycle after a coef reset, and the
interface gives that frame no buffer slot (*Where requests meet*). One more rx cycle
brings its start to the buffer after the slot is lent, so the frame is received. The
register needs that row of the interface worked out again, with the case, and waits for
it. Every clock meets its target without it on all four seeds.
