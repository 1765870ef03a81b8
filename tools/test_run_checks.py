"""The check runner's memory budgets and samples, on fake make targets (pytest)."""

import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))

import release_summary  # noqa: E402
import run_checks  # noqa: E402

RUNNER = ROOT / "tools" / "run_checks.py"

# Each fake target writes its start and end to the events file. The nested
# target runs the runner again below the first, as make ci does in a release.
MAKEFILE = """\
SLEEP ?= 0.4
TARGETS := a b c big small1 small2 outer6 in6 in6b
.PHONY: $(TARGETS) fail nested hog
$(TARGETS):
\t@echo "start $@ $$(date +%s.%N)" >> events; sleep $(SLEEP); echo "end $@ $$(date +%s.%N)" >> events
fail:
\t@echo "start $@ $$(date +%s.%N)" >> events; sleep $(SLEEP); echo "end $@ $$(date +%s.%N)" >> events; \\
\t  echo "fail: planted failure"; exit 1
nested:
\t@{python} {runner} --log-dir nested-logs --group in6 --group in6b --poll-seconds 0.05 --sample-seconds 0.05
hog:
\t@{python} -c "import time; block = bytearray(300 << 20); block[::4096] = b'x' * len(block[::4096]); time.sleep(1.5)"
"""


@pytest.fixture
def work(tmp_path):
    if subprocess.run(["make", "--version"], capture_output=True).returncode != 0:
        pytest.fail("make is not installed")
    (tmp_path / "Makefile").write_text(MAKEFILE.replace("{python}", sys.executable)
                                       .replace("{runner}", str(RUNNER)))
    return tmp_path


def alone():
    """The environment without the pool of a release run that this test may run in."""
    return {k: v for k, v in os.environ.items() if k != run_checks.POOL_VARIABLE}


def write_budgets(work, budgets):
    lines = ["# target\tGB\tbasis"] + [f"{t}\t{gb}\tplanted for the test" for t, gb in budgets.items()]
    (work / "budgets.tsv").write_text("\n".join(lines) + "\n")


def run(work, groups, limit=None, budgets=None, extra=(), timeout=60):
    command = [sys.executable, str(RUNNER), "--log-dir", "logs", "--poll-seconds", "0.05",
               "--sample-seconds", "0.05"]
    if limit is not None:
        write_budgets(work, budgets or {})
        command += ["--memory-limit", str(limit), "--budgets", "budgets.tsv"]
    for group in groups:
        command += ["--group", group]
    result = subprocess.run(command + list(extra), cwd=work, capture_output=True, text=True,
                            timeout=timeout, env=alone())
    return result.returncode, result.stdout


def intervals(work):
    times = {}
    for line in (work / "events").read_text().splitlines():
        kind, target, stamp = line.split()
        times.setdefault(target, {})[kind] = float(stamp)
    return {target: (t["start"], t["end"]) for target, t in times.items()}


def overlap(first, second):
    return first[0] < second[1] and second[0] < first[1]


def test_exceeded_budget_waits(work):
    code, out = run(work, ["a", "b"], limit=10, budgets={"a": 6, "b": 6}, extra=["SLEEP=1.5"])
    assert code == 0, out
    assert out.splitlines()[-1] == "2 passed, 0 failed"
    spans = intervals(work)
    assert not overlap(spans["a"], spans["b"]), spans
    assert re.search(r"waited \d+ s", out), out


def test_budgets_that_fit_run_together(work):
    code, out = run(work, ["a", "b"], limit=10, budgets={"a": 4, "b": 4})
    assert code == 0, out
    spans = intervals(work)
    assert overlap(spans["a"], spans["b"]), spans


def test_target_above_the_limit_runs_alone(work):
    code, out = run(work, ["small1", "big", "small2"], limit=4,
                    budgets={"big": 10, "small1": 1, "small2": 1}, timeout=30)
    assert code == 0, out
    assert out.splitlines()[-1] == "3 passed, 0 failed"
    spans = intervals(work)
    assert not overlap(spans["big"], spans["small1"]), spans
    assert not overlap(spans["big"], spans["small2"]), spans


def test_failing_target_counts_and_frees_its_budget(work):
    code, out = run(work, ["fail,a", "b"], limit=10, budgets={"fail": 6, "a": 6, "b": 6})
    assert code == 1, out
    assert out.splitlines()[-1] == "2 passed, 1 failed", out
    assert re.search(r"^FAIL fail \(", out, re.M), out
    spans = intervals(work)
    assert set(spans) == {"fail", "a", "b"}
    assert not overlap(spans["fail"], spans["b"]) and not overlap(spans["a"], spans["b"]), spans


def test_nested_run_shares_the_budgets(work):
    code, out = run(work, ["outer6", "nested"], limit=10,
                    budgets={"outer6": 6, "in6": 6, "in6b": 6, "nested": 0})
    assert code == 0, out
    spans = intervals(work)
    assert {"in6", "in6b", "outer6"} <= set(spans)
    for inner in ("in6", "in6b"):
        assert not overlap(spans["outer6"], spans[inner]), spans
    assert not overlap(spans["in6"], spans["in6b"]), spans


def test_container_with_a_budget_does_not_deadlock(work):
    code, out = run(work, ["nested"], limit=10, budgets={"nested": 8, "in6": 6, "in6b": 6}, timeout=30)
    assert code == 0, out


def test_unparsed_budget_line_fails(work):
    write_budgets(work, {"a": 1})
    with open(work / "budgets.tsv", "a") as handle:
        handle.write("b\tsix\tnot a number\n")
    command = [sys.executable, str(RUNNER), "--log-dir", "logs", "--memory-limit", "10",
               "--budgets", "budgets.tsv", "--group", "a"]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=30, env=alone())
    assert result.returncode == 1
    assert "unparsed budget line" in result.stdout
    assert not (work / "events").exists()


