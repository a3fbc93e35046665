import math
import random

from . import echo, fft, frame, tone
from .fixed import pack, rev8, sat12, sat16, unpack

PREFIX = 32
SYMBOL = 544
WINDOW_EARLY = 4
TIMING_HOLD = 2
FIRST_STEP = 1


def delayed(words, delay):
    # a far-end sample clock late by delay samples turns bin k by -2 pi k delay / 512
    out = list(words)
    for k in range(1, 256):
        x = unpack(words[rev8(k)])
        angle = -2 * math.pi * k * delay / 512
        real = x[0] * math.cos(angle) - x[1] * math.sin(angle)
        imag = x[0] * math.sin(angle) + x[1] * math.cos(angle)
        out[rev8(k)] = pack(sat16(int(math.floor(real + 0.5))), sat16(int(math.floor(imag + 0.5))))
    return out


def dac_samples(words, scaled=fft.INVERSE_SCALED, delay=0.0):
    # inverse transform of a built half, then the cyclic prefix (the last 32 samples first)
    if delay:
        words = delayed(words, delay)
    samples = [sat12(value) for value in fft.unpack_samples(fft.inverse(words, scaled))]
    return samples[512 - PREFIX:] + samples


def transmit_frame(frame_bits, loading, facing, scaled=fft.INVERSE_SCALED, delay=0.0):
    return dac_samples(tone.transmit_pass(frame_bits, loading, sequence=tone.SENT[facing]), scaled, delay)


def transmit_training(polarity, facing, scaled=fft.INVERSE_SCALED, delay=0.0):
    # facing is the sending side's: uphole sends sequence U, downhole sequence D
    return dac_samples(tone.transmit_pass([], None, training=polarity, sequence=tone.SENT[facing]), scaled, delay)


def receive_bins(adc, start=PREFIX - WINDOW_EARLY, rx_shift=3, scaled=fft.FORWARD_SCALED, clipped=None):
    # one window of cancelled samples, shifted into the receive half, then the forward transform
    stored = [sat16(sample << rx_shift) for sample in adc[start:start + 512]]
    return fft.forward(fft.pack_samples(stored), scaled, clipped)


