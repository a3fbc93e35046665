import functools
import math
import random

import numpy as np
import pytest

from raintree import echo, link

SYMBOL = link.SYMBOL
FACINGS = ("uphole", "downhole")
OTHER = {"uphole": "downhole", "downhole": "uphole"}
SIGN = {"A": 1, "B": -1}


def pattern(facing, first, count):
    return [link.training_pattern(facing, first + index) for index in range(count)]


def three_in_a_row(kinds):
    return [index for index in range(2, len(kinds)) if kinds[index - 2] == kinds[index - 1] == kinds[index]]


# patterns

def test_each_side_sends_its_pattern_from_its_reset():
    for facing, expected in (("uphole", "AABBAABBAA"), ("downhole", "ABABABABAB")):
        side = link.Side(facing)
        kinds = [side.transmit()[1] for _ in range(11)]
        assert kinds == ["silence"] + list(expected)


def test_the_product_of_the_two_patterns_sums_to_zero_over_every_four_symbols():
    for alignment in range(4):
        for first in range(8):
            uphole = pattern("uphole", first, 4)
            downhole = pattern("downhole", first + alignment, 4)
            assert sum(SIGN[u] * SIGN[d] for u, d in zip(uphole, downhole)) == 0


def test_the_count_runs_on_through_every_state():
    # state changes at random, as restarts and time-outs would make them, never reset the count
    rng = random.Random(1)
    for facing in FACINGS:
        side = link.Side(facing)
        side.transmit()
        sent = []
        for _ in range(400):
            if rng.random() < 0.3:
                side._enter(rng.choice(["ACQUIRE", "ACQUIRE", "TRAIN", "TRAIN", "READY"]))
            state = side.state
            sent.append((state, side.transmit()[1]))
        for count, (state, kind) in enumerate(sent):
            if state in ("ACQUIRE", "TRAIN"):
                assert kind == link.training_pattern(facing, count)
            else:
                assert kind == "B"

        # every stretch of ACQUIRE and TRAIN, restarts included, has no three equal symbols in a row
        stretch = []
        for state, kind in sent + [("READY", "B")]:
            if state == "READY":
                assert three_in_a_row(stretch) == []
                stretch = []
            else:
                stretch.append(kind)


# echo canceller beside the far end's training

# DAC word n - 2 - k reaches ADC sample n through PATH[k], so canceller tap k + 2 learns PATH[k]
PATH = (0.9, -0.45, 0.25, -0.1, 0.05)
NOISE = 0.3
# the far end's symbols start this many samples after the side's own, each at another alignment of the counts
OFFSETS = (3, 150, 347, 500)
TAPS = (24, 40)
LONGEST = max(TAPS)
TRAINING = {facing: {polarity: np.array(link.transmit_training(polarity, facing), dtype=np.int64)
                     for polarity in "AB"} for facing in FACINGS}


def rms(values):
    return math.sqrt(np.mean(np.asarray(values, dtype=float) ** 2))


def cancel_many(adc, dac, taps, shifts, weights=None, snapshots=()):
    # echo.cancel on one stream a row, one sample of every row at a time; the taps beyond a row's length stay 0.
    # The accumulator is not saturated here, so the end checks that no coefficient or partial sum reached a rail.
    adc = np.asarray(adc, dtype=np.int64)
    dac = np.asarray(dac, dtype=np.int64)
    rows, count = adc.shape
    assert np.abs(adc).max() <= 2048 and np.abs(dac).max() <= 2048
    mask = (np.arange(LONGEST)[None, :] < np.asarray(taps)[:, None]).astype(np.int64)
    shifts = np.asarray(shifts, dtype=np.int64)
    half = (np.int64(1) << shifts) >> 1

    # x[n - k] for k = 0 upward is a forward slice of the reversed stream
    lead = LONGEST + 2
    reversed_dac = np.ascontiguousarray(np.concatenate([np.zeros((rows, lead), np.int64), dac], axis=1)[:, ::-1])
    reversed_sign = np.where(reversed_dac >= 0, 1, -1)
    top = reversed_dac.shape[1] - 1

    w = np.zeros((rows, LONGEST), np.int64) if weights is None else np.array(weights, dtype=np.int64) * mask
    largest = np.abs(w)
    errors = np.zeros((rows, count + 2), np.int64)
    taken = {}
    for n in range(count):
        if n in snapshots:
            taken[n] = w.copy()
        start = top - lead - n
        acc = np.einsum("ij,ij->i", w >> 4, reversed_dac[:, start:start + LONGEST])
        errors[:, n + 2] = adc[:, n] - ((acc + (1 << 16)) >> 17)
        step = (errors[:, n] + half) >> shifts
        w += step[:, None] * reversed_sign[:, start + 2:start + 2 + LONGEST] * mask
        np.maximum(largest, np.abs(w), out=largest)

    assert largest.max() < 1 << 21
    assert (((largest >> 4) + 1).sum(axis=1) * np.abs(dac).max(axis=1)).max() < 1 << 29
    taken[count] = w.copy()
    return errors[:, 2:], w, taken


