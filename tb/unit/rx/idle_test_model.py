#!/usr/bin/env python3
"""Bit-level model of the sweep's idle test on the estimate lanes.

Each data lane samples the transmitted bits at its own bit offset, and a
lane inside its transition band reads a bit at random wherever the line
changes at its sampling edge. Frames of random words with the sync word come
between gaps of idle words. The tests of est_rx_align are applied to the raw
nibbles: steady (three equal rotations of 1100) and half steady (one pair of
alternate bits complementary and held over three nibbles), each held for
one more word unless --hold 0, a gap word when every lane is half steady,
and an idle word when two lanes are steady as well.

The script prints the chance rates on random words and checks, over random
placements with bit offsets within three neighbouring values, that every gap
has a gap word, that every gap with two lanes inside their eyes has an idle
word, and that every lane inside its eye is steady on one of the first
OBSERVE idle words. It exits with 1 on any exception.
"""

import argparse
import itertools
import random
from math import comb

ROTATIONS = {0b1100, 0b0110, 0b0011, 0b1001}
SYNC = 0x1ACFFC1D
IDLE = 0xCCCCCCCC
OBSERVE = 3


def steady(a, b, c):
    return a in ROTATIONS and a == b == c


def half_steady(a, b, c):
    def held(mask):
        return (a & mask) == (b & mask) == (c & mask) and bin(a & mask).count("1") == 1
    return held(0b1010) or held(0b0101)


def lane_bits(words, lane):
    bits = []
    for word in words:
        nibble = (word >> (4 * lane)) & 0xF
        bits += [(nibble >> (3 - k)) & 1 for k in range(4)]
    return bits


def gap_run(offsets, in_band, gap, hold, rng):
    """Gap words, idle words and the steady flags of every lane, word by word."""
    words = [rng.getrandbits(32) for _ in range(20)] + [IDLE] * gap + [SYNC] \
        + [rng.getrandbits(32) for _ in range(20)]
    count = len(words)
    held_steady, held_half = [], []
    for lane in range(8):
        bits = lane_bits(words, lane)
        nibbles = []
        for k in range(count):
            nibble = 0
            for s in range(4 * k, 4 * k + 4):
                j = s - offsets[lane]
                value = bits[j] if 0 <= j < len(bits) else 0
                if in_band[lane] and j >= 1 and rng.random() < 0.5:
                    value = bits[j - 1]
                nibble = nibble << 1 | value
            nibbles.append(nibble)
        three = [k >= 2 and steady(nibbles[k], nibbles[k - 1], nibbles[k - 2]) for k in range(count)]
        half = [k >= 2 and half_steady(nibbles[k], nibbles[k - 1], nibbles[k - 2]) for k in range(count)]
        held_steady.append([three[k] or (hold and k >= 1 and three[k - 1]) for k in range(count)])
        held_half.append([half[k] or (hold and k >= 1 and half[k - 1]) for k in range(count)])
    gap_words = [all(held_half[lane][k] for lane in range(8)) for k in range(count)]
    idle_words = [gap_words[k] and sum(held_steady[lane][k] for lane in range(8)) >= 2 for k in range(count)]
    return gap_words, idle_words, held_steady


def chance_rates(hold):
    steady_rate = half_rate = 0
    for d, c, b, a in itertools.product(range(16), repeat=4):
        steady_rate += steady(a, b, c) or (hold and steady(b, c, d))
        half_rate += half_steady(a, b, c) or (hold and half_steady(b, c, d))
    steady_rate /= 16 ** 4
    half_rate /= 16 ** 4
    idle = sum(comb(8, k) * steady_rate ** k * (half_rate - steady_rate) ** (8 - k) for k in range(2, 9))
    old = sum(comb(8, k) * (1 / 64) ** k * (63 / 64) ** (8 - k) for k in range(6, 9))
    return steady_rate, half_rate, half_rate ** 8, idle, old


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hold", type=int, default=1, choices=(0, 1), help="hold each test one more word")
    parser.add_argument("--trials", type=int, default=4000, help="placements per gap length")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    steady_rate, half_rate, gap_rate, idle_rate, old_rate = chance_rates(args.hold)
    print(f"random words: lane steady {steady_rate:.2e}, lane half steady {half_rate:.3f}, "
          f"gap word {gap_rate:.2e}, idle word {idle_rate:.2e} (six of eight steady on one word {old_rate:.2e})")

    failures = 0
    for gap in (4, 5, 6, 8):
        lucky = band_steps = 0
        for _ in range(args.trials):
            base = rng.randrange(0, 12)
            offsets = [base + rng.randrange(0, 3) for _ in range(8)]
            in_band = [rng.random() < 0.4 for _ in range(8)]
            gap_words, idle_words, held_steady = gap_run(offsets, in_band, gap, args.hold, rng)
            clean = [lane for lane in range(8) if not in_band[lane]]
            observed = [k for k, idle in enumerate(idle_words) if idle][:OBSERVE]
            if not any(gap_words):
                failures += 1
                print(f"gap of {gap}: no gap word, offsets {offsets}, in band {in_band}")
                continue
            if len(clean) < 2:
                continue
            if not observed:
                failures += 1
                print(f"gap of {gap}: no idle word, offsets {offsets}, in band {in_band}")
                continue
            for lane in clean:
                if not any(held_steady[lane][k] for k in observed):
                    failures += 1
                    print(f"gap of {gap}: lane {lane} inside its eye not steady, offsets {offsets}, in band {in_band}")
            for lane in range(8):
                if in_band[lane]:
                    band_steps += 1
                    lucky += any(held_steady[lane][k] for k in observed)
        print(f"gap of {gap} idle words: a lane inside its band steady on an observed idle word "
              f"in {lucky} of {band_steps} steps ({lucky / max(band_steps, 1):.3f})")
    print(f"{failures} exceptions")
    raise SystemExit(1 if failures else 0)


if __name__ == "__main__":
    main()
