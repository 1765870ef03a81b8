# Stale precoders through an outage at 26 subbands

RTL of `ee59e6a` up to the last section, which covers the fix. Testbench of
`07d4dde` (the outage check), `dc29d41` (the bad-CRC case) and `93338b1` (the
decision trace), Verilator 5.046.

    make unit-ws_sched-full PYTHON=/usr/bin/python3
    make unit-ws_sched-full NUM_SUBBANDS=24 PYTHON=/usr/bin/python3
    make unit-ws_sched PYTHON=/usr/bin/python3
    make unit-ws_sched-full PYTHON=/usr/bin/python3 WS_SCHED_ARGS=+trace_decisions
    make unit-ws_sched-full PYTHON=/usr/bin/python3 WS_SCHED_ARGS=+hold_lanes_in_outage

Phases below are the scheduler's own counter, written period:cycle, from the
trace of `93338b1` at 26 subbands unless another size is named.

## How long a stale job waits

A slot is 1,875 cycles and a job `W` is 1,664 cycles at 26 subbands (1,536 at
24). At the nominal cadence the lanes are therefore idle for 211 cycles a
slot (339), so a period of fresh jobs has room for 32 * 211 / 1,664 = 4.06
stale jobs (7.06 at 24). A stale job starts only when the lanes are idle or
within 32 cycles of the end of their job and no fresh job waits, so each one
pushes the fresh jobs behind it back by a whole job, and the lanes need 7.9
slots (4.5) to catch up before the next one can start. A period of stale jobs
only runs 60,000 / 1,664 = 36.06 jobs (39.06), four (seven) more than the
period makes.

Rule 1 stops the headers after period 115 with the link up. The silence
outage is declared 19,153 cycles after user 31's frame, at 116:18,621
(116:21,711 at 24). By then the deadlines of users 0 to 7 of period 116 (0 to
8 at 24) have passed, so the outage rule leaves them to the backstop, and
they go stale at 117:3,005 together with user 31, whose own deadline falls
there too. Nine stale jobs (ten) then stand in the queue at once, and period
117's users join them one a slot. Period 117 works off only four of them
beyond its own 32, so when the headers return at 118:1,342 the stale jobs of
users 27 to 31 of period 117 are still waiting (28 to 31 at 24). The gap
rule makes user 31's at 118:1,348. Period 118 is fresh again and runs one
stale job every eight slots or so:

    - start (117, 26) stale at 118:1309
    - start (117, 27) stale at 118:11293
    - start (117, 28) stale at 118:24605
    - start (117, 29) stale at 118:39581
    - start (117, 30) stale at 118:54557
    - decide (118, 31) fresh at 119:211, dropped 1, waiting job of 117

User 31's stale job of period 117 is still waiting when its fresh completion
of period 118 is accepted, so the fresh job replaces it and `STALE_DROPPED`
counts it. This is the rule of the specification's *Jobs* and of *Design
review* R2. At 24 subbands four stale jobs wait at the return and the last
one starts at 118:24,484, well before its user's fresh job.

## Which users lose a stale precoder

Inside an outage a user's stale decisions come from its deadline, a whole
period apart. Its waiting job has at most 31 other users' jobs and one
running job ahead of it, so it starts within 33 jobs, 54,912 cycles, and is
never replaced by the next one. The exception is a user whose deadline had
passed when the outage was declared. The backstop decides it 25 µs into the
next period, and its next decision then follows only `(u + 1)` slots later.
Backstop decisions are queued lowest user first, so they start in time
whenever the lanes are free at the backstop. In the long outage the frames
stop after user 24, the outage is declared at 279:5,496 just after user 0's
deadline, and user 0 of period 279 is decided at the backstop of 280 with
the lanes still busy with the stale jobs of users 25 to 31 of period 278:

    - decide (279, 0) stale at 280:3005, dropped 0, waiting job of -1
    - start (279, 0) stale at 280:4630
    - decide (280, 0) stale at 280:4881, dropped 0, waiting job of -1

That leaves 251 cycles (1,854 at 24). Nine bad CRCs just before the last good
frame add nine stale jobs at that frame's event, which keeps the lanes busy
into the first outage period, and at 26 subbands user 0 then misses:

    - outage on at 285:6037
    - decide (285, 0) stale at 286:3005, dropped 0, waiting job of -1
    - start (285, 30) stale at 286:3497
    - decide (286, 0) stale at 286:4881, dropped 1, waiting job of 285
    - start (286, 0) stale at 286:5161

User 0 gets no precoder for period 285 although its coefficients are good
and period 286 is an outage period too, which the requirement does not allow.
The case needs the outage to be declared after user 0's deadline of the
period after the last good frame, which the silence limit allows when that
frame is user 24's or later, and about ten jobs queued at its event. Users
14 and 24 end their frames at the ends of their slots, within the arrival
contract, and the frames of users 15 to 23 fail their CRC. With eight bad
CRCs (users 16 to 23) user 0 had the same 251 cycles to spare, in a run of a
local testbench variant that was not committed. At 24 subbands the case
passes, user 0 of period 285 starting at 286:3,034, 1,847 cycles before its
next decision, and it passes in the 4-subband build too.

