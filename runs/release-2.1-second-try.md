# Release 2.1, second try at `03da30a`

`make release PYTHON=/usr/bin/python3` in a clean clone of `03da30a` (the lane
training for every skew merged onto the register-port fix), with nothing else on
the machine, started at 22:42 and was stopped by hand after 92 minutes (5,509 s).
The machine has 15 cores and 47 GB.

## What happened

`make release` starts its nine check groups side by side: `make ci` (which itself
runs seven groups and four planted-fault builds at once), the place and route of
seeds 1 to 4, `sim-full` and `sim-periods`, coverage, the netlist smoke test and
the four-state run. Forty minutes in, `free -g` showed 46 GB used and none
available, with no swap, and stayed so for the next 50 minutes. At the stop:

    14 cc1plus processes of Verilator builds, 1.9 to 2.5 GB each, 20 to 22 min of CPU each after about 60 min
    4 nextpnr-ecp5, 1.3 GB each, about 27 min of CPU, the committed seed still in placement
    1 yosys (netlist smoke test synthesis), 1.4 GB, 20 min of CPU
    load average 22 to 24

Every process ran at about 30 % of a core. No process was killed for memory
(`dmesg` showed no OOM message), but the run would have taken several hours.
Only `model-test` had reported (84 passed). No figure of this run is used.

## Fix

`tools/run_checks.py --max-groups N` runs at most N groups at once and starts the
rest in the order given as others finish. `make release` passes
`RELEASE_GROUPS`, 5 by default, so `make ci` and the four place-and-route runs go
first and the simulation groups follow as they finish (`1078f81`). The build of the
short Verilator model by `sim-short` and by each planted fault is what makes
`make ci` heavy (known issue W23). The third try runs at `1078f81`, whose RTL is
that of `03da30a`.
