"""Frame-level scenario engine: link streams in, expected frames out."""

import math
from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

from . import channel, frames
from .numerics import (NUM_BEAMS, OUT_SHIFT_RESET, RANK_THRESHOLD_RESET, coefficient_path,
                       pack_estimates, weight_path)

HOST_MAC = 0x02AABBCCDDEE
LEAD_WORDS = 64
FRAME_KINDS = ("good", "bad_crc", "bad_header", "bad_sync", "lost", "unknown_gen", "link_down")
SPACINGS = ("spread", "burst", "contract", "late")
PERIOD_JITTER_WORDS = 150

REGISTERS = {"CONTROL": 0x02, "RANK_THRESHOLD": 0x06, "OUT_SHIFT": 0x07,
             "MAC_ADDR_HI": 0x08, "MAC_ADDR_LO": 0x09, "REPORT_DST_HI": 0x0A, "REPORT_DST_LO": 0x0B}
COUNTERS = ("RX_GOOD", "RX_CRC_ERR", "RX_DROPPED", "LINK_LOSS", "FRESH_JOBS", "STALE_JOBS",
            "TX_FRAMES", "ETH_RX", "ETH_RX_ERR", "UPLOAD_REFUSED")


@dataclass
class Upload:
    beam_set: int
    bank: int
    generation: int
    rotation: float = 0.0
    repeat_write: int = -1
    bad_commit_first: bool = False


@dataclass
class Scenario:
    name: str
    description: str
    num_subbands: int = 24
    num_users: int = 32
    num_periods: int = 1
    first_period: int = 0
    seed: int = 1
    period_words: int = 75000
    spacing: str | list = "spread"
    period_offsets: list = field(default_factory=list)
    period_lengths: list = field(default_factory=list)
    accumulating_starts: bool = False
    idle_words: int = 4
    tail_words: int = 0
    rank_threshold: int = RANK_THRESHOLD_RESET
    out_shift: int = OUT_SHIFT_RESET
    report_enable: bool = False
    mac_addr: int = frames.MAC_ADDR_RESET
    report_dst: int = frames.REPORT_DST_RESET
    stale_backstop_ws_cycles: int = 3000
    uploads: list = field(default_factory=list)
    user_sets: dict = field(default_factory=dict)
    events: list = field(default_factory=list)
    outages: list = field(default_factory=list)
    recovery_words: int = 30000

    @classmethod
    def from_dict(cls, data):
        data = dict(data)
        data["uploads"] = [Upload(**u) for u in data.get("uploads", [])]
        data["user_sets"] = {int(k): tuple(v) for k, v in data.get("user_sets", {}).items()}
        return cls(**data)

    @property
    def period_ws_cycles(self):
        return self.period_words * 4 // 5

    def period_starts(self):
        """Start word of every period and of the one after the last.

        period_lengths gives the words from each start to the next, and
        period_offsets moves each start from the nominal cadence, the start
        after the last keeping its own. The receiver card contract puts
        consecutive starts 500 us apart within 1 us (150 words), and its
        deviations are jitter, so every start lies in one window of 1 us
        around the cadence. accumulating_starts lets them walk out of it, which
        only a case beyond the contract does.
        """
        count = self.num_periods
        assert not (self.period_lengths and self.period_offsets), "both period lengths and offsets given"
        if self.period_lengths:
            assert len(self.period_lengths) == count, "one length per period"
            assert all(type(length) is int for length in self.period_lengths), "a period length is not whole words"
            starts = [LEAD_WORDS + sum(self.period_lengths[:index]) for index in range(count + 1)]
        else:
            offsets = self.period_offsets or [0] * count
            assert len(offsets) == count, "one offset per period"
            assert all(type(offset) is int for offset in offsets), "a period offset is not whole words"
            starts = [LEAD_WORDS + index * self.period_words + offset
                      for index, offset in enumerate(offsets + [0])]
        assert all(abs(b - a - self.period_words) <= PERIOD_JITTER_WORDS for a, b in zip(starts, starts[1:])), \
            "period starts further than 1 us from the period apart"
        moves = [start - LEAD_WORDS - index * self.period_words for index, start in enumerate(starts)]
        assert self.accumulating_starts or max(moves) - min(moves) <= PERIOD_JITTER_WORDS, \
            "period starts wander more than 1 us from the cadence"
        return starts

    def period_base(self, period_index):
        """Word of a period's start; the period after the last one may be asked for."""
        return self.period_starts()[period_index]

    def held_periods(self, word):
        """Whole periods the link stays down at the outages that start before a word.

        An outage's held_periods keep the link down that many periods longer at
        its start word, while the stream waits there, so the card's period
        numbers run on without their words being written.
        """
        return sum(o.get("held_periods", 0) for o in self.outages if o["start_word"] < word)

    def period_number(self, period_index):
        return (self.first_period + period_index + self.held_periods(self.period_base(period_index))) & 0xFFFF

    @property
    def period_span(self):
        """Period numbers from the first period to the last, held ones included."""
        return self.num_periods + sum(o.get("held_periods", 0) for o in self.outages)

    def period_spacing(self, period_index):
        """Spacing of one period, given once for the case or once per period."""
        if isinstance(self.spacing, str):
            spacing = self.spacing
        else:
            assert len(self.spacing) == self.num_periods, "one spacing per period"
            spacing = self.spacing[period_index]
        assert spacing in SPACINGS, f"unknown spacing {spacing}"
        return spacing

    def frame_set(self, user):
        """(beam set, generation) named by a user's frames; the first upload by default."""
        if user in self.user_sets:
            return self.user_sets[user]
        return self.uploads[0].beam_set, self.uploads[0].generation

    def frame_kind(self, period_index, user):
        """Kind of a frame. An event names one user, or a first and a last one in users."""
        kinds = []
        for event in self.events:
            first, last = event.get("users", (event.get("user"), event.get("user")))
            if event["period"] == period_index and first <= user <= last:
                kinds.append(event["kind"])
        assert len(kinds) <= 1 and all(k in FRAME_KINDS for k in kinds)
        return kinds[0] if kinds else "good"

    def link_windows(self):
        """Word ranges with the link down or still recovering.

        A period must not start while the link is up but still recovering,
        because whether its users then go stale at the period start or at the
        backstop depends on the RTL's timing.
        """
        windows = []
        for outage in self.outages:
            start, end = outage["start_word"], outage["end_word"] + self.recovery_words
            assert outage.get("held_periods", 0) >= 0 and start < outage["end_word"]
            for index in range(self.num_periods + 1):
                boundary = self.period_base(index)
                assert not outage["end_word"] <= boundary < end, "a period starts while the link recovers"
            windows.append((start, end))
        return windows


