#!/usr/bin/env python3
"""Unit test of the transform engine: Verilator bench against the bit-exact reference."""

import argparse
import importlib
import os
import pathlib
import random
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = ROOT / "build" / "unit" / "fft"

sys.path.insert(0, str(HERE))
import fft_reference  # noqa: E402

SOURCES = [
    ROOT / "tests" / "models" / "sg13g2_slgcp_1.v",
    HERE / "fft_buffer_model.sv",
    ROOT / "rtl" / "rt_clock_gate.sv",
    ROOT / "rtl" / "rt_fft_twiddle.sv",
    ROOT / "rtl" / "rt_fft_sequence.sv",
    ROOT / "rtl" / "rt_fft_butterfly.sv",
    ROOT / "rtl" / "rt_fft_port.sv",
    ROOT / "rtl" / "rt_fft.sv",
    HERE / "fft_tb.sv",
]

INVERSE = {0: False, 1: False, 2: True, 3: True}
TRANSFORM_CYCLES_TARGET = 2450

results = []


def check(name, ok, detail=""):
    results.append((name, ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""))


def pattern(buffer, addr):
    return (0xA5 << 24) | (buffer << 18) | (addr << 9) | (~addr & 0x1FF)


def random_words(rng, count):
    return [rng.getrandbits(32) for _ in range(count)]


def extreme_words(rng, count):
    values = [0x7FFF, 0x8000, 0x8001, 0x0000, 0xFFFF]
    return [rng.choice(values) | (rng.choice(values) << 16) for _ in range(count)]


def build(netlist=None):
    obj = BUILD / ("obj_netlist" if netlist else "obj")
    sources = SOURCES
    if netlist:
        sources = [s for s in SOURCES if s.parent != ROOT / "rtl"] + [pathlib.Path(netlist)]
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "fft_tb", "-Mdir", str(obj), "-o", "fft_tb",
    ] + [str(s) for s in sources]
    log = BUILD / "build.log"
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                              env=dict(os.environ, MAKEFLAGS="-j2"))
    check("build", done.returncode == 0, "" if done.returncode == 0 else f"see {log}")
    return obj / "fft_tb" if done.returncode == 0 else None


def run_case(binary, name, schedule, words_source, seed, claim_min=80, claim_max=0,
             expected_order=None, mutate=None, reset_at=0, abandoned=()):
    rng = random.Random(seed)
    directory = BUILD / "cases" / name
    directory.mkdir(parents=True, exist_ok=True)
    requested = {r: h for _, r, h in schedule}
    memories = []
    for buffer in range(4):
        words = words_source(rng, 512)
        if buffer in requested:
            other = 1 - requested[buffer]
        else:
            other = 0
        for m in range(256):
            words[256 * other + m] = pattern(buffer, 256 * other + m)
        memories.append(words)
        (directory / f"init{buffer}.hex").write_text("".join(f"{w:08x}\n" for w in words))
    (directory / "schedule.txt").write_text("".join(f"{c} {r} {h}\n" for c, r, h in schedule))

    command = [str(binary), f"+case={directory}", f"+seed={seed}",
               f"+claim_min={claim_min}", f"+claim_max={claim_max}", f"+reset_at={reset_at}"]
    log = directory / "sim.log"
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    sim_text = log.read_text()
    check(f"{name}: simulation", done.returncode == 0 and "%Error" not in sim_text
          and "Assertion failed" not in sim_text,
          "" if done.returncode == 0 else f"exit {done.returncode}, see {log}")

    events = (directory / "log.txt").read_text().split("\n") if (directory / "log.txt").exists() else []
    order = []
    cycles = {}
    errors = None
    claims = None
    released = None
    for line in events:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "done":
            order.append(int(fields[1]))
            cycles[int(fields[1])] = int(fields[3])
        elif fields[0] == "errors":
            errors = int(fields[1])
        elif fields[0] == "claims":
            claims = (int(fields[1]), int(fields[2]))
        elif fields[0] == "released":
            released = int(fields[1])
    check(f"{name}: bench checks", errors == 0, f"{errors} errors, see {log}" if errors else "")
    finishing = sorted(r for r in requested if r not in abandoned)
    check(f"{name}: every request done once", sorted(order) == finishing,
          f"done order {order}")
    if expected_order is not None:
        check(f"{name}: round-robin order", order == expected_order,
              f"got {order}, expected {expected_order}")
    if claim_max:
        check(f"{name}: claims during transforms", claims is not None and claims[1] > 0,
              f"{claims[1]} of {claims[0]} claims while the claimed buffer was transformed"
              if claims else "")

    expected = [list(m) for m in memories]
    if reset_at:
        first_request = min(c for c, r, _ in schedule if c > reset_at)
        check(f"{name}: request in the first cycle after reset", released is not None
              and first_request - released <= 1, f"released in cycle {released}, request in {first_request}")
    for buffer, h in requested.items():
        if buffer in abandoned:
            continue
        block = expected[buffer][256 * h:256 * h + 256]
        transform = fft_reference.inverse if INVERSE[buffer] else fft_reference.forward
        if mutate:
            block = mutate(block)
        expected[buffer][256 * h:256 * h + 256] = transform(block)
    mismatches = 0
    first = None
    for buffer in range(4):
        path = directory / f"final{buffer}.hex"
        if not path.exists():
            mismatches += 512
            continue
        got = [int(x, 16) for x in path.read_text().split()]
        for addr in range(512):
            if buffer in abandoned and addr // 256 == requested[buffer]:
                continue
            if got[addr] != expected[buffer][addr]:
                mismatches += 1
                if first is None:
                    first = (buffer, addr, got[addr], expected[buffer][addr])
    detail = ""
    if first:
        detail = (f"{mismatches} words differ, first buffer {first[0]} word {first[1]}: "
                  f"{first[2]:08x}, expected {first[3]:08x}")
    check(f"{name}: results bit-exact", mismatches == 0, detail)
    return cycles