class Receiver:
    # facing is the receiving side's, which trains on the far end's sequence
    def __init__(self, facing, start=PREFIX - WINDOW_EARLY, rx_shift=3, eq_shift_train=1, eq_shift_track=5,
                 scaled=fft.FORWARD_SCALED, train_len=16):
        self.sequence = tone.RECEIVED[facing]
        self.start = start
        self.snr_hold = train_len // 2
        self.rx_shift = rx_shift
        self.scaled = scaled
        self.eq_shift_train = eq_shift_train
        self.eq_shift_track = eq_shift_track
        self.eq = [(256, 0)] * 256
        self.snr = [0] * 256
        self.tau = 0
        self.rate = 0
        self.moves = []
        self.move_wait = 0
        self.move_next = 0
        self.trained = 0
        self.invert = False

    def _next_symbol(self):
        # a move asked for after symbol m was stored reaches the window and tau from symbol m+2 on
        if self.move_wait:
            self.move_wait -= 1
            if not self.move_wait:
                self.start += self.move_next
                self.tau -= self.move_next << 16

    def _track(self, d, fast=False):
        self.tau, self.rate, move = tone.track(self.tau, self.rate, d, fast, self.move_wait != 0)
        if move:
            self.move_wait = 2
            self.move_next = move
            self.moves.append(move)

    def _step(self, result):
        return tone.timing_step(result["timing_sn"], result["timing_sd"])

    def reacquire(self):
        # a new boundary: the window back where acquisition puts it, the tracker cleared
        self.start = PREFIX - WINDOW_EARLY
        self.tau = 0
        self.rate = 0
        self.move_wait = 0
        self.move_next = 0

    def restart(self):
        # the first symbol of a run of training symbols writes every tone word from 1.0
        self.eq = [(256, 0)] * 256
        self.snr = [0] * 256
        self.trained = 0
        self.invert = False

    def bins(self, adc):
        self._next_symbol()
        return receive_bins(adc, self.start, self.rx_shift, self.scaled)

    def train(self, adc, polarity="A"):
        return self.train_bins(self.bins(adc), polarity)

    def train_bins(self, words, polarity="A"):
        # TRAIN: equalizer and SNR at the training step, tracker on the fast gain after TIMING_HOLD symbols;
        # the first symbol of a run trains at step 1, so that the next preview sees a half-trained equalizer
        step = FIRST_STEP if self.trained == 0 else self.eq_shift_train
        result = tone.receive_pass(words, self.eq, self.snr, [2] * 256, self.tau, polarity, step,
                                   invert=self.invert, sequence=self.sequence)
        self.eq = result["eq"]
        # the SNR word stays 0 while the first symbols turn the equalizer, so it converges from below
        self.snr = result["snr"] if self.trained >= self.snr_hold else [0] * 256
        if self.trained >= TIMING_HOLD:
            # the first symbols turn the equalizer through the window phase, so their slope is not a timing error
            self._track(self._step(result), fast=True)
        self.trained += 1
        return result

    def preview(self, words):
        # the verdict of a TRAIN symbol, from the equalizer as the earlier symbols left it
        result = tone.receive_pass(words, self.eq, self.snr, [2] * 256, self.tau, "A", self.eq_shift_train, True,
                                   self.invert, self.sequence)
        return tone.training_verdict(result, self.sequence)

    def ready(self, adc, polarity=None):
        return self.ready_bins(self.bins(adc), polarity)

    def ready_bins(self, words, polarity=None):
        # READY: equalizer and SNR held, tracker on the fast gain; without a polarity the pass is formed
        # against A and the step is negated for a B verdict
        result = tone.receive_pass(words, self.eq, self.snr, [2] * 256, self.tau, polarity or "A",
                                   self.eq_shift_train, True, self.invert, self.sequence)
        result["verdict"] = tone.training_verdict(result, self.sequence)
        if result["verdict"] in ("A", "B"):
            step = self._step(result)
            if polarity is None and result["verdict"] == "B":
                step = -step
            self._track(step, fast=True)
        return result

    def slice_bins(self, words, loading):
        # a second slicing of a symbol already passed, with every update held
        return tone.receive_pass(words, self.eq, self.snr, loading, self.tau, None, self.eq_shift_track, True,
                                 self.invert, self.sequence)

    def receive(self, adc, loading, hold=False, deframer=None):
        # DATA: the step is applied after a good frame, otherwise only the rate moves tau
        words = self.bins(adc)
        result = tone.receive_pass(words, self.eq, self.snr, loading, self.tau, None, self.eq_shift_track, hold,
                                   self.invert, self.sequence)
        if deframer is None:
            parsed = frame.parse_frame(result["bits"])
        else:
            _, plain = deframer.receive(result["bits"])
            parsed = frame.parse_frame(plain) if plain else {"crc_ok": False}
        if not hold:
            self.eq = result["eq"]
            self.snr = result["snr"]
        self._track(self._step(result) if parsed["crc_ok"] else 0)
        result["frame"] = parsed
        result["verdict"] = tone.training_verdict(result, self.sequence)
        return result


ACQUIRE_SYMBOLS = 5
TRAIN_TIMEOUT = 128
READY_TIMEOUT = 128
READY_SENT = 8
READY_RECEIVED = 4
DATA_GRACE = 8
START_LOADING = [0] + [2] * 255
START_CAPACITY = 510


def training_pattern(facing, count):
    # training of ACQUIRE and TRAIN by the transmit count since reset: A, A, B, B facing uphole, A, B facing downhole
    bit = count >> 1 if facing == "uphole" else count
    return "B" if bit & 1 else "A"