@dataclass
class StoredCoefficients:
    codes: np.ndarray
    sel: np.ndarray
    rank: int
    beam_set: int
    generation: int
    bank: int


@dataclass
class Result:
    est_stream: np.ndarray
    est_frames: list
    registers: list
    eth_rx: list
    eth_tx: list
    weight_frames: list
    counters: dict


def upload_requests(upload, beams_re, beams_im, seq):
    """Requests of one upload and the statuses the card must reply with."""
    set_bank_gen = (upload.beam_set, upload.bank, upload.generation)
    requests = [(frames.open_request(seq, *set_bank_gen), frames.OK)]
    for beam in range(NUM_BEAMS):
        write = frames.write_request(seq + 1 + beam, *set_bank_gen, beam, beams_re[beam], beams_im[beam])
        requests.append((write, frames.OK))
        if beam == upload.repeat_write:
            requests.append((write, frames.OK))
    crc = frames.bank_crc(beams_re, beams_im)
    if upload.bad_commit_first:
        requests.append((frames.commit_request(seq + 33, *set_bank_gen, crc ^ 1), frames.BAD_CRC))
    requests.append((frames.commit_request(seq + 34, *set_bank_gen, crc), frames.OK))
    return requests


def corrupt(words, kind, rng):
    words = list(words)
    if kind == "bad_crc":
        index = int(rng.integers(2, len(words) - 1))
        words[index] ^= 1 << int(rng.integers(0, 32))
    elif kind == "bad_header":
        words[1] ^= 1 << int(rng.integers(0, 32))
    elif kind == "bad_sync":
        words[0] ^= 0x00010000
    return words


