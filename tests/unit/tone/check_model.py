#!/usr/bin/env python3
"""Compares the test reference and the unit's own results with the project model (model/raintree/tone.py)."""
import contextlib
import os
import sys

from gen_sine import integer_tables
from ref_tone import (GAIN, INIT_STEP, RECEIVED, RECIPROCAL, SENT, THRESHOLD, map_point, slice_bits, training_point,
                      proposal)

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))


def read_dump(name):
    # rows of integers that a run wrote, or None where the run has not written the file
    if not os.path.exists(name):
        return None
    with open(name) as f:
        return [[int(field) for field in line.split()] for line in f if line.strip()]


def read_hex(path):
    with open(path) as f:
        return [int(line, 16) for line in f if line.strip() and not line.startswith("//")]


# training steps of the step runs
STEP_RUNS = (3, 7)


def pass_differ(tone, words, tones, eq, step, sequence, label, loadings, tau=0, polarity="A"):
    # a training pass on A or B against the model's; its SNR word stays 0
    result = tone.receive_pass(words, eq, [0] * 256, [2] * 256, tau, polarity, step, sequence=sequence)
    differ = 0
    for k in range(1, 256):
        w = tones[k]
        eq = (w & 0xFFFF, (w >> 16) & 0xFFFF)
        eq = tuple(v - 0x10000 if v & 0x8000 else v for v in eq)
        if eq != tuple(result["eq"][k]) or (w >> 32) & 0xFFFF != 0 or (loadings and w >> 48 != 0x2222):
            differ += 1
            if differ <= 3:
                print(f"  {label}, tone {k}: unit word {w:016x}, model eq {result['eq'][k]}")
    return differ, result["eq"]


# the unit's sine table, as gen_sine.py writes it into rt_tone_sine.sv
COARSE, FINE, _ = integer_tables()


def quarter_sine(index):
    if index == 512:
        return 32767
    return COARSE[index >> 4][index >> 2 & 3] + FINE[index >> 4][index & 3]


def unit_factor(k, tau):
    # tone k turned by k tau (2^-16 sample) rounded to 1/2048 of a turn, the factor from the unit's table
    angle = (8192 + k * tau) >> 14 & 0x7FF
    within = angle & 511
    upper = angle >> 9 & 1
    sine = quarter_sine(512 - within if upper else within)
    cosine = quarter_sine(within if upper else 512 - within)
    return -cosine if (angle >> 10 ^ upper) & 1 else cosine, -sine if angle >> 10 else sine


@contextlib.contextmanager
def unit_rotation(tone):
    # The model turns a bin by the exact angle. Where tau is not 0 the unit's angle and factor differ from it by
    # up to half a step and 4 LSB, which moves a quadrant or a sector now and then, so its passes take the
    # unit's factor and are compared exactly.
    exact = tone.rotation_factor
    tone.rotation_factor = unit_factor
    try:
        yield
    finally:
        tone.rotation_factor = exact


def first_pass_differ(tone, words, tones, sequence, label, loadings):
    # a pass from an equalizer of 1.0
    return pass_differ(tone, words, tones, [(256, 0)] * 256, INIT_STEP, sequence, label, loadings)[0]


def dump_misses(build, tone, prefix, label, loadings, note):
    # the unit's dumps of a pass from 1.0, one for each side, against the model's pass
    misses = []
    for side, sequence in RECEIVED.items():
        if not os.path.exists(f"{build}/{prefix}_bins_{side}.hex"):
            misses.append(f"no dump of the {label} of the {side} side ({note})")
            continue
        words = read_hex(f"{build}/{prefix}_bins_{side}.hex")
        tones = read_hex(f"{build}/{prefix}_tones_{side}.hex")
        if first_pass_differ(tone, words, tones, sequence, f"{side} {label}", loadings):
            misses.append(f"{label}, {side} side: tone words differ")
    return misses


def restart_misses(build, tone):
    # a TRAIN restart on a frame or a silent symbol: the pass writes every word again from 1.0
    misses = []
    for kind in ("frame", "silent"):
        misses += dump_misses(build, tone, f"rx_restart_{kind}", f"restart pass on a {kind} symbol", True,
                              "run the restart tests first")
    return misses


def step_misses(build, tone):
    # a run at a training step above 1: its pass from 1.0, and the train pass of the next symbol at the training step
    misses = []
    for step in STEP_RUNS:
        for side, sequence in RECEIVED.items():
            names = [f"{build}/rx_step{step}_{kind}_{part}_{side}.hex" for kind in ("init", "train")
                     for part in ("bins", "tones")]
            sign = f"{build}/rx_step{step}_train_sign_{side}.txt"
            if not all(os.path.exists(name) for name in names + [sign]):
                misses.append(f"a dump of the init or train pass of the step {step} run is missing, {side} side "
                              f"(run step{step} first)")
                continue
            init_bins, init_tones, train_bins, train_tones = (read_hex(name) for name in names)
            # the second symbol is the far end's A or B by its pattern, and trains on its preview verdict
            with open(sign) as f:
                polarity = "B" if int(f.read().split()[0]) else "A"
            label = f"step {step} run, {side} side, train pass on {polarity}"
            differ, eq = pass_differ(tone, init_bins, init_tones, [(256, 0)] * 256, INIT_STEP, sequence,
                                     f"{label}, init pass", True)
            if differ:
                misses.append(f"{label}: tone words of the init pass differ")
            if pass_differ(tone, train_bins, train_tones, eq, step, sequence, f"{label}, train pass", True,
                           polarity=polarity)[0]:
                misses.append(f"{label}: tone words of the train pass differ")
    return misses


