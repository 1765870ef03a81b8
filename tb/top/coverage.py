#!/usr/bin/env python3
"""Line coverage of rtl/ from the merged Verilator coverage of the testbench runs."""

import argparse
import collections
import pathlib
import subprocess
import sys

from run_case import Tally


def ranges(numbers):
    """'12-14, 20' for [12, 13, 14, 20]."""
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{first}-{last}" if last > first else f"{first}" for first, last in spans)


def read_info(path):
    """{rtl file: {line: count}} and {rtl file: the source that was compiled} of an lcov file."""
    hits = collections.defaultdict(dict)
    compiled = {}
    source = None
    for line in path.read_text().splitlines():
        if line.startswith("SF:"):
            # sources compiled from a snapshot are named from their rtl/ on
            full = line[3:]
            source = full[full.rfind("/rtl/") + 1:] if "/rtl/" in full else full
            compiled[source] = pathlib.Path(full)
        elif line.startswith("DA:") and source is not None:
            number, count = line[3:].split(",")[:2]
            lines = hits[source]
            lines[int(number)] = max(lines.get(int(number), 0), int(count))
        elif line == "end_of_record":
            source = None
    return hits, compiled


def tracked_rtl():
    root = pathlib.Path(__file__).resolve().parents[2]
    result = subprocess.run(["git", "-C", str(root), "ls-files", "rtl/*.sv"], capture_output=True, text=True,
                            check=True)
    return sorted(result.stdout.split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", type=pathlib.Path, help="lcov file from verilator_coverage --write-info")
    parser.add_argument("--data", type=pathlib.Path, required=True, help="folder of the runs' coverage files")
    parser.add_argument("--cases", nargs="+", required=True, help="every case expected, each leaving <case>.dat")
    parser.add_argument("--require", type=float, default=90.0, help="required line coverage in percent")
    parser.add_argument("--uncovered", type=pathlib.Path,
                        help="file for the text of every uncovered line (default: uncovered.txt beside the info file)")
    args = parser.parse_args()

    verdict = Tally()

    # A case that failed to build or run leaves no file, and its lines must
    # not silently drop out of the figure.
    expected = [args.data / f"{case}.dat" for case in args.cases]
    missing = [path.stem for path in expected if not path.is_file() or path.stat().st_size == 0]
    verdict(not missing, f"coverage data from every case: {len(expected) - len(missing)} of {len(expected)}"
            f"{', missing ' + ' '.join(missing) if missing else ''}")

    if not args.info.is_file():
        verdict(False, f"merged coverage file {args.info} not found")
    hits, compiled = read_info(args.info) if args.info.is_file() else ({}, {})

    units = collections.defaultdict(list)
    for source in sorted(hits):
        if source.startswith("rtl/"):
            units[str(pathlib.PurePosixPath(source).parent)].append(source)

    total, covered = 0, 0
    listing = []
    for unit in sorted(units):
        unit_total = sum(len(hits[source]) for source in units[unit])
        unit_covered = sum(sum(1 for count in hits[source].values() if count > 0) for source in units[unit])
        print(f"{unit + '/':40s} {unit_covered:5d} of {unit_total:5d} lines, "
              f"{100.0 * unit_covered / unit_total:5.1f} %")
        total += unit_total
        covered += unit_covered
        for source in units[unit]:
            lines = hits[source]
            done = sum(1 for count in lines.values() if count > 0)
            unhit = [number for number, count in lines.items() if count == 0]
            print(f"  {pathlib.PurePosixPath(source).name:38s} {done:5d} of {len(lines):5d} lines, "
                  f"{100.0 * done / len(lines):5.1f} %" + (f", not run: {ranges(unhit)}" if unhit else ""))
            if unhit:
                text = compiled[source].read_text().splitlines() if compiled[source].is_file() else []
                listing.append(f"{source}")
                for number in sorted(unhit):
                    listing.append(f"  {number:5d}  {text[number - 1].rstrip() if number <= len(text) else '?'}")

    # Verilator gives no line points to a module of instances and assignments
    # alone, and none to a module that no case builds.
    absent = [source for source in tracked_rtl() if source not in hits and not source.endswith("_pkg.sv")]
    if absent:
        print("without line points: " + ", ".join(absent))

    uncovered = args.uncovered or args.info.with_name("uncovered.txt")
    if hits:
        uncovered.write_text("\n".join(listing) + "\n")
        print(f"uncovered lines with their text: {uncovered}")

    share = 100.0 * covered / total if total else 0.0
    verdict(total > 0 and share >= args.require,
            f"line coverage of rtl/: {covered} of {total} lines, {share:.1f} % (required {args.require:.0f} %)")
    return verdict.close()


if __name__ == "__main__":
    sys.exit(main())
