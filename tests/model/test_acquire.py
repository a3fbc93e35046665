import math
import random

import pytest

from raintree import acquire, link

SYMBOL = link.SYMBOL
WINDOWS = 20

# the side faces uphole: it sends training A of U and hears the far end's training A of D
OWN = link.transmit_training("A", "uphole")
FAR = link.transmit_training("A", "downhole")

# the canceller's residue of the side's own signal: a short echo path left over, 2.4 LSB at its peak
RESIDUE_PATH = (0.3, 1.0, -0.5, 0.2)
RESIDUE_PEAK = 2.4
NOISE = 0.3

# the verdict floor of READY, 2^19 against |C| = M of about 1,477,000 at unit gain
FLOOR_GAIN = 0.355


def residue():
    path = [sum(tap * OWN[(n - k) % SYMBOL] for k, tap in enumerate(RESIDUE_PATH)) for n in range(SYMBOL)]
    scale = RESIDUE_PEAK / max(abs(value) for value in path)
    return [value * scale for value in path]


RESIDUE = residue()


def cancelled(count, far_offset=None, far_gain=1.0, own=False, start=0, seed=1, far=FAR):
    # samples counted from the start of one of the side's own symbols; the far end's symbols begin
    # far_offset samples later, and None is a silent far end
    rng = random.Random(seed)
    samples = []
    for n in range(start, start + count):
        value = rng.gauss(0, NOISE)
        if own:
            value += RESIDUE[n % SYMBOL]
        if far_offset is not None:
            value += far_gain * far[(n - far_offset) % SYMBOL]
        samples.append(int(math.floor(value + 0.5)))
    return samples


def error(position, expected):
    difference = (position - expected) % SYMBOL
    return difference - SYMBOL if difference > SYMBOL // 2 else difference


def far_last_sample(offset):
    return (offset - 1) % SYMBOL


OWN_LAST_SAMPLE = SYMBOL - 1


# a listed miss: with training D the equal maxima straddle the window's first sample at offsets 2 and 3,
# and the middle of the first and last maximum falls 2 and 3 samples early
SEAM_MISS = pytest.mark.xfail(strict=True, reason="training D: 2 and 3 samples early at offsets 2 and 3")


@pytest.mark.parametrize("far_facing", [pytest.param("downhole", marks=SEAM_MISS), "uphole"])
def test_boundary_is_the_far_end_last_sample_at_every_offset(far_facing):
    far = link.transmit_training("A", far_facing)
    misses = []
    for offset in range(SYMBOL):
        boundary = acquire.Acquisition(3).feed(cancelled(8 * SYMBOL, offset, seed=offset, far=far))
        if boundary is None or abs(error(boundary, far_last_sample(offset))) > 1:
            misses.append((offset, boundary))
    assert misses == []


@pytest.mark.parametrize("offset", [0, 91, 300, 477, 543])
@pytest.mark.parametrize("rx_shift", [2, 3, 4])
def test_the_stored_window_starts_4_samples_before_the_end_of_the_prefix(offset, rx_shift):
    search = acquire.Acquisition(rx_shift)
    assert search.feed(cancelled(12 * SYMBOL, offset)) is not None
    start = (search.first_stored - offset) % SYMBOL
    assert abs(start - (link.PREFIX - link.WINDOW_EARLY)) <= 1


def test_boundary_at_the_verdict_floor():
    search = acquire.Acquisition(3)
    boundary = search.feed(cancelled(12 * SYMBOL, 91, FLOOR_GAIN))
    assert boundary is not None
    assert abs(error(boundary, far_last_sample(91))) <= 1
    assert min(carrying for _, _, carrying, _ in search.windows[1:]) >= acquire.LEAST_CARRYING


@pytest.mark.parametrize("rx_shift", [2, 3, 4])
def test_a_silent_far_end_gives_no_boundary(rx_shift):
    samples = cancelled(WINDOWS * SYMBOL, own=True)
    assert max(abs(value) for value in samples) <= 3
    search = acquire.Acquisition(rx_shift)
    assert search.feed(samples) is None
    assert len(search.windows) == WINDOWS
    assert not any(counted for _, _, _, counted in search.windows)

    # the residue still correlates at the side's own boundary, so only the count of samples that carry signal stops it
    assert sum(1 for _, c, _, _ in search.windows if c >= 24) >= WINDOWS // 2


def test_without_the_signal_count_a_silent_far_end_gives_the_own_boundary():
    search = acquire.Acquisition(3, count_signal=False)
    boundary = search.feed(cancelled(WINDOWS * SYMBOL, own=True))
    assert boundary is not None
    assert 0 <= error(boundary, OWN_LAST_SAMPLE) <= len(RESIDUE_PATH)


def test_the_far_end_returning_after_silence_gives_its_own_boundary():
    offset = 91
    search = acquire.Acquisition(3)
    assert search.feed(cancelled(WINDOWS * SYMBOL, own=True)) is None

    # the side keeps sending, so its residue stays under the far end's signal
    boundary = search.feed(cancelled(12 * SYMBOL, offset, own=True, start=WINDOWS * SYMBOL, seed=2))
    assert boundary is not None
    assert abs(error(boundary, far_last_sample(offset))) <= 1
    assert abs(error(boundary, OWN_LAST_SAMPLE)) > len(RESIDUE_PATH)
    assert search.taken < (WINDOWS + 5) * SYMBOL


def test_equal_maxima_take_the_middle_across_the_wrap():
    assert acquire.centre(10, 14) == 12
    assert acquire.centre(10, 13) == 11
    assert acquire.centre(300, 302) == 301
    assert acquire.centre(2, 540) == 543
    assert acquire.centre(0, 543) == 543


def test_a_restart_keeps_the_sign_history():
    restart = 3000
    search = acquire.Acquisition(3)
    samples = cancelled(12 * SYMBOL, 91)
    assert search.feed(samples[:restart]) is not None
    correlation = search.correlation()

    # the windows count from the restart, and the correlation runs on
    search.restart()
    assert search.boundary is None and search.correlation() == correlation
    boundary = search.feed(samples[restart:])
    assert abs(error(boundary, far_last_sample(91 - restart))) <= 1
    assert search.taken - restart < 5 * SYMBOL


def patterned(count, offset, far_facing, seed=1):
    # the far end's training in its pattern, from its count 0 at the far symbol that starts at offset
    rng = random.Random(seed)
    symbols = {polarity: link.transmit_training(polarity, far_facing) for polarity in "AB"}
    samples = []
    for n in range(count):
        far_symbol = (n - offset) // SYMBOL
        polarity = link.training_pattern(far_facing, far_symbol % 4)
        value = rng.gauss(0, NOISE) + symbols[polarity][(n - offset) % SYMBOL]
        samples.append(int(math.floor(value + 0.5)))
    return samples


@pytest.mark.parametrize("far_facing", ["uphole", "downhole"])
def test_a_far_end_in_its_training_pattern_is_acquired_within_five_windows(far_facing):
    # A, A, B, B moves the middle of the equal maxima by 2 samples from window to window
    misses = []
    for offset in range(0, SYMBOL, 7):
        search = acquire.Acquisition(3)
        boundary = search.feed(patterned(6 * SYMBOL, offset, far_facing, seed=offset))
        if boundary is None or abs(error(boundary, far_last_sample(offset))) > 2:
            misses.append((offset, boundary, [window[0] for window in search.windows]))
    assert misses == []
