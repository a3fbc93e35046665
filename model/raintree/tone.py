import math

from .fixed import complex_product, pack, q15, rev8, round_shift, sat16

GAIN_TABLE = [0, 4096, 2896, 1672, 1295, 803, 632, 398, 314, 198, 157]
RECIPROCAL_TABLE = [0, 256, 362, 627, 810, 1306, 1659, 2635, 3339, 5296, 6679]
THRESHOLD_TABLE = [0, 55043, 18347, 7863, 3669, 1775, 873, 433, 215, 107, 53]


def split_bits(b):
    return (b + 1) // 2, b // 2


def mean_energy(b):
    return sum((4 ** m - 1) / 3 for m in split_bits(b))


def gain(b):
    return int(math.floor(4096 / math.sqrt(mean_energy(b)) + 0.5))


def reciprocal(b):
    return int(math.floor(2 ** 20 / gain(b) + 0.5))


def threshold(b):
    # the SNR word saturates above T[1], so a tone too noisy for one bit drops to 0 bits
    return int(4096 ** 2 / (19.05 * (2 ** b - 1)) / 16)


G = [0] + [gain(b) for b in range(1, 11)]
R = [0] + [reciprocal(b) for b in range(1, 11)]
T = [0] + [threshold(b) for b in range(1, 11)]
assert G == GAIN_TABLE
assert R == RECIPROCAL_TABLE
assert T == THRESHOLD_TABLE


def gray_decode(label):
    value = 0
    while label:
        value ^= label
        label >>= 1
    return value


def gray_encode(value):
    return value ^ (value >> 1)


def bits_to_label(bits):
    label = 0
    for bit in bits:
        label = label << 1 | (bit & 1)
    return label


def label_to_bits(label, b):
    return [(label >> (b - 1 - i)) & 1 for i in range(b)]


def level(label, m):
    if m == 0:
        return 0
    return 2 * gray_decode(label) - ((1 << m) - 1)


def map_bits(bits, b):
    # a list of b bits, most significant first, or the label as an integer
    label = bits if isinstance(bits, int) else bits_to_label(bits)
    if b == 0:
        return 0, 0
    mi, mq = split_bits(b)
    return level(label >> mq, mi) * G[b], level(label & ((1 << mq) - 1), mq) * G[b]


def slice_level(y, b, m):
    if m == 0:
        return 0
    value = 2 * ((y * R[b]) >> 21) + 1
    limit = (1 << m) - 1
    return max(-limit, min(limit, value))


