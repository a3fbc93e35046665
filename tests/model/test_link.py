import random


from raintree import fft, frame, link, tone


# the receiver faces uphole and hears a far end facing downhole
FAR = "downhole"


def start_up(receiver, count=16, scaled=fft.INVERSE_SCALED):
    for _ in range(count):
        receiver.train(link.transmit_training("A", FAR, scaled), "A")


def frames_through(receiver, capacity, loading, count, rng, scaled=fft.INVERSE_SCALED):
    good = 0
    for _ in range(count):
        bits = link.random_frame(capacity, rng)
        result = receiver.receive(link.transmit_frame(bits, loading, FAR, scaled), loading)
        sent = frame.parse_frame(bits)
        got = result["frame"]
        if got["crc_ok"] and got["payload"] == sent["payload"] and got["seq"] == sent["seq"]:
            good += 1
    return good


def test_symbol_length_and_prefix():
    samples = link.transmit_training("A", "uphole")
    assert len(samples) == 544
    assert samples[:32] == samples[512:]
    assert all(-2048 <= value <= 2047 for value in samples)


def test_training_polarity_is_recognised():
    receiver = link.Receiver("uphole")
    start_up(receiver)
    result = receiver.train(link.transmit_training("B", FAR), "B")
    assert tone.training_polarity(result, receiver.sequence) == "B"


def test_ready_verdicts():
    rng = random.Random(3)
    receiver = link.Receiver("uphole")
    start_up(receiver)
    assert receiver.ready(link.transmit_training("A", FAR), "A")["verdict"] == "A"
    assert receiver.ready(link.transmit_training("B", FAR), "B")["verdict"] == "B"
    frame_bits = link.random_frame(510, rng)
    assert receiver.ready(link.transmit_frame(frame_bits, link.full_load(2), FAR), "A")["verdict"] == "frame"
    assert receiver.ready([0] * 544, "A")["verdict"] is None


def test_late_start_receiver_turns_its_bins():
    # trained on the far end's B as A: B then reads as A and frames fail until the bins are turned
    rng = random.Random(4)
    receiver = link.Receiver("uphole")
    for _ in range(16):
        receiver.train(link.transmit_training("B", FAR), "A")
    assert receiver.ready(link.transmit_training("B", FAR), "A")["verdict"] == "A"
    assert receiver.ready(link.transmit_frame(link.random_frame(510, rng), link.full_load(2), FAR), "A")["verdict"] == "frame"
    assert frames_through(receiver, 510, link.full_load(2), 2, rng) == 0
    receiver.invert = True
    assert frames_through(receiver, 510, link.full_load(2), 6, rng) == 6


def test_start_up_loading_carries_frames():
    rng = random.Random(1)
    receiver = link.Receiver("uphole")
    start_up(receiver)
    assert frames_through(receiver, 510, link.full_load(2), 6, rng) == 6


def test_loopback_gain_is_one():
    figures = link.loopback_statistics(8)
    assert abs(figures["received_bin_rms"] / figures["sent_bin_rms"] - 1) < 0.01


def test_full_load_frames_at_the_specified_scaling():
    rng = random.Random(2)
    receiver = link.Receiver("uphole")
    start_up(receiver)
    assert frames_through(receiver, 2550, link.full_load(10), 12, rng) == 12




def test_the_two_directions_train_on_weakly_correlated_sequences():
    # the peak over all lags of the normalized cross-correlation of the two training symbols
    assert link.training_cross_correlation("uphole", "downhole") < 0.11
    assert link.training_cross_correlation("uphole", "uphole") == 1.0


def test_far_end_close_behind_leaves_the_canceller_unbiased():
    # a far end 4 to 16 samples behind the side's own symbols, 20 training symbols, 8 data symbols
    for offset in (4, 10, 16):
        result = link.offset_far_end(offset)
        assert result["good"] == 8
        assert result["snr_mean"] < 25
        assert abs(result["eq_mean"] / 256 - 1) < 0.003


def test_same_sequence_both_ways_biases_the_canceller():
    # the far end sends the side's own sequence: the canceller takes part of it as echo
    result = link.offset_far_end(4, far_facing="uphole")
    assert result["snr_mean"] > 100
    assert result["eq_mean"] / 256 - 1 > 0.009