class Side:
    # one line side of a modem: start-up states, framer and deframer on the start-up loading
    def __init__(self, facing, train_len=16, retrain_limit=32, seed=0, eq_shift_train=1):
        self.facing = facing
        self.train_len = train_len
        self.eq_shift_train = eq_shift_train
        self.retrain_limit = retrain_limit
        self.rng = random.Random(seed)
        self.training = {polarity: transmit_training(polarity, facing) for polarity in "AB"}
        self.received = []
        self.events = []
        self.trainings = []
        self.inversions = []
        self.reset()

    def reset(self):
        # power-up content in every tone word, and one silent symbol before the first training A
        self.receiver = Receiver(self.facing, eq_shift_train=self.eq_shift_train, train_len=self.train_len)
        self.receiver.eq = [(self.rng.randrange(-32768, 32768), self.rng.randrange(-32768, 32768))
                            for _ in range(256)]
        self.deframer = frame.Deframer()
        self.good = 0
        self.bad = 0
        self.silent = 1
        self.transmitted = 0
        self.row = []
        self._enter("ACQUIRE")

    def _enter(self, state):
        self.state = state
        self.count = 0
        self.events.append((len(self.received), state))
        if state == "ACQUIRE":
            self.acquired = 0
            self.receiver.reacquire()
        elif state == "TRAIN":
            self.run = 0
            self.idle = 0
        elif state == "READY":
            self.sent = 0
            self.b_received = 0
            self.latest = None
            self.a_seen = False
        elif state == "DATA":
            self.framer = frame.SCRAMBLER_START
            self.failed = 0
            self.passed = False

    def transmit(self):
        if self.silent:
            self.silent -= 1
            return [0] * SYMBOL, "silence"
        count = self.transmitted
        self.transmitted += 1
        if self.state in ("ACQUIRE", "TRAIN"):
            polarity = training_pattern(self.facing, count)
            return self.training[polarity], polarity
        if self.state == "READY":
            self.sent += 1
            return self.training["B"], "B"
        line, self.framer = frame.scramble(random_frame(START_CAPACITY, self.rng), self.framer)
        return transmit_frame(line, START_LOADING, self.facing), "frame"

    def receive(self, adc, kind):
        self.received.append(kind)
        self.count += 1
        getattr(self, "_" + self.state.lower())(adc)

    def _acquire(self, adc):
        self.acquired = self.acquired + 1 if any(adc) else 0
        if self.acquired >= ACQUIRE_SYMBOLS:
            self._enter("TRAIN")

    def _train(self, adc):
        words = self.receiver.bins(adc)
        verdict = self.receiver.preview(words) if self.run else None
        if verdict in ("A", "B"):
            self.receiver.train_bins(words, verdict)
            self.deframer.train()
            self.run += 1
            self.idle = 0
            self.row = (self.row + [verdict])[-2:]
        else:
            self.receiver.restart()
            self.receiver.train_bins(words, "A")
            self.idle += self.run > 0
            self.run = 1
            # the first symbol of a run counts as A in the row of verdicts
            self.row = ["A"]
        if self.run >= self.train_len:
            self.trainings.append(tuple(self.received[-self.train_len:]))
            self._enter("READY")
        elif self.idle >= TRAIN_TIMEOUT:
            self._enter("ACQUIRE")

    def _ready(self, adc):
        words = self.receiver.bins(adc)
        verdict = self.receiver.ready_bins(words)["verdict"]
        if verdict in ("A", "B"):
            self.deframer.train()
            self.latest = verdict
            self.a_seen = self.a_seen or verdict == "A"
            repeat = self.row == [verdict, verdict]
            self.b_received += repeat
            self.row = (self.row + [verdict])[-2:]
            if repeat and verdict == "A":
                # three A: the equalizer has the far end's opposite sign, and the row reads as B from here
                self.receiver.invert = True
                self.inversions.append((len(self.received), "row"))
                self.latest = "B"
                self.row = ["B", "B"]
        elif verdict == "frame":
            self.row = []
            if not self.a_seen and not self.b_received:
                self._enter("ACQUIRE")
                return
            if self.latest == "A":
                # trained on B as A: the far end already sends frames
                self.receiver.invert = True
                self.inversions.append((len(self.received), "frame"))
                self.b_received += READY_RECEIVED
            self.deframer.keep(self.receiver.slice_bins(words, START_LOADING)["bits"])
        else:
            self.row = []
        if self.sent >= READY_SENT and self.b_received >= READY_RECEIVED:
            self._enter("DATA")
        elif self.count >= READY_TIMEOUT:
            self._enter("ACQUIRE")

    def _data(self, adc):
        result = self.receiver.receive(adc, START_LOADING, deframer=self.deframer)
        if result["frame"]["crc_ok"]:
            self.good += 1
            self.failed = 0
            self.passed = True
        else:
            self.bad += 1
            # the far end's last B symbols may follow this side's entry
            if self.passed or self.count > DATA_GRACE or result["verdict"] != "B":
                self.failed += 1
        if result["verdict"] in ("A", "B"):
            self.deframer.train()
        if self.failed >= self.retrain_limit:
            self._enter("ACQUIRE")


