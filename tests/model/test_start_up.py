import random

import pytest

from raintree import frame, link, tone

# one more ACQUIRE when the 128-symbol time-out falls in the wait, and the line latency of the model's link
TIME_OUT_EXTRA = 5
LATENCY = 2


def linked(near_train_len, far_train_len, far_retrain_limit=32):
    near = link.Side("uphole", near_train_len, 16, seed=1)
    far = link.Side("downhole", far_train_len, far_retrain_limit, seed=2)
    return near, far, link.Link(near, far, LATENCY)


def in_data(*sides):
    return lambda: all(side.state == "DATA" for side in sides)


def restart_beside_data(train_lens, far_retrain_limit, offset):
    restart = link.restart_statistics(train_lens, far_retrain_limit, offset)
    return restart["both_in_data"], restart["frames_both_ways"], restart["trainings"], restart["data_entries"]


def bound(train_lens, far_retrain_limit):
    return far_retrain_limit + max(train_lens) + 15


@pytest.mark.parametrize("train_lens, far_retrain_limit, offset", [
    ((16, 16), 31, 1),
    ((16, 16), 31, 4),
    ((16, 16), 20, 0),
    ((16, 24), 31, 2),
    ((24, 16), 31, 3),
])
def test_restart_beside_a_neighbour_in_data_returns_within_the_bound(train_lens, far_retrain_limit, offset):
    both_in_data, frames_both_ways, trainings, entries = restart_beside_data(train_lens, far_retrain_limit, offset)
    assert both_in_data <= bound(train_lens, far_retrain_limit)
    assert frames_both_ways <= bound(train_lens, far_retrain_limit) + LATENCY

    # one TRAIN, ended on training symbols alone, and one entry to data
    assert len(trainings) == 1
    assert all(kind in ("A", "B") for kind in trainings[0])
    assert entries == 1


def test_restart_beside_a_slow_neighbour_times_out_once():
    # the neighbour keeps DATA for 140 symbols, so the restarting side's TRAIN times out in the wait
    both_in_data, frames_both_ways, trainings, entries = restart_beside_data((16, 16), 140, 0)
    assert both_in_data <= bound((16, 16), 140) + TIME_OUT_EXTRA
    assert frames_both_ways <= bound((16, 16), 140) + TIME_OUT_EXTRA + LATENCY
    assert len(trainings) == 1 and set(trainings[0]) <= {"A", "B"}
    # the neighbour's training pattern, and none of its READY symbols
    run = trainings[0]
    assert not any(run[i] == run[i + 1] == run[i + 2] for i in range(len(run) - 2))
    assert entries == 1


def whatever_arrives(self, adc):
    # training on every symbol, the sign from the preview sum, TRAIN_LEN symbols and out
    words = self.receiver.bins(adc)
    if self.run:
        preview = tone.receive_pass(words, self.receiver.eq, self.receiver.snr, [2] * 256, self.receiver.tau, "A",
                                    self.receiver.eq_shift_train, True, False, self.receiver.sequence)
        polarity = tone.training_polarity(preview, self.receiver.sequence)
    else:
        self.receiver.restart()
        polarity = "A"
    self.receiver.train_bins(words, polarity)
    self.run += 1
    if self.run >= self.train_len:
        self.trainings.append(tuple(self.received[-self.train_len:]))
        self._enter("READY")


def test_training_on_whatever_arrives_trains_on_the_neighbours_frames(monkeypatch):
    # the same restart, with a TRAIN that also trains on the neighbour's frames: the restarting side runs TRAIN
    # more than once, and a run ends on frames
    monkeypatch.setattr(link.Side, "_train", whatever_arrives)
    _, _, trainings, _ = restart_beside_data((16, 16), 31, 4)
    assert len(trainings) > 1
    assert any("frame" in kinds for kinds in trainings)


def acquired_side(train_len=4):
    side = link.Side("uphole", train_len, 16, seed=3)
    far_a = link.transmit_training("A", "downhole")
    for _ in range(link.ACQUIRE_SYMBOLS):
        side.receive(far_a, "A")
    assert side.state == "TRAIN"
    return side


def far_frame(rng):
    return link.transmit_frame(link.random_frame(510, rng), link.START_LOADING, "downhole")


def test_a_frame_in_train_restarts_the_run():
    # the first training A after the frame restarts the run once more
    rng = random.Random(5)
    side = acquired_side(4)
    far_a = link.transmit_training("A", "downhole")
    far_b = link.transmit_training("B", "downhole")
    for symbol, kind in ((far_a, "A"), (far_a, "A"), (far_frame(rng), "frame"), (far_a, "A"), (far_a, "A"),
                         (far_b, "B")):
        side.receive(symbol, kind)
        assert side.state == "TRAIN"
    side.receive(far_b, "B")
    assert side.state == "READY"
    assert side.trainings == [("A", "A", "B", "B")]
    assert side.receiver.ready(far_a)["verdict"] == "A"
    assert side.receiver.ready(far_b)["verdict"] == "B"