def polarities(facing, sending, first, count):
    if sending == "repeated":
        return "A" * count
    if sending == "ready":
        return "B" * count
    return pattern(facing, first, count)


def line_words(facing, sending, symbols, offset, alignment, seed):
    # the side's own symbols, and the ADC words: its echo through PATH, the far end at unit gain and line noise
    own = np.concatenate([TRAINING[facing][p] for p in polarities(facing, sending, 0, symbols)])
    far_facing = OTHER[facing]
    far = np.concatenate([TRAINING[far_facing][p] for p in polarities(far_facing, sending, alignment, symbols + 1)])
    far = far[SYMBOL - offset:SYMBOL - offset + own.size]
    own_echo = np.convolve(own, (0, 0) + PATH)[:own.size]
    noise = np.random.default_rng(seed).normal(0, NOISE, own.size)
    adc = np.clip(np.floor(own_echo + far + noise + 0.5), -2048, 2047).astype(np.int64)
    return own, adc


def intake(weights, taps, facing):
    # the coefficient error applied to the side's own training, as a fraction of the far end's rms
    error = weights[:taps] / 2 ** 21
    error[2:2 + len(PATH)] -= PATH
    own = np.tile(TRAINING[facing]["A"], 3).astype(float)
    return rms(np.convolve(own, error)[SYMBOL:2 * SYMBOL]) / rms(TRAINING[OTHER[facing]]["A"])


def run_cases(cases, symbols, marks, weights=None):
    # cases of (facing, taps, shift, sending, offset index); the intake after each mark, in symbols
    own = []
    adc = []
    for seed, (facing, _, _, sending, index) in enumerate(cases):
        words = line_words(facing, sending, symbols, OFFSETS[index], index, seed)
        own.append(words[0])
        adc.append(words[1])
    _, _, taken = cancel_many(adc, own, [case[1] for case in cases], [case[2] for case in cases],
                              None if weights is None else [weights] * len(cases),
                              snapshots={SYMBOL * mark for mark in marks})
    return {case: {mark: intake(taken[SYMBOL * mark][row], case[1], case[0]) for mark in marks}
            for row, case in enumerate(cases)}


def test_numpy_canceller_matches_the_model():
    cases = [("uphole", 24, 0, "patterns", 0), ("downhole", 40, 2, "repeated", 1), ("uphole", 40, 7, "ready", 2),
             ("downhole", 24, 2, "patterns", 3)]
    own = []
    adc = []
    for seed, (facing, _, _, sending, index) in enumerate(cases):
        words = line_words(facing, sending, 2, OFFSETS[index], index, seed)
        own.append(words[0])
        adc.append(words[1])
    start = converged()
    for weights in (None, start):
        errors, w, _ = cancel_many(adc, own, [case[1] for case in cases], [case[2] for case in cases],
                                   None if weights is None else [weights] * len(cases))
        for row, (_, taps, shift, _, _) in enumerate(cases):
            model_errors, model_weights = echo.cancel(adc[row].tolist(), own[row].tolist(), taps, shift,
                                                      None if weights is None else weights[:taps].tolist())
            assert errors[row].tolist() == model_errors
            assert w[row][:taps].tolist() == model_weights
            assert not w[row][taps:].any()

    # the line's echo is the model's
    assert np.allclose(np.convolve(own[0], (0, 0) + PATH)[:own[0].size], echo.line_echo(own[0].tolist(), PATH))