def burst_terms(num_subbands):
    """Job time W and burst allowance B of the arrival contract, in estimate words.

    B = 100 us - Tc - W - Ltx - d, with Tc = 16 * NSB + 160 coefficient
    cycles, W = 64 * NSB ws cycles, Ltx the weight frame and d 64 ws cycles.
    """
    coef_budget = Fraction((16 * num_subbands + 160) * 150, 90)
    job = Fraction(2 * num_subbands * 32 * 150, 120)
    pipeline = Fraction(64 * 150, 120)
    bound = 100 * 150 - coef_budget - job - frames.weight_frame_words(num_subbands) - pipeline
    return job, bound


def burst_margin(ends, num_subbands):
    """Smallest e_i - e_j - (n * W - B) over every run of consecutive frame ends."""
    job, bound = burst_terms(num_subbands)
    return min(ends[i] - ends[j] - ((i - j + 1) * job - bound)
               for i in range(len(ends)) for j in range(i + 1))


def contract_end(ends, earliest, num_subbands):
    """Earliest frame end, no sooner than earliest, that keeps the burst bound with every frame before it."""
    job, bound = burst_terms(num_subbands)
    end = earliest
    for j, before in enumerate(ends):
        end = max(end, math.ceil(before + (len(ends) - j + 1) * job - bound))
    return end


def frame_starts(scenario, frame_words):
    """Start word of every frame, indexed [period][user].

    User 0's frame starts every period. spread: one frame every num_users-th of the period. burst: back to back
    from the period start. contract: as early as the receiver card contract
    allows, back to back until the burst bound holds them back, the bound
    counting the frames of earlier periods too. late: every frame ends at the
    end of its own slot, the last one four idle words before the next period.
    """
    starts, ends = [], []
    for period_index in range(scenario.num_periods):
        base = scenario.period_base(period_index)
        next_base = scenario.period_base(period_index + 1)
        spacing = scenario.period_spacing(period_index)
        row = []
        for user in range(scenario.num_users):
            earliest = ends[-1] + scenario.idle_words if ends else base
            if user == 0:
                start = base
            elif spacing == "burst":
                start = base + user * (frame_words + scenario.idle_words)
            elif spacing == "spread":
                start = base + (user * scenario.period_words) // scenario.num_users
            elif spacing == "contract":
                start = contract_end(ends, earliest + frame_words, scenario.num_subbands) - frame_words
            else:
                slot_end = base + (user + 1) * scenario.period_words // 32
                start = min(slot_end, next_base - scenario.idle_words) - frame_words
                assert start >= earliest, "a late frame overlaps the one before"
            if spacing in ("contract", "late"):
                end = start + frame_words
                assert end * 32 <= base * 32 + (user + 1) * scenario.period_words, \
                    f"period {period_index} user {user} ends after its slot"
                assert end + scenario.idle_words <= next_base, "a frame ends after the next period starts"
                assert contract_end(ends, end, scenario.num_subbands) == end, \
                    f"period {period_index} user {user} breaks the burst bound"
            row.append(start)
            ends.append(start + frame_words)
        starts.append(row)
    return starts


