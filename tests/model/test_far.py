import functools
import math
import random
import statistics

import pytest

from raintree import acquire, echo, link, tone
from test_own import ALIGNED, DELAYS, FACINGS, GAINS, OTHER, PATHS, SYMBOL, adc_words, own_echo, own_figure

PREFIX_STARTS = range(0, link.PREFIX + 1)
LOADINGS = range(2, 11)

# far-end paths: Gaussian taps of unit energy, decaying to 1/20 at the last tap unless even
PATH_TAPS = (2, 4, 8, 16, 24, 32)
PATH_SEEDS = 3
SPREAD_TAPS = (16, 24, 32)
EVEN_PATHS = 20

# echo of the side's own training A beside the far end's A, at a ratio of rms
ECHO_OFFSETS = {path: range(0, SYMBOL, 8 if path == "short" else 16) for path in PATHS}
WEAK_RATIO = 0.1
LIMIT_RATIO = 0.25
STRONG_RATIOS = (0.3, 0.5, 1.0)
ACQUISITION_OFFSETS = range(0, SYMBOL, 16)


def far_figure(adc, start, facing):
    # the first pass of a run, from an equalizer of 1.0, against the far end's sequence
    sequence = tone.RECEIVED[facing]
    words = link.receive_bins(adc, start=start)
    result = tone.receive_pass(words, [(256, 0)] * 256, [0] * 256, [0] * 256, training="A", sequence=sequence)
    _, _, figure, far = tone.far_training(result, sequence)
    return figure, far


def far_cases(found):
    return sorted(key for key, (_, far) in found.items() if far)


def not_far_cases(found):
    return sorted(key for key, (_, far) in found.items() if not far)


def least(found):
    return min(figure for figure, _ in found.values())


def largest(found):
    return max(figure for figure, _ in found.values())


def far_path(taps, seed, decay=3.0):
    rng = random.Random(seed)
    path = [rng.gauss(0, 1) * math.exp(-decay * k / taps) for k in range(taps)]
    scale = 1 / math.sqrt(sum(tap * tap for tap in path))
    return tuple(tap * scale for tap in path)


def through_path(facing, path, seed, polarity="A"):
    # the far end's training, repeated, through a path whose first tap arrives with no delay
    dac = link.transmit_training(polarity, OTHER[facing]) * 2
    return adc_words(echo.line_echo(dac, path, delay=0), seed=seed)


def decaying_paths():
    return {(taps, index): far_path(taps, 100 * taps + index) for taps in PATH_TAPS for index in range(PATH_SEEDS)}


@pytest.mark.parametrize("facing", FACINGS)
def test_far_end_training_is_far_at_every_window_start(facing, record_property):
    found = {}
    for polarity in "AB":
        for gain in GAINS:
            far = [gain * word for word in link.transmit_training(polarity, OTHER[facing])] * 2
            adc = adc_words(far, seed=int(gain * 4) + (polarity == "B"))
            for start in PREFIX_STARTS:
                found[polarity, gain, start] = far_figure(adc, SYMBOL + start, facing)
    record_property("least", least(found))
    assert not_far_cases(found) == []


@pytest.mark.parametrize("facing", FACINGS)
def test_late_far_end_training_is_far(facing, record_property):
    found = {}
    for polarity in "AB":
        for delay in DELAYS:
            adc = adc_words(link.transmit_training(polarity, OTHER[facing], delay=delay) * 2, seed=int(delay * 8))
            for start in PREFIX_STARTS:
                found[polarity, delay, start] = far_figure(adc, SYMBOL + start, facing)
    record_property("least", least(found))
    assert not_far_cases(found) == []


@pytest.mark.parametrize("facing", FACINGS)
def test_far_end_training_through_a_decaying_path_is_far(facing, record_property):
    # every window start from the path's last tap to the end of the prefix
    found = {}
    for (taps, index), path in decaying_paths().items():
        adc = through_path(facing, path, seed=taps + index)
        for start in range(taps - 1, link.PREFIX + 1):
            found[taps, index, start] = far_figure(adc, SYMBOL + start, facing)
    record_property("least", least(found))
    record_property("least at 32 taps", least({key: value for key, value in found.items() if key[0] == 32}))
    assert not_far_cases(found) == []


# a listed miss: a window that starts before the far end's path has ended holds part of the symbol before
SPREAD_MISS = pytest.mark.xfail(strict=True, reason="window ahead of the path's last tap: 16 to 32 taps give "
                                                    "figures under FAR_LIMIT")


@pytest.mark.parametrize("facing", [pytest.param(facing, marks=SPREAD_MISS) for facing in FACINGS])
def test_far_end_training_is_far_with_its_path_reaching_into_the_window(facing, record_property):
    found = {}
    for (taps, index), path in decaying_paths().items():
        if taps not in SPREAD_TAPS:
            continue
        adc = through_path(facing, path, seed=taps + index)
        for start in range(0, taps - 1):
            found[taps, index, start] = far_figure(adc, SYMBOL + start, facing)
    record_property("least", least(found))
    record_property("not far", len(not_far_cases(found)))
    assert not_far_cases(found) == []


# a listed miss: 32 taps of equal variance put several deep fades among the tones, each a jump of the sector
EVEN_MISS = pytest.mark.xfail(strict=True, reason="32 even taps: 2 of 20 paths under FAR_LIMIT")


@pytest.mark.parametrize("facing", [pytest.param(facing, marks=EVEN_MISS) for facing in FACINGS])
def test_far_end_training_through_an_even_32_tap_path_is_far(facing, record_property):
    found = {}
    for index in range(EVEN_PATHS):
        adc = through_path(facing, far_path(32, index, decay=0.0), seed=index)
        for start in (31, 32):
            found[index, start] = far_figure(adc, SYMBOL + start, facing)
    record_property("least", least(found))
    record_property("paths not far", len({index for index, _ in not_far_cases(found)}))
    assert not_far_cases(found) == []