# symbols from coefficients of 0, the intake taken at the last four symbol boundaries (every phase of the patterns)
LEARN_SYMBOLS = 400
LAST_MARKS = range(LEARN_SYMBOLS - 3, LEARN_SYMBOLS + 1)

# the intake at LEARN_SYMBOLS: at least REPEATED with training A in every symbol of both ends, at most
# PATTERNS with the training patterns
REPEATED = {24: 0.15, 40: 0.2}
PATTERNS = {0: 0.04, 2: 0.015}


@functools.lru_cache(maxsize=None)
def learned():
    cases = [(facing, taps, shift, sending, index) for facing in FACINGS for taps in TAPS for shift in (0, 2)
             for sending in ("repeated", "patterns") for index in range(len(OFFSETS))]
    return run_cases(cases, LEARN_SYMBOLS, (100, 200) + tuple(LAST_MARKS))


def learned_figures(taps, shift, sending, record_property):
    # the figure of each case, with the largest after 100 and 200 symbols and for each facing recorded beside it
    figures = {case: marks for case, marks in learned().items() if case[1:4] == (taps, shift, sending)}
    for mark in (100, 200):
        record_property("largest after %d" % mark, round(max(marks[mark] for marks in figures.values()), 5))
    last = {case: max(marks[mark] for mark in LAST_MARKS) for case, marks in figures.items()}
    for facing in FACINGS:
        record_property(facing, "%.5f to %.5f" % (min(v for c, v in last.items() if c[0] == facing),
                                                  max(v for c, v in last.items() if c[0] == facing)))
    return list(last.values())


@pytest.mark.parametrize("taps", TAPS)
@pytest.mark.parametrize("shift", [0, 2])
def test_repeated_training_at_both_ends_enters_the_estimate(taps, shift, record_property):
    figures = learned_figures(taps, shift, "repeated", record_property)
    assert min(figures) > REPEATED[taps]


@pytest.mark.parametrize("taps", TAPS)
@pytest.mark.parametrize("shift", [0, 2])
def test_training_patterns_keep_the_far_end_out_of_the_estimate(taps, shift, record_property):
    figures = learned_figures(taps, shift, "patterns", record_property)
    assert max(figures) < PATTERNS[shift]


# both ends in READY from a converged canceller, with the training patterns from the same start beside them
READY_SYMBOLS = 64
READY_MARKS = (1, 2, 4, 8, 13, 14, 15, 16, 32, 61, 62, 63, 64)
# the intake after 16 symbols (64 at ECHO_SHIFT 7) of B at both ends lies in these bounds
READY_GROWTH = {(24, 0): (0.1, 0.3), (40, 0): (0.15, 0.35), (24, 2): (0.035, 0.11), (40, 2): (0.05, 0.13),
                (24, 7): (0.005, 0.02), (40, 7): (0.007, 0.025)}
READY_PATTERNS = {0: 0.05, 2: 0.015, 7: 0.002}


def converged():
    weights = np.zeros(LONGEST, np.int64)
    weights[2:2 + len(PATH)] = np.round(np.array(PATH) * 2 ** 21)
    return weights


@functools.lru_cache(maxsize=None)
def in_ready():
    cases = [(facing, taps, shift, sending, index) for facing in FACINGS for taps in TAPS for shift in (0, 2, 7)
             for sending in ("ready", "patterns") for index in range(len(OFFSETS))]
    return run_cases(cases, READY_SYMBOLS, READY_MARKS, converged())


@pytest.mark.parametrize("taps", TAPS)
@pytest.mark.parametrize("shift", [0, 2, 7])
def test_both_ends_in_ready_take_in_the_far_end_training(taps, shift, record_property):
    figures = {case: marks for case, marks in in_ready().items() if case[1:3] == (taps, shift)}
    ready = [marks for case, marks in figures.items() if case[3] == "ready"]
    for mark in (1, 4, 8, 16, 64):
        record_property("ready after %d" % mark, "%.5f to %.5f" % (min(m[mark] for m in ready),
                                                                   max(m[mark] for m in ready)))
    mark = 64 if shift == 7 else 16
    low, high = READY_GROWTH[taps, shift]
    assert low < min(m[mark] for m in ready) and max(m[mark] for m in ready) < high

    patterns = [max(marks[m] for m in range(mark - 3, mark + 1)) for case, marks in figures.items()
                if case[3] == "patterns"]
    record_property("patterns", round(max(patterns), 5))
    assert max(patterns) < READY_PATTERNS[shift]