| Case, 26 subbands | Outage | No stale precoder |
|---|---|---|
| rule 1 | silence over 116 and 117 | user 31 of 117, replaced at the return |
| R2 | link lost for period 120 | none (32 run) |
| drift | link lost over 270 to 272 | none |
| long outage | silence over 279 to 281 | none |
| bad CRCs | silence over 285 and 286 | user 0 of 285, inside the outage |

At the start of an outage no user goes without. Users whose deadlines passed
before it was declared get their stale job from the backstop, later than
their own deadline. At the return only the last users of the last outage
period can lose theirs, to their own fresh job, and at 26 subbands only
rule 1 does so.

## The check

Rule 1 used to ask for one stale job per user in both periods without
headers, which is stricter than the specification for the last one. The
testbench now logs every decision that counts in `STALE_DROPPED` with the
waiting job it replaced, and one check serves rule 1, the drift case, the
long outage and the bad-CRC case. Every user of an outage period followed by
another must have exactly one stale job. A user of the last outage period
must have one, or its stale job must have been replaced while waiting by its
fresh job of the return period. `STALE_DROPPED` from the first outage period
to the one after the return must count exactly those replacements. The long
outage is new and has three periods without headers.

With `WS_SCHED_ARGS=+hold_lanes_in_outage` the lanes are held from the start
of the long outage's second period to a quarter into its third, so stale
jobs are replaced inside the outage. The check failed on it at `07d4dde`:

    planted fault: lanes held from period 280 to a quarter into 281
    long outage first miss: user 0 of period 279, 0 stale and 0 fresh jobs
    FAIL at cycle 11144715: long outage: one stale job per user in periods 279 to 280, each followed by another period without headers
    long outage other drop: user 0, stale decision of period 280, waiting job of 279
    FAIL at cycle 11144715: long outage: STALE_DROPPED counts only the 2 stale jobs replaced at the return (33 other drops)
    236 passed, 2 failed

The 4-subband build failed the same two checks (236 passed, 2 failed).

| Target | `ee59e6a` | `07d4dde` | `93338b1` |
|---|---|---|---|
| `make unit-ws_sched-full`, 26 subbands | 226 passed, 1 failed (rule 1) | 238 passed, 0 failed | 242 passed, 2 failed (bad CRCs) |
| `make unit-ws_sched-full NUM_SUBBANDS=24` | 227 passed, 0 failed | 238 passed, 0 failed | 244 passed, 0 failed |
| `make unit-ws_sched`, 4 subbands | 227 passed, 0 failed | 238 passed, 0 failed | 244 passed, 0 failed |
| the same with `+hold_lanes_in_outage`, 26 and 4 subbands | not run | 236 passed, 2 failed | not run |

`dc29d41` gave the same counts as `93338b1`, and `make unit-ws_upload`, which
shares the testbench, passed 319 checks on `93338b1`. A 26-subband run takes
84 s of simulation for 95 ms.

The bad-CRC case stays in and fails at 26 subbands until the scheduler is
changed (*Known issues*, V16). Nothing here was run at the pins, and the
argument above covers silence and link-loss outages with frames inside the
arrival contract only.

## After the fix: stale jobs by period and user

Scheduler of `45275fa`, testbench of `9684d22`, Verilator 5.046. Waiting
stale jobs now go oldest period first and lowest user first within a period,
where they went in decision order before. Fresh jobs keep their order.

A waiting stale job of `(p, u)` is dropped at the decision of `(p + 1, u)`,
so that decision is its deadline. Outage deadlines come in user order, the
backstop decides lowest user first before any outage deadline of its period,
and fresh completions and lost users come in user order within a period, so
the new order is the order of the deadlines. Every stale job takes one job
time and starts only at a turn that the fresh jobs leave, and with the turns
fixed, serving the earliest deadline first serves every job in time whenever
any order does. The decision order differed from it in two places: the users
left to the backstop joined the queue behind higher users of their own
period, and a stale job that replaced a waiting one took over its place. At
the backstop these users are now the oldest jobs waiting, so user `u` of them
starts within `u + 1` job times of the backstop, while its next outage
decision follows `u + 1` slots after it. At 26 subbands that leaves 211
cycles a user, less the few cycles of the backstop's decisions, whenever no
fresh job waits, as in a silence outage. The bad-CRC case now reads:

    - outage on at 285:6037
    - decide (285, 0) stale at 286:3005, dropped 0, waiting job of -1
    - decide (285, 31) stale at 286:3012, dropped 0, waiting job of -1
    - start (285, 0) stale at 286:3497
    - decide (286, 0) stale at 286:4881, dropped 0, waiting job of -1
    - start (285, 30) stale at 286:5161
    - start (285, 31) stale at 286:6825
    - start (286, 0) stale at 286:8489