def level_label(value, m):
    if m == 0:
        return 0
    return gray_encode((value + (1 << m) - 1) // 2)


def slice(z, b):
    # the label (b bits, most significant first) and the decision point
    mi, mq = split_bits(b)
    level_i = slice_level(z[0], b, mi)
    level_q = slice_level(z[1], b, mq)
    label = level_label(level_i, mi) << mq | level_label(level_q, mq)
    return label, (level_i * G[b], level_q * G[b])


# register values r8..r0 at tone 1 of the two training sequences
SEEDS = {"U": 0x1FF, "D": 0x177}

# a side facing uphole sends U, a side facing downhole sends D
SENT = {"uphole": "U", "downhole": "D"}
RECEIVED = {"uphole": "D", "downhole": "U"}


def prbs9(count, seed=SEEDS["U"]):
    # x^9 + x^5 + 1 from the seed at tone 1, emitting the feedback bit; state[i] is r_i
    state = [(seed >> i) & 1 for i in range(9)]
    out = []
    for _ in range(count):
        bit = state[8] ^ state[4]
        state = [bit] + state[:8]
        out.append(bit)
    return out


def _training(sequence, sign):
    bits = prbs9(2 * 255, SEEDS[sequence])
    points = [(0, 0)]
    for k in range(1, 256):
        points.append((sign * G[2] * (1 - 2 * bits[2 * k - 2]), sign * G[2] * (1 - 2 * bits[2 * k - 1])))
    return points


TRAINING = {sequence: {"A": _training(sequence, 1), "B": _training(sequence, -1)} for sequence in SEEDS}


def training_points(polarity="A", sequence="U"):
    return list(TRAINING[sequence][polarity])


def propose_loading(snr, cap):
    for b in range(min(cap, 10), 0, -1):
        if snr <= T[b]:
            return b
    return 0


def tone_word(eq, snr, rx_load=(0, 0), tx_load=(0, 0)):
    return ((eq[0] & 0xFFFF) | (eq[1] & 0xFFFF) << 16 | (snr & 0xFFFF) << 32
            | (rx_load[0] & 15) << 48 | (rx_load[1] & 15) << 52 | (tx_load[0] & 15) << 56 | (tx_load[1] & 15) << 60)


def transmit_pass(frame_bits, loading, training=None, sequence="U"):
    # loading indexed by tone, giving the 256 words of the built half; sequence is the sender's own
    reference = TRAINING[sequence][training or "A"]
    words = [0] * 256
    position = 0
    for k in range(1, 256):
        b = 0 if training else loading[k]
        if b == 0:
            point = reference[k]
        else:
            point = map_bits(frame_bits[position:position + b], b)
            position += b
        words[rev8(k)] = pack(*point)
    assert training or position == len(frame_bits)
    return words


def rotation_factor(k, tau):
    # Q1.15 factor of the exact angle, tau in units of 2^-16 sample
    angle = 2 * math.pi * k * tau / (512 * 65536)
    return q15(math.cos(angle)), q15(math.sin(angle))


def floor_log2(value):
    return value.bit_length() - 1 if value > 0 else 0


def receive_tone(x, w, snr, k, b, tau=0, training=None, eq_shift=1, hold=False, invert=False, sequence="U"):
    # one tone of the receive pass: x the bin, w the equalizer (256 is 1.0), snr the mean squared error word,
    # sequence the far end's
    xr = complex_product(x, rotation_factor(k, tau), 15)
    if invert:
        xr = (-xr[0], -xr[1])
    z = complex_product(xr, w, 8)

    if training:
        label, d = None, TRAINING[sequence][training][k]
    elif b == 0:
        label, d = None, TRAINING[sequence]["A"][k]
    else:
        label, d = slice(z, b)
    e = (d[0] - z[0], d[1] - z[1])

    if not hold:
        n = floor_log2(xr[0] ** 2 + xr[1] ** 2)
        shift = n + eq_shift
        step_re = round_shift((e[0] * xr[0] + e[1] * xr[1]) << 8, shift)
        step_im = round_shift((e[1] * xr[0] - e[0] * xr[1]) << 8, shift)
        w = (sat16(w[0] + step_re), sat16(w[1] + step_im))
        power = min((e[0] ** 2 + e[1] ** 2) >> 4, 65535)
        snr = snr + round_shift(power - snr, 2 if training else 4)

    counted = training is not None or b >= 2
    error = z[1] * d[0] - z[0] * d[1] if counted else 0
    sn = k * error
    sd = (k * k * (d[0] ** 2 + d[1] ** 2)) >> 12 if counted else 0
    # the unit's sums: the weight takes 512 / (2 pi), the denominator the mean point power 2^24
    timing_sn = timing_weight(k) * round_shift(error, 13)
    timing_sd = k * k if counted else 0
    return {"xr": xr, "z": z, "d": d, "e": e, "label": label, "w": w, "snr": snr, "sn": sn, "sd": sd,
            "timing_sn": timing_sn, "timing_sd": timing_sd}


def receive_pass(words, eq, snr, loading, tau=0, training=None, eq_shift=1, hold=False, invert=False,
                 sequence="U"):
    # eq, snr and loading are indexed by tone, entry 0 unused
    result = {"bits": [], "eq": list(eq), "snr": list(snr), "sn": 0, "sd": 0, "timing_sn": 0, "timing_sd": 0,
              "tones": [None] * 256}
    for k in range(1, 256):
        word = words[rev8(k)]
        x = (word & 0xFFFF, word >> 16 & 0xFFFF)
        x = tuple(v - 0x10000 if v & 0x8000 else v for v in x)
        tone = receive_tone(x, eq[k], snr[k], k, loading[k], tau, training, eq_shift, hold, invert, sequence)
        result["tones"][k] = tone
        result["eq"][k] = tone["w"]
        result["snr"][k] = tone["snr"]
        result["sn"] += tone["sn"]
        result["sd"] += tone["sd"]
        result["timing_sn"] += tone["timing_sn"]
        result["timing_sd"] += tone["timing_sd"]
        if tone["label"] is not None:
            b = loading[k]
            result["bits"].extend((tone["label"] >> (b - 1 - i)) & 1 for i in range(b))
    return result


def training_polarity(result, sequence="U"):
    # B when the sum over tones of Re(Z conj(A)) is negative
    reference = TRAINING[sequence]["A"]
    total = 0
    for k in range(1, 256):
        z = result["tones"][k]["z"]
        total += z[0] * reference[k][0] + z[1] * reference[k][1]
    return "B" if total < 0 else "A"


# sum of |Re Z| + |Im Z| below which a symbol is neither training nor a frame
VERDICT_FLOOR = 1 << 19


def training_verdict(result, sequence="U"):
    # READY: A or B when |C| is at least half of M, a frame when under a quarter of it
    reference = TRAINING[sequence]["A"]
    total = 0
    magnitude = 0
    for k in range(1, 256):
        z = result["tones"][k]["z"]
        total += (z[0] if reference[k][0] > 0 else -z[0]) + (z[1] if reference[k][1] > 0 else -z[1])
        magnitude += abs(z[0]) + abs(z[1])
    if magnitude < VERDICT_FLOOR:
        return None
    if 2 * abs(total) >= magnitude:
        return "B" if total < 0 else "A"
    if 4 * abs(total) < magnitude:
        return "frame"
    return None


def quadrant(v):
    # 0, 1, 2, 3 for the signs (+, +), (-, +), (-, -), (+, -) of the real and imaginary part
    negative_re, negative_im = v[0] < 0, v[1] < 0
    return {(False, False): 0, (True, False): 1, (True, True): 2, (False, True): 3}[(negative_re, negative_im)]


# |U| + |V| from which the first symbol of a run is the side's own signal
OWN_LIMIT = 64


def own_signal(result, sequence):
    # sequence is the side's own, the one it sends; the pass is from an equalizer of 1.0, so Z is the rotated bin.
    # Returns U, V and whether the symbol is the side's own signal (specification, Own signal).
    reference = TRAINING[sequence]["A"]
    u = v = 0
    previous = None
    for k in range(1, 256):
        p = (quadrant(result["tones"][k]["z"]) - quadrant(reference[k])) % 4
        if previous is not None:
            d = (p - previous) % 4
            u += (d == 0) - (d == 2)
            v += (d == 1) - (d == 3)
        previous = p
    return u, v, abs(u) + abs(v) >= OWN_LIMIT


# sum of the far end's training from which the first symbol of a run starts it: 246 squared
FAR_LIMIT = 60516

# the turn e of the step from one tone's sector to the next as a vector of length 64
STEP_COS = [int(math.floor(64 * math.cos(2 * math.pi * e / 32) + 0.5)) for e in range(32)]
STEP_SIN = [int(math.floor(64 * math.sin(2 * math.pi * e / 32) + 0.5)) for e in range(32)]


def sector(v):
    # one of 32 sectors of 11.25 degrees: the quadrant as in quadrant(), then the angle within it
    q = quadrant(v)
    re, im = v
    x, y = [(re, im), (im, -re), (-re, -im), (-im, re)][q]
    upper = y > x
    a, b = (y, x) if upper else (x, y)
    n = (256 * b >= 51 * a) + (128 * b >= 53 * a) + (256 * b >= 171 * a)
    return 8 * q + (7 - n if upper else n)


def far_training(result, sequence):
    # sequence is the far end's, the one the side receives; the pass is from an equalizer of 1.0.
    # Returns the step sums, the check's figure and whether the symbol is the far end's training
    # (specification, Far end's training).
    reference = TRAINING[sequence]["A"]
    sum_re = sum_im = 0
    previous = None
    for k in range(1, 256):
        z = result["tones"][k]["z"]
        s_i = 1 if reference[k][0] > 0 else -1
        s_q = 1 if reference[k][1] > 0 else -1
        y = (s_i * z[0] + s_q * z[1], s_i * z[1] - s_q * z[0])
        current = sector(y)
        if previous is not None:
            e = (current - previous) % 32
            sum_re += STEP_COS[e]
            sum_im += STEP_SIN[e]
        previous = current
    figure = (abs(sum_re) >> 6) ** 2 + (abs(sum_im) >> 6) ** 2
    # a silent line gives all-zero bins in one sector, so the verdict floor applies as well
    magnitude = sum(abs(result["tones"][k]["z"][0]) + abs(result["tones"][k]["z"][1]) for k in range(1, 256))
    return sum_re, sum_im, figure, figure >= FAR_LIMIT and magnitude >= VERDICT_FLOOR


# 2 pi / 512 in units of 2^-16, the constant of the offset step
SLOPE_CONSTANT = int(math.floor(2 * math.pi / 512 * 65536 + 0.5))


def offset_step(sn, sd):
    # the plan's d = -Sn / (2 pi Sd / 512) from the exact sums, in units of 2^-12 sample, truncated toward zero
    denominator = (sd * SLOPE_CONSTANT) >> 16
    if denominator <= 0:
        return 0
    quotient = abs(sn) // denominator
    return -quotient if sn > 0 else quotient


def timing_weight(k):
    # 512 k / (2 pi) to 1.2e-5
    return (20861 * k) >> 8


STEP_LIMIT = 1023


def timing_step(sn, sd):
    # the unit's d = -2 Sn / Sd from the timing sums, truncated toward zero and held to a quarter sample
    if sd <= 0:
        return 0
    quotient = min((2 * abs(sn)) // sd, STEP_LIMIT)
    return -quotient if sn > 0 else quotient


def track(tau, rate, d, fast=False, waiting=False):
    # tau in 2^-16 sample, rate in 2^-24 sample a symbol, d in 2^-12 sample; fast in TRAIN and READY.
    # A move is only asked for here: tau keeps its value until the move reaches the bins, two symbols
    # later, and no other move is asked for while one is waiting.
    rate = rate + (d << (11 if fast else 8))
    tau = tau + (rate >> 8) + (d << 3)
    move = 0
    if not waiting:
        if tau > 1 << 15:
            move = 1
        elif tau < -(1 << 15):
            move = -1
    return tau, rate, move
