#!/usr/bin/env python3
"""Worst first fresh precoder after a link return with a full retrain, in the densest traffic.

Steps the receiver's training through frames that come as close as the
receiver card contract allows (back to back, then held off by the burst
bound) for a return every few words of a period, and prints the worst user.
The kept delays are dropped at the first loss after the alignment time-out,
which is the end of a frame when the link was up through it. With --edge,
the steps that sit on the data lanes' common transitions (one, or two a unit
interval apart, in every placement) take the step time-out instead of a gap.
The figures are those of the specification (Link loss and recovery); the
receiver is modelled by its step counts, not simulated.
"""

import argparse

WORDS_PER_US = 150.0
PERIOD_WORDS = 75000
SLOT_US = 15.625

# Tc, W, Ltx and the latency behind one stale job, by subband count
TERMS = {24: (6.04, 12.80, 5.14, 37.3), 26: (6.40, 13.87, 5.57, 40.2)}
PIPELINE_US = 0.53


def densest_ends(nsb):
    """End times (us) of one period's frames, each as early as the contract allows."""
    tc, job, ltx, _ = TERMS[nsb]
    frame = nsb * 64 + 3
    bound = 100.0 - tc - job - ltx - PIPELINE_US
    ends = []
    for i in range(32):
        end = frame / WORDS_PER_US if i == 0 else ends[-1] + (frame + 4) / WORDS_PER_US
        for j in range(i):
            end = max(end, ends[j] + (i - j + 1) * job - bound)
        ends.append(end)
    return ends


def edge_placements(steps, edge):
    if not edge:
        return [()]
    placements = [(i,) for i in range(steps)]
    # transitions one unit interval (66.7 taps) apart, eight or nine steps
    placements += [(i, i + gap) for gap in (8, 9) for i in range(steps - gap)]
    return placements


def scan(nsb, args):
    frame = nsb * 64 + 3
    latency = TERMS[nsb][3]
    periods = 3
    busy = bytearray(PERIOD_WORDS * periods)
    in_frame = [None] * (PERIOD_WORDS * periods)
    starts = []
    for k in range(periods):
        for user, end_us in enumerate(densest_ends(nsb)):
            end = round(end_us * WORDS_PER_US) + k * PERIOD_WORDS
            start = end - frame
            starts.append((k, user, start))
            # only the last two words of a gap show the idle nibble on every
            # raw lane when the lanes straddle a nibble boundary
            for word in range(max(start - args.hidden, 0), end):
                busy[word] = 1
            for word in range(start, end):
                in_frame[word] = end

    # first word at or after each word that every lane shows idle
    free_from = [len(busy)] * (len(busy) + 1)
    for word in range(len(busy) - 1, -1, -1):
        free_from[word] = word if not busy[word] else free_from[word + 1]

    steps = args.last_tap // args.step + 1
    worst = (0.0, 0.0, None, 0.0, ())
    for edges in edge_placements(steps, args.edge):
        for returned in range(0, PERIOD_WORDS * 500 // 1000, args.grid):
            t = returned + round((args.clock_us + args.edge_us) * WORDS_PER_US) + args.align_timeout
            if in_frame[t] is not None:
                t = in_frame[t] + 1
            t += args.load_cycles + args.settle
            for step in range(steps):
                if step in edges:
                    t += args.step_timeout
                else:
                    for _ in range(args.observe):
                        t = free_from[t] + 1
                if step < steps - 1:
                    t += 1 + args.step * args.move_cycles + 4 + args.settle
            t += 10 + args.last_tap * args.move_cycles + 4
            while True:
                t = free_from[t]
                if not busy[t + 1]:
                    t += 2
                    break
                t += 1
            missed = [(k, user) for k, user, start in starts if returned < start + frame and start < t + 2]
            for k, user in missed:
                fresh = ((k + 1) * PERIOD_WORDS - returned) / WORDS_PER_US + 1.0 + (user + 1) * SLOT_US + latency
                if fresh > worst[0]:
                    worst = (fresh, returned / WORDS_PER_US, (k, user), (t - returned) / WORDS_PER_US, edges)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--step", type=int, default=8, help="sweep step in taps")
    parser.add_argument("--last-tap", type=int, default=96, help="last tap of the sweep")
    parser.add_argument("--observe", type=int, default=2, help="idle words a step needs")
    parser.add_argument("--settle", type=int, default=6, help="words settled after each move")
    parser.add_argument("--move-cycles", type=int, default=4, help="rx cycles per tap moved")
    parser.add_argument("--load-cycles", type=int, default=4, help="return of the delays to tap 0")
    parser.add_argument("--align-timeout", type=int, default=2048, help="words")
    parser.add_argument("--clock-us", type=float, default=11.3, help="clock qualification")
    parser.add_argument("--edge-us", type=float, default=0.7, help="edge-clock start")
    parser.add_argument("--hidden", type=int, default=2, help="idle words of a gap not seen on every lane")
    parser.add_argument("--grid", type=int, default=5, help="words between the returns scanned")
    parser.add_argument("--edge", action="store_true", help="steps on the data lanes' common transitions")
    parser.add_argument("--step-timeout", type=int, default=2048, help="words before a step is unknown")
    args = parser.parse_args()
    for nsb in (24, 26):
        fresh, return_us, (period, user), up, edges = scan(nsb, args)
        print(f"{nsb} subbands: return {return_us:.2f} us into the period, link up {up:.1f} us later, "
              f"user {user} of period {period} missed, first fresh precoder {fresh:.1f} us after the return"
              + (f", unknown steps {', '.join(str(e) for e in edges)}" if edges else ""))


if __name__ == "__main__":
    main()