def run(scenario):
    nsb = scenario.num_subbands
    rng = np.random.default_rng(scenario.seed)
    counters = dict.fromkeys(COUNTERS, 0)
    registers = [(REGISTERS["RANK_THRESHOLD"], scenario.rank_threshold),
                 (REGISTERS["OUT_SHIFT"], scenario.out_shift),
                 (REGISTERS["MAC_ADDR_HI"], scenario.mac_addr >> 32),
                 (REGISTERS["MAC_ADDR_LO"], scenario.mac_addr & 0xFFFFFFFF),
                 (REGISTERS["REPORT_DST_HI"], scenario.report_dst >> 32),
                 (REGISTERS["REPORT_DST_LO"], scenario.report_dst & 0xFFFFFFFF),
                 (REGISTERS["CONTROL"], int(scenario.report_enable))]

    # uploads before traffic
    tables, committed, eth_rx, eth_tx = {}, {}, [], []
    seq = 0
    for upload in scenario.uploads:
        beams_re, beams_im = channel.beam_table(upload.rotation)
        tables[(upload.beam_set, upload.bank)] = (beams_re, beams_im)
        for payload, status in upload_requests(upload, beams_re, beams_im, seq):
            eth_rx.append(("request", frames.ethernet_frame(scenario.mac_addr, HOST_MAC, payload)))
            eth_tx.append(("reply", frames.ethernet_frame(HOST_MAC, scenario.mac_addr,
                                                          frames.reply_payload(payload, status))))
            counters["ETH_RX"] += 1
            counters["UPLOAD_REFUSED"] += status != frames.OK
        seq = (seq + 64) & 0xFF
        committed[(upload.beam_set, upload.generation)] = upload.bank

    # traffic
    frame_words = frames.estimate_frame_words(nsb)
    total = scenario.period_base(scenario.num_periods) + scenario.tail_words
    stream = np.full(total, frames.EST_IDLE, dtype=np.uint64)
    config = channel.ChannelConfig(num_subbands=nsb)
    stored, est_frames, weight_frames = {}, [], []
    last_end = -frames.MIN_IDLE_WORDS
    windows = scenario.link_windows()
    counters["LINK_LOSS"] = len(windows)
    starts = frame_starts(scenario, frame_words)
    for period_index in range(scenario.num_periods):
        period = scenario.period_number(period_index)
        if period_index > 0 and period != (scenario.period_number(period_index - 1) + 1) & 0xFFFF:
            # The held periods are not written, so nobody may have a precoder or a report in them.
            assert not stored and not scenario.report_enable, "frames or reports in held periods"
        statuses = []
        for user in range(scenario.num_users):
            kind = scenario.frame_kind(period_index, user)
            start = starts[period_index][user]
            if any(start < end and start + frame_words > begin for begin, end in windows):
                kind = "link_down"
            beam_set, generation = scenario.frame_set(user)
            if kind == "unknown_gen":
                generation = (generation + 1) & 0xFF
                assert (beam_set, generation) not in committed
            bank = committed.get((beam_set, generation))
            beams = tables.get((beam_set, bank))
            h_re, h_im, _ = channel.generate(rng, 1, config, *(beams or channel.beam_table()))
            words = frames.build_estimate_frame(period, user, beam_set, generation, pack_estimates(h_re, h_im)[0])
            assert frames.EST_SYNC not in words[1:], "an estimate word equals the sync word"
            words = corrupt(words, kind, rng)
            assert start - last_end >= frames.MIN_IDLE_WORDS, "frames closer than the minimum idle gap"
            assert start + frame_words <= total
            if kind != "lost":
                stream[start:start + frame_words] = words
            last_end = start + frame_words
            est_frames.append((start, period, user, beam_set, generation, kind))

            if kind in ("good", "unknown_gen"):
                counters["RX_GOOD"] += 1
            elif kind in ("bad_crc", "bad_header"):
                counters["RX_CRC_ERR"] += 1
            fresh = kind == "good"
            if kind == "unknown_gen":
                counters["RX_DROPPED"] += 1
            if fresh:
                path = coefficient_path(h_re[0], h_im[0], scenario.rank_threshold)
                stored[user] = StoredCoefficients(path["codes"], path["sel"], int(path["rank"]),
                                                  beam_set, generation, bank)
            job = stored.get(user)
            if job is None:
                statuses.append(frames.report_status(0, 0, 0, 0))
                continue
            counters["FRESH_JOBS" if fresh else "STALE_JOBS"] += 1
            statuses.append(frames.report_status(fresh, not fresh, job.rank, 1))
            beams_re, beams_im = tables[(job.beam_set, job.bank)]
            out = weight_path(job.codes, job.sel, job.rank, beams_re, beams_im, scenario.out_shift)
            for layer in range(2):
                weights = out["weights"][:, layer, :].reshape(-1)
                words = frames.build_weight_frame(period, user, layer, job.rank, int(not fresh),
                                                  job.beam_set, job.generation, weights)
                weight_frames.append(((period, user, layer, job.rank, int(not fresh),
                                       job.beam_set, job.generation), words))
                counters["TX_FRAMES"] += 1
        if scenario.report_enable:
            payload = frames.report_payload(period, statuses)
            eth_tx.append(("report", frames.ethernet_frame(scenario.report_dst, scenario.mac_addr, payload)))
    for begin, end in windows:
        stream[begin:end] = frames.EST_IDLE
    if windows:
        # The rx domain sits in reset while its clock is away, and whether that
        # clears its counters is not specified, so they are left out.
        for name in ("RX_GOOD", "RX_CRC_ERR", "RX_DROPPED"):
            del counters[name]
    return Result(stream, est_frames, registers, eth_rx, eth_tx, weight_frames, counters)
