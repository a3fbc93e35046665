#!/usr/bin/env python3
"""Runs the per-tone unit runs of the start-up, history, own-signal, far-end training, training pattern and READY
row rules on RTL with each rule undone."""

import argparse
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = ROOT / "tests" / "unit" / "tone"
SOURCES = ROOT / "rtl"
VECTORS = pathlib.Path(os.environ.get("TONE_BUILD", ROOT / "build" / "unit" / "tone")).resolve()
BUILD = VECTORS / "mutants"

sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "model"))

from check_model import own_misses, pattern_misses, restart_misses, step_misses  # noqa: E402
from raintree import link, tone  # noqa: E402

RTL = ["rt_tone.sv", "rt_tone_rx.sv", "rt_tone_tx.sv", "rt_tone_track.sv", "rt_tone_mac.sv", "rt_tone_gain.sv",
       "rt_tone_sine.sv", "rt_clock_gate.sv"]
TESTS = ["restart", "restartsilent", "trainlimit", "history", "step3", "step7", "ownecho", "ownrestart", "farstill",
         "farframe", "ownlimit", "farmix", "farlimit", "farcount", "farown",
         "farrestart", "farpreview", "pattern", "readyrow", "rowinvert", "rowfirst", "inversion", "readylimit",
         "verdict", "invertclear"]
SIDES = {"uphole": 0, "downhole": 1}