# runs whose first symbols after an acquisition and of a TRAIN run are dumped, the far-end modes of the echo
# and of the limit vectors at |U| + |V| = 64, and those of the mixtures of the far end's A and the side's echo
# and of all-zero bins, with whether each is the far end's training
OWN_RUNS = ("ownecho", "ownrestart", "farstill", "farframe", "ownlimit", "farmix", "farlimit", "farcount", "farown",
            "farrestart", "farpreview")
OWN_MODES = (6, 7)
FAR_MODES = {9: True, 10: False, 11: False}


def own_misses(build, tone):
    with unit_rotation(tone):
        return first_symbol_misses(build, tone)


def first_symbol_misses(build, tone):
    # the unit's decisions on each first symbol against tone.own_signal and tone.far_training on its bins: the
    # side's own signal keeps or returns it to ACQUIRE with reacquire, any other symbol leaves it in or takes it
    # to TRAIN, where only the far end's training starts a run
    misses = []
    sizes = {True: [], False: []}
    far_figures = {True: [], False: []}
    mix_figures = {True: set(), False: set()}
    for run in OWN_RUNS:
        for side, received in RECEIVED.items():
            entries = read_dump(f"{build}/rx_own_{run}_{side}.txt")
            if entries is None:
                misses.append(f"no own-signal dump of the {run} run, {side} side (run {run} first)")
                continue
            if not entries:
                misses.append(f"{run}, {side} side: no first symbol dumped")
            for index, (state, next_state, mode, passes, rewrites, reacquires, tau, unit_u, unit_v, unit_re,
                        unit_im, unit_flag, unit_count) in enumerate(entries):
                label = f"{run}, {side} side, first symbol {index}"
                words = read_hex(f"{build}/rx_own_{run}_{index}_bins_{side}.hex")
                tones = read_hex(f"{build}/rx_own_{run}_{index}_tones_{side}.hex")
                result = tone.receive_pass(words, [(256, 0)] * 256, [0] * 256, [2] * 256, tau, "A", INIT_STEP,
                                           sequence=received)
                u, v, own = tone.own_signal(result, SENT[side])
                sizes[own].append(abs(u) + abs(v))
                if own != (mode in OWN_MODES):
                    misses.append(f"{label}: far-end mode {mode} gives |U| + |V| = {abs(u) + abs(v)} in the model")
                if (unit_u, unit_v) != (u, v):
                    misses.append(f"{label}: unit U {unit_u} V {unit_v}, model U {u} V {v}")
                # the far end's training: the unit's step sums against the model's on the same bins
                far_re, far_im, figure, far = tone.far_training(result, received)
                unit_figure = (abs(unit_re) >> 6) ** 2 + (abs(unit_im) >> 6) ** 2
                far_figures[far].append(figure)
                if mode in (9, 10):
                    mix_figures[far].add(figure)
                if mode in FAR_MODES:
                    if far != FAR_MODES[mode]:
                        misses.append(f"{label}: far-end mode {mode} gives the figure {figure} in the model")
                if (unit_re, unit_im) != (far_re, far_im):
                    misses.append(f"{label}: at tau {tau} unit far-end sums {unit_re} {unit_im}, model {far_re} "
                                  f"{far_im}")
                if unit_flag != far:
                    misses.append(f"{label}: far_training {unit_flag} on the unit's figure {unit_figure}, model "
                                  f"{far}")
                # a symbol that is neither starts no run: train_count stays 0 and the next symbol is a first one
                if not own and unit_count != int(far):
                    misses.append(f"{label}: model far end's training {far} (figure {figure}), unit train_count "
                                  f"{unit_count} after the pass")
                unit_own = reacquires > 0 and (next_state == 1 or (state == 1 and next_state < 0))
                unit_far = reacquires == 0 and (next_state == 2 or (state == 2 and next_state in (-1, 3)))
                # The 128th symbol in a row without a training verdict returns the side to ACQUIRE as its own signal
                # does; the farcount and trainlimit runs check where that happens.
                timeout = not own and not far and unit_own and unit_count == 0
                if not timeout and (passes == 0 or own != unit_own or own == unit_far):
                    misses.append(f"{label}: model U {u} V {v} own {own}, unit in state {state} to {next_state} "
                                  f"with {reacquires} reacquire after {passes} passes")
                if rewrites == 255:
                    if pass_differ(tone, words, tones, [(256, 0)] * 256, INIT_STEP, received, label, True, tau)[0]:
                        misses.append(f"{label}: tone words differ from the model's pass from 1.0")
                elif rewrites != 0:
                    misses.append(f"{label}: {rewrites} tone words written")
    for far, values in far_figures.items():
        if values:
            print(f"far end's training: {len(values)} first symbols {'' if far else 'not '}the far end's training "
                  f"in the model, figure {min(values)} to {max(values)}")
    for far, values in mix_figures.items():
        if values:
            print(f"far end's training: mixtures {'' if far else 'not '}the far end's training in the model, figures "
                  f"{', '.join(str(value) for value in sorted(values))}")
    for own, values in sizes.items():
        if values:
            print(f"own signal: {len(values)} first symbols {'own' if own else 'not own'} in the model, "
                  f"|U| + |V| {min(values)} to {max(values)}")
    return misses


