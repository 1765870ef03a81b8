# The netlist check and the weight link through a tx reset

    make sim-netlist-lint
    make sim-netlist PYTHON=/usr/bin/python3
    make tb-case-tx_pll_loss tb-case-reset_boundaries tb-case-reset_boundaries_26
    make sim-short

## Netlist smoke test

`make release` at `ee59e6a` ended with `make sim-netlist` failing to build.
The reset-boundary watchers that the testbench gained after release 2.0 read
nets inside the card (`card.scheduler`, `card.receiver`,
`card.estimate_buffer`, `card.resets` and the handshakes of the crossings),
and Yosys's flattened netlist keeps none of them under those names.
Elaborated with `verilator --lint-only`, the netlist testbench gave 24 errors:

    %Error: tb/top/tb_boundary.svh:118:28: Can't find definition of 'resets' in dotted scope/variable: 'card.resets'
    %Error: tb/top/tb_boundary.svh:456:12: Can't find definition of 'scheduler' in dotted scope/variable: 'card.scheduler'
    %Error: tb/top/tb_boundary.svh:679:23: Can't find definition of 'receiver' in dotted scope/variable: 'card.receiver'

The watchers now compile only in RTL builds. Every build is one unless the
netlist build defines `TB_NETLIST` or the stand-in `TB_LOOPBACK`, so a
forgotten define cannot drop them from an RTL build, and a netlist build
that forgets its define fails to elaborate. In the netlist build a
`first_cycle` action fails, and the `first_cycle_eth` and `first_cycle_ws`
steps of `ci_short` send their request once `CONTROL` shows the reset over
and check only the answer. The log says so:

    PASS request after the end of an eth reset answered OK: reset over 7.2 us after its write, replied 1, OK 1 (not placed in the first cycle: no reset nets in this build, the RTL builds only)
      reset boundaries not watched: no reset nets in this build, the RTL builds only. The in-reset check, the first-cycle placements and the reg read at the power-on release are left out
    35 passed, 0 failed

That run is `make sim-netlist` at `8073755` (35 passed, 0 failed, 65.8
minutes of wall time on a machine loaded to 35, 21 of them building). Release
2.0's netlist run had 36 checks, but its request checks were the older ones
from before the reset watchers, so the counts are not of the same checks. The
check this build leaves out is the read placed in the first reg cycle after
power-on. `9a321b7` changes only the wording of the two request
checks, and its netlist testbench elaborates.

`make ci` now runs `make sim-netlist-lint` last in its first group: the
4-subband netlist synthesis (3.8 and 4.9 minutes in two runs) and `verilator
--lint-only` of the netlist testbench (463 s), so a testbench change that
breaks the netlist build fails CI. A watcher of `card.scheduler` planted
outside the RTL builds failed it in 24 s:

    %Error: tb/top/tb_boundary.svh:822:23: Can't find definition of 'scheduler' in dotted scope/variable: 'card.scheduler'
    make: *** [mk/release.mk:108: sim-netlist-lint] Error 1

`make coverage` skipped a case whose build failed, and `tb/top/coverage.py`
was told only of the runs that happened, so the figure could leave a case
out unseen. The runs are now one list, a build failure or a run that does
not reach its end fails the target, and `coverage.py` takes every case name
and fails on a missing data file. Run with `ci_short`, a case whose build
fails and a case whose folder is missing, at `6c929cc`:

    == ci_short: 40 passed, 0 failed
    == no_build: FAIL, build cov-x-2400 failed
    == no_case: 0 passed, 1 failed
    FAIL case files: build/cases/no_such_case/case.txt not found, run make cases
    FAIL coverage data from every case: 1 of 3, missing no_build no_case
    PASS line coverage of rtl/: 2846 of 2946 lines, 96.6 % (required 90 %)
    make: *** [mk/tb.mk:177: coverage] Error 1

The whole `make coverage` was not run.

## Weight link through a tx PLL loss

On the release 2.0 RTL `tx_pll_loss` failed its in-reset check (known issue
V18). The case takes the tx PLL's lock away for 20 µs, and the weight-link
pins held the level of their last bit through it, where the interface gave
them low while tx is in reset:

    FAIL no port takes a transfer while its domain is in reset: rx 0, coef 0, ws 0, tx pins 494, eth rx 0, eth tx 0, reg 0
    33 passed, 1 failed

The PLL model stops its output with the lock, the edge clock stops with it,
and the ODDRX2F acts on its reset only at edges of that clock. We chose to
state this in the interface rather than change the RTL, since no
documentation we found says that the ODDRX2F clears without its clock. A
source-synchronous receiver samples only on the forwarded clock's edges, so
pins without edges deliver nothing, whatever level they hold.