def test_the_tracker_keeps_its_state_over_a_restart():
    rng = random.Random(6)
    side = acquired_side(16)
    late = link.transmit_training("A", "downhole", delay=0.2)
    for _ in range(6):
        side.receive(late, "A")
    tracker = (side.receiver.tau, side.receiver.rate)
    assert tracker[1] != 0

    # the frame restarts the run, and the tracker waits for the third symbol of the new run
    side.receive(far_frame(rng), "frame")
    while side.run < 2:
        side.receive(late, "A")
        assert (side.receiver.tau, side.receiver.rate) == tracker
    side.receive(late, "A")
    assert side.run == 3 and side.receiver.tau != tracker[0]


def test_train_returns_to_acquire_after_128_symbols_without_a_training_verdict():
    side = acquired_side(16)
    late = link.transmit_training("A", "downhole", delay=0.2)
    for _ in range(6):
        side.receive(late, "A")
    assert side.receiver.rate != 0
    silence = [0] * link.SYMBOL
    for _ in range(link.TRAIN_TIMEOUT - 1):
        side.receive(silence, "silence")
    assert side.state == "TRAIN"
    side.receive(silence, "silence")
    assert side.state == "ACQUIRE"
    assert (side.receiver.tau, side.receiver.rate) == (0, 0)


def received_in_data(side):
    entry = max(index for index, state in side.events if state == "DATA")
    return side.received[entry:]


ENTRIES = [((8, 16), "near"), ((16, 8), "far"), ((18, 8), "far")]
# the earlier side's first frames reach the later side in READY, which they do not at 16 and 8
FRAMES_IN_READY = [((8, 16), "near"), ((18, 8), "far")]


@pytest.mark.parametrize("train_lens, first", ENTRIES)
def test_first_frame_after_either_entry_passes(train_lens, first):
    near, far, line = linked(*train_lens)
    assert line.run_until(in_data(near, far), 100)
    line.run_until(lambda: False, 8)
    entries = {name: max(index for index, state in side.events if state == "DATA")
               for name, side in (("near", near), ("far", far))}
    assert entries[first] < entries["far" if first == "near" else "near"]

    # every frame passes, and BAD counts the far end's B symbols that follow the entry
    for side in (near, far):
        kinds = received_in_data(side)
        assert kinds[:kinds.index("frame")].count("B") == kinds.count("B")
        assert side.good == kinds.count("frame")
        assert side.bad == kinds.count("B")
    assert (near if first == "near" else far).bad > 0


def reset_at_entry(monkeypatch):
    # one history, set to all ones at the entry to DATA and otherwise taken from the slicer
    enter = link.Side._enter

    def entering(self, state):
        enter(self, state)
        if state == "DATA":
            self.deframer = frame.Deframer()

    monkeypatch.setattr(link.Side, "_enter", entering)
    monkeypatch.setattr(frame.Deframer, "train", lambda self: None)
    monkeypatch.setattr(frame.Deframer, "keep", lambda self, line: None)


@pytest.mark.parametrize("train_lens, first", FRAMES_IN_READY)
def test_history_reset_at_the_entry_loses_the_first_frame(monkeypatch, train_lens, first):
    reset_at_entry(monkeypatch)
    near, far, line = linked(*train_lens)
    assert line.run_until(in_data(near, far), 100)
    line.run_until(lambda: False, 8)
    later = far if first == "near" else near
    assert later.good == received_in_data(later).count("frame") - 1
    earlier = near if first == "near" else far
    assert earlier.good == received_in_data(earlier).count("frame") - 1


# least TRAIN_LEN at each training step
LEAST_TRAIN_LEN = {1: 2, 2: 4, 3: 8, 4: 17, 5: 33, 6: 67, 7: 133}
# symbols left over in the bound of a start-up from power-up
SPARE = 2


def power_up(steps, train_lens, limit):
    # both ends from power-up; the periods taken until a good frame has arrived each way, or None
    near = link.Side("uphole", train_lens[0], 16, seed=1, eq_shift_train=steps[0])
    far = link.Side("downhole", train_lens[1], 32, seed=2, eq_shift_train=steps[1])
    line = link.Link(near, far, LATENCY)
    return near, far, line.run_until(lambda: near.good > 0 and far.good > 0, limit)


def power_up_bound(train_lens):
    # the silent symbol, the line latency, ACQUIRE, the longer TRAIN, 8 B symbols and the first frame's latency
    return 1 + LATENCY + link.ACQUIRE_SYMBOLS + max(train_lens) + link.READY_SENT + LATENCY + SPARE


MIXED_STEPS = [((3, 1), (8, 2)), ((3, 1), (8, 3)), ((4, 1), (19, 2)), ((4, 1), (19, 3))]


@pytest.mark.parametrize("steps, train_lens",
                         [((step, step), (length, length)) for step, length in LEAST_TRAIN_LEN.items()] + MIXED_STEPS)
