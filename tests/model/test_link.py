import random


from raintree import fft, frame, link, tone


def start_up(receiver, count=16, scaled=fft.INVERSE_SCALED):
    for _ in range(count):
        receiver.train(link.transmit_training("A", scaled), "A")


def frames_through(receiver, capacity, loading, count, rng, scaled=fft.INVERSE_SCALED):
    good = 0
    for _ in range(count):
        bits = link.random_frame(capacity, rng)
        result = receiver.receive(link.transmit_frame(bits, loading, scaled), loading)
        sent = frame.parse_frame(bits)
        got = result["frame"]
        if got["crc_ok"] and got["payload"] == sent["payload"] and got["seq"] == sent["seq"]:
            good += 1
    return good


def test_symbol_length_and_prefix():
    samples = link.transmit_training("A")
    assert len(samples) == 544
    assert samples[:32] == samples[512:]
    assert all(-2048 <= value <= 2047 for value in samples)


def test_training_polarity_is_recognised():
    receiver = link.Receiver()
    start_up(receiver)
    result = receiver.train(link.transmit_training("B"), "B")
    assert tone.training_polarity(result) == "B"


def test_ready_verdicts():
    rng = random.Random(3)
    receiver = link.Receiver()
    start_up(receiver)
    assert receiver.ready(link.transmit_training("A"), "A")["verdict"] == "A"
    assert receiver.ready(link.transmit_training("B"), "B")["verdict"] == "B"
    frame_bits = link.random_frame(510, rng)
    assert receiver.ready(link.transmit_frame(frame_bits, link.full_load(2)), "A")["verdict"] == "frame"
    assert receiver.ready([0] * 544, "A")["verdict"] is None


def test_late_start_receiver_turns_its_bins():
    # trained on the far end's B as A: B then reads as A and frames fail until the bins are turned
    rng = random.Random(4)
    receiver = link.Receiver()
    for _ in range(16):
        receiver.train(link.transmit_training("B"), "A")
    assert receiver.ready(link.transmit_training("B"), "A")["verdict"] == "A"
    assert receiver.ready(link.transmit_frame(link.random_frame(510, rng), link.full_load(2)), "A")["verdict"] == "frame"
    assert frames_through(receiver, 510, link.full_load(2), 2, rng) == 0
    receiver.invert = True
    assert frames_through(receiver, 510, link.full_load(2), 6, rng) == 6


def test_start_up_loading_carries_frames():
    rng = random.Random(1)
    receiver = link.Receiver()
    start_up(receiver)
    assert frames_through(receiver, 510, link.full_load(2), 6, rng) == 6


def test_loopback_gain_is_one():
    figures = link.loopback_statistics(8)
    assert abs(figures["received_bin_rms"] / figures["sent_bin_rms"] - 1) < 0.01


def test_full_load_frames_at_the_specified_scaling():
    rng = random.Random(2)
    receiver = link.Receiver()
    start_up(receiver)
    assert frames_through(receiver, 2550, link.full_load(10), 12, rng) == 12


