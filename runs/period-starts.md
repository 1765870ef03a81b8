# Period starts at the contract's limits

RTL of `ee59e6a` (its `rtl/` and `sim/` trees are unchanged at the commits
below), Verilator 5.046, one simulation thread each. The cases, the probes
and the target are those of `95409b4`.

    make sim-period-starts

The target ran its three 26-subband cases one after the other in 1,172 s, in
the full-size build (60,000-cycle period) at the pins, with the testbench's
default lane skews and the estimate clock drifting 20 ± 80 ppm. The build
`periods-26-60000` has two probes bound in. The return probe prints every load
of the period counter with the counter's error against user 0's sync word at
the pins, before and after the load. The period probe prints every completion
that reaches the scheduler after its period has ended, with the counter's
phase, and every stale decision or dropped stale job of the case's periods. It
also prints the counters one cycle before the first outage deadline of the
period after the case (phase 4,874), the last moment at which every count
still belongs to the case. `tb/top/period_figures.py` then checks those lines.

The specification now states the reading of the contract. The receiver card
takes its period from the radio's timing reference, so the ±1 µs of a period
start is jitter and does not accumulate, and starts 499 and 501 µs apart in
turn are the worst sequence the contract allows. The model refuses starts
that wander more than 1 µs from the cadence, unless a case sets
`accumulating_starts`. `period_starts_26_slow` does, and so goes beyond the
stated reading: its 24 starts each come 501 µs after the one before, 24 µs
behind the cadence by the end.

## Results

| Case | Starts | Frames | Periods | Weight frames | Worst latency | Result |
|---|---|---|---|---|---|---|
| `period_starts_26_late` | 501 and 499 µs apart in turn | each at its slot end | 10 | 640 of 640 equal, none stale | 28.81 µs (period 4008, user 0) | 32 and 7 passed, 0 failed |
| `period_starts_26_early` | 499 and 501 µs apart in turn | as early as the contract allows, 22 back to back | 10 | 640 of 640 equal, none stale | 85.89 µs (period 4105, user 31) | 32 and 6 passed, 0 failed |
| `period_starts_26_slow` | 501 µs apart, 24 times | each at its slot end | 24 | 1,536 of 1,536 equal, none stale | 27.85 µs (period 4201, user 0) | 32 and 7 passed, 0 failed |

The result gives the testbench's checks and those of `period_figures.py`.
Every user of every period was fresh within 100 µs, and every report matched
(10, 10 and 24). The counters read at the pins after the last frame matched
the model, `LINK_LOSS` 0 and `RX_DROPPED` 0 among them. The period probe
found no stale decision and no dropped stale job in the case's periods, and
read `STALE_JOBS`, `STALE_DROPPED`, `RX_DROPPED` and `LINK_LOSS` as 0 at
phase 4,874 of the period after each case:

    period probe: periods 4000 to 4009, 0 stale decisions, 0 dropped, at phase 4874 of period 4010 STALE_JOBS 0, STALE_DROPPED 0, RX_DROPPED 0, LINK_LOSS 0
    period probe: periods 4100 to 4109, 0 stale decisions, 0 dropped, at phase 4874 of period 4110 STALE_JOBS 0, STALE_DROPPED 0, RX_DROPPED 0, LINK_LOSS 0
    period probe: periods 4200 to 4223, 0 stale decisions, 0 dropped, at phase 4874 of period 4224 STALE_JOBS 0, STALE_DROPPED 0, RX_DROPPED 0, LINK_LOSS 0

## The counter at each load

Every period start after the first loaded the phase at user 0's frame event,
and nothing else loaded it. The load sets the phase to `L + 8`, 1,342 cycles,
while user 0's sync word lies 1,349 or 1,350 cycles back at the pins, so the
counter runs 7 or 8 cycles behind after each load. The frame event reaches
the scheduler 15 cycles after the frame's end at the pins, 7 more than the
specification takes, which makes the deadlines later, on the safe side.
Between two loads
the simulation's clocks add about 6 cycles, since the ws clock runs 80 ppm
slow (the PLL model rounds its half period to 1 ps) and the estimate clock
20 ppm fast on average.

