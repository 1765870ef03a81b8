# Top-level cases at the arrival limits

RTL of `25c7290`, Verilator 5.046, one simulation thread each. The bursts ran
at commit `43f73f6`, `full_period_26` at `e4a6f21` and `period_wrap` at
`e805e28`, all with that `rtl/` tree.

    make sim-burst-24
    make sim-burst-26
    make sim-period-wrap
    make sim-full-26

Every case drives the estimate link bit by bit with the testbench's default
lane skews (-0.199 to +0.168 ns, frame lane +0.229 ns) and the estimate clock
drifting 20 ± 80 ppm, uploads its beam sets at the RGMII pins, and compares
every weight frame and report with the model. The 24-subband cases ran on the
`vl-24-60000` build and the 26-subband cases on `vl-26-60000`. The two builds
took 10 and 11 minutes with `TB_JOBS=2`.

| Case | Simulated | Wall time | Weight frames | Worst latency | Result |
|---|---|---|---|---|---|
| `burst_24` | 2 ms | 118 s | 192 of 192 equal to the model | 91.45 µs (period 1202, user 29) | 30 passed, 0 failed |
| `burst_26` | 2 ms | 113 s | 192 of 192 equal | 90.88 µs (period 2602, user 31) | 30 passed, 0 failed |
| `period_wrap` | 3 ms | 164 s | 256 of 256 equal, one stale as expected | 31.25 µs (period 0, user 1) | 30 passed, 0 failed |
| `full_period_26` | 1 ms | 82 s | 64 of 64 equal | 26.10 µs (period 3000, user 28) | 30 passed, 0 failed |

Every report of the case's periods arrived and matched (3, 3, 4 and 1), and
so did every counter. `make sim-arrival` at commit `e13f7ee` ran the four
cases again one after the other in 467 s on the same builds, with the same
results and worst latencies. The definitions of `3b260ba`, whose bursts had
no period offsets yet, also pass on the RTL of `d0af200` (reset copies for
timing closure), built the same way from an export of that commit's `rtl/`
and `sim/`, with the same worst latencies (91.45, 90.88, 31.25 and 26.10 µs).

## Bursts

The burst cases send their frames as early as the receiver card contract
allows. That is back to back with four idle words until the burst bound
holds them back, then one job time apart, with the bound counting the frames
of the period before as well. The middle period starts 1 µs late and the
last one on time, so the periods start 501 and 499 µs apart, the limits of
the contract. The middle period sends every frame at the end of its own slot,
and its last frame, which has a bad CRC, ends four idle words before the next
period. The next good frame makes that user stale, and its stale job runs
ahead of the following burst. `+latency_all` lists every user's latency, from
which this table is taken (µs).

| Period | Arrival | First user | Last back-to-back user | Paced users |
|---|---|---|---|---|
| 1200 | 25 back to back | 24.2 | 84.6 (user 24) | 87.0 |
| 1201 | each frame at its slot end | 24.2 | | |
| 1202 | lost frame, stale job, 24 back to back | 31.2 | 89.1 (user 23) | 91.4 to 91.5 |
| 2600 | 22 back to back | 26.1 | 83.4 (user 21) | 85.9 |
| 2601 | each frame at its slot end | 26.1 | | |
| 2602 | lost frame, stale job, 21 back to back | 33.8 | 88.4 (user 20) | 90.9 |

Each back-to-back frame adds 2.51 µs (2.73 µs at 26 subbands), which is
`W - F` as the specification derives. Without a stale job the figures stay
within 0.25 µs of the latency budget, which gives 84.8 µs for user 24 of
period 1200 and 87.2 µs (`100 µs - W`) for the paced users, and 83.6 and
86.1 µs at 26 subbands. So the coefficient path and the lanes use nearly all
of `Tc` and `d`.

The budget reaches 100 µs only when a stale job starts just before the first
completion of a burst. We could not place one there inside the contract.
Without an outage a stale job is made when a good frame event shows a loss,
when a completion names no committed bank, or at the backstop, and each of
them comes at least about `Tc` before the next completion, so the stale job
is partly done by then. In period 1202 it starts at user 0's frame event and
delays user 0 by 7.0 µs rather than a whole job. The paced users therefore
end 8.5 µs (9.1 µs) below 100 µs. This is the margin of the rules, since the
units themselves run within 0.25 µs of their budgets. The lanes stay busy from the stale job to
user 31 of period 1202, 33 jobs, so a per-job overhead above about 30 ws
cycles would take the last users of these cases over 100 µs.

We checked that on a copy of the RTL whose lanes wait 40 idle cycles after
each job before they take the next (`ws_datapath.sv`, `job_ready` held low
until a counter of idle cycles reaches 40). The copy was built outside the
repository and not committed, and it ran the `burst_24` definition of
`e4a6f21`, before the period offsets. `burst_24` failed on it and
`full_period` passed, so the nominal cadence cannot see this loss of
throughput:

    period 1202 user 31: 102.38 us from the last estimate to the last weight
    FAIL latency from the last estimate bit to the last layer-1 weight bit within 100 us: 95 users measured, worst 102.38 us (period 1202 user 31), 7 over
    29 passed, 1 failed

    PASS latency from the last estimate bit to the last layer-1 weight bit within 100 us: 32 users measured, worst 24.25 us (period 512 user 0), 0 over
    30 passed, 0 failed

## Period wrap

`period_wrap` runs periods 65534, 65535, 0 and 1. Period 65535 sends its
frames at the ends of their slots, so user 31's coefficients complete about
`Tc` after the counter has wrapped and are taken for 65535. User 0's frame of
period 0 has a bad CRC, so the counter wraps without a header, and the good
frame of user 1 makes user 0 of period 0 stale. Both were sent as the model
expects, and the reports of 65535 and 0 matched.

To see that the case depends on the wrap, we ran it once more on a copy of
the RTL in which the scheduler's completion check takes the period age as
all ones whenever the counter is below the completion's period, which is
wrong only across a wrap (`ws_scheduler.sv`, `age = (period_q >=
done_period_q) ? period_q - done_period_q : '1`). The copy was built outside
the repository and not committed. The run failed as expected:

    period 65535 user 31 layer 0: stale flag 1, expected 0
    RX_DROPPED reads 1, expected 0
    FAIL counters after the last frame: 10 counters, 2 differ
    FAIL weight frames match the model bit for bit: 254 of 256 received frames equal
    FAIL stale flags as expected: 2 stale flags differ
    FAIL reports match the model by period: 4 of 4 reports, 1 differ or repeat
    26 passed, 4 failed

`RX_DROPPED` shows the completion dropped as late, and user 31 then went
stale at the backstop.

## Not covered

These cases do not make a coefficient unit wait for a store half, which the
contract never causes, so the estimate buffer needs only the two slots of a
plain burst (by the count of the specification) and the other four are not
exercised. A full retrain of the lanes during a burst is not run. The cases
use the testbench's default skew and drift only.
