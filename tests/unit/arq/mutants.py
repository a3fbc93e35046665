#!/usr/bin/env python3
"""Runs the ARQ bench on RTL with each protocol decision undone, to show which check catches it."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = ROOT / "tests" / "unit" / "arq"
BUILD = ROOT / "build" / "unit" / "arq" / "mutants"

RTL = ["rt_clock_gate.sv", "rt_crc32.sv", "rt_arq_rx.sv", "rt_arq_tx.sv", "rt_arq.sv"]
BENCH = [ROOT / "tests" / "models" / "sg13g2_slgcp_1.v", HERE / "arq_end.sv", HERE / "arq_buffer_model.sv",
         HERE / "arq_tone_models.sv", HERE / "arq_tb.sv"]

# the plan's rule in place of each decision of the protocol model
MUTANTS = {
    "ack from any frame": ("rt_arq_tx.sv", "assign ack_in_window = ack_synced && ", "assign ack_in_window = "),
    "sync always sets rcv_next": ("rt_arq_rx.sv", "if (!rcv_valid) begin\n                        rcv_next",
                                  "if (1'b1) begin\n                        rcv_next"),
    "no adoption of the far end's pointer": ("rt_arq_tx.sv", "assign adopt         = ack_synced && ",
                                             "assign adopt         = 1'b0 && "),
    "acknowledgement up to the send pointer": ("rt_arq_tx.sv", "(ack_dist <= {3'd0, top_dist})",
                                               "(ack_dist <= {3'd0, send_dist})"),
    "acknowledgement applied from the live bundle": ("rt_arq_tx.sv", "base       <= ack_value;",
                                                     "base       <= far_ack;"),
    "crc polynomial": ("rt_crc32.sv", "32'h04C1_1DB7", "32'h04C1_1DB6"),
    "scrambler tap 17 for 18": ("rt_arq_tx.sv", "gen_chunk ^ scramble_history[17:10]", "gen_chunk ^ scramble_history[16:9]"),
    "scrambler not restarted with the link": ("rt_arq_tx.sv", "end else if (link_up && !link_up_last) begin\n            scramble_history",
                                              "end else if (1'b0) begin\n            scramble_history"),
    "no second pass from the symbol's history": ("rt_arq_rx.sv", "assign retry = first_failed && ", "assign retry = 1'b0 && "),
    "second-pass window of 4 cycles": ("rt_arq_rx.sv", "SECOND_WINDOW = 7'd65", "SECOND_WINDOW = 7'd5"),
    "failed second pass does not swap the histories back": (
        "rt_arq_rx.sv",
        "end else if (second_pass) begin\n                    line_history  <= other_history;\n"
        "                    other_history <= line_history;",
        "end else if (second_pass) begin\n                    line_history  <= line_history;\n"
        "                    other_history <= other_history;"),
    "good frame leaves the other map's history": (
        "rt_arq_rx.sv",
        "if (good) begin\n                    other_history <= line_history;",
        "if (good) begin\n                    other_history <= other_history;"),
    "pending map's history not following after a lone failed pass": (
        "rt_arq_rx.sv",
        "end else if (first_failed) begin\n                    other_history <= line_history;",
        "end else if (first_failed) begin\n                    other_history <= other_history;"),
    "histories set to ones again at the link start": ("rt_arq_rx.sv", "end else if (train) begin\n            line_history",
                                                      "end else if (train || link_start) begin\n            line_history"),
    "rx_train ignored": ("rt_arq_rx.sv", "end else if (train) begin\n            line_history",
                         "end else if (1'b0) begin\n            line_history"),
    "rx_train leaves the pending map's history": (
        "rt_arq_rx.sv",
        "end else if (train) begin\n            line_history   <= '1;\n            other_history  <= '1;",
        "end else if (train) begin\n            line_history   <= '1;\n            other_history  <= other_history;"),
    "rx_keep ignored": ("rt_arq_rx.sv", "keep_pass    <= keep;", "keep_pass    <= 1'b0;"),
    "kept pass answers crc_ok": ("rt_arq_rx.sv", "crc_ok       <= taken;", "crc_ok       <= finish_now && good;"),
    "kept pass passes its fields": ("rt_arq_rx.sv", "hop_valid    <= taken;", "hop_valid    <= finish_now && good;"),
    "kept pass left out of the history": ("rt_arq_rx.sv", "end else if (popping) begin\n                line_history",
                                          "end else if (popping && !keep_pass) begin\n                line_history"),
}


def run(name, file, old, new):
    folder = BUILD / name.replace(" ", "_").replace("'", "")
    (folder / "rtl").mkdir(parents=True, exist_ok=True)
    for source in RTL:
        text = (ROOT / "rtl" / source).read_text()
        if source == file:
            assert text.count(old) == 1, (name, old)
            text = text.replace(old, new)
        (folder / "rtl" / source).write_text(text)
    failed = []
    for top, bench in (("arq_tb", BENCH), ("arq_tx_tb", [BENCH[0], HERE / "arq_tx_tb.sv"])):
        command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-DECLFILENAME",
                   "-Wno-UNUSEDSIGNAL", "-Wno-UNUSEDPARAM", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC",
                   "--top-module", top, "-Mdir", str(folder / top)]
        command += [str(b) for b in bench] + [str(folder / "rtl" / s) for s in RTL]
        subprocess.run(command, check=True, capture_output=True)
        result = subprocess.run([str(folder / top / f"V{top}")], capture_output=True, text=True, timeout=600)
        failed += [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    return failed


def main():
    subprocess.run([sys.executable, str(HERE / "scrambled_frames.py"), str(BUILD.parent / "scrambled_frames.hex")],
                   check=True)
    missed = 0
    chosen = {name: MUTANTS[name] for name in sys.argv[1:]} or MUTANTS
    for name, (file, old, new) in chosen.items():
        failed = run(name, file, old, new)
        print(f"{'CAUGHT' if failed else 'MISSED'} {name}: {'; '.join(failed) if failed else 'no check failed'}")
        missed += not failed
    print(f"{len(chosen) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
