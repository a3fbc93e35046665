import math
import random

from raintree import link, tone
from raintree.fixed import q15

# 50 ppm of a 544-sample symbol
DRIFT = 50e-6 * 544


def run_link(symbols, drift):
    rng = random.Random(4)
    receiver = link.Receiver("uphole")
    delay = 0.0
    for _ in range(16):
        receiver.train(link.transmit_training("A", "downhole", delay=delay), "A")
    good = 0
    loading = link.full_load(2)
    for _ in range(symbols):
        delay += drift
        bits = link.random_frame(510, rng)
        result = receiver.receive(link.transmit_frame(bits, loading, "downhole", delay=delay), loading)
        good += result["frame"]["crc_ok"]
    return receiver, good


def test_offset_step_and_loop_units():
    # a slope of 0.01 sample on every tone gives d of about 41 units of 2^-12 sample
    sn = 0
    sd = 0
    for k in range(1, 256):
        d = (2896, 2896)
        angle = 2 * math.pi * k * 0.01 / 512
        z = (d[0] * math.cos(angle) - d[1] * math.sin(angle), d[0] * math.sin(angle) + d[1] * math.cos(angle))
        sn += k * int(z[1] * d[0] - z[0] * d[1])
        sd += (k * k * (d[0] ** 2 + d[1] ** 2)) >> 12
    assert abs(tone.offset_step(sn, sd) + 41) <= 1
    tau, rate, move = tone.track(0, 0, -41)
    assert rate == -41 << 8 and tau == (rate >> 8) - 41 * 8 and move == 0
    # past a half the move is asked for, and tau keeps its value until the move reaches the bins
    assert tone.track(1 << 15, 0, 1) == ((1 << 15) + 8 + 1, 256, 1)
    assert tone.track(1 << 15, 0, 1, waiting=True) == ((1 << 15) + 8 + 1, 256, 0)


def test_window_moves_follow_a_50_ppm_offset():
    receiver, good = run_link(110, DRIFT)
    assert good == 110
    assert receiver.moves == [1, 1, 1]
    assert abs(receiver.rate / 2 ** 24 - DRIFT) < 0.002


def test_rotation_as_written_in_the_plan_loses_lock(monkeypatch):
    # Xr = X exp(-j 2 pi k tau / 512) with the plan's step and move rules feeds the error back with the wrong sign
    def mirrored(k, tau):
        angle = -2 * math.pi * k * tau / (512 * 65536)
        return q15(math.cos(angle)), q15(math.sin(angle))

    monkeypatch.setattr(tone, "rotation_factor", mirrored)
    _, good = run_link(40, DRIFT)
    assert good < 20


def test_wrap_one_symbol_before_the_move_loses_frames(monkeypatch):
    # tau wrapped at the symbol after the request, while the line interface moves the window one later
    def early(self, d, fast=False):
        self.tau, self.rate, move = tone.track(self.tau, self.rate, d, fast, self.move_wait != 0)
        if move:
            self.tau -= move << 16
            self.move_wait = 2
            self.move_next = move
            self.moves.append(move)

    def late_window(self):
        if self.move_wait:
            self.move_wait -= 1
            if not self.move_wait:
                self.start += self.move_next

    monkeypatch.setattr(link.Receiver, "_track", early)
    monkeypatch.setattr(link.Receiver, "_next_symbol", late_window)
    receiver, good = run_link(110, DRIFT)
    assert len(receiver.moves) == 3
    assert good <= 110 - len(receiver.moves)
