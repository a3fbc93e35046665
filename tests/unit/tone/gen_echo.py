#!/usr/bin/env python3
"""Writes the bins of each side's own training through echo paths that the canceller has not learned, and bins
whose quadrant steps against the side's own training put |U| + |V| at 62 and 64."""
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from raintree import link, tone  # noqa: E402
from raintree.fixed import pack, rev8, sat12  # noqa: E402

# echo path taps from the DAC word to the cancelled sample, and the window start in the symbol
ECHO_CASES = [
    ((0.9, -0.45, 0.25, -0.1, 0.05), link.PREFIX - link.WINDOW_EARLY),
    ((0.9, -0.45, 0.25, -0.1, 0.05), 0),
    ((0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.6, 0.35, -0.25, 0.12), 31),
    ((1.7, -0.9, 0.35), 16),
    ((0.25, -0.1, 0.05), 12),
]


def echo_bins(facing, polarity, taps, start, rng):
    # three equal symbols, so the middle one has the previous symbol's tail in its echo
    samples = link.transmit_training(polarity, facing) * 3
    echo = []
    for n in range(len(samples)):
        value = sum(taps[j] * samples[n - j] for j in range(len(taps)) if n >= j)
        echo.append(sat12(int(math.floor(value + rng.uniform(-1.0, 1.0) + 0.5))))
    return link.receive_bins(echo[link.SYMBOL:2 * link.SYMBOL], start=start)


# counts of the quadrant steps d = 0, 1, 2, 3 over tones 2 to 255, giving U and V of 64, 0 / 0, -64 /
# -32, 32 (own) and 62, 0 / -30, -32 (not own)
LIMIT_CASES = [(104, 55, 40, 55), (50, 45, 50, 109), (50, 77, 82, 45), (102, 56, 40, 56), (48, 48, 78, 80)]


def limit_bins(facing, counts, rng):
    # the own point turned by p(k) quarter turns, each tone scaled on its own so that no quadrant moves
    steps = [d for d, count in enumerate(counts) for _ in range(count)]
    rng.shuffle(steps)
    own = tone.TRAINING[tone.SENT[facing]]["A"]
    words = [0] * 256
    turn = rng.randrange(4)
    for k in range(1, 256):
        if k > 1:
            turn = (turn + steps[k - 2]) % 4
        re, im = own[k]
        for _ in range(turn):
            re, im = -im, re
        scale = rng.uniform(0.5, 1.5)
        words[rev8(k)] = pack(int(re * scale), int(im * scale))
    return words


def main(out):
    rng = random.Random(20261228)
    for facing in tone.SENT:
        for case, (taps, start) in enumerate(ECHO_CASES):
            for polarity in ("A", "B"):
                words = echo_bins(facing, polarity, taps, start, rng)
                with open(f"{out}/rx_echo_{case}_{polarity}_{facing}.hex", "w") as f:
                    for word in words:
                        f.write(f"{word:08x}\n")
                if polarity == "A":
                    result = tone.receive_pass(words, [(256, 0)] * 256, [0] * 256, [2] * 256, 0, "A",
                                               sequence=tone.RECEIVED[facing])
                    u, v, own = tone.own_signal(result, tone.SENT[facing])
                    print(f"echo case {case}, {facing} side: U {u}, V {v}, own {own}")
        for case, counts in enumerate(LIMIT_CASES):
            words = limit_bins(facing, counts, rng)
            result = tone.receive_pass(words, [(256, 0)] * 256, [0] * 256, [2] * 256, 0, "A",
                                       sequence=tone.RECEIVED[facing])
            u, v, own = tone.own_signal(result, tone.SENT[facing])
            assert (u, v) == (counts[0] - counts[2], counts[1] - counts[3]), (case, u, v)
            with open(f"{out}/rx_limit_{case}_{facing}.hex", "w") as f:
                for word in words:
                    f.write(f"{word:08x}\n")
            print(f"limit case {case}, {facing} side: U {u}, V {v}, own {own}")


if __name__ == "__main__":
    main(sys.argv[1])
