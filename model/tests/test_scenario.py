import json
import pathlib

import numpy as np
import pytest

from bfw import frames, scenario

DEFINITIONS = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"
TESTBENCH_DEFINITIONS = DEFINITIONS.parents[1] / "tb" / "top" / "cases"


def load(name, folder=DEFINITIONS, **changes):
    definition = json.loads((folder / f"{name}.json").read_text())
    definition.pop("kind")
    definition.update(changes)
    return scenario.Scenario.from_dict({"name": name, **definition})


def by_key(result):
    out = {}
    for header, words in result.weight_frames:
        key = header[:3]
        assert key not in out, f"two frames for {key}"
        out[key] = (header, words)
    return out


def test_ci_short_rules():
    result = scenario.run(load("ci_short"))
    frames_by_key = by_key(result)
    periods = range(16, 19)
    expected = {(p, u, layer) for p in periods for u in range(4) for layer in (0, 1)} - {(16, 2, 0), (16, 2, 1)}
    assert set(frames_by_key) == expected
    for layer in (0, 1):
        fresh_header, fresh_words = frames_by_key[(16, 1, layer)]
        stale_header, stale_words = frames_by_key[(17, 1, layer)]
        assert stale_header[4] == 1 and fresh_header[4] == 0
        assert stale_header[3] == fresh_header[3] and stale_header[5:] == fresh_header[5:]
        assert stale_words[2:-1] == fresh_words[2:-1]
    assert sum(h[4] for h, _ in result.weight_frames) == 2
    assert result.counters["RX_CRC_ERR"] == 2 and result.counters["STALE_JOBS"] == 1
    assert result.counters["FRESH_JOBS"] == 10 and result.counters["TX_FRAMES"] == 22


def test_rank_one_layer_is_silent():
    result = scenario.run(load("ci_short"))
    for header, words in result.weight_frames:
        parsed = frames.parse_weight_frame(words, 4)
        assert parsed.crc_good
        if header[3] == 1 and header[2] == 1:
            assert not any(parsed.weights)


def test_reports_follow_the_precoders():
    result = scenario.run(load("ci_short"))
    reports = [frames.parse_ethernet_frame(data) for kind, data in result.eth_tx if kind == "report"]
    assert [int.from_bytes(r.payload[2:4], "big") for r in reports] == [16, 17, 18]
    first, second = reports[0].payload[4:8], reports[1].payload[4:8]
    assert first[2] == 0 and first[0] & 0xC8 == 0x88
    assert second[1] & 0xC8 == 0x48
    assert all(r.dst == frames.REPORT_DST_RESET and r.fcs_good for r in reports)


def test_every_loss_kind_makes_the_user_stale():
    events = [{"period": 1, "user": u, "kind": k}
              for u, k in enumerate(("lost", "bad_sync", "unknown_gen", "bad_header"))]
    result = scenario.run(load("ci_short", events=events))
    stale = {h[:2] for h, _ in result.weight_frames if h[4]}
    assert stale == {(17, 0), (17, 1), (17, 2), (17, 3)}
    starts = {(p, u): (start, kind) for start, p, u, _, _, kind in result.est_frames}
    start, _ = starts[(17, 0)]
    assert (result.est_stream[start:start + 259] == frames.EST_IDLE).all()
    start, _ = starts[(17, 1)]
    assert result.est_stream[start] != frames.EST_SYNC
    assert result.counters["RX_DROPPED"] == 1


def test_nominal_cadence_gives_one_fresh_frame_each():
    case = load("three_periods", num_subbands=4)
    result = scenario.run(case)
    frames_by_key = by_key(result)
    assert len(frames_by_key) == 3 * 32 * 2
    assert not any(h[4] for h, _ in result.weight_frames)


def test_frames_keep_the_minimum_idle_gap():
    case = load("three_periods", num_subbands=4, spacing="burst", period_words=32 * 263 + 100)
    result = scenario.run(case)
    starts = [start for start, *_ in result.est_frames]
    assert min(np.diff(starts)) == 259 + 4


def test_upload_replies_echo_the_requests():
    result = scenario.run(load("ci_short"))
    requests = [frames.parse_ethernet_frame(d) for _, d in result.eth_rx]
    replies = [frames.parse_ethernet_frame(d) for k, d in result.eth_tx if k == "reply"]
    assert len(requests) == len(replies) == 1 + 32 + 1 + 1
    for request, reply in zip(requests, replies):
        assert request.fcs_good and reply.fcs_good
        assert reply.payload[0] == request.payload[0] | 0x80
        assert reply.payload[1:4] == request.payload[1:4] and reply.payload[4] == frames.OK
        assert reply.dst == request.src == scenario.HOST_MAC


