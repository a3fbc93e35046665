import functools
import math
import random
import sys

import pytest

from raintree import acquire, echo, link, tone
from raintree.fixed import sat12

SYMBOL = link.SYMBOL
NOISE = 0.3
FACINGS = ("uphole", "downhole")
OTHER = {"uphole": "downhole", "downhole": "uphole"}

# the window that acquisition gives on a boundary, 4 samples before the end of the prefix
ALIGNED = link.PREFIX - link.WINDOW_EARLY

# the canceller's coefficients are 0, so the whole echo of the side's own training reaches the receiver
SHORT_PATH = (0.9, -0.45, 0.25, -0.1, 0.05)
WEAK = 0.22
STRONG = 2.0


def random_path(taps, total, seed):
    rng = random.Random(seed)
    path = [rng.gauss(0, 1) for _ in range(taps)]
    scale = total / sum(abs(tap) for tap in path)
    return tuple(tap * scale for tap in path)


PATHS = {
    "short": SHORT_PATH,
    "24 weak": random_path(24, WEAK, 1),
    "24 strong": random_path(24, STRONG, 2),
    "40 weak": random_path(40, WEAK, 3),
    "40 strong": random_path(40, STRONG, 4),
}

OWN_OFFSETS = range(0, SYMBOL, 3)
PREFIX_OFFSETS = range(0, link.PREFIX + 1, 2)
MISALIGNED_OFFSETS = range(link.PREFIX + 1, SYMBOL, 34)
GAINS = (0.5, 1.0, 2.0)
DELAYS = (0.25, 0.5, 0.75)
LOADINGS = (2, 4, 6, 8, 10)
MIXTURE_OFFSETS = range(0, SYMBOL, 8)
ACQUISITION_OFFSETS = range(0, SYMBOL, 16)


def adc_words(values, seed, noise=NOISE):
    rng = random.Random(seed)
    return [sat12(int(math.floor(value + rng.gauss(0, noise) + 0.5))) for value in values]


def own_figure(adc, start, facing):
    # the first pass of TRAIN, from an equalizer of 1.0, against the far end's sequence
    words = link.receive_bins(adc, start=start)
    result = tone.receive_pass(words, [(256, 0)] * 256, [0] * 256, [0] * 256, training="A",
                               sequence=tone.RECEIVED[facing])
    u, v, own = tone.own_signal(result, tone.SENT[facing])
    return abs(u) + abs(v), own


def figures(adc, starts, facing):
    return {start: own_figure(adc, start, facing) for start in starts}


def own_windows(found):
    return sorted(start for start, (_, own) in found.items() if own)


def not_own_windows(found):
    return sorted(start for start, (_, own) in found.items() if not own)


def least(found):
    return min(figure for figure, _ in found.values())


def largest(found):
    return max(figure for figure, _ in found.values())


def own_echo(facing, path, polarities="AAA"):
    dac = [word for polarity in polarities for word in link.transmit_training(polarity, facing)]
    return echo.line_echo(dac, path)


@pytest.mark.parametrize("path", PATHS)
@pytest.mark.parametrize("facing", FACINGS)
def test_own_echo_is_own_at_every_window_offset(facing, path, record_property):
    adc = adc_words(own_echo(facing, PATHS[path]), seed=list(PATHS).index(path))
    found = figures(adc, [SYMBOL + offset for offset in OWN_OFFSETS], facing)
    record_property("least", least(found))
    record_property("aligned", own_figure(adc, SYMBOL + 2 + ALIGNED, facing)[0])
    assert not_own_windows(found) == []


@pytest.mark.parametrize("facing", FACINGS)
def test_own_echo_across_the_change_from_a_to_b_is_own(facing, record_property):
    # every window that holds part of both symbols' echo, and the first of B alone
    adc = adc_words(own_echo(facing, SHORT_PATH, "AABB"), seed=5)
    change = 2 * SYMBOL + 2
    found = figures(adc, range(change - 511, change + len(SHORT_PATH) + 3, 4), facing)
    record_property("least", least(found))
    assert not_own_windows(found) == []


@pytest.mark.parametrize("facing", FACINGS)
def test_far_end_training_is_not_own(facing, record_property):
    far_facing = OTHER[facing]
    found = {}
    for polarity in "AB":
        for gain in GAINS:
            far = [gain * word for word in link.transmit_training(polarity, far_facing)] * 3
            adc = adc_words(far, seed=int(gain * 4) + (polarity == "B"))
            offsets = list(PREFIX_OFFSETS) + list(MISALIGNED_OFFSETS if gain == 1.0 else [])
            for offset in offsets:
                found[polarity, gain, offset] = own_figure(adc, SYMBOL + offset, facing)

    # the far end turning from A to B, as it enters READY
    far = [word for polarity in "AABB" for word in link.transmit_training(polarity, far_facing)]
    adc = adc_words(far, seed=9)
    for start in range(2 * SYMBOL - 511, 2 * SYMBOL + 1, 17):
        found["AB", 1.0, start] = own_figure(adc, start, facing)

    record_property("largest", largest(found))
    assert own_windows(found) == []


@pytest.mark.parametrize("facing", FACINGS)
def test_late_far_end_training_is_not_own(facing, record_property):
    found = {}
    for delay in DELAYS:
        adc = adc_words(link.transmit_training("A", OTHER[facing], delay=delay) * 2, seed=int(delay * 8))
        for offset in PREFIX_OFFSETS:
            found[delay, offset] = own_figure(adc, SYMBOL + offset, facing)
    record_property("largest", largest(found))
    assert own_windows(found) == []


