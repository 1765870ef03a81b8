# Training on spread, matched and clustered lane skews

RTL of release 2.0 (`rtl/` unchanged since `cc07273`), testbench and IDDRX2F
model at `7d2ab6d`. Icarus 13 for the rx unit cases, Verilator 5.046 for the
top-level ones.

    make unit-rx-skews PYTHON=/usr/bin/python3 RX_SKEW_SEED=1
    make tb-cases PYTHON=/usr/bin/python3
    make tb-case-spread_return_26 tb-case-cluster_return_26 PYTHON=/usr/bin/python3

The IDDRX2F model now has a sampling window. A bit whose input changed within
0.394 ns either side of its edge (the data sheet's 0.344 ns and half of the
card's 100 ps of jitter) reads 0 or 1 at random, from a generator per
instance, so a run repeats exactly for a given seed (`+iddr_seed`). With the
window off, `make unit-rx` gives the same log as before, 3580 passed and 0
failed.

Each rx unit case trains from power-on on the usual skews, stops the clock for
50 µs, takes its own skews and the window, and trains again from tap 0 when
the clock returns. It fails when the link is not up and steady for 20 µs
within 1 ms of the return, when any training after the return leaves a lane
outside its eye at the IDDRX2F (the eye is UI less twice the window and the
testbench's 20 ps of edge jitter, so a lane may sit at most 0.419 ns from the
centre), or when one of eight frames after link-up is lost or bad. The `_dense`
cases send frames four idle words apart from the return on, the `_idle` cases
idle words until the link is up.

| Case | Data lanes against the frame lane | Clock against the frame lane | Data lanes in the band, sweep steps 0 to 12 |
|---|---|---|---|
| `spread` | −0.729 to +0.729 ns, UI/8 apart, in lane order | +0.400 ns | 4 at every step |
| `spread_shifted` | the same positions, lanes 0 to 3 on every other one | +0.504 ns (UI/16 later) | 3 or 4 |
| `matched` | −0.600 ns within ±25 ps | +0.400 ns | 0, 0, 0, 6, 8, 8, 8, 6, 0, 0, 0, 0, 8 |
| `cluster_5_3` | five at −0.450 ns, three at +0.383 ns | +0.400 ns | 3 or 5 |
| `cluster_6_2` | six at −0.450 ns, two at +0.383 ns | +0.400 ns | 2 or 6 |
| `cluster_4_4` | lanes 0 to 3 at −0.450 ns, 4 to 7 at +0.383 ns | +0.400 ns | 4 at every step |

## The window

The `window` case holds rx in reset, which keeps the trained taps, and moves
lane 0 so that its transitions come 0.2 ns before its sampling edge and lane 1
so that they come 0.55 ns before it. Each planted run changes only the window
that the case switches on, and must fail its own check:

    36208868 window 0.394 ns: lane 0 (0.2 ns) changed its nibble on 1480 of 2000 words, 4 nibble values; lane 1 (0.55 ns) on 0
    window_off:  FAIL lane 0 within the window reads random bits: 0 of 2000 words changed (3/4 expected), 1 values (4 expected)
    window_wide: FAIL lane 1 outside the window reads its bits cleanly: 1519 of 2000 words changed
    window_edge: FAIL: sim/ecp5/IDDRX2F.v:134: IDDRX2F model: sampling window 1.700 ns reaches the next ECLK edge, 1.667 ns after its own

## Results at seed 1

| Case | Trainings | Unknown steps | Link up first, for good | Worst lane of each training, ns from the eye centre | Frames | Verdict |
|---|---|---|---|---|---|---|
| `spread_dense` | 1 | 3 | 108.7 µs | 0.146 | 8 of 8 | pass |
| `spread_idle` | 2 | 0 | 9.9 µs, 31.2 µs | **0.737**, 0.338 | 8 of 8 | **fail** |
| `spread_shifted_dense` | 1 | 2 | 78.9 µs | 0.275 | 8 of 8 | pass |
| `spread_shifted_idle` | 2 | 0 | 10.0 µs, 31.0 µs | **0.433**, 0.358 | 8 of 8 | **fail** |
| `matched_dense` | 6 | 26 | 485.7 µs | 0.367 | 8 of 8 | pass |
| `matched_idle` | 4 | 14 | 122.3 µs, 243.9 µs | **0.471** (second), 0.192 (fourth) | 8 of 8 | **fail** |
| `cluster_5_3_dense` | 1 | 4 | 94.7 µs | 0.250 | 8 of 8 | pass |
| `cluster_5_3_idle` | 1 | 0 | 12.4 µs | 0.200 | 8 of 8 | pass |
| `cluster_6_2_dense` | 12 | 63 | never | none found | not sent | **fail** |
| `cluster_6_2_idle` | 1 | 0 | 23.4 µs | 0.150 | 8 of 8 | pass |
| `cluster_4_4_dense` | 5 | 26 | 601.4 µs | 0.150 | 8 of 8 | pass |
| `cluster_4_4_idle` | 1 | 0 | 10.7 µs | 0.150 | 8 of 8 | pass |

The evenly spread lanes fail as required, though not the way the design
review expected. From the log of `spread_idle`:

    21280000 spread_idle: data lanes in the transition band at taps 0 to 96 in steps of 8: 4 4 4 4 4 4 4 4 4 4 4 4 4
    81203655 spread_idle, training 1 after the return: lane 3 tap 24, eye taps 36.7 to 70.3, 29.5 taps (0.737 ns) from its centre
    81203655 FAIL spread_idle, training 1 after the return: lane 3 tap 24 outside its eye, 0.737 ns from the centre, 0.419 ns at most
    102462687 spread_idle, training 2 after the return: worst lane 0.338 ns from its eye centre, 0.419 ns allowed
    122480000 spread_idle: 2 trainings, 0 unknown steps, link up first 9.9 us and for good 31.2 us after the clock's return (-1: not up)

and of `cluster_6_2_dense`:

    21280000 cluster_6_2_dense: data lanes in the transition band at taps 0 to 96 in steps of 8: 2 2 2 6 6 6 6 2 2 2 2 6 6
    1091760000 FAIL cluster_6_2_dense: link up within 1 ms of the clock's return and steady for 20 us, 12 trainings and 63 unknown steps by 1020.5 us

## Other seeds

The outcome depends on the random bits, so the cases were also run with
`RX_SKEW_SEED=2` and `3`, and the four spread cases with seeds 4 to 10
(`make rx-skew-<case> RX_SKEW_SEED=<n>`). These ran at `3bfec1f`. Its seed-1
logs of the twelve cases are byte for byte those of `091eec7` and `7d2ab6d`.

| Case | Seeds failed | Worst link-up for good | Most trainings |
|---|---|---|---|
| `spread_dense` | 4 of 10 (4, 5, 6, 10) | 734.7 µs (seed 5) | 6 |
| `spread_idle` | 5 of 10 (1, 3, 4, 6, 8) | 32.0 µs | 2 |
| `spread_shifted_dense` | 2 of 10 (7, 8) | 271.8 µs | 3 |
| `spread_shifted_idle` | 1 of 10 (1) | 31.0 µs | 2 |
| `matched_dense` | 1 of 3 (3) | 822.4 µs (seed 2) | 10 |
| `matched_idle` | 1 of 3 (1) | 243.9 µs | 4 |
| `cluster_5_3_dense` | 1 of 3 (3, never up) | 962.6 µs (seed 2) | 11 |
| `cluster_5_3_idle` | 1 of 3 (3) | 37.8 µs | 2 |
| `cluster_6_2_dense` | 3 of 3 (never up for good) | none | 12 |
| `cluster_6_2_idle` | 0 of 3 | 26.8 µs | 1 |
| `cluster_4_4_dense` | 1 of 3 (3) | 601.4 µs | 5 |
| `cluster_4_4_idle` | 0 of 3 | 10.7 µs | 1 |

Every failure but the `cluster_6_2_dense` and `cluster_5_3_dense` ones is a
training that left a lane 0.43 to 0.80 ns from its eye centre, inside its
transition band. The link then comes up, breaks on the next idle words, and
the alignment time-out drops the delays, so a later training brings it up for
good.

## Top level

`spread_return_26` and `cluster_return_26` are the return of `dense_26` (74.6
µs into period 2002, among back-to-back frames) with the window and the data
lanes UI/8 apart, or six on one skew and two half a UI away, both set while
the clock is stopped. They are part of `make sim-directed`. Seeds 2 to 4 were
run with `tb/top/run_case.py ... iddr_seed=<n>` on the same build.

| Case | Seed | Link up after the return | Worst user's first fresh precoder | Checks |
|---|---|---|---|---|
| `spread_return_26` | 1 | 209.6 µs | user 24, 843.1 µs | 36 passed, 0 failed |
| `spread_return_26` | 2, 3 | 209.6 µs | user 24, 843.1 µs | 36 passed, 0 failed |
| `spread_return_26` | 4 | 251.2 µs | user 27, 889.9 µs | 36 passed, 0 failed |
| `cluster_return_26` | 1 | 324.4 µs | user 31, 952.4 µs | 36 passed, 0 failed |
| `cluster_return_26` | 2 | 251.2 µs | user 31, 952.4 µs | 35 passed, 1 failed: `LINK_LOSS` 6, expected 1 |
| `cluster_return_26` | 3 | 251.2 µs | user 27, 889.9 µs | 36 passed, 0 failed |
| `cluster_return_26` | 4 | 251.2 µs | user 31, 952.4 µs | 35 passed, 1 failed: `LINK_LOSS` 23, expected 1 |

The same return with the spread skews and no window came up after 159.3 µs,
worst user 780.6 µs, and with a 0.79 ns window the link never came back
(variants of the actions file at `9af6558`, not committed). So
`spread_return_26` passes on this RTL, against the expectation, with every
user within 1 ms. `cluster_return_26` keeps every user within 1 ms too, with
48 µs to spare, and fails on two of four seeds only by its extra link losses,
which is how a training that leaves a lane in its band shows at the pins.

## Cause

With four of eight lanes in the band at every step, a word still passes the
idle test when two of the four random lanes happen to repeat a rotation.
Such a lane does so on about one word in eight, so roughly one idle word in
twelve qualifies and the steps seldom reach the 2,048-word time-out. The
sweep therefore completes, but a lane in the band is judged stable or not at
random, and a chance-stable step with the right rotation extends the lane's
eye into the band. That moves the centre by one or more steps, up to
0.80 ns. Where six lanes share a band (`cluster_6_2`, and `matched` at some
steps), a word needs four of six random lanes steady and hardly ever
qualifies, so every such step costs the 13.7 µs time-out. In back-to-back
frames a sweep then finds no eye, training starts over, and the link misses
the 1 ms. These are the reasoned causes; the RTL was not traced step by step.

## Not checked

The window is the same on every lane and every edge, and the card's jitter
beyond the testbench's own ±20 ps (±25 ps at the top level) and the DELAYF
drift are not modelled. The top-level cases check link-up and freshness, not
the taps. The Icarus top-level build cannot set the window. The results are
for the seeds above only.
