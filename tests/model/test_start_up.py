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
    assert len(trainings) == 1 and set(trainings[0]) == {"A"}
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


def test_training_on_whatever_arrives_keeps_the_link_down(monkeypatch):
    # the same restart, with a TRAIN that also trains on the neighbour's frames
    monkeypatch.setattr(link.Side, "_train", whatever_arrives)
    _, frames_both_ways, trainings, entries = restart_beside_data((16, 16), 31, 4)
    assert frames_both_ways > bound((16, 16), 31) + 100
    assert any("frame" in kinds for kinds in trainings)
    assert entries > 1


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


@pytest.mark.parametrize("train_lens, first", [((8, 16), "near"), ((16, 8), "far")])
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


@pytest.mark.parametrize("train_lens, first", [((8, 16), "near"), ((16, 8), "far")])
def test_history_reset_at_the_entry_loses_the_first_frame(monkeypatch, train_lens, first):
    reset_at_entry(monkeypatch)
    near, far, line = linked(*train_lens)
    assert line.run_until(in_data(near, far), 100)
    line.run_until(lambda: False, 8)
    later = far if first == "near" else near
    assert later.good == received_in_data(later).count("frame") - 1
    earlier = near if first == "near" else far
    assert earlier.good == received_in_data(earlier).count("frame") - 1
