# rx and ws clocks after the field registers

nextpnr-0.11.1, Yosys 0.69, static placer, 26 subbands, `make pnr-seed-1` and
`make pnr-seed-4` side by side on one netlist, then `make crossing-delays-seed-N` and
`make clock-check-seed-N` on each.

The full-size runs of the field-register RTL (main at `b68e50d`, RTL as at `6cd4ee0`) missed
two clocks. rx_clk reached 136.26, 136.05, 126.06 and 120.89 MHz on seeds 1 to 4 against
150, and ws_clk 113.47 MHz on seed 1 against 120 (132 to 139 MHz on seeds 2 to 4). The
reg to rx crossing `registers.rx_port.request` was over its word bound on every seed, 6.92
to 6.93 ns against 6.67 ns.

## Register ports

rx's worst path ran from `receiver.core.align.word_valid` to `registers.rx_port.reply.held`
in 10 logic levels, and the over-bound crossing ended at the same register. `reg_domain_port`
answered in the cycle the request arrived. The compare of the request's 7-bit address with
each of the rx port's 13 registers and the 32-bit OR of their values went straight into the
reply crossing's held word, so both the request word from reg and rx's own status sat in
front of it.

`2d9e856` pipelines the domain side. The cycle the request arrives registers the hit of
each register, the write flag and the write data. The next registers the answer, the OR of
the hit registers' values, and the clear strobe, with the write data still beside it, so
ws's `EXPIRE` strobe (clear bit 7) and its bits are valid in the same cycle as before. The
registered answer is offered to the reply crossing, and its take acknowledges the request.
If the request drops (a joint reset of the crossings) the steps start over, so the reg side
still reads zero from a domain in reset. All five ports use the one module.

A read now takes two more cycles of the register's domain. `make unit-reg` reports the
slowest remote read collected after 15 reg cycles, against 11 on main's port and a limit
of 39 before the first data bit. The interface now states that a read returns the value one
cycle of its domain after the request arrives, and the specification's estimate for the ref
port (25 MHz) is now about 280 ns of the 800 ns turnaround byte, derived and not measured.

## Scheduler expiry mask

ws's worst path on seed 1 (8.81 ns) ran from the scheduler's reset copy to the data input
of `expire_mask`. The mask merged a new write only while an expiry was held and not being
taken, and the take is the engine's quiet rule (reset, `action_q`, write history, wrap)
and the held flag, so the reset copy and the action decode fed all 32 mask bits.

In `2d9e856` every write is merged into the mask, and the bits taken are removed in the
cycle after the take, from a registered take and a one-cycle copy of the mask. The same two
registers set the expired flags, as the old `expire_set` register did, with the same timing.
The ws reset clears the mask, so an expiry held when ws enters reset is still lost. The one difference is a write in the very cycle of a take, which the old mask
kept whole for its own action. Its bits that the take also held are now removed with the
take, and those users were expired by that take, so the effect is the same. `make
unit-ws_expire` and `make unit-ws_sched` give the same expiry figures as before (user 5
clear 4 cycles after the strobe, its bank released 58 cycles later, and 49 cycles in the
scheduler's case, the held expiry lost at the reset).

## Results

| Clock or crossing | Seed 1 before | Seed 1 after | Seed 4 before | Seed 4 after |
|---|---|---|---|---|
| rx_clk, 150 MHz | 136.26 | 179.66 | 120.89 | 168.01 |
| ws_clk, 120 MHz | 113.47 | 147.43 | 132 to 139 (seeds 2 to 4) | 137.91 |
| `registers.rx_port.request`, 6.67 ns bound | 6.92 to 6.93 ns | 3.67 ns | 6.92 to 6.93 ns | 3.11 ns |

Before is main's RTL as above, after is `2d9e856`. Every clock of both runs after the change:

| Clock | Target MHz | Seed 1 | Seed 4 |
|---|---|---|---|
| coef_clk | 90 | 107.02 | 98.33 |
| est_clk | 300 | 477.78 | 477.78 |
| ref_clk_25 | 25 | 125.03 | 115.89 |
| rgmii_rxc | 125 | 147.04 | 148.35 |
| rx_clk | 150 | 179.66 | 168.01 |
| tx_clk | 150 | 174.67 | 181.85 |
| ws_clk | 120 | 147.43 | 137.91 |
| eth_tx_clk | 125 | 161.29 | 155.76 |
| eth_tx_clk90 | 125 | 813.01 | 1067.24 |
| reg_clk | 50 | 148.08 | 141.32 |

Both summaries end `0 clocks below target, 0 crossings over their bound, 0 hold
violations`. `make crossing-delays-seed-N` gives `165 routed crossings, 0 over their bound, 0
failures` on both seeds, and `make clock-check-seed-N` gives `27 clock nets, 26 on the clock
network, 1 listed pad entries, 0 failed` on both (the listed entry is the reference pin,
known issue T6). The smallest hold margin without clock skew is 0.263 ns on ws_clk on seed
1 and 0.317 ns on seed 4. `make crossing-check` lists 244 crossings, none unlisted and
no row without its crossing. 43,221 LUTs and 36,415 flip-flops after placement.

The worst paths after the change are elsewhere:

    rx, seed 1   5.57 ns  estimate_buffer.frame_good -> estimate_buffer.pool[0] (M), 5 LUTs
    rx, seed 4   5.95 ns  receiver.core.align.word[2] -> receiver.core.framer.state (CE), 6 LUTs
    ws, seed 1   6.78 ns  scheduler.scheduler.timebase_jump -> scheduler.report.job_kind (LSR), 3 LUTs
    ws, seed 4   7.25 ns  transmitter.staged_words[1] -> transmitter.slot_free (DI), 7 LUTs

Out of context, `make ooc-reg` (every clock at 67 MHz) gives rx_clk 264.55, ws_clk 296.12
and reg_clk 166.36 MHz, and `make ooc-ws_sched` (26 subbands, seed 1) 170.47 MHz against
160. No out-of-context figure of main's RTL was taken for this record.

## Checks at `2d9e856`

| Check | Result |
|---|---|
| `make lint` | passes |
| `make unit-reg` | 938 passed, 0 failed |
| `make unit-ws_expire` | 30 passed, 0 failed |
| `make unit-ws_sched` | 273 passed, 0 failed |
| `make sim-short` | 40 passed, 0 failed |
| `make tb-case-expire_busy` | 37 passed, 0 failed |
| `make tb-case-training_registers` | 38 passed, 0 failed |

Seeds 2 and 3 were not run after the change, and neither were the other top-level cases,
`make ci` or the planted faults.
