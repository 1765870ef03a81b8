#!/usr/bin/env python3
"""Checks the period counter's loads and the period probe's counts in a period-start run's log."""

import argparse
import pathlib
import re
import sys

from return_figures import LOAD
from run_case import Tally

COMPLETION = re.compile(r"^completion of period (\d+) user (\d+) at ([\d.]+) us, phase (\d+) of period (\d+)$")
COUNTS = re.compile(r"^period probe: periods (\d+) to (\d+), (\d+) stale decisions, (\d+) dropped, at phase (\d+) "
                    r"of period (\d+) STALE_JOBS (\d+), STALE_DROPPED (\d+), RX_DROPPED (\d+), LINK_LOSS (\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=pathlib.Path)
    parser.add_argument("--loads", type=int, required=True, help="loads after the first, one per period start")
    parser.add_argument("--step-cycles", type=int, required=True, help="largest correction of one load")
    parser.add_argument("--in-step-cycles", type=int, default=20, help="largest error after a load")
    parser.add_argument("--backstop-cycles", type=int, default=3000)
    parser.add_argument("--wrapped", type=int, default=0,
                        help="completions taken after their period ended, at least")
    args = parser.parse_args()
    verdict = Tally()

    lines = args.log.read_text(errors="replace").splitlines() if args.log.is_file() else []
    verdict(bool(lines), f"log {args.log} read, {len(lines)} lines")

    # Every load after the resync at the stream start is user 0's. The error it corrects is
    # what one period start and one period of drift added since the load before, and the
    # corrections add up to the walk of a counter that nothing corrected.
    loads = [match.groups() for match in map(LOAD.match, lines) if match][1:]
    corrections = [int(load[5]) - int(load[6]) for load in loads]
    worst = max(range(len(loads)), key=lambda index: abs(corrections[index]), default=None)
    verdict(len(loads) >= args.loads and all(load[7] == "0" for load in loads),
            f"{len(loads)} loads after the first, at least {args.loads}, all after user 0's frame: "
            f"users {sorted({int(load[7]) for load in loads})}")
    verdict(worst is not None and abs(corrections[worst]) <= args.step_cycles,
            f"every load corrects the counter by at most {args.step_cycles} cycles: worst "
            + (f"{corrections[worst]} in period {loads[worst][1]}, from {loads[worst][5]} cycles early"
               if worst is not None else "none")
            + f", all adding up to {sum(corrections)} cycles")
    after = max((abs(int(load[6])) for load in loads), default=None)
    verdict(after is not None and after <= args.in_step_cycles,
            f"the counter within {args.in_step_cycles} cycles of the pins after every load: worst {after}")

    completions = [match.groups() for match in map(COMPLETION.match, lines) if match]
    latest = max(completions, key=lambda completion: int(completion[3]), default=None)
    figure = (f"latest at phase {latest[3]}, period {latest[0]} user {latest[1]}" if latest else "none")
    if args.wrapped:
        verdict(len(completions) >= args.wrapped and int(latest[3]) < args.backstop_cycles,
                f"{len(completions)} completions after their period, at least {args.wrapped}, all before "
                f"the backstop at phase {args.backstop_cycles}: {figure}")
    else:
        print(f"completions after their period: {len(completions)}, {figure}")

    counts = [match.groups() for match in map(COUNTS.match, lines) if match]
    verdict(len(counts) == 1 and counts[0][2:4] == ("0", "0"),
            "no stale decision and no dropped stale job in the case's periods: "
            + (f"{counts[0][2]} and {counts[0][3]} in periods {counts[0][0]} to {counts[0][1]}"
               if len(counts) == 1 else f"{len(counts)} probe lines"))
    verdict(len(counts) == 1 and counts[0][6:] == ("0", "0", "0", "0"),
            "STALE_JOBS, STALE_DROPPED, RX_DROPPED and LINK_LOSS 0 before the next period's first deadline: "
            + (", ".join(counts[0][6:]) + f" at phase {counts[0][4]} of period {counts[0][5]}"
               if len(counts) == 1 else f"{len(counts)} probe lines"))
    return verdict.close()


if __name__ == "__main__":
    sys.exit(main())
