#!/usr/bin/env python3
"""Run groups of make targets side by side and sum up their results."""

import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run_group(group, log_dir, make_args):
    results = []
    for target in group:
        log = log_dir / f"{target}.log"
        start = time.time()
        with open(log, "w") as handle:
            code = subprocess.run(["make", target] + make_args, stdout=handle,
                                  stderr=subprocess.STDOUT).returncode
        seconds = time.time() - start
        lines = [l for l in log.read_text(errors="replace").splitlines()
                 if l.strip() and not l.startswith("make[")]
        tail = lines[-1:] or ["(no output)"]
        results.append((target, code, seconds, tail[0]))
        print(f"{'PASS' if code == 0 else 'FAIL'} {target} ({seconds:.0f} s): {tail[0][:160]}",
              flush=True)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--group", action="append", required=True,
                        help="comma-separated targets run one after another")
    parser.add_argument("--max-groups", type=int, default=0,
                        help="groups running at once, the rest waiting in order (0: all)")
    parser.add_argument("--known-miss", action="append", default=[],
                        help="a target listed in the known issues as failing")
    parser.add_argument("make_args", nargs="*")
    args = parser.parse_args()

    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    groups = [g.split(",") for g in args.group]
    workers = min(args.max_groups, len(groups)) if args.max_groups > 0 else len(groups)
    with ThreadPoolExecutor(max_workers=workers) as pool:
        results = [r for rs in pool.map(lambda g: run_group(g, log_dir, args.make_args), groups)
                   for r in rs]

    failed = [t for t, code, _, _ in results if code != 0 and t not in args.known_miss]
    for target in args.known_miss:
        code = next((c for t, c, _, _ in results if t == target), None)
        if code is None:
            # A listed miss that never ran is a failure and appears among the results.
            print(f"known miss {target}: not run")
            results.append((target, None, 0.0, "not run"))
            failed.append(target)
        elif code == 0:
            print(f"known miss {target}: now passes, take it off the known-issues list")
            failed.append(target)
        else:
            print(f"known miss {target}: fails as listed in the known issues")
    for target in failed:
        print(f"--- last lines of {target}")
        log = log_dir / f"{target}.log"
        lines = log.read_text(errors="replace").splitlines() if log.exists() else ["(no log)"]
        print("\n".join(lines[-25:]))
    misses = [t for t in args.known_miss if t not in failed]
    passed = len(results) - len(failed) - len(misses)
    suffix = f", {len(misses)} known misses" if misses else ""
    print(f"{passed} passed, {len(failed)} failed{suffix}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
