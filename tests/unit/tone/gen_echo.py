#!/usr/bin/env python3
"""Writes the bins of each side's own training through echo paths that the canceller has not learned, bins
whose quadrant steps against the side's own training put |U| + |V| at 62 and 64, and the far end's training A
beside such an echo."""
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from raintree import link, tone  # noqa: E402
from raintree.fixed import pack, rev8, sat12, unpack  # noqa: E402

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


FAR_FACING = {"uphole": "downhole", "downhole": "uphole"}
FAR_PATH = (0.7, 0.15, -0.08)
START = link.PREFIX - link.WINDOW_EARLY

# far end's path, window start in the far end's symbol, echo path, start of the echo's symbol against the far
# end's, and the echo's share r: the rms over tones 1 to 255 of |echo bin| / |far-end bin|
MIX_CASES = [
    (FAR_PATH, START, ECHO_CASES[0][0], 0, 0.15),
    (FAR_PATH, START, ECHO_CASES[2][0], 200, 0.3),
    (FAR_PATH, START, ECHO_CASES[3][0], 377, 0.6),
]
MIX_FAR = [True, False, False]


def fractional_path(delay):
    # a Hann-windowed sinc, so the far end's path delays by a fraction of a sample as well
    taps = []
    for n in range(int(delay) + 6):
        x = n - delay
        taps.append(0.0 if abs(x) >= 5 else 0.7 * (1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x))
                    * (0.5 + 0.5 * math.cos(math.pi * x / 5)))
    return tuple(taps)


# Limit mixtures, searched over r from 0.2 to 0.28: the figure at FAR_LIMIT with the window at the end of the
# prefix, just above it one sample earlier, and 60,509 (245^2 + 22^2, the largest figure under the limit) where
# the path and the early window delay the far end by about 7.5 samples. Each entry is the paths, window start,
# echo offset and the accepted figures.
LIMIT_MIXES = [
    ([FAR_PATH], 32, ECHO_CASES[0][0], 0, (tone.FAR_LIMIT, tone.FAR_LIMIT)),
    ([FAR_PATH], 31, ECHO_CASES[0][0], 0, (tone.FAR_LIMIT + 1, tone.FAR_LIMIT + 100)),
    ([fractional_path(3 + f / 20) for f in range(8, 15)], START, ECHO_CASES[0][0], 0, (60509, 60509)),
]
LIMIT_FAR = [True, True, False]


def line(samples, taps):
    return [sum(taps[j] * samples[n - j] for j in range(len(taps)) if n >= j) for n in range(len(samples))]


def power(words):
    return [sum(v * v for v in unpack(words[rev8(k)])) for k in range(256)]


class Mixture:
    # the far end's training A and the side's own through their paths, three equal symbols each
    def __init__(self, facing, far_path, start, echo_path, offset):
        self.start = start
        self.far = line(link.transmit_training("A", FAR_FACING[facing]) * 3, far_path)
        own = link.transmit_training("A", facing) * 3
        self.echo = line(own[offset:] + own[:offset], echo_path)
        far_power = power(self.bins(self.far))
        echo_power = power(self.bins(self.echo))
        self.unit_share = math.sqrt(sum(echo_power[k] / far_power[k] for k in range(1, 256)) / 255)

    def bins(self, samples):
        return link.receive_bins([int(math.floor(v + 0.5)) for v in samples[link.SYMBOL:2 * link.SYMBOL]],
                                 start=self.start)

    def words(self, share, rng):
        scale = share / self.unit_share
        adc = [sat12(int(math.floor(f + scale * e + rng.uniform(-1.0, 1.0) + 0.5)))
               for f, e in zip(self.far, self.echo)]
        return link.receive_bins(adc[link.SYMBOL:2 * link.SYMBOL], start=self.start)


def judge(facing, words):
    result = tone.receive_pass(words, [(256, 0)] * 256, [0] * 256, [2] * 256, 0, "A", sequence=tone.RECEIVED[facing])
    u, v, own = tone.own_signal(result, tone.SENT[facing])
    _, _, figure, far = tone.far_training(result, tone.RECEIVED[facing])
    return u, v, own, figure, far


def write_words(name, words):
    with open(name, "w") as f:
        for word in words:
            f.write(f"{word:08x}\n")


def write_mixes(out, facing):
    rng = random.Random(20270105)
    cases = []
    for (far_path, start, echo_path, offset, share), far in zip(MIX_CASES, MIX_FAR):
        words = Mixture(facing, far_path, start, echo_path, offset).words(share, rng)
        cases.append((share, words, far))
    for (paths, start, echo_path, offset, (low, high)), far in zip(LIMIT_MIXES, LIMIT_FAR):
        found = None
        for path in paths:
            mixture = Mixture(facing, path, start, echo_path, offset)
            for step in range(161):
                share = 0.2 + 0.0005 * step
                words = mixture.words(share, random.Random(step))
                if low <= judge(facing, words)[3] <= high:
                    found = (share, words, far)
                    break
            if found:
                break
        if not found:
            raise SystemExit(f"no mixture with a figure of {low} to {high}, {facing} side")
        cases.append(found)
    for case, (share, words, far) in enumerate(cases):
        u, v, own, figure, model_far = judge(facing, words)
        print(f"mixture {case}, {facing} side: r {share:.4f}, figure {figure}, far end's training {model_far}, "
              f"U {u}, V {v}")
        if own or model_far != far:
            raise SystemExit(f"mixture {case}, {facing} side: own {own}, far end's training {model_far}")
        write_words(f"{out}/rx_mix_{case}_{facing}.hex", words)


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
        write_mixes(out, facing)


if __name__ == "__main__":
    main(sys.argv[1])
