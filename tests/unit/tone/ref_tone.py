"""Reference arithmetic of the per-tone unit: constellations, gains, slicer and training sequence."""

GAIN = [0, 4096, 2896, 1672, 1295, 803, 632, 398, 314, 198, 157]
RECIPROCAL = [0, 256, 362, 627, 810, 1306, 1659, 2635, 3339, 5296, 6679]
THRESHOLD = [None, 55043, 18347, 7863, 3669, 1775, 873, 433, 215, 107, 53]

# the pass that writes every tone word updates the equalizer at step 1, whatever the training step
INIT_STEP = 1

# register r8..r0 at tone 1; a side facing uphole sends U and receives D
SEED = {"U": 0x1FF, "D": 0x177}
SENT = {"uphole": "U", "downhole": "D"}
RECEIVED = {"uphole": "D", "downhole": "U"}


def rev8(k):
    return int(f"{k:08b}"[::-1], 2)


def gray_decode(label):
    value = 0
    while label:
        value ^= label
        label >>= 1
    return value


def gray_encode(index):
    return index ^ (index >> 1)


def split(b):
    return (b + 1) // 2, b // 2


def level_of_label(label, m):
    if m == 0:
        return 0
    return 2 * gray_decode(label) - (2 ** m - 1)


def map_point(bits, b):
    """bits: list of b ints, most significant first; returns (re, im)."""
    mi, mq = split(b)
    label_i = int("".join(map(str, bits[:mi])) or "0", 2)
    label_q = int("".join(map(str, bits[mi:])) or "0", 2)
    return level_of_label(label_i, mi) * GAIN[b], level_of_label(label_q, mq) * GAIN[b]


def training_signs(sequence="U"):
    """PRBS9 x^9 + x^5 + 1 from the sequence's seed at tone 1, two bits a tone; [(sign_i, sign_q)] for tones 1..255."""
    reg = [(SEED[sequence] >> (8 - i)) & 1 for i in range(9)]
    out = []
    for _ in range(255):
        pair = []
        for _ in range(2):
            bit = reg[0] ^ reg[4]
            reg = reg[1:] + [bit]
            pair.append(bit)
        out.append(tuple(pair))
    return out


def training_point(k, sequence_b=False, sequence="U"):
    sign_i, sign_q = training_signs(sequence)[k - 1]
    g = GAIN[2]
    re = -g if sign_i else g
    im = -g if sign_q else g
    if sequence_b:
        re, im = -re, -im
    return re, im


def slice_level(y, b, m):
    if m == 0:
        return 0
    level = 2 * ((y * RECIPROCAL[b]) >> 21) + 1
    top = 2 ** m - 1
    return max(-top, min(top, level))


def slice_bits(z_re, z_im, b):
    mi, mq = split(b)
    bits = []
    for y, m in ((z_re, mi), (z_im, mq)):
        level = slice_level(y, b, m)
        if m:
            label = gray_encode((level + 2 ** m - 1) // 2)
            bits += [int(c) for c in f"{label:0{m}b}"]
    return bits


def proposal(snr, cap):
    best = 0
    for b in range(1, cap + 1):
        if snr <= THRESHOLD[b]:
            best = b
    return best


def transmit_symbol(loadings, bits, sequence="U"):
    """loadings[k] for k 1..255, bits a list, sequence the sender's; returns {k: (re, im)} and the bits used."""
    points = {}
    pos = 0
    for k in range(1, 256):
        b = loadings[k]
        if b == 0:
            points[k] = training_point(k, False, sequence)
        else:
            points[k] = map_point(bits[pos:pos + b], b)
            pos += b
    return points, pos