# the far-end and own-signal checks at the end of the pass from 1.0, in their order in rt_tone.sv
FAR_BLOCK = """if (!rx_far) begin
                                        train_count <= '0;
                                        state       <= TRAIN;
                                        if (!init_counted) begin
                                            if (untrained_run == 7'd127) begin
                                                state         <= ACQUIRE;
                                                reacquire     <= 1'b1;
                                                track_clear   <= 1'b1;
                                                acquire_armed <= 1'b0;
                                            end else begin
                                                untrained_run <= untrained_run + 7'd1;
                                            end
                                        end
                                    end
"""
OWN_BLOCK = """                                    // an echo that the canceller has not learned is no far end to train on
                                    if (rx_own) begin
                                        train_count   <= '0;
                                        state         <= ACQUIRE;
                                        reacquire     <= 1'b1;
                                        track_clear   <= 1'b1;
                                        acquire_armed <= 1'b0;
                                    end
"""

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
    "own limit 66": ("rt_tone_rx.sv", "own_v_size}) >= 10'd64;", "own_v_size}) >= 10'd66;"),
    "own limit 62": ("rt_tone_rx.sv", "own_v_size}) >= 10'd64;", "own_v_size}) >= 10'd62;"),
    "V not counted": ("rt_tone_rx.sv", "({1'b0, own_u_size} + {1'b0, own_v_size}) >= 10'd64;",
                      "{1'b0, own_u_size} >= 10'd64;"),
    "first tone's quadrant step counted": ("rt_tone_rx.sv", "own_started <= 1'b0;\n            own_u       <= '0;",
                                           "own_started <= 1'b1;\n            own_u       <= '0;"),
    "own check on the far end's seed": ("rt_tone.sv", ".OWN_SEED(OWN_SEED)) u_rx (", ".OWN_SEED(FAR_SEED)) u_rx ("),
    "own signal ignored": ("rt_tone.sv", "if (rx_own) begin", "if (1'b0) begin"),
    "own signal only in ACQUIRE": ("rt_tone.sv", "if (rx_own) begin", "if (rx_own && state == ACQUIRE) begin"),
    "no reacquire on the own signal": (
        "rt_tone.sv", "if (rx_own) begin\n                                        train_count   <= '0;\n"
        "                                        state         <= ACQUIRE;\n                                        reacquire     <= 1'b1;",
        "if (rx_own) begin\n                                        train_count   <= '0;\n"
        "                                        state         <= ACQUIRE;\n                                        reacquire     <= 1'b0;"),
    "tracker kept on the own signal": (
        "rt_tone.sv", "reacquire     <= 1'b1;\n                                        track_clear   <= 1'b1;\n"
        "                                        acquire_armed <= 1'b0;\n                                    end\n"
        "                                end\n                                PASS_PREVIEW",
        "reacquire     <= 1'b1;\n                                        track_clear   <= 1'b0;\n"
        "                                        acquire_armed <= 1'b0;\n                                    end\n"
        "                                end\n                                PASS_PREVIEW"),
    "far limit 58000": ("rt_tone_rx.sv", "far_figure >= 17'd60516;", "far_figure >= 17'd58000;"),
    "far limit 63000": ("rt_tone_rx.sv", "far_figure >= 17'd60516;", "far_figure >= 17'd63000;"),
    "far limit 60517": ("rt_tone_rx.sv", "far_figure >= 17'd60516;", "far_figure >= 17'd60517;"),
    "far limit 60509": ("rt_tone_rx.sv", "far_figure >= 17'd60516;", "far_figure >= 17'd60509;"),
    "far verdict without the floor": ("rt_tone_rx.sv", "far_training <= magnitude_high && far_figure",
                                      "far_training <= far_figure"),
    "step_cos entry 3 wrong": ("rt_tone_rx.sv", "5'd3: step_cos = 8'sd53;", "5'd3: step_cos = 8'sd52;"),
    "step_cos entry 31 wrong": ("rt_tone_rx.sv", "default: step_cos = 8'sd63;", "default: step_cos = 8'sd64;"),
    "sector tangent 51 as 50": ("rt_tone_rx.sv", "25'({far_u[16:0], 1'd0}) + 25'(far_u[16:0]);\n    assign far_a106",
                                "25'({far_u[16:0], 1'd0});\n    assign far_a106"),
    "sector tangent 106 as 108": ("rt_tone_rx.sv", "25'({far_u[16:0], 1'd0});\n    assign far_a171",
                                  "25'({far_u[16:0], 2'd0});\n    assign far_a171"),
    "sector tangent 171 as 170": ("rt_tone_rx.sv", "\n                    + 25'(far_u[16:0]);", ";"),
    "octant not mirrored above the diagonal": ("rt_tone_rx.sv", "far_upper ? 3'd7 - 3'(far_n) : 3'(far_n);",
                                               "3'(far_n);"),
    "Y with the train bits swapped": (
        "rt_tone_rx.sv", "far_u <= train[1] ? -far_re_sum : far_re_sum;\n                far_v <= train[1]",
        "far_u <= train[0] ? -far_re_sum : far_re_sum;\n                far_v <= train[0]"),
    "Y turned by A, not its conjugate": (
        "rt_tone_rx.sv", "far_same ? 18'(z_re) + 18'(z_im) : 18'(z_re) - 18'(z_im);\n"
        "    assign far_im_sum = far_same ? 18'(z_im) - 18'(z_re) : 18'(z_im) + 18'(z_re);",
        "far_same ? 18'(z_re) - 18'(z_im) : 18'(z_re) + 18'(z_im);\n"
        "    assign far_im_sum = far_same ? 18'(z_im) + 18'(z_re) : 18'(z_im) - 18'(z_re);"),
    "far stages start a cycle early": ("rt_tone_rx.sv", "far_stage <= {far_stage[2:0], ring[8] && live[0]};",
                                       "far_stage <= {far_stage[2:0], ring[7] && live[0]};"),
    "step sums a stage early": ("rt_tone_rx.sv", "if (far_stage[3]) begin", "if (far_stage[2]) begin"),
    "sector a stage early": ("rt_tone_rx.sv", "if (far_stage[2]) begin", "if (far_stage[1]) begin"),
    "far stages from the tone in its second beat": (
        "rt_tone_rx.sv", "far_stage <= {far_stage[2:0], ring[8] && live[0]};",
        "far_stage <= {far_stage[2:0], ring[8] && live[1]};"),
    "first tone's sector step counted": ("rt_tone_rx.sv", "far_stage   <= '0;\n            far_started <= 1'b0;",
                                         "far_stage   <= '0;\n            far_started <= 1'b1;"),
    "far sums kept from the previous pass": (
        "rt_tone_rx.sv", "far_sum_re  <= '0;\n            far_sum_im  <= '0;\n        end else begin",
        "far_sum_re  <= far_sum_re;\n            far_sum_im  <= far_sum_im;\n        end else begin"),
    "far check ignored": ("rt_tone.sv", "if (!rx_far) begin", "if (1'b0) begin"),
    "far check only in ACQUIRE": ("rt_tone.sv", "if (!rx_far) begin", "if (!rx_far && state == ACQUIRE) begin"),
    "far check keeps train_count": ("rt_tone.sv", "train_count <= '0;\n                                        state       <= TRAIN;",
                                    "train_count <= train_count + 8'd1;\n                                        state       <= TRAIN;"),
    "init_counted guard removed": ("rt_tone.sv", "if (!init_counted) begin", "if (1'b1) begin"),
    "init_counted not set by the preview": ("rt_tone.sv", "init_counted  <= 1'b1;", "init_counted  <= 1'b0;"),
    "128 count not reached from PASS_INIT": (
        "rt_tone.sv", "if (!init_counted) begin\n                                            if (untrained_run == 7'd127) begin",
        "if (!init_counted) begin\n                                            if (1'b0) begin"),
    "PASS_INIT time-out one symbol early": (
        "rt_tone.sv", "if (!init_counted) begin\n                                            if (untrained_run == 7'd127) begin",
        "if (!init_counted) begin\n                                            if (untrained_run == 7'd126) begin"),
    "no reacquire at the PASS_INIT time-out": (
        "rt_tone.sv", "state         <= ACQUIRE;\n                                                reacquire     <= 1'b1;",
        "state         <= ACQUIRE;\n                                                reacquire     <= 1'b0;"),
    "far check ahead of the own signal": ("rt_tone.sv", FAR_BLOCK + OWN_BLOCK, OWN_BLOCK + "                                    " + FAR_BLOCK.strip() + "\n"),
    "pattern off": ("rt_tone.sv", "((state == READY || pattern_b) ? 2'd1 : 2'd0)", "((state == READY) ? 2'd1 : 2'd0)"),
    "patterns of the two sides swapped": ("rt_tone.sv", "(SIDE == 0) ? tx_count[1] : tx_count[0];",
                                          "(SIDE == 0) ? tx_count[0] : tx_count[1];"),
    "A, A, B, B on both sides": ("rt_tone.sv", "(SIDE == 0) ? tx_count[1] : tx_count[0];", "tx_count[1];"),
    "A, B on both sides": ("rt_tone.sv", "(SIDE == 0) ? tx_count[1] : tx_count[0];", "tx_count[0];"),
    "count held in READY and DATA": ("rt_tone.sv", "tx_count <= tx_count + 2'd1;",
                                     "tx_count <= (state == READY || state == DATA) ? tx_count : tx_count + 2'd1;"),
    "count reset at the first symbol of a run": (
        "rt_tone.sv", "row_valid      <= 2'b01;\n", "row_valid      <= 2'b01;\n                                    tx_count       <= '0;\n"),
    "count reset at each reacquisition": (
        "rt_tone.sv", "move_count <= move_count + 16'd1;\n            end\n",
        "move_count <= move_count + 16'd1;\n            end\n            if (reacquire) begin\n"
        "                tx_count <= '0;\n            end\n"),
    "count reset on entry to READY": (
        "rt_tone.sv", "state <= READY;\n                                    end\n                                end\n                                PASS_READY",
        "state <= READY;\n                                        tx_count <= '0;\n                                    end\n"
        "                                end\n                                PASS_READY"),
    "READY counts a single B": ("rt_tone.sv", "rx_corr_strong && (row_valid == 2'b11) && (row_neg[0] == rx_corr_neg)\n"
                                "                      && (row_neg[1] == rx_corr_neg);", "rx_corr_strong && rx_corr_neg;"),
    "READY counts two equal verdicts": ("rt_tone.sv", "rx_corr_strong && (row_valid == 2'b11) && (row_neg[0] == rx_corr_neg)\n"
                                        "                      && (row_neg[1] == rx_corr_neg);",
                                        "rx_corr_strong && row_valid[0] && (row_neg[0] == rx_corr_neg);"),
    "row kept over a frame": ("rt_tone.sv", "if (!rx_corr_strong) begin\n                                        row_valid <= 2'b00;",
                              "if (!rx_corr_strong) begin\n                                        row_valid <= rx_corr_frame ? row_valid : 2'b00;"),
    "row kept over no verdict": ("rt_tone.sv", "if (!rx_corr_strong) begin\n                                        row_valid <= 2'b00;",
                                 "if (!rx_corr_strong) begin\n                                        row_valid <= rx_corr_frame ? 2'b00 : row_valid;"),
    "three A do not invert": ("rt_tone.sv", "rx_invert <= 1'b1;\n                                        row_neg   <= 2'b11;",
                              "rx_invert <= rx_invert;\n                                        row_neg   <= 2'b11;"),
    "three A not counted": ("rt_tone.sv", "if (row_repeat && b_received != 3'd7) begin",
                            "if (row_repeat && rx_corr_neg && b_received != 3'd7) begin"),
    "three A leave the row as A": ("rt_tone.sv", "row_neg   <= 2'b11;", "row_neg   <= 2'b00;"),
    "TRAIN verdicts not in the row": (
        "rt_tone.sv", "rx_go         <= 1'b1;\n                                        row_valid     <= {row_valid[0], 1'b1};\n"
        "                                        row_neg       <= {row_neg[0], rx_corr_neg};\n",
        "rx_go         <= 1'b1;\n"),
    "row cleared on entry to READY": (
        "rt_tone.sv", "state <= READY;\n                                    end\n                                end\n                                PASS_READY",
        "state <= READY;\n                                        row_valid <= '0;\n                                    end\n"
        "                                end\n                                PASS_READY"),
    "first symbol of a run not in the row": ("rt_tone.sv", "row_valid      <= 2'b01;", "row_valid      <= 2'b00;"),
    "first symbol of a run counted as B": ("rt_tone.sv", "row_neg        <= 2'b00;", "row_neg        <= 2'b01;"),
    "inversion kept into the pass from 1.0": ("rt_tone.sv", "pass      <= PASS_INIT;\n                                    rx_invert <= 1'b0;",
                                              "pass      <= PASS_INIT;"),
    "frame after A does not invert": ("rt_tone.sv", "if (rx_corr_frame && latest_a) begin\n                                        rx_invert  <= 1'b1;",
                                      "if (rx_corr_frame && latest_a) begin\n                                        rx_invert  <= rx_invert;"),
}

