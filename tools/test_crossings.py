"""The crossing check on a small two-clock design with planted crossings (pytest)."""

import json
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "crossings"
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(ROOT / "flow"))

import crossings  # noqa: E402
import report  # noqa: E402


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not installed")
    out = tmp_path_factory.mktemp("crossings") / "planted.json"
    sources = [ROOT / "rtl" / "cdc" / name for name in
               ("cdc_sync.sv", "cdc_reset.sv", "reset_copy.sv", "cdc_pair_reset.sv", "cdc_bus.sv")]
    # The paths are given from the repository's root, as make synth gives
    # them, because the check tells the crossing cells by their source files.
    relative = " ".join(str(path.relative_to(ROOT)) for path in sources + [CASES / "planted.sv"])
    subprocess.run(["yosys", "-q", "-p", f"read_slang {relative} --top planted",
                    "-p", f"synth_ecp5 -nowidelut -top planted -json {out}"], check=True, cwd=ROOT)
    return str(out)


def write_list(tmp_path, name):
    """A copy of the committed listed.rst for one test to change."""
    path = tmp_path / name
    path.write_text((CASES / "listed.rst").read_text())
    return str(path)


def test_every_planted_crossing_listed(netlist, capsys):
    assert crossings.check(netlist, str(CASES / "clocks.lpf"), str(CASES / "listed.rst")) == 0
    out = capsys.readouterr().out
    assert "0 unlisted, 0 listed but absent" in out


def test_unlisted_gray_count_fails(netlist, capsys):
    # The case of the hand-kept pair list: a Gray count added to a pair of words.
    assert crossings.check(netlist, str(CASES / "clocks.lpf"), str(CASES / "words_only.rst")) == 1
    out = capsys.readouterr().out
    assert "FAIL unlisted crossing rx_clk -> coef_clk at count_sync (cdc_sync)" in out
    assert "FAIL unlisted crossing rx_clk -> coef_clk at (top) (none)" in out


def test_stale_row_fails(netlist, tmp_path, capsys):
    document = write_list(tmp_path, "stale.rst")
    text = pathlib.Path(document).read_text().replace(
        "``(top)``       rx_clk  coef_clk  none       level",
        "``(top)``       rx_clk  coef_clk  none       level\n``gone``        rx_clk  coef_clk  cdc_sync   level")
    pathlib.Path(document).write_text(text)
    assert crossings.check(netlist, str(CASES / "clocks.lpf"), document) == 1
    assert "FAIL listed crossing not in the netlist: gone" in capsys.readouterr().out


def test_row_of_another_instance_fails(netlist, tmp_path, capsys):
    document = write_list(tmp_path, "renamed.rst")
    text = pathlib.Path(document).read_text().replace("``count_sync``  rx_clk", "``other_sync``  rx_clk")
    pathlib.Path(document).write_text(text)
    assert crossings.check(netlist, str(CASES / "clocks.lpf"), document) == 1
    out = capsys.readouterr().out
    assert "FAIL unlisted crossing rx_clk -> coef_clk at count_sync (cdc_sync)" in out
    assert "FAIL listed crossing not in the netlist: other_sync" in out


def test_pair_bound_follows_the_list(netlist):
    _, matched, _, failures = crossings.listed_crossings(netlist, str(CASES / "clocks.lpf"),
                                                         str(CASES / "listed.rst"))
    assert not failures
    rules = crossings.pair_rules(matched)
    periods = {"rx_clk": 1000 / 150, "coef_clk": 1000 / 90}
    # With the Gray count listed, the pair is held to the rx period.
    assert report.pair_bound("rx_clk", "coef_clk", rules[("rx_clk", "coef_clk")], periods) \
        == (pytest.approx(1000 / 150), "")
    words = {key: row for key, row in matched.items() if row[4] in ("word", "reset")}
    bound, note = report.pair_bound("rx_clk", "coef_clk", crossings.pair_rules(words)[("rx_clk", "coef_clk")],
                                    periods)
    assert (bound, note) == (pytest.approx(1000 / 90), "receiving period")


def test_unreadable_list_fails(tmp_path):
    broken = tmp_path / "broken.rst"
    broken.write_text("Crossings\n=========\n\nno list here\n")
    with pytest.raises(crossings.CrossingError):
        crossings.document_rows(broken.read_text())


def test_unknown_cell_fails(netlist, tmp_path):
    design = json.loads(pathlib.Path(netlist).read_text())
    module = next(module for module in design["modules"].values() if module["attributes"].get("top"))
    cell = next(iter(module["cells"].values()))
    cell["type"] = "MYSTERY"
    cell["port_directions"] = {"Z": "output"}
    cell["connections"] = {"Z": [999999]}
    path = tmp_path / "mystery.json"
    path.write_text(json.dumps(design))
    with pytest.raises(crossings.CrossingError, match="not known to the crossing check"):
        crossings.check(str(path), str(CASES / "clocks.lpf"), str(CASES / "listed.rst"))


FINAL_REPORT = """Info: Routing complete.
Info: Critical path report for clock '$glbnet$rx_clk' (posedge -> posedge):
{hold}
Info: Max frequency for clock '$glbnet$rx_clk': 170.00 MHz (PASS at 150.01 MHz)
"""

HOLD_LINES = """Info: 2 Hold/min time violations (showing 10 worst paths):

Warning: Hold/min time violation for path 'posedge $glbnet$rx_clk' -> 'posedge $glbnet$coef_clk':
Info: path lines
Warning: Hold/min time violation for clock 'posedge $glbnet$ws_clk':
Info: path lines
"""


def test_hold_violations_are_counted():
    lines, count = report.hold_summary(FINAL_REPORT.format(hold=HOLD_LINES))
    assert count == 2
    assert "  posedge rx_clk -> posedge coef_clk" in lines


def test_no_hold_line_means_none():
    assert report.hold_summary(FINAL_REPORT.format(hold=""))[1] == 0


def test_log_without_final_timing_fails():
    with pytest.raises(report.ReportError, match="no timing report after routing"):
        report.hold_summary("Info: Routing complete.\nERROR: something broke\n")
    with pytest.raises(report.ReportError, match="no finished routing"):
        report.hold_summary("Info: Max frequency for clock 'a': 1.00 MHz (PASS at 1.00 MHz)\n")


def test_hold_count_disagreeing_with_paths_fails():
    with pytest.raises(report.ReportError, match="counts 3 hold violations but shows 2"):
        report.hold_summary(FINAL_REPORT.format(hold=HOLD_LINES.replace("Info: 2 Hold", "Info: 3 Hold")))