@functools.lru_cache(maxsize=None)
def echo_parts(facing, path):
    far = link.transmit_training("A", OTHER[facing])
    own = own_echo(facing, PATHS[path])[SYMBOL:2 * SYMBOL]
    return far, own, math.sqrt(sum(word * word for word in far) / sum(value * value for value in own))


def beside_echo(facing, path, ratio, offset, symbols=2):
    # the far end's A from sample 0, and the own echo at ratio times the far end's rms, with the side's own
    # symbols starting offset samples earlier; the short path gives the mixture of the own-signal tests
    far, own, unit = echo_parts(facing, path)
    line = [far[n % SYMBOL] + ratio * unit * own[(n + offset) % SYMBOL] for n in range(symbols * SYMBOL)]
    return adc_words(line, seed=offset)


def echo_figures(facing, ratio):
    return {(path, offset): far_figure(beside_echo(facing, path, ratio, offset), SYMBOL + ALIGNED, facing)
            for path in PATHS for offset in ECHO_OFFSETS[path]}


@pytest.mark.parametrize("facing", FACINGS)
def test_far_end_beside_a_weak_own_echo_is_far(facing, record_property):
    found = echo_figures(facing, WEAK_RATIO)
    record_property("least", least(found))
    assert not_far_cases(found) == []


@pytest.mark.parametrize("facing", FACINGS)
def test_far_end_beside_an_own_echo_at_a_quarter_lies_at_the_limit(facing, record_property):
    found = echo_figures(facing, LIMIT_RATIO)
    record_property("least", least(found))
    record_property("median", statistics.median_low(figure for figure, _ in found.values()))
    record_property("largest", largest(found))
    record_property("far", f"{len(far_cases(found))} of {len(found)}")
    assert 0 < len(far_cases(found)) < len(found)


@pytest.mark.parametrize("ratio", STRONG_RATIOS)
@pytest.mark.parametrize("facing", FACINGS)
def test_far_end_beside_a_stronger_own_echo_is_not_far(facing, ratio, record_property):
    found = echo_figures(facing, ratio)
    record_property("largest", largest(found))
    assert far_cases(found) == []


def test_the_own_signal_miss_beside_an_equal_echo_is_not_far(record_property):
    # facing downhole, own symbols 336 samples ahead: the far end's boundary is taken and the own check passes it
    adc = beside_echo("downhole", "short", 1.0, 336, 10)
    search = acquire.Acquisition()
    assert search.feed(adc[:8 * SYMBOL]) is not None
    own, is_own = own_figure(adc, search.first_stored, "downhole")
    figure, far = far_figure(adc, search.first_stored, "downhole")
    record_property("own", own)
    record_property("figure", figure)
    assert not is_own
    assert not far


@pytest.mark.parametrize("ratio", [1.0, 2.0])
@pytest.mark.parametrize("facing", FACINGS)
def test_an_echo_as_strong_as_the_far_end_never_starts_a_run(facing, ratio, record_property):
    outcomes = {"none": 0, "own": 0, "not far": 0}
    found = {}
    for offset in ACQUISITION_OFFSETS:
        adc = beside_echo(facing, "short", ratio, offset, 10)
        search = acquire.Acquisition()
        if search.feed(adc[:8 * SYMBOL]) is None:
            outcomes["none"] += 1
            continue
        if own_figure(adc, search.first_stored, facing)[1]:
            outcomes["own"] += 1
            continue
        found[offset] = far_figure(adc, search.first_stored, facing)
        outcomes["not far"] += not found[offset][1]
    for outcome, count in outcomes.items():
        record_property(outcome, count)
    if found:
        record_property("largest", largest(found))
    assert far_cases(found) == []


@pytest.mark.parametrize("facing", FACINGS)
def test_far_end_frames_are_not_far(facing, record_property):
    rng = random.Random(11)
    found = {}
    for bits in LOADINGS:
        for index in range(4):
            symbol = link.transmit_frame(link.random_frame(255 * bits, rng), link.full_load(bits), OTHER[facing])
            adc = adc_words(symbol, seed=bits * 4 + index)
            for start in (0, ALIGNED):
                found[bits, index, start] = far_figure(adc, start, facing)
    record_property("largest", largest(found))
    assert far_cases(found) == []


@pytest.mark.parametrize("facing", FACINGS)
def test_noise_is_not_far(facing, record_property):
    found = {}
    for noise in (0.3, 3.0, 30.0):
        adc = adc_words([0] * 2 * SYMBOL, seed=int(noise * 10), noise=noise)
        for start in range(0, SYMBOL, 68):
            found[noise, start] = far_figure(adc, start, facing)
    record_property("largest", largest(found))
    assert far_cases(found) == []


# every bin of tones 1 to 255 is 0, so every tone falls in one sector with a step of 0: the floor rejects it
@pytest.mark.parametrize("facing", FACINGS)
def test_a_silent_line_is_not_far(facing, record_property):
    found = {level: far_figure([level] * SYMBOL, ALIGNED, facing) for level in (0, 1, -5)}
    record_property("largest", largest(found))
    assert far_cases(found) == []


@pytest.mark.parametrize("facing", FACINGS)
def test_own_echo_is_not_far(facing, record_property):
    found = {}
    for path in PATHS:
        adc = adc_words(own_echo(facing, PATHS[path]), seed=list(PATHS).index(path))
        for offset in ECHO_OFFSETS[path]:
            found[path, offset] = far_figure(adc, SYMBOL + offset, facing)
    record_property("largest", largest(found))
    assert far_cases(found) == []
