# Lane training for every skew within ±1.0 ns

Icarus 13 for the rx unit cases, Yosys and nextpnr-0.11.1 for `make ooc-rx`,
Verilator 5.046 for the top-level cases. RTL at `60389a2` unless a line says
otherwise.

    make unit-rx PYTHON=/usr/bin/python3
    make unit-rx-skews PYTHON=/usr/bin/python3 RX_SKEW_SEED=1   (and 2, 3)
    make ooc-rx PYTHON=/usr/bin/python3
    make rx-idle-model PYTHON=/usr/bin/python3
    tb/unit/rx/recovery_scan.py --unknown 8
    make tb-case-spread_return_26 tb-case-cluster_return_26 PYTHON=/usr/bin/python3

## Cause

The release 2.0 training counted a word as idle when six of the eight data
lanes repeated a rotation of `1100`, and a lane as stable when it did so on
any idle word of the step. With the IDDRX2F model's window on, a lane inside
its 0.788 ns transition band reads two bits of every idle nibble at random,
so it repeats a rotation on about one word in eight. Where three or four
lanes sat in their bands at every tap, the idle words came from chance
repeats of the random lanes, and those same lanes then passed as stable.
An unknown step neither closed nor extended a run, so a chance step beyond
it stretched the eye into the band. The run at `664345a` (seed 1) showed it:

    spread_dense, training 1 after the return: lane 3 tap 36 outside its eye, 0.438 ns from the centre, 0.419 ns at most
    spread_dense: 3 trainings, 6 unknown steps, link up first 78.9 us and for good 282.3 us after the clock's return
    cluster_6_2_idle, training 1 after the return: lane 3 tap 18 outside its eye, 0.433 ns from the centre, 0.419 ns at most

## Fix

A lane is steady when its last three raw nibbles are one rotation, on this
word or the one before. Every lane, inside its band or not, keeps one pair
of alternate bits of the idle nibble, so the new test asks all eight data
lanes to be half steady (that pair complementary and held over three
nibbles) and two of them steady. Two lanes inside their eyes then bring an
idle word in every gap, whatever the other six read, and random words pass
with 1.4e-10 against 4.0e-10. A gap whose words never pass makes the step
unknown at the end of the gap, so it costs no time, and an unknown step
closes a run. A lane left without an eye takes a hidden eye of unknown and
stable steps between unstable ones. The frame lane is judged on every word
of a step, because the data lanes' unknown steps cut its eye short in the
matched-lanes case of `make unit-rx` (0.433 ns off centre, budget
-0.069 ns, in a run before `6e826b2`). A
cut-off eye is set 24 taps in, not 30, because with the window an eye can be
as narrow as 35 taps, and in a run with 30 taps a chance step at tap 0 put
lane 7 of spread_idle 0.454 ns off centre.

    random words: lane steady 1.89e-03, lane half steady 0.106, gap word 1.64e-08, idle word 1.35e-10 (six of eight steady on one word 3.97e-10)
    gap of 4 idle words: a lane inside its band steady on an observed idle word in 737 of 12377 steps (0.060)
    0 exceptions

The same model without the one-word hold reports 150 exceptions and fails,
as `make rx-idle-model` requires.

## Skew cases

Seed 1, before (`664345a`) and after (`60389a2`). The planted window runs
failed as they must at every seed. A new case, cluster_7_1, puts seven lanes
on one skew and lane 2 half a UI away, so the lone lane's eye lies where the
other seven sit in their bands. Its before column is the new testbench on
the RTL of `664345a`.

