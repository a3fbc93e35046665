#!/usr/bin/env python3
"""Runs the per-tone unit runs of the start-up and history rules on RTL with each rule undone."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = ROOT / "tests" / "unit" / "tone"
SOURCES = ROOT / "rtl"
VECTORS = ROOT / "build" / "unit" / "tone"
BUILD = VECTORS / "mutants"

sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "model"))

from check_model import restart_misses, step_misses  # noqa: E402
from raintree import tone  # noqa: E402

RTL = ["rt_tone.sv", "rt_tone_rx.sv", "rt_tone_tx.sv", "rt_tone_track.sv", "rt_tone_mac.sv", "rt_tone_gain.sv",
       "rt_tone_sine.sv", "rt_clock_gate.sv"]
TESTS = ["restart", "restartsilent", "trainlimit", "history", "step3", "step7"]
SIDES = {"uphole": 0, "downhole": 1}

# each rule of the plan undone: (file, text, replacement)
MUTANTS = {
    "no restart in TRAIN": ("rt_tone.sv", "if (rx_corr_strong) begin\n                                        pass          <= PASS_TRAIN;",
                            "if (1'b1) begin\n                                        pass          <= PASS_TRAIN;"),
    "restart keeps the equalizer": ("rt_tone.sv", "pass          <= PASS_INIT;\n                                        train_count   <= '0;",
                                    "pass          <= PASS_TRAIN;\n                                        train_count   <= '0;"),
    "restart keeps the symbol count": ("rt_tone.sv", "train_count   <= '0;\n                                        untrained_run <= untrained_run",
                                       "train_count   <= train_count;\n                                        untrained_run <= untrained_run"),
    "no TRAIN time-out": ("rt_tone.sv", "end else if (untrained_run == 7'd127) begin", "end else if (1'b0) begin"),
    "TRAIN time-out one symbol early": ("rt_tone.sv", "end else if (untrained_run == 7'd127) begin",
                                        "end else if (untrained_run == 7'd126) begin"),
    "time-out count kept over a training verdict": (
        "rt_tone.sv", "untrained_run <= '0;\n                                        rx_go",
        "untrained_run <= untrained_run;\n                                        rx_go"),
    "no rx_train in TRAIN": ("rt_tone.sv", "rx_train     <= 1'b1;\n                                    train_count",
                             "rx_train     <= 1'b0;\n                                    train_count"),
    "no rx_train in READY": ("rt_tone.sv", "rx_train     <= rx_corr_strong;\n                                    track_go",
                             "rx_train     <= 1'b0;\n                                    track_go"),
    "no rx_train in DATA": ("rt_tone.sv", "rx_train     <= rx_corr_strong;\n                                track_go",
                            "rx_train     <= 1'b0;\n                                track_go"),
    "rx_train in DATA on every symbol": ("rt_tone.sv", "rx_train     <= rx_corr_strong;\n                                track_go",
                                         "rx_train     <= 1'b1;\n                                track_go"),
    "no history pass": ("rt_tone.sv", "if (rx_corr_frame && !(ready_count == 7'd127 && !ready_enter)) begin",
                        "if (1'b0) begin"),
    "rx_keep low": ("rt_tone.sv", "assign rx_keep = (pass == PASS_HISTORY);", "assign rx_keep = 1'b0;"),
    "history pass counted in GOOD or BAD": ("rt_tone.sv", "if (result_seen && pass == PASS_HISTORY) begin",
                                            "if (1'b0 && result_seen && pass == PASS_HISTORY) begin"),
    "init pass at the training step": ("rt_tone.sv", "assign cfg_step  = (pass == PASS_INIT) ? 4'd1 :",
                                       "assign cfg_step  = (pass == PASS_INIT) ? eq_shift_train_local :"),
}


def run(name, file, old, new):
    folder = BUILD / name.replace(" ", "_").replace("'", "")
    (folder / "rtl").mkdir(parents=True, exist_ok=True)
    vectors = folder / "vectors"
    vectors.mkdir(exist_ok=True)
    for dump in [*vectors.glob("rx_restart_*.hex"), *vectors.glob("rx_step*.hex")]:
        dump.unlink()
    for source in RTL:
        text = (SOURCES / source).read_text()
        if source == file:
            assert text.count(old) == 1, (name, old)
            text = text.replace(old, new)
        (folder / "rtl" / source).write_text(text)
    failed = []
    for side, number in SIDES.items():
        objects = folder / side
        command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "tb_tone", f"-GSIDE={number}", f"-I{HERE}", "-Mdir", str(objects)]
        command += [str(folder / "rtl" / s) for s in RTL] + [str(HERE / "tb_tone.sv"), str(HERE / "sg13g2_slgcp_1.sv")]
        subprocess.run(command, check=True, capture_output=True)
        for test in TESTS:
            result = subprocess.run([str(objects / "Vtb_tone"), f"+test={test}", f"+vectors={vectors}"],
                                    capture_output=True, text=True, timeout=600)
            verdicts = [line for line in result.stdout.splitlines() if line.startswith("TEST ")]
            if not verdicts or "PASS" not in verdicts[0]:
                failed.append(f"{test} {side}")
    if restart_misses(str(vectors), tone):
        failed.append("model check of the restart passes")
    if step_misses(str(vectors), tone):
        failed.append("model check of the step runs")
    return failed


def main():
    missed = 0
    chosen = {name: MUTANTS[name] for name in sys.argv[1:]} or MUTANTS
    for name, (file, old, new) in chosen.items():
        failed = run(name, file, old, new)
        print(f"{'CAUGHT' if failed else 'MISSED'} {name}: {', '.join(failed) if failed else 'no run failed'}")
        missed += not failed
    print(f"{len(chosen) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