To write that statement the in-reset check was made to follow the edge
clock and to look at every pin change, not only at the reference clock.
That found a second fault. Every tx reset stops the edge clock before
`tx_rst` asserts, and `tx_enable` and `tx_word` were reset synchronously, so
they kept the last word over the stop. At the restart, 0.21 µs before tx
leaves reset, the serializers took that word and sent it: after the loss the
cut frame's last word with the frame clock, after a `CONTROL` reset an idle
word. It lasts 6.7 ns, between two reference edges, which is why the
sampled check never saw it. `f926d02` clears both registers asynchronously.

A serializer that had no rising edge of its clock in reset also repeats the
second half of its last nibble at the restart. On the clock pair that is up
to two cycles, with frame and data low after an idle word, and the interface
allows it. On a data lane after a reset that cuts a frame it would be two
bits of the cut word, which no case has produced (known issue W20).

The final check, on the release 2.0 RTL and with the fix:

| Case | Release 2.0 RTL (`8073755` with `f926d02` reverted) | `8073755` |
|---|---|---|
| `tx_pll_loss` | 33 passed, 1 failed: 4 changes not low at the restart, 496.424 µs | 34 passed, 0 failed |
| `reset_boundaries` | 44 passed, 1 failed: 2 changes not low at the restart, 490.825 µs | 45 passed, 0 failed |
| `ci_short` | 40 passed, 0 failed: the two clock cycles at 477.902 µs, frame and data low | 40 passed, 0 failed, the same |
| `reset_boundaries_26` | not run | 45 passed, 0 failed |
| `domain_resets`, `upload_resets`, `bank_busy`, `late_eyes`, `skew_bound` | not run | pass (39, 39, 36, 32, 32 checks) |
| `tx_pll_loss` with `+plant_wt_toggle` | | 33 passed, 1 failed: 2 changes with the edge clock stopped, at 468.000 µs |

An interim version of the check, which asked for every pin low once the
edge clock ran again, also failed `ci_short` on the release 2.0 RTL on those
two clock cycles. The commit message of `8073755` reports that version.

`tx_pll_loss` at `8073755`, from the log:

    tx pins: 0 samples or changes not low in reset where they must be, 0 changes with the edge clock stopped, 0 unknown; [...] edge clock stopped 465.995 to 485.996 us, pins held clk 0 frame 1 data 228, 0 changes; edge clock stopped 485.997 to 496.424 us, pins held clk 0 frame 0 data 000, 0 changes; tx released at 496.638 us, wt_clk edges in reset after a stop 0 (0 with wt_frame low), first wt_clk edge out of reset at 496.651 us, 259 idle words before the next sync word
    PASS weight link back within 1 ms of the tx PLL lock: aligned again 10.7 us after the lock returned (0: never)

The returning clock's first edge passes the ECLKSYNCB model before its stop
takes hold, and the serializers, still in reset, clear the pins on it at
485.996 µs. The interface's *Weight link through a tx reset* gives the
whole sequence. V18 is closed and the review row is E7.

## CI

`make ci` in a clean clone of `9a321b7`, run as `.ci/run` runs it but for
its package install: 30 passed, 0 failed in 14.2 minutes. The netlist
testbench sets the length, 791 s from the start of its synthesis, against
598 s for the planted faults and 579 s for the short case.

    PASS sim-short (579 s): 40 passed, 0 failed
    PASS mutants (598 s): mutants: 4 passed, 0 failed
    PASS ci-reset-boundaries (38 s): == reset_boundaries (4-2400): 45 passed, 0 failed
    PASS sim-netlist-lint (791 s): sim-netlist-lint: the netlist testbench elaborates (build/netlist/lint.log)
    30 passed, 0 failed

An earlier run at `5482aa4` was stopped after 49 minutes with the machine out
of memory (load 35, 47 of 47 GB). By then three planted faults had failed on
their 1,500 s time-out while their builds were still compiling, and nothing
else had failed. It is no result.

## Not run or not checked

- The four-state run (`make sim-short-4state`), so the new check's test for
  unknown pins has only run in Verilator, where it cannot fail.
- `make sim-outages`, whose `full_tx_pll` cases lose the tx PLL for 600 µs
  at full size, and the rest of `make sim-directed`.
- Place and route after `f926d02`. CI's synthesis and crossing check pass,
  with 244 crossings where release 2.0 had 245: the coef-to-reg reset
  bridges are one group of three pins where they were two groups.
- What the device's ODDRX2F, ECLKSYNCB and EHXPLLL do at a loss of lock.
  Every figure above comes from the project's own models (known issues V8
  and W20).