# kinds of the pattern run's dump: training A, training B, a data symbol
KINDS = ("A", "B", "frame")
STATES = {1: "ACQUIRE", 2: "TRAIN", 3: "READY", 4: "DATA"}


def pattern_misses(build, link):
    # every symbol the unit built in the pattern run against the model's side: training by its transmit count in
    # ACQUIRE and TRAIN, B in READY, a frame in DATA
    misses = []
    for side in SENT:
        entries = read_dump(f"{build}/tx_pattern_{side}.txt")
        if entries is None:
            misses.append(f"no dump of the symbols built in the pattern run, {side} side (run pattern first)")
            continue
        if len(entries) < 40:
            misses.append(f"pattern run, {side} side: only {len(entries)} symbols built")
        counts = {}
        for count, state, kind in entries:
            if state in (1, 2):
                wanted = link.training_pattern(side, count)
            else:
                wanted = "B" if state == 3 else "frame"
            counts[(STATES.get(state, state), KINDS[kind])] = counts.get((STATES.get(state, state), KINDS[kind]), 0) + 1
            if KINDS[kind] != wanted:
                misses.append(f"pattern run, {side} side: symbol {count} built in {STATES.get(state, state)} is "
                              f"{KINDS[kind]}, the model's side sends {wanted}")
        print(f"pattern, {side} side: {len(entries)} symbols built against link.training_pattern, "
              + ", ".join(f"{state} {kind} {number}" for (state, kind), number in sorted(counts.items())))
    return misses


def main(build):
    if not os.path.exists(os.path.join(ROOT, "model", "raintree", "tone.py")):
        print("MODEL CHECK FAIL (no model/raintree/tone.py)")
        return 1
    sys.path.insert(0, os.path.join(ROOT, "model"))
    from raintree import tone

    misses = []

    # tables, constellations, slicer, training sequence, proposal
    if tone.G != GAIN or tone.R != RECIPROCAL or tone.T[1:] != THRESHOLD[1:]:
        misses.append("gain, reciprocal or threshold tables")
    for b in range(1, 11):
        for label in range(1 << b):
            bits = [(label >> (b - 1 - i)) & 1 for i in range(b)]
            if tuple(tone.map_bits(bits, b)) != map_point(bits, b):
                misses.append(f"map b={b} label={label}")
    for b in range(1, 11):
        for y_re in range(-7000, 7000, 37):
            y_im = (y_re * 7) % 9000 - 4500
            label, _ = tone.slice((y_re, y_im), b)
            if [(label >> (b - 1 - i)) & 1 for i in range(b)] != slice_bits(y_re, y_im, b):
                misses.append(f"slice b={b} y={y_re}")
                break
    if tone.SENT != SENT or tone.RECEIVED != RECEIVED:
        misses.append("sequence of each side")
    for sequence in ("U", "D"):
        for polarity in ("A", "B"):
            points = tone.training_points(polarity, sequence)
            for k in range(1, 256):
                if tuple(points[k]) != training_point(k, polarity == "B", sequence):
                    misses.append(f"training {sequence} {polarity} tone {k}")
                    break
    for snr in range(0, 70000, 97):
        if tone.propose_loading(snr, 10) != proposal(snr, 10):
            misses.append(f"proposal snr={snr}")
            break

    # transmit words the unit matched, against the model's transmit pass
    loading = read_hex(f"{build}/tx_map.hex")
    bits = read_hex(f"{build}/tx_bits.hex")
    used = read_hex(f"{build}/tx_cap.hex")[0]
    for side, sequence in SENT.items():
        expect = read_hex(f"{build}/tx_expect_{side}.hex")
        if tone.transmit_pass(bits[:used], loading, sequence=sequence) != expect:
            misses.append(f"transmit pass at the test map, {side} side")
        train = read_hex(f"{build}/tx_train_{side}.hex")
        if (tone.transmit_pass([], loading, "A", sequence) != train[:256]
                or tone.transmit_pass([], loading, "B", sequence) != train[256:]):
            misses.append(f"training symbols, {side} side")

    # first training pass of the unit against the model's receive pass
    misses += dump_misses(build, tone, "rx", "first training pass", False, "run the startup test first")

    misses += restart_misses(build, tone)

    misses += step_misses(build, tone)

    misses += own_misses(build, tone)

    from raintree import link
    misses += pattern_misses(build, link)

    if misses:
        for m in misses[:10]:
            print("  miss:", m)
        print(f"MODEL CHECK FAIL ({len(misses)} misses)")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "build/unit/tone"))
