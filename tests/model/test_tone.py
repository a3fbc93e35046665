import random

import pytest

from raintree import tone
from raintree.fixed import pack, rev8


def test_tables_follow_their_formulas():
    for b in range(1, 11):
        assert tone.gain(b) == tone.GAIN_TABLE[b]
        assert tone.reciprocal(b) == tone.RECIPROCAL_TABLE[b]
        assert tone.threshold(b) == tone.THRESHOLD_TABLE[b]


@pytest.mark.parametrize("b", range(1, 11))
def test_map_and_slice_agree_on_every_label(b):
    points = [tone.map_bits(label, b) for label in range(1 << b)]
    assert len(set(points)) == 1 << b
    for label, point in enumerate(points):
        assert tone.slice(point, b) == (label, point)
        assert tone.map_bits(tone.label_to_bits(label, b), b) == point
    power = sum(i * i + q * q for i, q in points) / len(points)
    assert abs(power / 4096 ** 2 - 1) < 0.01


@pytest.mark.parametrize("b", range(1, 11))
def test_neighbours_differ_in_one_bit(b):
    mi, mq = tone.split_bits(b)
    gain = tone.G[b]
    for label in range(1 << b):
        i, q = tone.map_bits(label, b)
        for step in ((2 * gain, 0), (0, 2 * gain)):
            other = (i + step[0], q + step[1])
            if abs(other[0]) > ((1 << mi) - 1) * gain or abs(other[1]) > ((1 << mq) - 1) * gain:
                continue
            neighbour, _ = tone.slice(other, b)
            assert bin(label ^ neighbour).count("1") == 1


@pytest.mark.parametrize("b", range(1, 11))
def test_slice_takes_the_nearest_point(b):
    rng = random.Random(b)
    gain = tone.G[b]
    for _ in range(300):
        label = rng.randrange(1 << b)
        point = tone.map_bits(label, b)
        noisy = (point[0] + rng.randint(-gain + 2, gain - 2), point[1] + rng.randint(-gain + 2, gain - 2))
        assert tone.slice(noisy, b) == (label, point)


def test_slice_clamps_to_the_corner():
    label, point = tone.slice((32767, -32768), 10)
    assert point == (31 * 157, -31 * 157)
    label, point = tone.slice((-30000, 30000), 1)
    assert point == (-4096, 0)


def test_training_sequence():
    bits = tone.prbs9(1022)
    assert bits[:511] == bits[511:]
    assert sum(bits[:511]) == 256
    seed = [1] * 9
    for n in range(40):
        seed.append(seed[n] ^ seed[n + 4])
    assert bits[:40] == seed[9:]
    for sequence in ("U", "D"):
        a = tone.training_points("A", sequence)
        b = tone.training_points("B", sequence)
        assert all(b[k] == (-a[k][0], -a[k][1]) for k in range(1, 256))
        assert all(abs(a[k][0]) == 2896 and abs(a[k][1]) == 2896 for k in range(1, 256))
    assert tone.training_points("A", "U")[1] == (2896, 2896)


def test_downhole_sequence_is_the_same_prbs_from_another_seed():
    up = tone.prbs9(511)
    down = tone.prbs9(511, tone.SEEDS["D"])
    assert up[:9] == [0, 0, 0, 0, 0, 1, 1, 1, 1]
    assert down[:9] == [0, 0, 0, 0, 0, 0, 1, 1, 1]
    assert any(up[n:] + up[:n] == down for n in range(511))
    assert tone.SENT == {"uphole": "U", "downhole": "D"}
    assert tone.RECEIVED == {"uphole": "D", "downhole": "U"}


def test_zero_bit_tones_carry_the_senders_sequence():
    loading = [0] + [0, 2] * 127 + [0]
    bits = [0] * sum(loading)
    for sequence in ("U", "D"):
        words = tone.transmit_pass(bits, loading, sequence=sequence)
        points = tone.training_points("A", sequence)
        assert all(words[rev8(k)] == pack(*points[k]) for k in range(1, 256) if loading[k] == 0)
        result = tone.receive_pass(words, [(256, 0)] * 256, [0] * 256, loading, sequence=sequence)
        assert all(result["tones"][k]["e"] == (0, 0) for k in range(1, 256))


def test_proposed_loading():
    assert tone.propose_loading(0, 10) == 10
    assert tone.propose_loading(0, 6) == 6
    assert tone.propose_loading(tone.T[5], 10) == 5
    assert tone.propose_loading(tone.T[5] + 1, 10) == 4
    assert tone.propose_loading(65535, 10) == 0


def test_receive_pass_returns_the_sent_bits():
    rng = random.Random(3)
    loading = [0] + [rng.randint(0, 10) for _ in range(255)]
    bits = [rng.randint(0, 1) for _ in range(sum(loading))]
    words = tone.transmit_pass(bits, loading)
    result = tone.receive_pass(words, [(256, 0)] * 256, [0] * 256, loading)
    assert result["bits"] == bits
    assert all(result["tones"][k]["e"] == (0, 0) for k in range(1, 256))


def test_equalizer_trains_on_a_tilted_channel():
    reference = tone.training_points("A")
    words = [0] * 256
    for k in range(1, 256):
        # gain 0.6 and a phase turning by a quarter over the band
        c = complex(*reference[k]) * 0.6 * complex(0, 1) ** (k / 255)
        words[rev8(k)] = pack(int(round(c.real)), int(round(c.imag)))
    eq = [(256, 0)] * 256
    snr = [65535] * 256
    # the SNR word falls from its start value by a quarter of the gap a symbol
    for _ in range(40):
        result = tone.receive_pass(words, eq, snr, [2] * 256, training="A", eq_shift=1)
        eq, snr = result["eq"], result["snr"]
    assert max(snr[1:]) < 50
    assert tone.training_polarity(result) == "A"


def test_snr_and_equalizer_update_arithmetic():
    tone_result = tone.receive_tone((1000, 0), (256, 0), 1000, 1, 2, training="A", eq_shift=1)
    # z = x, d = (2896, 2896), e = (1896, 2896), and the SNR word takes the clipped power
    assert tone_result["z"] == (1000, 0)
    assert tone_result["e"] == (1896, 2896)
    assert tone_result["snr"] == 1000 + ((65535 - 1000 + 2) >> 2)
    shift = (1000 ** 2).bit_length()
    half = 1 << (shift - 1)
    assert tone_result["w"] == (256 + ((1896 * 1000 << 8) + half >> shift), ((2896 * 1000 << 8) + half) >> shift)
    rounded = tone.receive_tone((1001, 3), (383, -1), 0, 1, 2, training="A", hold=True)
    assert rounded["z"] == ((1001 * 383 + 3 + 128) >> 8, (-1001 + 3 * 383 + 128) >> 8)
    held = tone.receive_tone((1000, 0), (256, 0), 1000, 1, 2, training="A", hold=True)
    assert held["w"] == (256, 0) and held["snr"] == 1000


def test_tone_word_fields():
    word = tone.tone_word((-2, 300), 0x1234, (10, 2), (3, 9))
    assert word & 0xFFFF == 0xFFFE
    assert word >> 16 & 0xFFFF == 300
    assert word >> 32 & 0xFFFF == 0x1234
    assert [word >> shift & 15 for shift in (48, 52, 56, 60)] == [10, 2, 3, 9]
