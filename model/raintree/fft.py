import math

from .fixed import complex_product, pack, q15, rev8, round_shift, sat16, unpack

# forward stages in execution order, 8 being the split stage
FORWARD_SCALED = (0, 3, 5, 7)
INVERSE_SCALED = (6, 5, 4, 3, 2, 1, 0)

# stage twiddles exp(-j 2 pi t / 256) and split rotations exp(-j 2 pi k / 512), as (cos, sin) pairs
STAGE_ROM = [(q15(math.cos(2 * math.pi * t / 256)), q15(math.sin(2 * math.pi * t / 256))) for t in range(128)]
SPLIT_ROM = [(q15(math.cos(2 * math.pi * k / 512)), q15(math.sin(2 * math.pi * k / 512))) for k in range(129)]


def pack_samples(samples):
    assert len(samples) == 512
    return [pack(samples[2 * m], samples[2 * m + 1]) for m in range(256)]


def unpack_samples(words):
    assert len(words) == 256
    samples = []
    for word in words:
        samples.extend(unpack(word))
    return samples


def pack_bins(bins):
    # bins[k] as (re, im) for k = 0 to 256, with Re X[0] and Re X[256] in word 0
    words = [0] * 256
    words[0] = pack(bins[0][0], bins[256][0])
    for k in range(1, 256):
        words[rev8(k)] = pack(*bins[k])
    return words


def unpack_bins(words):
    bins = [None] * 257
    real0, real256 = unpack(words[0])
    bins[0] = (real0, 0)
    bins[256] = (real256, 0)
    for k in range(1, 256):
        bins[k] = unpack(words[rev8(k)])
    return bins


def _radix_pairs(stage):
    span = 1 << (7 - stage)
    for a in range(256):
        if a & span:
            continue
        yield a, a + span, (a & (span - 1)) << stage


def forward(words, scaled=FORWARD_SCALED, clipped=None):
    # clipped, a one-element list when given, counts the values held at a rail
    assert len(words) == 256
    z = [unpack(word) for word in words]

    def limit(value):
        if clipped is not None and not -32768 <= value <= 32767:
            clipped[0] += 1
        return sat16(value)

    def product(value, factor, shift):
        real = value[0] * factor[0] - value[1] * factor[1]
        imag = value[0] * factor[1] + value[1] * factor[0]
        return limit(round_shift(real, shift)), limit(round_shift(imag, shift))

    # radix-2 decimation in frequency
    for stage in range(8):
        shift = 1 if stage in scaled else 0
        for a, b, t in _radix_pairs(stage):
            cos_t, sin_t = STAGE_ROM[t]
            za, zb = z[a], z[b]
            u = (limit(round_shift(za[0] + zb[0], shift)), limit(round_shift(za[1] + zb[1], shift)))
            d = (za[0] - zb[0], za[1] - zb[1])
            z[a] = u
            z[b] = product(d, (cos_t, -sin_t), 15 + shift)

    # split stage
    shift = 1 if 8 in scaled else 0
    out = list(z)
    for k in range(129):
        ia = rev8(k)
        ib = rev8((256 - k) & 255)
        a, b = z[ia], z[ib]
        e = (limit(round_shift(a[0] + b[0], 1)), limit(round_shift(a[1] - b[1], 1)))
        o = (limit(round_shift(a[1] + b[1], 1)), limit(round_shift(b[0] - a[0], 1)))
        cos_k, sin_k = SPLIT_ROM[k]
        p = product(o, (cos_k, -sin_k), 15)
        upper = (limit(round_shift(e[0] + p[0], shift)), limit(round_shift(e[1] + p[1], shift)))
        lower = (limit(round_shift(e[0] - p[0], shift)), limit(round_shift(p[1] - e[1], shift)))
        if k == 0:
            out[0] = (upper[0], lower[0])
        elif k == 128:
            out[ia] = upper
        else:
            out[ia] = upper
            out[ib] = lower
    return [pack(*value) for value in out]


def inverse(words, scaled=INVERSE_SCALED):
    assert len(words) == 256
    x = [unpack(word) for word in words]

    # inverse split stage
    z = list(x)
    for k in range(129):
        ia = rev8(k)
        ib = rev8((256 - k) & 255)
        if k == 0:
            a, b = (x[0][0], 0), (x[0][1], 0)
        else:
            a, b = x[ia], x[ib]
        e = (sat16(round_shift(a[0] + b[0], 1)), sat16(round_shift(a[1] - b[1], 1)))
        d = (a[0] - b[0], a[1] + b[1])
        cos_k, sin_k = SPLIT_ROM[k]
        o = complex_product(d, (cos_k, sin_k), 16)
        upper = (sat16(e[0] - o[1]), sat16(e[1] + o[0]))
        lower = (sat16(e[0] + o[1]), sat16(o[0] - e[1]))
        z[ia] = upper
        if 0 < k < 128:
            z[ib] = lower

    # radix-2 decimation in time
    for stage in range(7, -1, -1):
        shift = 1 if stage in scaled else 0
        for a, b, t in _radix_pairs(stage):
            cos_t, sin_t = STAGE_ROM[t]
            za = z[a]
            v = complex_product(z[b], (cos_t, sin_t), 15)
            z[a] = (sat16(round_shift(za[0] + v[0], shift)), sat16(round_shift(za[1] + v[1], shift)))
            z[b] = (sat16(round_shift(za[0] - v[0], shift)), sat16(round_shift(za[1] - v[1], shift)))
    return [pack(*value) for value in z]
