# Resynchronization after a link return

RTL of commit `35594b8`, Verilator 5.046, 60,000-cycle period.

    make sim-resync PYTHON=/usr/bin/python3

The target runs `resync_24` and `resync_26` from `tb/top/cases` in a build of
the top-level testbench with `tb/unit/rx/tb_resync_probe.sv` bound in. Both
cases have 32 users and five periods. Every period's frames come from its
start with 180 (220) idle words between them, one frame every 11.46 µs
(12.58 µs). That keeps the last user within 100 µs behind one stale job,
for which 140 (191) idle words would be the least. The estimate clock stops in period 2001 and comes
back inside the run of frames of period 2002, 286.2 µs (329.6 µs) into the
period, where the link is up again just after user 31's frame has started.
That user then waits a whole period and meets the longest latency of the run,
so this is the worst return in this traffic (see the return points tried
below).

The lanes start with skews that a centring nearest the middle of the line
would have set at 95 taps (frame lane) and 118 to 125 taps (data lanes), and
come back with another such set (`RESYNC_RETURN_SKEWS`). The probe holds the
frame lane low from the return until the alignment with the kept delays has
timed out, so every lane is trained again from tap 0 in traffic. Users 16 to
31 have a bad CRC in period 2000, so a frame that passes during the retrain
leaves no stale precoder that the testbench would have to match. The probe
prints, for every user, the time from the clock and data returning at the
pins to the end of its first fresh layer-1 weight frame.

## Results

| | 24 subbands | 26 subbands |
|---|---|---|
| Return into period 2002 | 286.2 µs, word 193,000 | 329.6 µs, word 199,500 |
| Retrain starts after the return (alignment time-out) | 24.3 µs | 24.5 µs |
| Link up after the return | 79.3 µs | 71.6 µs |
| Users of period 2002 after the return that were missed | 25 to 31 | 27 to 31 |
| Worst user, first fresh precoder after the return | user 31, 645.1 µs | user 31, 637.5 µs |
| Best user | user 0, 248.3 µs | user 0, 207.6 µs |
| Target (1 ms less 10 %) | 900 µs | 900 µs |
| Testbench checks | 31 passed, 0 failed | 31 passed, 0 failed |

From the 24-subband log:

    resync return at 1701.311 us, retrained 1 times, training from 24.3 us, link up 79.3 us after the return
    resync user 0: first fresh precoder 248.3 us after the return, period 2003
    resync user 29: first fresh precoder 619.5 us after the return, period 2003
    resync user 30: first fresh precoder 632.3 us after the return, period 2003
    resync user 31: first fresh precoder 645.1 us after the return, period 2003
    resync worst user 31: 645.1 us
    PASS latency from the last estimate bit to the last layer-1 weight bit within 100 us: 91 users measured, worst 65.82 us (period 2003 user 31), 0 over

Every other check of the testbench passed in both runs: every weight frame
equal to the model, stale flags, one frame per (period, user, layer), latency
under 100 µs, counters and reports.

## Return points tried

The worst return lies where the link comes up just after user 31's frame has
started. Returns a little earlier catch that frame, and later ones shorten
the wait. Each row is one run of the same case with only the outage's end
word changed (the variants were run with `tb/top/run_case.py` on the builds
of the target):

| Subbands | Return word | Link up after the return | User 31 of period 2002 | Worst user |
|---|---|---|---|---|
| 24 | 191,300 | 79.2 µs | fresh | 30, 643.6 µs |
| 24 | 192,300 | 72.5 µs | fresh | 30, 636.9 µs |
| 24 | 192,700 | 69.9 µs | fresh | 30, 634.3 µs |
| 24 | 193,000 | 79.3 µs | missed | 31, 645.1 µs |
| 24 | 193,400 | 76.7 µs | missed | 31, 642.4 µs |
| 26 | 196,500 | 66.4 µs | fresh | 29, 629.8 µs |
| 26 | 198,300 | 67.0 µs | fresh | 30, 631.7 µs |
| 26 | 198,800 | 63.7 µs | fresh | 30, 628.3 µs |
| 26 | 199,100 | 61.7 µs | fresh | 30, 626.3 µs |
| 26 | 199,500 | 71.6 µs | missed | 31, 637.5 µs |

The link-up time varies by about 18 µs with the return point, because the
sweep's steps fall into the 180 (220) word gaps in different ways.

## Before and after

The same case on the receiver of `a68c7d5` (frame lane swept over 128 taps
first, then the data lanes over 128 taps on four idle words each, alignment
time-out 4,096 words), run from a checkout of that commit with this target
and case copied in:

| | Receiver of `a68c7d5` | Receiver of `35594b8` |
|---|---|---|
| resync_24: retrain starts after the return | 38.0 µs | 24.3 µs |
| resync_24: link up after the return | 92.2 µs | 79.3 µs |
| resync_24: worst user | 31, 645.1 µs | 31, 645.1 µs |
| resync_26: retrain starts after the return | 38.2 µs | 24.5 µs |
| resync_26: link up after the return | 85.6 µs | 71.6 µs |
| resync_26: worst user | 31, 637.5 µs | 31, 637.5 µs |
| Densest traffic of the contract, derived, 24 (26) | 1,081 µs (1,037 µs) | 852 µs (825 µs) |
| Highest delay that training can set, budget margin there | 3.2 ns, -54 ps | 1.58 ns, 52 ps |

In this traffic both receivers come back within a period, so the worst user
is set by the frame it just missed and differs little. The difference shows
in the densest traffic of the contract, which the scenario model cannot
write: `python3 tb/unit/rx/recovery_scan.py` steps the training through it
by its cycle counts, and gives 852 µs (825 µs) for this receiver and 1,081 µs
(1,037 µs) for the one before, with the options for the old sweep given
below. That calculation is not an RTL run.

    python3 tb/unit/rx/recovery_scan.py
    python3 tb/unit/rx/recovery_scan.py --step 1 --last-tap 127 --observe 4 \
      --settle 4 --align-timeout 4096 --load-cycles 2692

## What went wrong on the way

The first attempt kept the model's recovery window, in which the scenario
model sends no frames, so the receiver retrained in idle time and the return
was not inside a burst at all. The cases now set `recovery_words` to 0 and
send every frame after the return.

The second attempt let the users that the retrain misses send stale
stand-ins, accepted with `either`. The testbench's latency check measures
every expected fresh frame that arrives, stand-ins included, so in the run of
the old receiver a stand-in released at its user's outage deadline counted as
a latency of 173.85 µs and failed the check. Giving users 16 to 31 no
coefficients before the outage avoids it; the check itself is not changed.

## Not covered

* The densest traffic of the contract (25 back-to-back frames, then the
  burst bound) is derived, not simulated.
* The retrain is forced by the probe. No case makes the kept delays fail by
  a change at the pins alone.
* Lanes of equal skew, which reach their eye edges at the same steps, are not
  run (known issue W3).
* An outage long enough for the period counter to drift past the backstop's
  margin is not run.
