# CI from a clean clone

Commit `9b21b45`, cloned afresh into an empty folder and run as CI runs it,
with an empty HOME and a minimal PATH:

    env -i PATH=/usr/local/bin:/usr/bin:/bin HOME= CI=true bash .ci/run

It passed in 13 minutes, the five groups of `make ci` side by side:

    PASS tables-check (0 s)
    PASS unit-eth (4 s)
    PASS model-test (6 s)
    PASS doc-check (5 s)
    PASS check-constraints (0 s)
    PASS mutants-check (0 s)
    PASS unit-reg (23 s)
    PASS unit-tx (25 s)
    PASS lint (60 s)
    PASS unit-ws_sched (55 s)
    PASS unit-coef (47 s)
    PASS unit-ws_dp (119 s)
    PASS synth (325 s)
    PASS pack-only (21 s)
    PASS unit-rx (173 s)
    PASS sim-short (578 s)
    PASS mutants (580 s)
    17 passed, 0 failed

The short case and the planted faults set the length: each builds the design
in Verilator (about eight minutes) before a one-minute simulation. The
four-state Icarus case was taken out of CI after it ran for more than nine
minutes without finishing; it belongs to the release runs.

## Release 1.0

Commit `a6cc406`, after the release, the same way. It passed in 7 minutes
(420 s, `.ci/run` including its package installation), with the machine
otherwise nearly idle:

    PASS unit-ws_sched (42 s): 221 passed, 0 failed
    PASS unit-ws_upload (49 s): 319 passed, 0 failed
    PASS unit-rx (222 s)
    PASS synth (225 s)
    PASS crossing-check (3 s): 240 listed, 0 unlisted, 0 listed but absent
    PASS unit-26 (167 s)
    PASS sim-short (413 s): 36 passed, 0 failed
    PASS mutants (417 s): mutants: 4 passed, 0 failed
    24 passed, 0 failed

The same targets took 988 s inside the release run at `78a2c39`, beside four
place-and-route runs and the long simulations.

## Release 2.0

Commit `f0d4374`, on main after release 2.0 (`cc07273`), the same way. It
passed in 8 minutes (486 s, `.ci/run` including its package installation):

    PASS synth (186 s)
    PASS synth-24 (190 s): 242 listed, 0 unlisted, 0 listed but absent
    PASS unit-rx (195 s)
    PASS crossing-check (4 s): 245 listed, 0 unlisted, 0 listed but absent
    PASS pin-probe (22 s): 27 clock nets, 26 on the clock network, 1 listed pad entries, 0 failed
    PASS unit-26 (119 s)
    PASS sim-short (455 s): 36 passed, 0 failed
    PASS mutants (458 s): mutants: 4 passed, 0 failed
    PASS ci-reset-boundaries (29 s): == reset_boundaries (4-2400): 45 passed, 0 failed
    29 passed, 0 failed

The 26-subband product and the 24-subband build are both synthesized, and the
pinout probe and the reset-boundary case are new since release 1.0. CI at the
release commit, 28 targets without the reset-boundary case, took 582 s inside
the release run, beside four place-and-route runs and the long simulations.

## After the build-time fix

Commit `94ec7dc`, on the integration branch after the short model's fix
(`c5e5c0e`), the compiler cache (`15f37eb`), the netlist smoke test on `make
synth`'s memory mapping (`5d48773`) and the DP16KD model test, the same way.
It ran beside four place-and-route runs, two top-level case builds and other
work (load 15 to 24 on the 15 cores), and passed in 1,276 s, 33 passed, 0
failed. The longest path is the netlist testbench's synthesis and elaboration:

    PASS synth (583 s, peak 1.0 GB)
    PASS synth-24 (618 s, peak 1.0 GB): 244 listed, 0 unlisted, 0 listed but absent
    PASS unit-rx (736 s, peak 0.1 GB)
    PASS sim-short (390 s, peak 0.8 GB): 41 passed, 0 failed
    PASS mutants (439 s, peak 1.7 GB): mutants: 13 passed, 0 failed
    PASS unit-ecp5 (62 s, peak 0.4 GB)
    PASS sim-netlist-lint (1091 s, peak 2.9 GB)
    wall time: 1269 s, 12:54:07 to 13:15:16

`sim-short` took 1,585 s and the planted faults 1,589 s at `03da30a`; the
13 faults now include the nine of the DP16KD model.

Commit `6626226`, the same way, with one place-and-route run of another branch
and a few top-level case builds beside it (load 4 to 14, sampled every 15 s).
It passed in 1,085 s (18 minutes), 33 passed, 0 failed:

| Target | s | Target | s |
|---|---|---|---|
| sim-netlist-lint (after lint, lint-26, tb-icarus) | 952 | unit-rx | 571 |
| synth-24 | 452 | mutants (13 faults) | 433 |
| synth | 430 | unit-ws_expire | 282 |
| unit-26 | 281 | sim-short | 252 |
| unit-ws_dp | 92 | unit-ws_sched | 85 |
| unit-ws_upload | 80 | ci-reset-boundaries | 78 |
| lint | 76 | unit-ecp5 | 51 |

Every other target took under 45 s. The group of the netlist testbench sets
the length: its synthesis at 4 subbands and Verilator's elaboration of the
38 MB netlist follow the lint targets of the same group.

Commit `80b0622`, with the report's stage and the cut-frame checks, the same
way on the machine otherwise idle: 33 passed, 0 failed in 1,081 s (18
minutes). `sim-netlist-lint` 962 s, `unit-rx` 592, `mutants` 480, `synth-24`
480, `synth` 450, `unit-26` 317, `unit-ws_expire` 305, `sim-short` 258 s (42
passed). `crossing-check` lists 246 crossings at 26 subbands and 242 at 24,
none unlisted.

Commit `bc28e6d`, after the RTL repairs, the same way, with the last
top-level cases of the layout's checks (`sim-arrival` and `coverage`, four to
five processes) beside it: 33 passed, 0 failed in 525 s (9 minutes).
`sim-netlist-lint` 442 s, `unit-rx` 288, `mutants` 254 (13 faults caught),
`synth-24` 235, `synth` 222, `unit-ws_expire` 158, `sim-short` 148 s (42
passed), `unit-26` 119 s. `unit-ws_sched` 311 and `unit-resets` 101 passed
with the new cases. `crossing-check` lists 246 crossings at 26 subbands and
243 at 24, none unlisted. The run's compiler cache started empty, as in every
clean clone.