In the alternating cases the loads take turns:

    counter load 2 at 937.332 us, period 4001: phase 1455 to 1342, 1349 at the pins, 107 cycles early before, -7 after, after the frame of user 0
    counter load 3 at 1436.321 us, period 4002: phase 1215 to 1342, 1349 at the pins, -133 cycles early before, -7 after, after the frame of user 0

A start 501 µs after the last finds the counter 107 cycles early and the load
moves it back 114 cycles, and a start 499 µs after the last finds it 133
cycles late and the load moves it on 126. Over the ten periods the
corrections add up to 66 cycles (late) and -174 cycles (early), so the
counter does not walk.

In `period_starts_26_slow` every correction goes the same way. The loads and
user 31's completion of the period before, which reaches the scheduler after
the counter's wrap, were:

| Period | Phase before the load | At the pins | Early before | After | User 31 of the period before, at phase |
|---|---|---|---|---|---|
| 4201 | 1,455 | 1,349 | 107 | -7 | 745 |
| 4202 | 1,455 | 1,349 | 107 | -7 | 744 |
| 4203 | 1,455 | 1,349 | 107 | -7 | 745 |
| 4204 | 1,455 | 1,349 | 107 | -7 | 744 |
| 4205 | 1,455 | 1,350 | 106 | -8 | 745 |
| 4206 | 1,455 | 1,350 | 106 | -8 | 744 |
| 4207 | 1,455 | 1,350 | 106 | -8 | 743 |
| 4208 | 1,455 | 1,350 | 106 | -8 | 744 |
| 4209 | 1,455 | 1,350 | 106 | -8 | 743 |
| 4210 | 1,455 | 1,350 | 106 | -8 | 744 |
| 4211 | 1,455 | 1,350 | 106 | -8 | 743 |
| 4212 | 1,455 | 1,350 | 106 | -8 | 744 |
| 4213 | 1,455 | 1,350 | 106 | -8 | 743 |
| 4214 | 1,455 | 1,350 | 106 | -8 | 744 |
| 4215 | 1,455 | 1,350 | 106 | -8 | 743 |
| 4216 | 1,455 | 1,350 | 106 | -8 | 744 |
| 4217 | 1,455 | 1,350 | 106 | -8 | 743 |
| 4218 | 1,455 | 1,350 | 106 | -8 | 744 |
| 4219 | 1,455 | 1,350 | 106 | -8 | 743 |
| 4220 | 1,455 | 1,350 | 106 | -8 | 744 |
| 4221 | 1,455 | 1,350 | 106 | -8 | 743 |
| 4222 | 1,455 | 1,350 | 106 | -8 | 744 |
| 4223 | 1,455 | 1,350 | 106 | -8 | 743 |

The corrections add up to 2,622 cycles (21.9 µs), which is how far the
counter would have walked without them. With them, the error before a load
never grew beyond one period's 107 cycles, and user 31's completion stayed at
phase 743 to 745, 2,255 cycles before the backstop.

## How many periods a walk needs

Without loads, every start 501 µs after the last would leave the counter
another 1 µs early (120 cycles, and up to 12 more of clock drift). The rule
it would meet first is the backstop at phase 3,000 (*Deadlines and lost
users*), which decides every undecided user of the previous period stale.
With frames at their slot ends, user 31's frame ends 1 µs before the next
start, and its completion follows `Tc` (6.4 µs) and at most one job's wait for
a store half (13.9 µs) later, 19.3 µs after that start. The backstop passes it
once the counter is more than 5.7 µs early, so by the specification's figures
the sixth period without a load is the first at risk.

These cases never make a coefficient unit wait for a store half, and user
31's completion reached the scheduler at phase 745 with one period of walk
already in it. At the 114 cycles a period that this simulation walks, the
backstop would pass it after (3,000 - 745) / 114 = 19.8 more periods, in the
20th period after the last load. The slow case therefore runs 24.

