#!/usr/bin/env python3
"""Worst first fresh precoder after a link return with a full retrain, in the densest traffic.

Steps the receiver's training through frames that come as close as the
receiver card contract allows for a return every few words of a period, and
prints the worst user. The frames of a period come with a fixed idle gap,
every gap from --gap-min to --gap-max words in turn, until the burst bound
holds them off. The kept delays are dropped at the first loss after the
alignment time-out, which is the end of a frame when the link was up through
it. With --unknown N, every placement of up to N unknown sweep steps is
tried. An unknown step ends at the first word after its gap, one word later
than a step whose gap passed as idle. The figures are those of the
specification (Link loss and recovery); the receiver is modelled by its step
counts, not simulated.
"""

import argparse
import itertools

import numpy as np

WORDS_PER_US = 150.0
PERIOD_WORDS = 75000
SLOT_US = 15.625
PERIOD_JITTER_US = 1.0

# Tc, W, Ltx and the latency behind one stale job, by subband count
TERMS = {24: (6.04, 12.80, 5.14, 37.3), 26: (6.40, 13.87, 5.57, 40.2)}
PIPELINE_US = 0.53


def densest_ends(nsb, gap):
    """End times (us) of one period's frames, gap idle words apart or as the burst bound allows."""
    tc, job, ltx, _ = TERMS[nsb]
    frame = nsb * 64 + 3
    bound = 100.0 - tc - job - ltx - PIPELINE_US
    ends = []
    for i in range(32):
        end = frame / WORDS_PER_US if i == 0 else ends[-1] + (frame + gap) / WORDS_PER_US
        for j in range(i):
            end = max(end, ends[j] + (i - j + 1) * job - bound)
        if end > (i + 1) * SLOT_US:
            raise SystemExit(f"{nsb} subbands, gap {gap}: frame {i} ends {end:.2f} us into the period, "
                             "after its slot")
        ends.append(end)
    return ends


def traffic(nsb, gap, hidden):
    """Frame starts and ends (words) over three periods, and the words that no lane may see as idle."""
    frame = nsb * 64 + 3
    periods = 3
    busy = np.zeros(PERIOD_WORDS * periods + 2, dtype=bool)
    in_frame = np.full(PERIOD_WORDS * periods + 2, -1, dtype=np.int64)
    starts, ends, users = [], [], []
    for k in range(periods):
        for user, end_us in enumerate(densest_ends(nsb, gap)):
            end = round(end_us * WORDS_PER_US) + k * PERIOD_WORDS
            start = end - frame
            # only the last two words of a gap show the idle nibble on every
            # raw lane when the lanes straddle a nibble boundary
            busy[max(start - hidden, 0):end] = True
            in_frame[start:end] = end
            starts.append(start)
            ends.append(end)
            users.append((k, user))
    busy[-2:] = False
    return busy, in_frame, np.array(starts), np.array(ends), users


def first_from(mask):
    """For each word, the first word at or after it where mask holds."""
    index = np.where(mask, np.arange(len(mask)), len(mask) - 1)
    return np.minimum.accumulate(index[::-1])[::-1]


def scan(nsb, gap, args):
    latency = TERMS[nsb][3]
    busy, in_frame, starts, ends, users = traffic(nsb, gap, args.hidden)
    periods = np.array([k for k, _ in users])
    user_of = np.array([u for _, u in users])
    free_from = first_from(~busy)
    pair_from = first_from(~busy & ~np.roll(busy, -1))
    returned = np.arange(0, PERIOD_WORDS, args.grid)

    # start of the sweep, after the time-out and any frame the link was up through
    start = returned + round((args.clock_us + args.edge_us) * WORDS_PER_US) + args.align_timeout
    start = np.where(in_frame[start] >= 0, in_frame[start] + 1, start)
    start += args.load_cycles + args.settle

    steps = args.last_tap // args.step + 1
    results = {}
    for count in range(args.unknown + 1):
        for edges in itertools.combinations(range(steps), count):
            t = start.copy()
            for step in range(steps):
                for _ in range(args.observe):
                    t = free_from[t] + 1
                if step in edges:
                    t += 1
                if step < steps - 1:
                    t += 1 + args.step * args.move_cycles + 4 + args.settle
            t += 10 + args.last_tap * args.move_cycles + 4

            # alignment on two idle words running
            up = pair_from[t] + 2

            # the last frame that started before link-up and ended after the return
            last = np.searchsorted(starts, up, side="left") - 1
            missed = (last >= 0) & (ends[np.maximum(last, 0)] > returned)
            if not missed.any():
                continue
            period = periods[np.maximum(last, 0)]
            user = user_of[np.maximum(last, 0)]
            fresh = (((period + 1) * PERIOD_WORDS - returned) / WORDS_PER_US + PERIOD_JITTER_US
                     + (user + 1) * SLOT_US + latency)
            fresh = np.where(missed, fresh, 0.0)
            worst = int(np.argmax(fresh))
            found = (fresh[worst], returned[worst] / WORDS_PER_US, int(period[worst]), int(user[worst]),
                     (up[worst] - returned[worst]) / WORDS_PER_US, edges)
            if count not in results or found[0] > results[count][0]:
                results[count] = found
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--step", type=int, default=8, help="sweep step in taps")
    parser.add_argument("--last-tap", type=int, default=96, help="last tap of the sweep")
    parser.add_argument("--observe", type=int, default=2, help="idle words a step needs")
    parser.add_argument("--settle", type=int, default=8, help="words settled after each move")
    parser.add_argument("--move-cycles", type=int, default=4, help="rx cycles per tap moved")
    parser.add_argument("--load-cycles", type=int, default=4, help="return of the delays to tap 0")
    parser.add_argument("--align-timeout", type=int, default=2048, help="words")
    parser.add_argument("--clock-us", type=float, default=11.3, help="clock qualification")
    parser.add_argument("--edge-us", type=float, default=0.7, help="edge-clock start")
    parser.add_argument("--hidden", type=int, default=2, help="idle words of a gap not seen on every lane")
    parser.add_argument("--grid", type=int, default=5, help="words between the returns scanned")
    parser.add_argument("--gap-min", type=int, default=4, help="shortest idle gap between frames, words")
    parser.add_argument("--gap-max", type=int, default=48, help="longest idle gap between frames, words")
    parser.add_argument("--unknown", type=int, default=0, help="most unknown sweep steps")
    args = parser.parse_args()
    if args.gap_min < 4 or args.gap_max < args.gap_min:
        parser.error("the gaps must run from at least 4 words upwards")
    for nsb in (24, 26):
        worst = {}
        for gap in range(args.gap_min, args.gap_max + 1):
            for count, found in scan(nsb, gap, args).items():
                if count not in worst or found[0] > worst[count][1][0]:
                    worst[count] = (gap, found)
        if not worst:
            raise SystemExit(f"{nsb} subbands: no return misses a user")
        for count in sorted(worst):
            gap, (fresh, return_us, period, user, up, edges) = worst[count]
            print(f"{nsb} subbands, {count} unknown steps: gap {gap} words, return {return_us:.2f} us "
                  f"into the period, link up {up:.1f} us later, user {user} of period {period} missed, "
                  f"first fresh precoder {fresh:.1f} us after the return"
                  + (f", unknown steps {', '.join(str(e) for e in edges)}" if edges else ""))


if __name__ == "__main__":
    main()
