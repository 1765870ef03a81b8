# Field registers: the host's expiry and the training results

RTL of the register branch at `d5f6f42` (EXPIRE, RX_TRAININGS, RX_LANE_0..8,
STATUS bit 7), in which the receiver's `lane_status` and `training_count`
outputs are still tied to zero. Verilator 5.046. The checks follow
*Coefficient expiry*, *Lane training results* and *Where requests meet* of the
interface, and *Coefficient age* and *Jobs* of the specification.

    make unit-ws_sched PYTHON=/usr/bin/python3
    make unit-ws_sched-full PYTHON=/usr/bin/python3
    make tb-case-expire_busy tb-case-training_registers PYTHON=/usr/bin/python3

## Scheduler unit cases

The expiry cases run at the end of `make unit-ws_sched`, after the outage
cases, with the expiry driven at the scheduler's own ports (`expire_valid`,
`expire_all`, `expire_user`). Users 5 and 6 have banks of their own (set 5 and
set 6, bank 0), so an open of that bank shows whether the user's coefficients
still reference it. The other users stay on set 2.

| Case | What the interface states | Result at 4 subbands | At 26 subbands |
|---|---|---|---|
| user 5 departed, no job | bank free within 1 µs, then an open is accepted | `bank_ref` clear 49 cycles (0.41 µs) after the strobe, open and commit OK, no job of user 5 afterwards | 41 cycles |
| user 6's stale job waiting at the expiry | the job runs, its bank referenced until its last read | job ran stale, bank referenced in all 256 of its cycles in the lanes, open OK after it | pass |
| expiry and user 10's completion in one ws cycle | expiry first, the user keeps good coefficients | fresh job, then stale in both lost periods | pass |
| user 11's completion, expiry 100 cycles later | fresh job runs, then no stale job | fresh job, then no job in five lost periods | pass |
| expiry taken before a ws reset (user 11) | stays through the reset | no job until the next completion | pass |
| expiry written while ws is in reset (user 13) | no effect | stale once in both lost periods | pass |
| expiry held as ws enters reset (user 12) | takes effect or is lost | lost on this RTL | either accepted |
| every user, in an outage after user 15's deadline | jobs made before it run, none after, fresh again on return | users 0 to 14 stale once, no job for 16 to 31 or in the next period, all fresh in the two periods after the return | pass |

    make unit-ws_sched          273 passed, 0 failed   (244 before the cases)
    make unit-ws_sched-full     273 passed, 0 failed   (26 subbands, 60,000-cycle period)

Seven planted faults, each a run argument of the same build, fail these
checks:

| Plant | Failed checks |
|---|---|
| `+plant_no_expiry` (no strobe reaches the scheduler) | 10: the release, both opens and commits after an expiry, user 5 without jobs, users 5 and 6 without jobs before their return, user 11 after its completion and through the reset, no job after the every-user expiry |
| `+plant_expire_other` (user 4 expired instead of 5) | 4: the release, the open, the commit, user 5 without jobs |
| `+plant_lanes_free` (user 6's stale job has run before the expiry) | 2: the job waiting, the bank referenced after the expiry |
| `+plant_watch_other_bank` (reads watched on set 6 bank 1) | 1: bank referenced in each cycle of the job (256 of 256 not) |
| `+plant_expire_after_done` (user 10's expiry 100 cycles after its completion) | 1: the user kept good |
| `+plant_expire_after_reset` (user 13's expiry after the reset) | 1: the write during the reset has no effect |
| `+plant_expire_all_early` (every user expired at the start of the outage) | 2: the stale jobs before it, no job after it |

Not planted: the set-up steps (commits before the first period, user 5 stale
in its first lost period, the open refused before the expiry, the two
expiries meeting their completions), the check of the held expiry, which
accepts both outcomes, and the checks that the other users stay fresh.

No place was found where the RTL and the text disagree.

## Top-level cases

Both cases run on bank_busy's traffic at 4 subbands and a 2,400-cycle period
(`# build 4-2400`), and are part of `make sim-directed`. No 26-subband case
was written.

`expire_busy` writes `EXPIRE` for user 3 so that its last data bit lands 375
words (2.5 µs, the coefficient time at 4 subbands) after user 3's frame of
period 11, its last good frame before thirteen bad-CRC periods. At the pins the
testbench cannot place the write in the ws cycle of the completion, so the
case accepts either order, as *Where requests meet* does, and requires the
fresh precoder of period 11 and then a stale precoder in every later period
without a fresh one, or in none. After the stream no frames arrive, so the
users' last good coefficients keep bank 0 referenced for good. The case opens
bank 0 (`BUSY` expected), writes `EXPIRE` with bit 8 and opens it again 20 µs
later (`OK` expected).

`training_registers` sets the nine skews before power-on (data lanes from
−0.400 to +0.400 ns, the frame lane at +0.050 ns), so the first training runs
on them. After the stream it reads `RX_TRAININGS`, `STATUS`, `RX_LANE_0..8`,
`STATUS` and `RX_TRAININGS` again, in the interface's order, and checks:

- the count equals the trainings done (one at power-on, plus one for every clock return of the case) in both reads, with `STATUS` bits 7 and 0 set in both,
- every lane holds a result (bit 31), and a lane whose two edges were seen (bit 15 clear) has its tap in use between its first and last taps and an eye of 50 to 67 taps, a UI less what the link's jitter and drift can take without an IDDRX2F sampling window,
- each data lane's skew plus its tap at 25 ps, less the frame lane's, equals its bit offset in UI within 0.3 ns, since lanes placed on their eye centres differ by whole UIs,
- with the estimate clock stopped, `STATUS` bit 8 (rx in reset) is set and the registers read zero, with bit 7 clear,
- 1.5 ms after the clock's return `RX_TRAININGS` has counted one more training.

A `CONTROL` reset of rx cannot be read over the register bus, since its 640 ns
are over before a read can follow the write, so the case holds rx in reset by
stopping the estimate clock instead.

### On the register branch's RTL (receiver outputs tied to zero)

Testbench at `aaef838`, RTL of `d5f6f42` (`make tb-case-expire_busy
tb-case-training_registers`):

| Case | Result | Failed checks |
|---|---|---|
| `expire_busy` | 36 passed, 1 failed | reports match the model: the report of period 11 shows user 3 without coefficients |
| `training_registers` | 34 passed, 4 failed | RX_TRAININGS (0 and 0, 1 expected), RX_LANE results (no lane with bit 31), offsets (3 of 8 lanes off on zero taps), count after the return (0, 2 expected) |

    PASS open refused while departed users reference the bank: open of set 0 bank 0 after the last frame: replied 1, BUSY 1
    PASS open accepted after the expiry write: open of set 0 bank 0 20 us after EXPIRE 0x100: replied 1, OK 1
    PASS expiry meeting a completion: ... 2 fresh frames of period 11 user 3, then 0 periods with a stale precoder and 13 without
    PASS training registers read zero while rx is in reset: STATUS 0000017c, RX_TRAININGS 0, 0 lanes not zero

In `expire_busy` the completion went first, so user 3's coefficients were
expired and it got no stale precoder in periods 12 to 24. The report of
period 11 is built after the expiry and then shows user 3 without
coefficients, as *Coefficient expiry* states, where the model expects them
held. The case now relaxes that report (`either 11 3`), since which order
occurs depends on where the write lands. The four `training_registers` misses
are the placeholder's zeros and were expected to fail until the receiver's
outputs were merged. The zero-in-reset check passed, but on registers that
read zero anyway, so it has not yet been seen to tell a reset from a running
receiver.