To see that it would, we ran the slow case on a copy of the RTL whose
user-0 events never load the phase (`ws_scheduler.sv`, `class_sync` set only
during an outage), built outside the repository from the snapshot of
`ee59e6a` and not committed, with the same probes:

    completion of period 4219 user 31 at 10450.209 us, phase 2910 of period 4220
    stale decision of period 4220 user 31 at 10951.099 us, phase 3012 of period 4221
    completion of period 4220 user 31 at 10951.191 us, phase 3023 of period 4221
    10963.911 us: period 4220 user 31 layer 0: stale flag 1, expected 0
    period probe: periods 4200 to 4223, 4 stale decisions, 0 dropped, at phase 4874 of period 4224 STALE_JOBS 4, STALE_DROPPED 0, RX_DROPPED 4, LINK_LOSS 0
    RX_DROPPED reads 4, expected 0
    28 passed, 4 failed

| Counter's period at user 31's completion | Phase, design | Phase, no user-0 loads |
|---|---|---|
| 4201 | 745 | 745 |
| 4210 | 744 | 1,770 |
| 4220 | 744 | 2,910 |
| 4221 | 743 | 3,023, after the backstop |
| 4224 | 744 | 3,366, after the backstop |

User 31 went stale in periods 4220 to 4223, its completions were dropped as
late, and the checks that must see it failed: the stale flags, the reports,
`RX_DROPPED` at the pins and in the probe, and the backstop check of
`period_figures.py`.

## Model and testbench

The scenario generator takes `period_lengths`, one length in words per
period, beside `period_offsets`, and the period after the last follows on
from the last length. It refuses a list with the wrong count, a non-integer
entry, both lists at once, a step of more than 150 words (1 µs) from
75,000, or starts that wander more than 150 words from the cadence unless the
case sets `accumulating_starts`. `make model-test` passed (84 tests). The new
tests failed with the window check or the whole-word check taken out, and
the existing cases write byte-identical files.

`period_figures.py` failed on doctored copies of the late case's log, each
with one fault: a load from 333 cycles late, a load after user 5's frame, a
phase 27 cycles off after a load, a completion at phase 3,001, one stale
decision, `STALE_DROPPED` 1, `LINK_LOSS` 1, and no probe line. It fails on a
missing log as well, and passes the log as run.

Two checks changed after the first runs, at `6362247`. The load check first
bounded the counter's error before the load, and both alternating cases failed
it at 133 cycles, since that error includes the 7 cycles that each load leaves.
It now bounds the correction, the change of error that one start and one
period of drift can make, against the same 132 cycles. The probe first read
the counters when the stream ended, 50 µs after the start that follows the
case. In the early case the free-running counter's silence outage begins
about 40 µs after that start and user 1's deadline comes at 56 µs, so a
slightly longer stream would have counted a stale job that is not the case's.
The probe now counts stale decisions by period and reads the counters at phase
4,874, one cycle before user 0's deadline.

The testbench holds up to 2^21 estimate and weight words and 2,048 weight
frames, for the 24 periods of the slow case (1,811,164 estimate words and
1,282,560 weight words). `make sim-short` passed with them (40 passed, 0
failed). They took Icarus from 113 MB to 216 MB and from 24 to 29 s for the
first 30 µs of `ci_short`.

## Not covered

- No coefficient unit waits for a store half in these cases, so user 31's
  completion comes 6.2 µs after the counter's wrap (phase 745), not 19.3 µs
  after the start as in the specification's worst case. The margin to the
  backstop in that case is derived, not run.
- Every frame is good. A lost user-0 frame leaves the counter to run on from
  the previous load, and a long run of them is known issue W18, not run.
- The clocks of the simulation drift by about 6 cycles a period, half the
  0.1 µs that the specification allows.
- The 24-subband build was not run.