def test_target_peak_is_measured(work):
    code, out = run(work, ["hog"], limit=10, budgets={"hog": 0.1})
    assert code == 0, out
    peak = float(re.search(r"^PASS hog \(\d+ s, peak ([\d.]+) GB", out, re.M).group(1))
    assert 0.25 <= peak < 2, out
    assert re.search(r"^over budget hog: peak [\d.]+ GB against 0.1 GB", out, re.M), out


def test_meminfo_is_parsed():
    text = ("MemTotal:       49490100 kB\nMemFree:        10000000 kB\n"
            "MemAvailable:   40788752 kB\nSwapTotal:      16777212 kB\nSwapFree:       16000000 kB\n")
    assert run_checks.meminfo(text) == ((49490100 - 40788752) // 1024, (16777212 - 16000000) // 1024)
    with pytest.raises(ValueError):
        run_checks.meminfo("MemTotal:       49490100 kB\n")


def test_memory_log_is_parsed(work):
    code, out = run(work, ["a", "b"], extra=["--memory-log", "memory.log"])
    assert code == 0, out
    samples = run_checks.read_memory_log(work / "memory.log")
    assert len(samples) >= 5
    fields = [line.split() for line in (work / "memory.log").read_text().splitlines()]
    top = max(fields, key=lambda sample: int(sample[2]))
    clock, seconds, used = top[0], float(top[1]), int(top[2])
    swap = max(int(sample[3]) for sample in fields)
    assert run_checks.memory_peak(samples) == ((clock, seconds, used, int(top[3])), swap)
    line = next(l for l in out.splitlines() if l.startswith("memory in use: "))
    assert line.startswith(f"memory in use: peak {used} MB at {clock}, {seconds:.0f} s in, "
                           f"swap in use at most {swap} MB"), line
    assert re.search(r"^wall time: \d+ s, \d\d:\d\d:\d\d to \d\d:\d\d:\d\d$", out, re.M), out

    (work / "known.log").write_text("10:00:00 0 1000 0\n10:00:10 10 3000 5\n10:00:20 20 2000 7\n")
    assert run_checks.memory_peak(run_checks.read_memory_log(work / "known.log")) == \
        (("10:00:10", 10.0, 3000, 5), 7)

    with open(work / "memory.log", "a") as handle:
        handle.write("12:00:00 3 garbled\n")
    with pytest.raises(ValueError, match="unparsed memory sample"):
        run_checks.read_memory_log(work / "memory.log")
    (work / "empty.log").write_text("")
    with pytest.raises(ValueError, match="no memory samples"):
        run_checks.read_memory_log(work / "empty.log")


def test_release_summary_takes_the_memory_log(work, tmp_path):
    code, out = run(work, ["a"], extra=["--memory-log", "memory.log"])
    assert code == 0, out
    (work / "checks.txt").write_text(out)
    summary = tmp_path / "summary.txt"
    arguments = ["release_summary.py", "--commit", "0000000", "--subbands", "26",
                 "--checks", str(work / "checks.txt"), "--logs", str(work / "logs"),
                 "--memory-log", str(work / "memory.log"), "--out", str(summary)]
    sys.argv = arguments
    release_summary.main()
    text = summary.read_text()
    (_, _, used, _), _ = run_checks.memory_peak(run_checks.read_memory_log(work / "memory.log"))
    assert re.search(rf"^  peak memory in use: {used} MB at ", text, re.M), text
    assert re.search(r"^  wall time: \d+ s", text, re.M), text
    assert "MISSING memory" not in text

    (work / "memory.log").write_text("")
    sys.argv = arguments
    release_summary.main()
    assert "MISSING memory samples" in summary.read_text()


def test_outside_summary_takes_its_own_figures(work, tmp_path):
    code, out = run(work, ["a"], extra=["--memory-log", "memory.log"])
    assert code == 0, out
    (work / "checks.txt").write_text(out)
    logs = work / "logs"
    files = {
        "release-24-sims.log": "33 passed, 0 failed\n",
        "sim-resync.log": "resync worst user 30: 623.7 us\n",
        "sim-dense.log": "return worst user 20: 780.56 us, 1.561 periods\n",
        "sim-drift.log": "return worst user 8: 108.70 us, 1.359 periods\n",
        "sim-arrival.log": "7 passed, 0 failed\n",
        "unit-ws_sched-full.log": "311 passed, 0 failed\n",
    }
    for name, text in files.items():
        (logs / name).write_text(text)
    summary = tmp_path / "outside.txt"
    arguments = ["release_summary.py", "--figures", "outside", "--commit", "0000000", "--subbands", "24",
                 "--checks", str(work / "checks.txt"), "--logs", str(logs),
                 "--memory-log", str(work / "memory.log"), "--out", str(summary)]
    sys.argv = arguments
    assert release_summary.main() == 0, summary.read_text()
    assert "densest traffic: return worst user 20" in summary.read_text()

    (logs / "sim-dense.log").write_text("")
    sys.argv = arguments
    assert release_summary.main() == 1
    assert "MISSING densest traffic" in summary.read_text()

    sys.argv = [argument for argument in arguments if argument not in ("--figures", "outside")]
    assert release_summary.main() == 1
    assert "MISSING coverage" in summary.read_text()


def test_budget_pattern_matches(work):
    code, out = run(work, ["small1", "small2"], limit=4, budgets={"small*": 3})
    assert code == 0, out
    spans = intervals(work)
    assert not overlap(spans["small1"], spans["small2"]), spans
    assert "budget 3 GB" in out