# start-up of two sides

def received_run(side):
    # the far end's symbols of the side's last run of TRAIN
    return side.trainings[-1]


def start_up(near_facing, delay, train_len=8, limit=80):
    # the near side starts delay symbols after the far end, so that its ACQUIRE meets the far end's pattern at
    # another phase
    near = link.Side(near_facing, train_len, 16, seed=1)
    far = link.Side(OTHER[near_facing], train_len, 32, seed=2)
    line = link.Link(near, far)
    if delay:
        line.run_until(lambda: False, delay)
        near.reset()
    restart = len(near.events) - 1
    taken = line.run_until(lambda: near.good > 0 and far.good > 0, limit)
    return {"near": near, "far": far, "taken": taken, "restart": restart}


def in_ready_periods(side):
    states = dict((state, index) for index, state in side.events)
    return set(range(states["READY"], states["DATA"]))


DELAYS = (0, 4, 5, 6, 7)


@functools.lru_cache(maxsize=None)
def start_ups():
    return {(facing, delay): start_up(facing, delay) for facing in FACINGS for delay in DELAYS}


@pytest.mark.parametrize("facing", FACINGS)
@pytest.mark.parametrize("delay", DELAYS)
def test_start_up_reaches_data_whichever_symbol_starts_the_run(facing, delay, record_property):
    result = start_ups()[facing, delay]
    assert result["taken"] is not None
    record_property("frames both ways", result["taken"])
    record_property("both in READY", len(set.intersection(*(in_ready_periods(side) for side in result.values()
                                                             if isinstance(side, link.Side)))))
    for side, first_event in ((result["near"], result["restart"]), (result["far"], 0)):
        assert [state for _, state in side.events[first_event:]] == ["ACQUIRE", "TRAIN", "READY", "DATA"]
        run = received_run(side)
        record_property(side.facing, "".join(run))
        assert set(run) <= {"A", "B"}

        # a run that starts on the far end's B trains the opposite sign, and three A in READY turn the bins
        assert [cause for _, cause in side.inversions] == (["row"] if run[0] == "B" else [])
        assert side.receiver.invert == (run[0] == "B")
        assert side.bad <= 4


def test_start_ups_begin_their_runs_at_every_phase_of_the_far_end_pattern():
    firsts = {(side.facing, received_run(side)[:2]) for result in start_ups().values()
              for side in (result["near"], result["far"])}
    assert firsts == {("uphole", ("A", "B")), ("uphole", ("B", "A")), ("downhole", ("A", "A")),
                      ("downhole", ("A", "B")), ("downhole", ("B", "A")), ("downhole", ("B", "B"))}


@pytest.mark.parametrize("facing", FACINGS)
def test_a_side_that_starts_beside_a_far_end_in_ready_reaches_data(facing):
    # design review, case V1: the far end sends B in every symbol, which this side takes as A
    near = link.Side(facing, 8, 16, seed=1)
    far = link.Side(OTHER[facing], 8, 32, seed=2)
    line = link.Link(near, far)
    assert line.run_until(lambda: far.state == "READY", 40)
    near.reset()
    restart = len(near.events) - 1
    assert line.run_until(lambda: near.good > 0 and far.good > 0, 60)

    assert [state for _, state in near.events[restart:]] == ["ACQUIRE", "TRAIN", "READY", "DATA"]
    assert set(received_run(near)) == {"B"}
    assert [cause for _, cause in near.inversions] == ["row"]
    assert [state for _, state in far.events] == ["ACQUIRE", "TRAIN", "READY", "DATA"]
    assert far.receiver.invert == (received_run(far)[0] == "B")


# READY's count of B received