def compare_model(rng_seed):
    path = ROOT / "model" / "raintree" / "fft.py"
    if not path.exists():
        check("reference agrees with the project model", False, f"{path} is missing")
        return
    sys.path.insert(0, str(ROOT / "model"))
    module = importlib.import_module("raintree.fft")
    rng = random.Random(rng_seed)
    for direction in ("forward", "inverse"):
        differ = 0
        first = None
        for trial in range(20):
            words = random_words(rng, 256) if trial % 2 == 0 else extreme_words(rng, 256)
            mine = getattr(fft_reference, direction)(list(words))
            theirs = list(getattr(module, direction)(list(words)))
            for m in range(256):
                if mine[m] != theirs[m]:
                    differ += 1
                    if first is None:
                        first = (trial, m, mine[m], theirs[m])
        check(f"reference agrees with the project model: {direction}", differ == 0,
              f"{differ} words differ, first trial {first[0]} word {first[1]}: "
              f"test reference {first[2]:08x}, model {first[3]:08x}" if first else "")


def full_load_halves(count):
    # full-load loopback symbols stored with RX_SHIFT 3, taken where halving stages 3, 5, 7 and the split
    # stage instead would saturate stages 2, 4 or 6 and move a bin past a 10-bit decision
    sys.path.insert(0, str(ROOT / "model"))
    from raintree import fft, link, tone
    from raintree.fixed import rev8, sat16, unpack

    rng = random.Random(1)
    halves = []
    while len(halves) < count:
        sent = tone.transmit_pass(link.random_frame(2550, rng), link.full_load(10))
        adc = link.dac_samples(sent)
        stored = fft.pack_samples([sat16(sample << 3) for sample in adc[link.PREFIX:]])
        former = fft.forward(stored, (3, 5, 7, 8))
        worst = max(abs(got - want) for k in range(1, 256)
                    for got, want in zip(unpack(former[rev8(k)]), unpack(sent[rev8(k)])))
        if worst >= tone.G[10]:
            halves.append((stored, sent))
    return halves, tone.G[10] // 2