| Case | Before: trainings, unknown steps, link up for good | After: trainings, unknown steps, link up | After: worst lane, ns from centre |
|---|---|---|---|
| spread_dense | 3, 6, 282.3 µs, **fail** | 1, 0, 28.1 µs | 0.296 |
| spread_idle | 1, 0, 10.5 µs | 1, 0, 9.4 µs | 0.304 |
| spread_shifted_dense | 1, 3, 110.5 µs | 1, 0, 28.1 µs | 0.200 |
| spread_shifted_idle | 1, 0, 10.2 µs | 1, 0, 9.4 µs | 0.208 |
| matched_dense | 2, 9, 163.1 µs | 1, 4, 28.1 µs | 0.192 |
| matched_idle | 1, 3, 57.0 µs | 1, 4, 9.4 µs | 0.192 |
| cluster_5_3_dense | pass, figures not kept | 1, 0, 28.1 µs | 0.067 |
| cluster_5_3_idle | 1, 0, 11.2 µs | 1, 0, 9.4 µs | 0.067 |
| cluster_6_2_dense | pass, figures not kept | 1, 0, 28.1 µs | 0.067 |
| cluster_6_2_idle | 2, 0, 61.0 µs, **fail** | 1, 0, 9.4 µs | 0.067 |
| cluster_4_4_dense | 1, 2, 94.7 µs | 1, 0, 28.1 µs | 0.067 |
| cluster_4_4_idle | 1, 0, 10.3 µs | 1, 0, 9.4 µs | 0.067 |
| cluster_7_1_dense | 11, 64, never up, **fail** | 1, 3, 28.1 µs | 0.067 |
| cluster_7_1_idle | 1, 1, 65.9 µs | 1, 4, 9.4 µs | 0.067 |

Seeds 2 and 3 at `60389a2`: every case passes with one training each, the
worst lane at most 0.296 ns from its centre, and 3 to 6 unknown steps in
cluster_7_1 and 4 in matched. With back-to-back frames every case has the
link up 28.1 µs after the return, because each step takes exactly one gap.

`make unit-rx`: 3580 passed, 0 failed at `6e826b2` and again at `60389a2`,
the same count as before the change.

## Timing

`make ooc-rx`, seed 1, est_rx_core: rx 203.29 MHz at `60389a2` (173.28 MHz at
`6e826b2`, whose worst path ran from the sweep's count into the write enable of
the lane results, and 201.21 MHz at `fdd9bb3`). Seed 2 at `60389a2`, in a
build folder of its own, gave 202.92 MHz. The worst path of seed 1 runs from
a closed run's registered edges through the 16-tap width check of the eye
search, with 2.9 ns of its 4.9 ns in routing. est_buf, which the change
does not touch, gave rx 191.28 MHz against the 200 MHz target.

## Recovery bound

`recovery_scan.py --unknown 8` at `fdd9bb3` (32 minutes): 863.8 µs at 24
subbands and 841.4 µs at 26 for every count of unknown steps from 0 to 8,
against 892.5 µs and 865.0 µs with five unknown steps of 2,048 words before.

## Top level

`spread_return_26` and `cluster_return_26` at seed 1, on the RTL of
`6e826b2` (snapshot `c705601`) and again of `60389a2` (snapshot `c432124`,
in the build folder's `tb-final`) with the same figures, against the release 2.0 training in the run
record *Training on spread, matched and clustered lane skews*:

| Case | Link up after the return, before and after | Worst user's first fresh precoder, before and after | Checks after |
|---|---|---|---|
| `spread_return_26` | 209.6 µs, 159.3 µs | user 24, 843.1 µs; user 20, 780.6 µs | 36 passed, 0 failed |
| `cluster_return_26` | 324.4 µs, 159.3 µs | user 31, 952.4 µs; user 20, 780.6 µs | 36 passed, 0 failed |

Both now match the same return without the window (159.3 µs, user 20 at
780.6 µs), because every sweep step takes one gap whatever the lanes read.

## Not checked

Seeds beyond 3, and the window on the frame lane or different on each lane,
were not run. The chance steps in a lane's band (known issue W21) and a
lane cut short by unknown steps (W3) stay within the testbench's eye check
but not within the placement term of the budget at the highest delay.