# vectors that the runs read, written once and copied to every mutant
STATIC = ("tx_*.hex", "rx_echo_*.hex", "rx_limit_*.hex", "rx_mix_*.hex")


def run_side(folder, vectors, side, every):
    # one verilator thread, so that two mutants build at once; without every, the side stops at its first failure
    objects = folder / side
    command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_tone", f"-GSIDE={SIDES[side]}", f"-I{HERE}", "-Mdir", str(objects)]
    command += [str(folder / "rtl" / s) for s in RTL] + [str(HERE / "tb_tone.sv"), str(HERE / "sg13g2_slgcp_1.sv")]
    subprocess.run(command, check=True, capture_output=True)
    failed = []
    for test in TESTS:
        try:
            result = subprocess.run([str(objects / "Vtb_tone"), f"+test={test}", f"+vectors={vectors}"],
                                    capture_output=True, text=True, timeout=600)
            verdicts = [line for line in result.stdout.splitlines() if line.startswith("TEST ")]
            passed = bool(verdicts) and "PASS" in verdicts[0]
        except subprocess.TimeoutExpired:
            passed = False
        if not passed:
            failed.append(f"{test} {side}")
            if not every:
                break
    return failed


def run(name, file, old, new, every=False):
    folder = BUILD / name.replace(" ", "_").replace("'", "").replace(",", "")
    (folder / "rtl").mkdir(parents=True, exist_ok=True)
    vectors = folder / "vectors"
    vectors.mkdir(exist_ok=True)
    for dump in [*vectors.glob("rx_restart_*.hex"), *vectors.glob("rx_step*"), *vectors.glob("rx_own_*"),
                 *vectors.glob("tx_pattern_*.txt")]:
        dump.unlink()
    for pattern in STATIC:
        for source in (BUILD / "vectors").glob(pattern):
            shutil.copy(source, vectors)
    for source in RTL:
        text = (SOURCES / source).read_text()
        if source == file:
            assert text.count(old) == 1, (name, old)
            text = text.replace(old, new)
        (folder / "rtl" / source).write_text(text)
    failed = []
    with concurrent.futures.ThreadPoolExecutor(len(SIDES)) as pool:
        for side_failed in pool.map(lambda side: run_side(folder, vectors, side, every), SIDES):
            failed += side_failed
    # the model checks read the dumps of every run, so they count only where all runs passed
    if failed and not every:
        return failed
    if restart_misses(str(vectors), tone):
        failed.append("model check of the restart passes")
    if step_misses(str(vectors), tone):
        failed.append("model check of the step runs")
    if own_misses(str(vectors), tone):
        failed.append("model check of the own-signal runs")
    if pattern_misses(str(vectors), link):
        failed.append("model check of the pattern run")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="mutants to run, all by default")
    parser.add_argument("--jobs", type=int, default=2, help="mutants at once, each with one thread a side")
    parser.add_argument("--every", action="store_true", help="run every test of a mutant, not up to its first failure")
    arguments = parser.parse_args()
    chosen = {name: MUTANTS[name] for name in arguments.names} or MUTANTS
    (BUILD / "vectors").mkdir(parents=True, exist_ok=True)
    for script in ("gen_vectors.py", "gen_echo.py"):
        subprocess.run([sys.executable, str(HERE / script), str(BUILD / "vectors")], check=True, capture_output=True)

    # a mutant is caught only by runs that pass on the unchanged RTL
    failed = run("unchanged", None, None, None, every=True)
    if failed:
        print(f"UNCHANGED RTL FAILS: {', '.join(failed)}")
        print(f"0 passed, {len(chosen)} failed")
        return 1
    print("unchanged RTL passes every run and model check", flush=True)

    missed = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = {name: pool.submit(run, name, *mutant, arguments.every) for name, mutant in chosen.items()}
        for name, result in results.items():
            failed = result.result()
            print(f"{'CAUGHT' if failed else 'MISSED'} {name}: {', '.join(failed) if failed else 'no run failed'}",
                  flush=True)
            missed += not failed
    print(f"{len(chosen) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