def test_refused_commit_is_answered():
    case = load("ci_short")
    case.uploads[0].bad_commit_first = True
    result = scenario.run(case)
    statuses = [frames.parse_ethernet_frame(d).payload[4] for k, d in result.eth_tx if k == "reply"]
    assert statuses[-2:] == [frames.BAD_CRC, frames.OK]
    assert result.counters["UPLOAD_REFUSED"] == 1


def test_outage_makes_users_stale_until_the_link_recovers():
    result = scenario.run(load("link_outage"))
    frames_by_key = by_key(result)
    stale = {(h[0], h[1]) for h, _ in result.weight_frames if h[4]}
    expected = {(41, u) for u in (3, 4, 6, 7)} | {(42, u) for u in range(8) if u != 5} | {(43, u) for u in range(4)}
    assert stale == expected
    assert not any(key[1] == 5 and key[0] < 43 for key in frames_by_key)
    assert len(frames_by_key) == 2 * (7 + 7 + 7 + 8 + 8)
    assert result.counters["LINK_LOSS"] == 1 and "RX_GOOD" not in result.counters
    start = next(s for s, p, u, *_ in result.est_frames if (p, u) == (41, 3))
    stream = result.est_stream
    assert stream[start] == frames.EST_SYNC and (stream[103289:260064] == frames.EST_IDLE).all()


def test_outage_must_not_leave_a_period_start_in_recovery():
    case = load("link_outage", recovery_words=80000)
    try:
        scenario.run(case)
    except AssertionError as error:
        assert "recovers" in str(error)
    else:
        raise AssertionError("a period start inside the recovery window was accepted")


def back_to_back(starts, frame_words):
    """Length of the run of back-to-back frames at the start of a period."""
    gaps = np.diff(starts)
    return 1 + next((i for i, gap in enumerate(gaps) if gap != frame_words + 4), len(gaps))