class Link:
    # two sides facing each other over a clean line; a symbol built in one period is received two periods later
    def __init__(self, near, far, latency=2):
        self.sides = (near, far)
        self.pipes = ([([0] * SYMBOL, "silence")] * latency, [([0] * SYMBOL, "silence")] * latency)

    def step(self):
        for side, pipe in zip(self.sides, self.pipes):
            side.receive(*pipe.pop(0))
        for side, pipe in zip(self.sides, reversed(self.pipes)):
            pipe.append(side.transmit())

    def run_until(self, condition, limit):
        # the periods taken until the condition holds, or None at the limit
        for taken in range(1, limit + 1):
            self.step()
            if condition():
                return taken
        return None


def restart_statistics(train_lens=(16, 16), far_retrain_limit=31, offset=0, limit=400):
    # the near side (retrain limit 16) restarts offset symbols after both sides have held DATA for 10;
    # symbols are counted from the restart
    near = Side("uphole", train_lens[0], 16, seed=1)
    far = Side("downhole", train_lens[1], far_retrain_limit, seed=2)
    line = Link(near, far)
    line.run_until(lambda: near.state == far.state == "DATA", 100)
    line.run_until(lambda: False, 10 + offset)

    near.reset()
    far_good = far.good
    first_event = len(near.events)
    first_training = len(near.trainings)
    both_in_data = None
    frames_both_ways = None
    for taken in range(1, limit + 1):
        line.step()
        if both_in_data is None and near.state == far.state == "DATA":
            both_in_data = taken
        if near.good and far.good > far_good:
            frames_both_ways = taken
            break
    return {"both_in_data": both_in_data, "frames_both_ways": frames_both_ways,
            "trainings": near.trainings[first_training:],
            "data_entries": sum(1 for _, state in near.events[first_event:] if state == "DATA")}


def random_frame(capacity, rng):
    length = frame.max_payload(capacity)
    payload = [rng.randrange(256) for _ in range(length)]
    return frame.build_frame(frame.DATA, 1, rng.randrange(1 << 16), rng.randrange(1 << 16), length,
                             rng.randrange(16), payload, capacity)


def full_load(bits=10):
    return [0] + [bits] * 255


def dac_statistics(symbols):
    samples = [value for symbol in symbols for value in symbol[PREFIX:]]
    rms = math.sqrt(sum(v * v for v in samples) / len(samples))
    peak = max(abs(v) for v in samples)
    clipped = sum(1 for v in samples if v in (2047, -2048))
    return {"rms": rms, "peak": peak, "clipped": clipped, "samples": len(samples)}