def test_start_up_at_every_training_step_reaches_data(steps, train_lens):
    near, far, frames_both_ways = power_up(steps, train_lens, power_up_bound(train_lens))
    assert frames_both_ways is not None
    for side in (near, far):
        assert side.state == "DATA"
        assert len(side.trainings) == 1
        assert [state for _, state in side.events] == ["ACQUIRE", "TRAIN", "READY", "DATA"]


def first_pass_at_the_training_step(monkeypatch):
    # the rule of release 1.2, in which the first pass of a run trains at the training step as well
    train_bins = link.Receiver.train_bins

    def training(self, words, polarity="A"):
        monkeypatch.setattr(link, "FIRST_STEP", self.eq_shift_train)
        return train_bins(self, words, polarity)

    monkeypatch.setattr(link.Receiver, "train_bins", training)


@pytest.mark.parametrize("steps, train_lens",
                         [((step, step), (LEAST_TRAIN_LEN[step],) * 2) for step in range(3, 8)] + MIXED_STEPS)
def test_first_pass_at_the_training_step_restarts_every_train_symbol(monkeypatch, steps, train_lens):
    first_pass_at_the_training_step(monkeypatch)
    near, far, frames_both_ways = power_up(steps, train_lens, 60)
    assert frames_both_ways is None

    # every preview is none or a frame, so each symbol restarts TRAIN at a side training at step 3 or more
    for side, step in zip((near, far), steps):
        if step >= 3:
            assert [state for _, state in side.events] == ["ACQUIRE", "TRAIN"]
            assert side.run == 1 and side.idle == side.count - 1


def verdict_sums(result, sequence):
    # C and M of the verdict
    reference = tone.TRAINING[sequence]["A"]
    total = 0
    magnitude = 0
    for k in range(1, 256):
        z = result["tones"][k]["z"]
        total += (z[0] if reference[k][0] > 0 else -z[0]) + (z[1] if reference[k][1] > 0 else -z[1])
        magnitude += abs(z[0]) + abs(z[1])
    return total, magnitude


# the receiver faces uphole, with windows that start from the end of the prefix up to 28 samples before it
# and RX_SHIFT 2 to 4 for a gain of 1/2 to 2
RECEIVED = tone.RECEIVED["uphole"]
EARLY = range(0, 29)


def window(samples, early, rx_shift):
    return link.receive_bins(samples, link.PREFIX - early, rx_shift)


def first_pass(words, step):
    # the equalizer after the first symbol of a run at this training step
    receiver = link.Receiver("uphole", eq_shift_train=step)
    receiver.restart()
    receiver.train_bins(words, "A")
    return receiver.eq


def preview_ratio(words, eq):
    result = tone.receive_pass(words, eq, [0] * 256, [2] * 256, 0, "A", 1, True, sequence=RECEIVED)
    total, magnitude = verdict_sums(result, RECEIVED)
    return total / magnitude


@pytest.mark.parametrize("rx_shift", [2, 3, 4])
def test_after_the_first_pass_the_next_training_symbol_gives_at_least_0_79(rx_shift):
    training = link.transmit_training("A", "downhole")
    ratios = {}
    for early in EARLY:
        words = window(training, early, rx_shift)
        for step in LEAST_TRAIN_LEN:
            ratios[step, early] = preview_ratio(words, first_pass(words, step))
    assert {key: round(ratio, 3) for key, ratio in ratios.items() if ratio < 0.79} == {}


@pytest.mark.parametrize("rx_shift", [2, 3, 4])
def test_after_the_first_pass_a_frame_gives_at_most_0_12(rx_shift):
    rng = random.Random(1)
    training = link.transmit_training("A", "downhole")
    frames = [link.transmit_frame(link.random_frame(link.START_CAPACITY, rng), link.START_LOADING, "downhole")
              for _ in range(3)]
    frames.append(link.transmit_frame(link.random_frame(2550, rng), link.full_load(10), "downhole"))
    ratios = {}
    for early in EARLY:
        eq = first_pass(window(training, early, rx_shift), 3)
        for index, symbol in enumerate(frames):
            ratios[early, index] = abs(preview_ratio(window(symbol, early, rx_shift), eq))

    # under a quarter gives the frame verdict, and the figure stays at 0.12
    assert max(ratios.values()) < 0.25
    assert {key: round(ratio, 3) for key, ratio in ratios.items() if ratio > 0.12} == {}


@pytest.mark.parametrize("step", [3, 4, 7])
def test_a_first_pass_at_the_training_step_leaves_the_next_preview_under_half(monkeypatch, step):
    first_pass_at_the_training_step(monkeypatch)
    training = link.transmit_training("A", "downhole")
    lowest = min(preview_ratio(words, first_pass(words, step))
                 for words in (window(training, early, rx_shift) for early in EARLY for rx_shift in (2, 3, 4)))
    assert lowest < 0.5
