#!/usr/bin/env python3
"""Writes the transmit-test vectors: a random map, frame bits and the expected buffer words."""
import random
import sys

from ref_tone import SENT, rev8, training_point, transmit_symbol


def word(point):
    re, im = point
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def main(out):
    rng = random.Random(20240611)
    loadings = [0] + [rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 10, 10]) for _ in range(255)]
    bits = [rng.randint(0, 1) for _ in range(2600)]

    with open(f"{out}/tx_map.hex", "w") as f:
        for k in range(256):
            f.write(f"{loadings[k]:x}\n")
    with open(f"{out}/tx_bits.hex", "w") as f:
        for bit in bits:
            f.write(f"{bit}\n")

    # 0-bit tones and training symbols carry the sending side's own sequence
    for side, sequence in SENT.items():
        points, used = transmit_symbol(loadings, bits, sequence)
        with open(f"{out}/tx_expect_{side}.hex", "w") as f:
            buffer = [0] * 256
            for k in range(1, 256):
                buffer[rev8(k)] = word(points[k])
            for w in buffer:
                f.write(f"{w:08x}\n")
        with open(f"{out}/tx_train_{side}.hex", "w") as f:
            buffer_a = [0] * 256
            buffer_b = [0] * 256
            for k in range(1, 256):
                buffer_a[rev8(k)] = word(training_point(k, False, sequence))
                buffer_b[rev8(k)] = word(training_point(k, True, sequence))
            for w in buffer_a + buffer_b:
                f.write(f"{w:08x}\n")
    with open(f"{out}/tx_cap.hex", "w") as f:
        f.write(f"{used:03x}\n")
    print(f"map capacity {used} bits")


if __name__ == "__main__":
    main(sys.argv[1])