User 0 of period 285 starts 1,384 cycles before its next decision, and user
0 of period 286 well before its fresh job of period 287 is decided at
287:2086. The jobs of period 286 behind it then run back to back, and the
queue is empty at 286:36,777 as before.

The order changes nothing else. With `+trace_decisions` the decision and job
lines at 26 subbands are the same as before the fix up to period 286, and at
24 and 4 subbands they are the same throughout, cycle for cycle, so no job
start moved by the deeper pick. Rule 1 still loses user 31's stale job of
period 117 at the return: after the headers return at 118:1,342 the lanes
give four stale turns before 119:211 to the five jobs of users 27 to 31, so
every order loses one, and by deadline it is user 31's, as the decision
order did (*Design review*, R2). In R2 at most one stale job waits at a time.
In the drift case and the long outage, as at every stale turn of the runs
but two in period 286, the decision order already gave the job of the oldest
period and lowest user. The long outage's user 0 of period 279, decided at the
backstop at 280:3,005, starts at 280:4,630 right after the job running then,
251 cycles before its next decision, which the bound above now guarantees.

Waiting stale jobs are mostly of two periods, but a job of the period before
last can still wait at the start of a period while its user's completion of
the last period is pending (user 31 of period 117 in rule 1, until 119:211).
Its deadline is then the nearest, so the pick sorts by three ages (two or
more periods, one, none) from the low two period bits. The users left to the
backstop are the one place where the decisions break (period, user) order,
and there the new order serves jobs earlier than their deadlines need
(*Known issues*, W19). The next job is worked out over five register stages
from state that the quiet rule holds steady, and `issue_possible` still takes
the lane state in one stage, so the 32-cycle stale lead is unchanged.

The unit test now checks every issue against the next job in this order,
with the age over the whole period number. On the decision-order scheduler
of `ee59e6a` the check failed at 26 subbands, in rule 1 on the empty turn of
a replaced stale job and in the bad-CRC case on the order:

    MONITOR at cycle 1244311: issue of user 31 with no job waiting
    FAIL at cycle 1302464: rule 1: 1 monitor errors
    MONITOR at cycle 11260526: issue of user 30 does not match the next job, the stale job of user 0
    MONITOR at cycle 11262190: issue of user 0 does not match the next job, the stale job of user 31
    240 passed, 4 failed

| Target | `93338b1` | `45275fa` |
|---|---|---|
| `make unit-ws_sched-full`, 26 subbands | 242 passed, 2 failed (bad CRCs) | 244 passed, 0 failed |
| `make unit-ws_sched-full NUM_SUBBANDS=24` | 244 passed, 0 failed | 244 passed, 0 failed |
| `make unit-ws_sched`, 4 subbands | 244 passed, 0 failed | 244 passed, 0 failed |
| `make unit-ws_upload` | 319 passed, 0 failed | 319 passed, 0 failed |
| `make lint`, `make lint-ws_sched` | pass | pass |
| `make ooc-ws_sched`, seed 1 | 181.82 MHz, 5,753 LUTs, 3,367 flip-flops | 172.77 MHz, 6,232 LUTs, 3,600 flip-flops |
| `make ooc-ws_sched WS_SCHED_SEED=2` | 175.32 MHz | 177.90 MHz |

The out-of-context runs are at 26 subbands against 160 MHz, and the worst
path of each new run is the existing record multiplexer (`pick_user` to
`pick_record` on seed 1, `done_user_q` to `done_record` on seed 2), not the
stale pick. The stale FIFO's distributed RAM and pointers are gone, and the
per-user period bits, the age masks and the pick cost about 480 LUTs and 233
flip-flops. The `93338b1` column's out-of-context and upload figures were run
on this branch before the change, on the same RTL.

At the pins, `make sim-outages` on `45275fa` (20 min 49 s, two cases at a
time) passed the four estimate outages: `full_clock_stop`,
`full_lanes_dead` and their 26-subband cases, 33 passed and 0 failed each,
stale flags as expected and the first fresh precoder 235.4 µs after the
return at 24 subbands and 237.4 µs at 26, the figures of release 2.0.
`full_tx_pll` and `full_tx_pll_26` passed 33 checks and failed one each:

    FAIL no port takes a transfer while its domain is in reset: rx 0, coef 0, ws 0, tx pins 14994, eth rx 0, eth tx 0, reg 0

That check came to the testbench after release 2.0 (`12f11d4`). It counts
the weight-link pins holding their last bit while the tx PLL is out of lock,
the cause of known issue V18, which names `tx_pll_loss` only. Their weight
frames, stale flags and latencies all passed. These two cases were not run
on the decision-order scheduler, and no other top-level case was run on
`45275fa`.