def loopback_statistics(count, inverse_scaled=fft.INVERSE_SCALED, forward_scaled=fft.FORWARD_SCALED,
                        rx_shift=3, seed=1):
    # full-load far-end symbols into the own receiver at unit gain, window on the symbol boundary
    rng = random.Random(seed)
    loading = full_load(10)
    sent_power = [0] * 256
    received_power = [0] * 256
    error_power = [0] * 256
    clipped = [0]
    symbols = []
    for _ in range(count):
        words = tone.transmit_pass(random_frame(2550, rng), loading)
        adc = dac_samples(words, inverse_scaled)
        symbols.append(adc)
        received = receive_bins(adc, PREFIX, rx_shift, forward_scaled, clipped)
        for k in range(1, 256):
            sent = unpack(words[rev8(k)])
            got = unpack(received[rev8(k)])
            sent_power[k] += sent[0] ** 2 + sent[1] ** 2
            received_power[k] += got[0] ** 2 + got[1] ** 2
            error_power[k] += (got[0] - sent[0]) ** 2 + (got[1] - sent[1]) ** 2
    snr_db = [10 * math.log10(sent_power[k] / max(error_power[k], 1)) for k in range(1, 256)]
    snr_word = [(error_power[k] // count) >> 4 for k in range(1, 256)]
    worst = min(range(255), key=lambda i: snr_db[i])
    return {
        "dac": dac_statistics(symbols),
        "sent_bin_rms": math.sqrt(sum(sent_power) / (255 * count)),
        "received_bin_rms": math.sqrt(sum(received_power) / (255 * count)),
        "snr_db_min": snr_db[worst],
        "worst_tone": worst + 1,
        "snr_db_median": sorted(snr_db)[127],
        "snr_word_max": max(snr_word),
        "tones_at_10_bits": sum(1 for word in snr_word if word <= tone.T[10]),
        "saturated": clipped[0],
    }


def tracking_statistics(bits, drift, symbols, inverse_scaled=fft.INVERSE_SCALED,
                        forward_scaled=fft.FORWARD_SCALED, training=16, ready=8, seed=4):
    # far-end sample clock running late by drift samples a symbol, from the first training symbol on,
    # through TRAIN (training A) and READY (training B) as the unit runs them; the receiver faces uphole
    rng = random.Random(seed)
    receiver = Receiver("uphole", scaled=forward_scaled)
    delay = 0.0
    for _ in range(training):
        delay += drift
        receiver.train(transmit_training("A", "downhole", inverse_scaled, delay), "A")
    for _ in range(ready):
        delay += drift
        receiver.ready(transmit_training("B", "downhole", inverse_scaled, delay), "B")
    rate_ready = receiver.rate / 2 ** 24
    good = 0
    for _ in range(symbols):
        delay += drift
        result = receiver.receive(transmit_frame(random_frame(255 * bits, rng), full_load(bits), "downhole",
                                                 inverse_scaled, delay), full_load(bits))
        good += result["frame"]["crc_ok"]
    return {"bits": bits, "good": good, "symbols": symbols, "moves": sum(receiver.moves),
            "delay": delay, "rate_ready": rate_ready, "rate": receiver.rate / 2 ** 24}


def training_cross_correlation(first, second, scaled=fft.INVERSE_SCALED):
    # peak over the 544 lags of the normalized periodic cross-correlation of two sides' training A
    x = transmit_training("A", first, scaled)
    y = transmit_training("A", second, scaled)
    norm = math.sqrt(sum(v * v for v in x) * sum(v * v for v in y))
    peak = 0.0
    for lag in range(SYMBOL):
        peak = max(peak, abs(sum(x[n] * y[(n + lag) % SYMBOL] for n in range(SYMBOL))) / norm)
    return peak


def offset_far_end(offset, far_facing="downhole", training=20, ready=8, data=8, taps=24, shift=7, noise=0.3,
                   seed=6):
    # a side facing uphole and its far end, whose symbols start offset samples after the side's own, run
    # training A, training B and start-up frames; no echo, so whatever the canceller learns is of the far end
    rng = random.Random(seed)
    own = []
    far = []
    for index in range(training + ready + data + 1):
        if index < training + ready:
            polarity = "A" if index < training else "B"
            own.extend(transmit_training(polarity, "uphole"))
            far.extend(transmit_training(polarity, far_facing))
        else:
            own.extend(transmit_frame(random_frame(510, rng), full_load(2), "uphole"))
            far.extend(transmit_frame(random_frame(510, rng), full_load(2), far_facing))
    adc = [0] * offset + [int(math.floor(v + rng.gauss(0, noise) + 0.5)) for v in far[:len(far) - offset]]
    cancelled, weights = echo.cancel(adc, own, taps, shift)

    receiver = Receiver("uphole")
    receiver.sequence = tone.SENT[far_facing]
    symbols = [cancelled[m * SYMBOL + offset:(m + 1) * SYMBOL + offset] for m in range(training + ready + data)]
    for m in range(training):
        receiver.train(symbols[m], "A")
    for m in range(training, training + ready):
        receiver.ready(symbols[m], "B")
    good = 0
    for m in range(training + ready, training + ready + data):
        good += receiver.receive(symbols[m], full_load(2))["frame"]["crc_ok"]
    magnitude = sum(math.hypot(*receiver.eq[k]) for k in range(1, 256)) / 255
    return {"offset": offset, "snr_mean": sum(receiver.snr[1:]) / 255, "eq_mean": magnitude, "good": good,
            "weight_peak": max(abs(w) for w in weights) / 2 ** 21}


def required_snr_db(b):
    # mean |E|^2 that holds the SNR word at T[b], against a mean point power of 4096^2
    return 10 * math.log10(4096 ** 2 / (16 * tone.T[b] + 15))


# the first plan's scaled stages, kept for the figures of that decision
FIRST_INVERSE = (5, 4, 3, 2, 1, 0)
FIRST_FORWARD = (1, 3, 5, 7, 8)


def figures(count=200):
    rng = random.Random(7)
    lines = []
    for name, scaled in (("first plan", FIRST_INVERSE), ("specified", fft.INVERSE_SCALED)):
        full = [transmit_frame(random_frame(2550, rng), full_load(10), "uphole", scaled) for _ in range(count)]
        lines.append("dac, full load, %s scaling: %s" % (name, _format(dac_statistics(full))))
        for facing in ("uphole", "downhole"):
            for polarity in ("A", "B"):
                symbol = transmit_training(polarity, facing, scaled)
                lines.append("dac, training %s %s, %s scaling: %s"
                             % (tone.SENT[facing], polarity, name, _format(dac_statistics([symbol]))))
    lines.append("loopback, first plan scaling, RX_SHIFT 3: %s"
                 % _format(loopback_statistics(count, FIRST_INVERSE, FIRST_FORWARD)))
    lines.append("loopback, specified scaling, RX_SHIFT 3: %s" % _format(loopback_statistics(count)))
    drift = 50e-6 * SYMBOL
    for bits in (2, 8, 10):
        lines.append("tracking at 50 ppm, %d bits: %s" % (bits, _format(tracking_statistics(bits, drift, 110))))
    for b in (10, 8, 6):
        lines.append("needed for %d bits: %.1f dB (SNR word <= %d)" % (b, required_snr_db(b), tone.T[b]))
    lines.append("payload bytes: 2 bits %d, 10 bits %d" % (frame.max_payload(510), frame.max_payload(2550)))
    for taps in (24, 40):
        lines.append("echo pass: %s" % _format(echo.pass_timing(taps)))
    for train_lens, far_retrain_limit in (((16, 16), 31), ((16, 16), 20), ((16, 24), 31), ((24, 16), 31),
                                          ((16, 16), 140)):
        restart = restart_statistics(train_lens, far_retrain_limit)
        lines.append("restart beside data, TRAIN_LEN %d and %d, neighbour RETRAIN_LIMIT %d: both in DATA after %s, "
                     "frames both ways after %s, %d TRAIN, %d entry to DATA"
                     % (train_lens + (far_retrain_limit, restart["both_in_data"], restart["frames_both_ways"],
                                      len(restart["trainings"]), restart["data_entries"])))
    return lines


def _format(values):
    parts = []
    for key, value in values.items():
        if isinstance(value, dict):
            parts.append("%s (%s)" % (key, _format(value)))
        elif isinstance(value, float):
            parts.append("%s %.1f" % (key, value) if abs(value) >= 1 else "%s %.4f" % (key, value))
        else:
            parts.append("%s %s" % (key, value))
    return ", ".join(parts)


if __name__ == "__main__":
    for line in figures():
        print(line)
