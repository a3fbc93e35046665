import numpy as np
import pytest

from raintree import fft
from raintree.fixed import rev8, unpack


def spectrum(words):
    bins = fft.unpack_bins(words)
    return np.array([complex(*value) for value in bins])


def full_spectrum(bins):
    values = np.zeros(512, complex)
    for k in range(1, 256):
        values[k] = complex(*bins[k])
        values[512 - k] = np.conj(values[k])
    return values


@pytest.mark.parametrize("seed", range(6))
def test_forward_against_numpy(seed):
    rng = np.random.default_rng(seed)
    samples = [int(v) for v in rng.integers(-2048, 2048, 512)]
    got = spectrum(fft.forward(fft.pack_samples(samples)))
    expected = np.fft.fft(np.array(samples, float))[:257] / 16
    error = got[1:256] - expected[1:256]
    # raw 12-bit samples carry odd LSBs into the halved stage 0, whose add-half bias lands in bins 0 and 256
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 2
    assert np.max(np.abs(error.real)) < 6
    assert np.max(np.abs(error.imag)) < 6
    assert abs(got[0].real - expected[0].real) < 16
    assert abs(got[256].real - expected[256].real) < 16


@pytest.mark.parametrize("seed", range(6))
def test_inverse_against_numpy(seed):
    rng = np.random.default_rng(100 + seed)
    bins = [(0, 0)] + [tuple(int(v) for v in rng.integers(-8000, 8000, 2)) for _ in range(255)] + [(0, 0)]
    got = np.array(fft.unpack_samples(fft.inverse(fft.pack_bins(bins))))
    expected = 2 * np.fft.ifft(full_spectrum(bins)).real
    error = got - expected
    assert np.sqrt(np.mean(error ** 2)) < 1.5
    assert np.max(np.abs(error)) < 6


@pytest.mark.parametrize("seed", range(4))
def test_round_trip_gain_is_one_eighth(seed):
    rng = np.random.default_rng(200 + seed)
    samples = [int(v) for v in rng.integers(-2048, 2048, 512)]
    back = np.array(fft.unpack_samples(fft.inverse(fft.forward(fft.pack_samples(samples)))))
    assert np.max(np.abs(back - np.array(samples) / 8)) < 8


def test_bins_stand_at_reversed_addresses():
    samples = [int(round(1000 * np.cos(2 * np.pi * 5 * n / 512))) for n in range(512)]
    words = fft.forward(fft.pack_samples(samples))
    magnitudes = [abs(complex(*unpack(word))) for word in words]
    assert max(range(256), key=lambda m: magnitudes[m]) == rev8(5)
    assert abs(magnitudes[rev8(5)] - 1000 * 256 / 16) < 4


def test_word_zero_holds_dc_and_nyquist():
    samples = [500 + (400 if n % 2 == 0 else -400) for n in range(512)]
    real0, real256 = unpack(fft.forward(fft.pack_samples(samples))[0])
    assert abs(real0 - 500 * 512 / 16) <= 8
    assert abs(real256 - 400 * 512 / 16) <= 8


def test_impulse_gives_flat_spectrum():
    samples = [0] * 512
    samples[0] = 16000
    bins = fft.unpack_bins(fft.forward(fft.pack_samples(samples)))
    for k in range(1, 256):
        assert abs(bins[k][0] - 1000) <= 1 and abs(bins[k][1]) <= 1