@pytest.mark.parametrize("nsb, first, after_late", [(24, 25, 24), (26, 22, 21)])
def test_contract_spacing_gives_the_longest_bursts(nsb, first, after_late):
    case = load(f"burst_{nsb}")
    frame_words = frames.estimate_frame_words(nsb)
    starts = scenario.frame_starts(case, frame_words)
    assert back_to_back(starts[0], frame_words) == first
    assert back_to_back(starts[2], frame_words) == after_late
    job, bound = scenario.burst_terms(nsb)
    assert np.diff(starts[0])[-1] == job
    ends = [start + frame_words for row in starts for start in row]
    assert 0 <= scenario.burst_margin(ends, nsb) < 1
    late_ends = [start + frame_words - starts[1][0] for start in starts[1]]
    assert late_ends[1:-1] == [(user + 1) * case.period_words // 32 for user in range(1, 31)]
    assert starts[2][0] - ends[63] == 4


def test_burst_terms_match_the_specification():
    for nsb, job_us, bound_us in ((24, 12.8, 75.4), (26, 13.87, 73.6)):
        job, bound = scenario.burst_terms(nsb)
        assert abs(job / 150 - job_us) < 0.005 and 0 <= bound / 150 - bound_us < 0.1


def test_back_to_back_period_breaks_the_burst_bound():
    case = load("burst_24", spacing="burst")
    frame_words = frames.estimate_frame_words(24)
    ends = [start + frame_words for start in scenario.frame_starts(case, frame_words)[0]]
    assert scenario.burst_margin(ends, 24) < 0
    assert scenario.burst_margin(ends[:25], 24) >= 0


def test_contract_spacing_refuses_a_period_it_cannot_fit():
    with pytest.raises(AssertionError, match="ends after its slot"):
        scenario.frame_starts(load("burst_24", period_words=50000), frames.estimate_frame_words(24))
    with pytest.raises(AssertionError, match="one spacing per period"):
        scenario.frame_starts(load("burst_24", num_periods=2, period_offsets=[]), frames.estimate_frame_words(24))
    with pytest.raises(AssertionError, match="further than 1 us"):
        scenario.frame_starts(load("burst_24", period_offsets=[0, 151, 0]), frames.estimate_frame_words(24))


def test_period_offsets_move_the_period_starts():
    case = load("burst_24")
    frame_words = frames.estimate_frame_words(24)
    starts = scenario.frame_starts(case, frame_words)
    assert [row[0] for row in starts] == [scenario.LEAD_WORDS + index * 75000 + offset
                                          for index, offset in enumerate((0, 150, 0))]
    assert starts[2][0] - starts[1][-1] == frame_words + 4


def test_period_lengths_alternate_the_starts():
    case = load("period_starts_26_late", TESTBENCH_DEFINITIONS)
    starts = case.period_starts()
    assert np.diff(starts).tolist() == [75150, 74850] * 5
    assert starts[-1] == scenario.LEAD_WORDS + 10 * 75000
    frame_words = frames.estimate_frame_words(26)
    rows = scenario.frame_starts(case, frame_words)
    assert [row[0] for row in rows] == starts[:-1]
    assert [starts[i + 1] - rows[i][31] - frame_words for i in range(4)] == [150, 4, 150, 4]


def test_period_starts_walk_only_beyond_the_contract():
    case = load("period_starts_26_slow", TESTBENCH_DEFINITIONS, num_subbands=4, num_periods=3,
                period_lengths=[75150] * 3)
    assert case.period_starts() == [scenario.LEAD_WORDS + index * 75150 for index in range(4)]
    assert len(scenario.run(case).est_stream) == scenario.LEAD_WORDS + 3 * 75150 + case.tail_words
    case.accumulating_starts = False
    with pytest.raises(AssertionError, match="wander more than 1 us"):
        case.period_starts()


@pytest.mark.parametrize("changes, message", [
    ({"period_lengths": [75150] * 9}, "one length per period"),
    ({"period_lengths": [75150, 74849] * 5}, "further than 1 us"),
    ({"period_lengths": [75150.0, 74850] * 5}, "not whole words"),
    ({"period_offsets": [0] * 10}, "both period lengths and offsets"),
    ({"period_lengths": [75150, 75000] * 5}, "wander more than 1 us"),
    ({"period_lengths": [], "period_offsets": [0, 150, 300, 150, 0, 0, 0, 0, 0, 0]}, "wander more than 1 us"),
])
def test_malformed_period_starts_are_refused(changes, message):
    case = load("period_starts_26_late", TESTBENCH_DEFINITIONS, **changes)
    with pytest.raises(AssertionError, match=message):
        scenario.frame_starts(case, frames.estimate_frame_words(26))


def test_period_number_wraps():
    result = scenario.run(load("period_wrap", num_subbands=4))
    frames_by_key = by_key(result)
    periods = (65534, 65535, 0, 1)
    assert set(frames_by_key) == {(p, u, layer) for p in periods for u in range(32) for layer in (0, 1)}
    assert {h[:2] for h, _ in result.weight_frames if h[4]} == {(0, 0)}
    for layer in (0, 1):
        assert frames_by_key[(0, 0, layer)][1][2:-1] == frames_by_key[(65535, 0, layer)][1][2:-1]
    reports = [frames.parse_ethernet_frame(data).payload for kind, data in result.eth_tx if kind == "report"]
    assert [int.from_bytes(r[2:4], "big") for r in reports] == list(periods)
    assert reports[1][4 + 31] & 0xC8 == 0x88 and reports[2][4] & 0xC8 == 0x48
    start = next(s for s, p, u, *_ in result.est_frames if (p, u) == (0, 0))
    assert start - next(s for s, p, u, *_ in result.est_frames if (p, u) == (65535, 31)) == 259 + 4


def test_held_periods_run_the_period_numbers_on():
    case = load("drift_return", TESTBENCH_DEFINITIONS)
    result = scenario.run(case)
    periods = sorted({p for _, p, *_ in result.est_frames})
    assert periods == [300, 301] + list(range(502, 507))
    assert case.period_span == 207
    assert len(result.est_stream) == 64 + 7 * 12000 + 6000
    assert {h[0] for h, _ in result.weight_frames} == set(range(502, 507))
    kinds = {(p, u): k for _, p, u, _, _, k in result.est_frames}
    assert kinds[(300, 31)] == "unknown_gen" and kinds[(504, 15)] == "lost" and kinds[(504, 16)] == "good"


def test_held_periods_refuse_users_with_coefficients():
    case = load("link_outage")
    case.outages[0]["held_periods"] = 3
    with pytest.raises(AssertionError, match="held periods"):
        scenario.run(case)