@pytest.mark.parametrize("facing", FACINGS)
def test_far_end_frames_are_not_own(facing, record_property):
    rng = random.Random(7)
    found = {}
    for bits in LOADINGS:
        for index in range(4):
            symbol = link.transmit_frame(link.random_frame(255 * bits, rng), link.full_load(bits), OTHER[facing])
            adc = adc_words(symbol, seed=bits * 4 + index)
            for offset in (0, ALIGNED):
                found[bits, index, offset] = own_figure(adc, offset, facing)
    record_property("largest", largest(found))
    assert own_windows(found) == []


@pytest.mark.parametrize("facing", FACINGS)
def test_noise_and_a_silent_line_are_not_own(facing, record_property):
    found = {}
    for noise in (0.3, 3.0, 30.0):
        adc = adc_words([0] * 2 * SYMBOL, seed=int(noise * 10), noise=noise)
        for start in range(0, SYMBOL, 68):
            found[noise, start] = own_figure(adc, start, facing)
    silent = own_figure([0] * SYMBOL, ALIGNED, facing)
    found["silent"] = silent
    record_property("largest", largest(found))
    record_property("silent", silent[0])
    assert own_windows(found) == []


@functools.lru_cache(maxsize=None)
def mixture_parts(facing):
    far = link.transmit_training("A", OTHER[facing])
    own = own_echo(facing, SHORT_PATH)[SYMBOL:2 * SYMBOL]
    return far, own, math.sqrt(sum(word * word for word in far) / sum(value * value for value in own))


def mixture(facing, ratio, offset, symbols):
    # the far end's A from sample 0, and the own echo through the short path at ratio times the far end's
    # rms, with the side's own symbols starting offset samples earlier
    far, own, unit = mixture_parts(facing)
    line = [far[n % SYMBOL] + ratio * unit * own[(n + offset) % SYMBOL] for n in range(symbols * SYMBOL)]
    return adc_words(line, seed=offset)


@pytest.mark.parametrize("ratio", [0.25, 0.5])
@pytest.mark.parametrize("facing", FACINGS)
def test_far_end_beside_a_weaker_own_echo_is_not_own(facing, ratio, record_property):
    found = {offset: own_figure(mixture(facing, ratio, offset, 2), SYMBOL + ALIGNED, facing)
             for offset in MIXTURE_OFFSETS}
    record_property("largest", largest(found))
    assert own_windows(found) == []


# a listed miss: facing downhole, the far end's boundary is taken at one offset and the check passes the mixture
STRONG_ECHO_MISS = pytest.mark.xfail(strict=True, reason="facing downhole, echo as strong as the far end: far-end "
                                                         "boundary taken at offset 336, |U| + |V| 42")


@pytest.mark.parametrize("facing, ratio", [
    ("uphole", 1.0),
    pytest.param("downhole", 1.0, marks=STRONG_ECHO_MISS),
    ("uphole", 2.0),
    ("downhole", 2.0),
])
def test_an_echo_as_strong_as_the_far_end_gives_no_boundary_or_own(facing, ratio, record_property):
    outcomes = {"none": 0, "own": 0}
    passed = {}
    aligned = {}
    for offset in ACQUISITION_OFFSETS:
        adc = mixture(facing, ratio, offset, 10)
        aligned[offset] = own_figure(adc, SYMBOL + ALIGNED, facing)
        search = acquire.Acquisition()
        if search.feed(adc[:8 * SYMBOL]) is None:
            outcomes["none"] += 1
            continue
        figure, own = own_figure(adc, search.first_stored, facing)
        if own:
            outcomes["own"] += 1
        else:
            passed[offset] = (search.boundary, figure)
    record_property("no boundary", outcomes["none"])
    record_property("own", outcomes["own"])
    record_property("least on the far end", least(aligned))
    record_property("largest on the far end", largest(aligned))
    assert passed == {}


def test_own_echo_test_fails_with_the_limit_above_every_figure(monkeypatch):
    monkeypatch.setattr(tone, "OWN_LIMIT", 255)
    monkeypatch.setattr(sys.modules[__name__], "OWN_OFFSETS", range(0, SYMBOL, 17))
    with pytest.raises(AssertionError):
        test_own_echo_is_own_at_every_window_offset("uphole", "short", lambda *_: None)


def test_own_echo_test_fails_on_the_far_end_training(monkeypatch):
    # the side's own training swapped for the far end's: what the line carries is then not the side's own
    far_training = link.transmit_training
    monkeypatch.setattr(link, "transmit_training", lambda polarity, facing: far_training(polarity, OTHER[facing]))
    monkeypatch.setattr(sys.modules[__name__], "OWN_OFFSETS", range(0, SYMBOL, 17))
    with pytest.raises(AssertionError):
        test_own_echo_is_own_at_every_window_offset("uphole", "short", lambda *_: None)


def test_far_end_test_fails_with_the_limit_at_zero(monkeypatch):
    monkeypatch.setattr(tone, "OWN_LIMIT", 0)
    with pytest.raises(AssertionError):
        test_late_far_end_training_is_not_own("uphole", lambda *_: None)
