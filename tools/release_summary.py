#!/usr/bin/env python3
"""Summary of a release run: every target's verdict and the figures each result file gives."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import run_checks  # noqa: E402


def last_match(path, pattern):
    """The last line of a file that matches, or None."""
    if not path.is_file():
        return None
    found = None
    for line in path.read_text(errors="replace").splitlines():
        if re.search(pattern, line):
            found = line.strip()
    return found


def section(path, start, stop=None):
    """The lines of a text summary from a heading up to the next empty line after it."""
    if not path.is_file():
        return []
    lines = path.read_text().splitlines()
    if start not in lines:
        return []
    index = lines.index(start) + 2
    out = []
    while index < len(lines) and lines[index].strip() and lines[index] != stop:
        out.append(lines[index])
        index += 1
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--subbands", required=True, type=int)
    parser.add_argument("--checks", required=True, type=pathlib.Path, help="output of run_checks.py")
    parser.add_argument("--logs", required=True, type=pathlib.Path, help="log folder of run_checks.py")
    parser.add_argument("--seed", action="append", default=[], metavar="SEED:FOLDER",
                        help="a place-and-route run and its folder")
    parser.add_argument("--memory-log", type=pathlib.Path, help="memory samples of run_checks.py")
    parser.add_argument("--title", default="Release", help="first word of the summary's title line")
    parser.add_argument("--figures", choices=("release", "outside"), default="release",
                        help="the result files of make release or of make release-outside")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    missing = []
    lines = [f"{args.title} of {args.commit}, {args.subbands} subbands", "", "Targets", ""]
    checks = args.checks.read_text().splitlines() if args.checks.is_file() else []
    verdicts = [line for line in checks if re.match(r"^(PASS|FAIL) ", line) or line.startswith("known miss")]
    total = next((line for line in reversed(checks) if re.match(r"^\d+ passed, \d+ failed", line)), None)
    if total is None:
        missing.append(f"{args.checks} has no closing summary")
    lines += [f"  {line}" for line in verdicts] + [f"  {total or 'no summary'}"]

    lines += ["", "Run", ""]
    wall = next((line for line in checks if line.startswith("wall time: ")), None)
    if wall is None:
        missing.append(f"{args.checks} has no wall time")
    lines.append(f"  {wall or 'wall time: missing'}")
    try:
        if args.memory_log is None:
            raise ValueError("no memory log given")
        samples = run_checks.read_memory_log(args.memory_log)
        (clock, seconds, used, _), swap = run_checks.memory_peak(samples)
        lines += [f"  peak memory in use: {used} MB at {clock}, {seconds:.0f} s in, "
                  f"of {len(samples)} samples in {args.memory_log}",
                  f"  peak swap in use: {swap} MB"]
    except (OSError, ValueError) as error:
        missing.append(f"memory samples: {error}")
        lines.append("  peak memory in use: missing")
    lines += [f"  {line}" for line in checks if line.startswith("over budget ")]

    for item in args.seed:
        seed, folder = item.split(":", 1)
        flow = pathlib.Path(folder)
        summary = flow / "pnr_summary.txt"
        lines += ["", f"Seed {seed} ({summary})", ""]
        clocks = section(summary, "Clocks")
        verdict = last_match(summary, r"clocks below target")
        delays = last_match(flow / "crossing_delays.txt", r"routed crossings, .* over their bound")
        if not clocks or verdict is None:
            missing.append(f"seed {seed}: no place-and-route summary")
        if delays is None:
            missing.append(f"seed {seed}: no crossing delays")
        lines += clocks + [f"  {verdict or 'no summary'}", f"  crossing delays: {delays or 'missing'}"]

    logs = args.logs
    verdict_line = r"^\d+ passed, \d+ failed"
    if args.figures == "release":
        figures = [
            ("coverage", logs / "coverage.log", r"line coverage of rtl/"),
            (f"one period, 32 users by {args.subbands} subbands", logs / "sim-full.log", verdict_line),
            ("three periods", logs / "sim-periods.log", verdict_line),
            ("netlist smoke test", logs / "sim-netlist.log", verdict_line),
            ("four-state run, unknown outputs", logs / "sim-short-4state.log", r"control outputs known after reset"),
            ("four-state run", logs / "sim-short-4state.log", verdict_line),
        ]
    else:
        figures = [
            (f"one period and three periods at {args.subbands} subbands", logs / "release-24-sims.log", verdict_line),
            ("resynchronization", logs / "sim-resync.log", r"^resync worst user"),
            ("densest traffic", logs / "sim-dense.log", r"^return worst user"),
            ("counter drift", logs / "sim-drift.log", r"^return worst user"),
            ("arrival contract", logs / "sim-arrival.log", verdict_line),
            ("scheduler at full size", logs / "unit-ws_sched-full.log", verdict_line),
        ]
    lines += ["", "Figures", ""]
    for label, path, pattern in figures:
        found = last_match(path, pattern)
        if found is None:
            missing.append(f"{label}: nothing in {path}")
        lines.append(f"  {label}: {found or 'missing'}")

    lines += [""] + [f"MISSING {item}" for item in missing]
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
