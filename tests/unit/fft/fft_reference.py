"""Bit-exact transform reference for the unit test of the transform engine.

Written from the implementation plan, section Transform engine arithmetic.
Words are 32-bit: real part in bits 15:0, imaginary part in bits 31:16.
"""

import math

QUARTER = [round(32767 * math.sin(2 * math.pi * i / 512)) for i in range(129)]


def cos512(k):
    return QUARTER[128 - k] if k <= 128 else -QUARTER[k - 128]


def sin512(k):
    return QUARTER[k] if k <= 128 else QUARTER[256 - k]


def rev8(value):
    return int(f"{value & 255:08b}"[::-1], 2)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack(word):
    return signed16(word), signed16(word >> 16)


def sat16(value):
    return max(-32768, min(32767, value))


def pack(real, imag):
    return (sat16(real) & 0xFFFF) | ((sat16(imag) & 0xFFFF) << 16)


def half(value):
    return (value + 1) >> 1


def product(x, w, halved):
    # one rounding of the full-precision product to a 16-bit value; a halved
    # product takes the halving into that rounding (shift by 16)
    shift = 16 if halved else 15
    real = x[0] * w[0] - x[1] * w[1]
    imag = x[0] * w[1] + x[1] * w[0]
    return (sat16((real + (1 << (shift - 1))) >> shift),
            sat16((imag + (1 << (shift - 1))) >> shift))


def forward(words):
    z = [unpack(w) for w in words]
    for s in range(8):
        p = 7 - s
        scaled = s in (0, 3, 5, 7)
        for a in range(256):
            if a >> p & 1:
                continue
            b = a + (1 << p)
            t = (a % (1 << p)) << s
            w = (cos512(2 * t), -sin512(2 * t))
            ar, ai = z[a]
            br, bi = z[b]
            u = (ar + br, ai + bi)
            v = product((ar - br, ai - bi), w, scaled)
            if scaled:
                u = (half(u[0]), half(u[1]))
            z[a] = (sat16(u[0]), sat16(u[1]))
            z[b] = (sat16(v[0]), sat16(v[1]))
    out = [pack(*v) for v in z]
    for k in range(129):
        ka = rev8(k)
        kb = rev8((256 - k) & 255)
        ar, ai = z[ka]
        br, bi = z[kb]
        e = (sat16(half(ar + br)), sat16(half(ai - bi)))
        o = (sat16(half(ai + bi)), sat16(half(br - ar)))
        p = product(o, (cos512(k), -sin512(k)), False)
        x1 = (e[0] + p[0], e[1] + p[1])
        x2 = (e[0] - p[0], p[1] - e[1])
        if k == 0:
            out[ka] = pack(x1[0], x2[0])
        elif k == 128:
            out[ka] = pack(*x1)
        else:
            out[ka] = pack(*x1)
            out[kb] = pack(*x2)
    return out


def inverse(words):
    x = [unpack(w) for w in words]
    z = list(x)
    for k in range(129):
        ka = rev8(k)
        kb = rev8((256 - k) & 255)
        if k == 0:
            ar, br = x[0]
            ai = bi = 0
        else:
            ar, ai = x[ka]
            br, bi = x[kb]
        e = (sat16(half(ar + br)), sat16(half(ai - bi)))
        o = product((ar - br, ai + bi), (cos512(k), sin512(k)), True)
        z1 = (e[0] - o[1], e[1] + o[0])
        z2 = (e[0] + o[1], o[0] - e[1])
        z[ka] = (sat16(z1[0]), sat16(z1[1]))
        if 0 < k < 128:
            z[kb] = (sat16(z2[0]), sat16(z2[1]))
    for s in range(7, -1, -1):
        p = 7 - s
        scaled = s <= 6
        for a in range(256):
            if a >> p & 1:
                continue
            b = a + (1 << p)
            t = (a % (1 << p)) << s
            w = (cos512(2 * t), sin512(2 * t))
            ar, ai = z[a]
            v = product(z[b], w, False)
            y1 = (ar + v[0], ai + v[1])
            y2 = (ar - v[0], ai - v[1])
            if scaled:
                y1 = (half(y1[0]), half(y1[1]))
                y2 = (half(y2[0]), half(y2[1]))
            z[a] = (sat16(y1[0]), sat16(y1[1]))
            z[b] = (sat16(y2[0]), sat16(y2[1]))
    return [pack(*v) for v in z]