def check_bins(name, buffer, half, sent, limit):
    sys.path.insert(0, str(ROOT / "model"))
    from raintree.fixed import rev8, unpack

    path = BUILD / "cases" / name / f"final{buffer}.hex"
    if not path.exists():
        check(f"{name}: bins of buffer {buffer} near the sent points", False, f"{path} is missing")
        return
    words = [int(x, 16) for x in path.read_text().split()][256 * half:256 * half + 256]
    worst, tone_worst = max((abs(got - want), k) for k in range(1, 256)
                            for got, want in zip(unpack(words[rev8(k)]), unpack(sent[rev8(k)])))
    check(f"{name}: bins of buffer {buffer} near the sent points", worst <= limit,
          f"worst part {worst} LSB off at tone {tone_worst}, limit {limit}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--netlist", help="run the bench on a synthesized netlist instead of the RTL")
    parser.add_argument("--bad-reference", action="store_true",
                        help="flip one input bit in the reference, to see the comparison fail")
    args = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)

    generator = subprocess.run([sys.executable, str(HERE / "make_twiddle.py"), "--check"])
    check("twiddle rom matches its generator", generator.returncode == 0)
    compare_model(args.seed)

    binary = build(args.netlist)
    if binary is None:
        finish()
        return

    mutate = None
    if args.bad_reference:
        def mutate(block):
            block = list(block)
            block[17] ^= 1
            return block

    seed = args.seed
    cycles = run_case(binary, "sequential", [(10, 0, 0), (3000, 1, 1), (6000, 2, 1), (9000, 3, 0)],
                      random_words, seed, mutate=mutate)
    for requester, count in sorted(cycles.items()):
        print(f"note: transform {requester} took {count} cycles from request to done")
    if cycles:
        worst = max(cycles.values())
        check("cycles per transform", worst <= TRANSFORM_CYCLES_TARGET,
              f"longest {worst}, target about {TRANSFORM_CYCLES_TARGET}")

    cycles = run_case(binary, "together_quiet", [(10, 0, 1), (10, 1, 0), (10, 2, 1), (10, 3, 0)],
                      random_words, seed + 7, expected_order=[0, 1, 2, 3])
    if cycles:
        print(f"note: four requests together end {max(cycles.values())} cycles after they are raised")
        check("four transforms within 45% of a symbol period", max(cycles.values()) <= 9800,
              f"{max(cycles.values())} cycles, plan about 9,800")
    run_case(binary, "together", [(10, 0, 0), (10, 1, 1), (10, 2, 0), (10, 3, 1)],
             random_words, seed + 1, claim_min=80, claim_max=120, expected_order=[0, 1, 2, 3])
    run_case(binary, "rotation", [(10, 1, 0), (500, 0, 1), (500, 3, 0), (3000, 2, 1)],
             random_words, seed + 2, claim_min=80, claim_max=100, expected_order=[1, 3, 0, 2])
    run_case(binary, "extremes", [(10, 0, 1), (10, 1, 0), (10, 2, 1), (10, 3, 0)],
             extreme_words, seed + 3, claim_min=80, claim_max=90, expected_order=[0, 1, 2, 3])
    cycles = run_case(binary, "claims_every_80", [(10, 0, 0), (10, 1, 1), (10, 2, 1), (10, 3, 0)],
                      random_words, seed + 4, claim_min=80, claim_max=80,
                      expected_order=[0, 1, 2, 3])
    run_case(binary, "reset_mid_transform", [(10, 0, 0), (1533, 1, 1), (1533, 2, 1), (1600, 3, 0)],
             random_words, seed + 6, claim_min=80, claim_max=120, expected_order=[1, 2, 3],
             reset_at=1500, abandoned=(0,))
    run_case(binary, "claims_dense", [(10, 0, 1), (10, 1, 0), (10, 2, 0), (10, 3, 1)],
             random_words, seed + 5, claim_min=5, claim_max=9, expected_order=[0, 1, 2, 3])

    # the loudest full-load symbols of a clean line, each part within half the way to a 10-bit decision
    halves, limit = full_load_halves(2)
    fill = iter([stored * 2 for stored, _ in halves] + [None, None])

    def full_load_words(rng, count):
        words = next(fill)
        return list(words) if words else random_words(rng, count)

    run_case(binary, "full_load", [(10, 0, 0), (10, 1, 1), (10, 2, 0), (10, 3, 1)],
             full_load_words, seed + 8, claim_min=80, claim_max=120, expected_order=[0, 1, 2, 3])
    for buffer, half in ((0, 0), (1, 1)):
        check_bins("full_load", buffer, half, halves[buffer][1], limit)
    finish()


def finish():
    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