def far_symbol(facing, kind):
    if kind == "silence":
        return [0] * SYMBOL
    if kind == "frame":
        bits = link.random_frame(link.START_CAPACITY, random.Random(5))
        return link.transmit_frame(bits, link.START_LOADING, OTHER[facing])
    return TRAINING[OTHER[facing]][kind].tolist()


def feed(side, kinds):
    for kind in kinds:
        side.transmit()
        side.receive(far_symbol(side.facing, kind), kind)


def fed_side(facing, far_first, train_len=4):
    # a side that has received the far end's pattern from the far end's count far_first through ACQUIRE and TRAIN
    side = link.Side(facing, train_len, 16, seed=3)
    kinds = pattern(OTHER[facing], far_first, link.ACQUIRE_SYMBOLS + train_len)
    feed(side, kinds)
    assert side.state == "READY"
    return side, far_first + len(kinds)


@pytest.mark.parametrize("facing", FACINGS)
@pytest.mark.parametrize("far_first", range(4))
def test_the_far_end_patterns_never_count_as_b_received(facing, far_first):
    side, count = fed_side(facing, far_first)
    feed(side, pattern(OTHER[facing], count, 16))
    assert side.state == "READY"
    assert side.b_received == 0 and side.inversions == []

    # the far end's READY: a B counts once the row holds three equal verdicts
    run_start = len(side.received) - 16 - side.train_len
    for _ in range(3):
        feed(side, "B")
        assert side.b_received == len(three_in_a_row(side.received[run_start:]))
    assert side.b_received >= 1
    assert side.receiver.invert == (side.received[run_start] == "B")


@pytest.mark.parametrize("facing", FACINGS)
def test_the_row_runs_on_from_the_first_symbol_of_train(facing):
    # the far end enters READY as this side's TRAIN starts: the run's first B is taken as A, the second reads
    # A as well, and READY's first B is the third A in a row
    side = link.Side(facing, 2, 16, seed=3)
    feed(side, pattern(OTHER[facing], 0, link.ACQUIRE_SYMBOLS) + ["B", "B"])
    assert side.state == "READY" and side.b_received == 0
    feed(side, "B")
    assert side.b_received == 1
    assert [cause for _, cause in side.inversions] == ["row"]
    feed(side, "B")
    assert side.b_received == 2


@pytest.mark.parametrize("facing", FACINGS)
@pytest.mark.parametrize("breaker", ["frame", "silence"])
def test_a_frame_or_a_silent_symbol_breaks_the_row(facing, breaker):
    # a run that starts on the far end's A, so that every verdict reads as the far end sent it
    far_first = next(first for first in range(4)
                     if link.training_pattern(OTHER[facing], first + link.ACQUIRE_SYMBOLS) == "A")
    side, _ = fed_side(facing, far_first)
    run_start = len(side.received) - side.train_len
    for kind in ["B", "B", "B", breaker, "B", "B", "B", breaker, "B"]:
        feed(side, [kind])
        assert side.b_received == len(three_in_a_row(side.received[run_start:]))
    assert side.state == "READY" and side.inversions == []


@pytest.mark.parametrize("facing", FACINGS)
def test_a_frame_before_an_a_verdict_or_a_b_received_returns_to_acquire(facing):
    # B verdicts short of three in a row count nothing, so the far end's frame finds neither an A verdict nor a
    # B received
    far_first = next(first for first in range(4)
                     if link.training_pattern(OTHER[facing], first + link.ACQUIRE_SYMBOLS) == "A")
    side, _ = fed_side(facing, far_first)
    feed(side, ["B"] if side.row[-1:] == ["B"] else ["B", "B"])
    assert side.state == "READY" and side.b_received == 0
    feed(side, ["frame"])
    assert side.state == "ACQUIRE"


def test_a_frame_after_an_a_verdict_sets_the_inversion():
    # a run that ends A, B and READY's A: no three in a row, and the far end's frame finds the latest verdict A
    side = link.Side("uphole", 2, 16, seed=3)
    feed(side, "AAAAA" + "AB" + "A")
    assert side.state == "READY" and side.b_received == 0 and side.latest == "A"
    feed(side, ["frame"])
    assert [cause for _, cause in side.inversions] == ["frame"]
    assert side.receiver.invert and side.b_received == link.READY_RECEIVED
