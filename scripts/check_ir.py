#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# The sign-off command solves the static drop at the peak workload's own power. The grid is a linear
# resistive network fed at a fixed supply, so each cell's current and with it every drop scales with
# the power: the drop at 1.25 times the power is 1.25 times the measured one.
POWER_SCALE = 1.25
LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")


def figure_of(report, check, name):
    """A figure from the report's figures, else from the figures of the check that made it."""
    value = report.get("figures", {}).get(name)
    if value is None:
        value = (check or {}).get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return value if isinstance(value, (int, float)) and not isinstance(value, bool) else None


def stopped(check):
    """The error texts of a sign-off check that ended without its figures."""
    if check is None or check.get("status") != "error":
        return []
    return [item.get("text", "") for item in check.get("items", []) if item.get("status") == "error"] or ["no item says why"]


def plant(report, fault):
    """One fault in the report read, so that the check is seen to fail on it."""
    if fault == "ir-error":
        # as in a whole run whose netlist the power analysis could not read
        report.setdefault("figures", {}).pop("ir_drop_pct", None)
        report["checks"]["ir"] = {"status": "error", "items": [{"name": "run", "status": "error",
                                  "text": "yosys exited with 1: the layout's netlist could not be read"}],
                                  "figures": {}, "notes": []}
        print("fault: the sign-off ir check ended in error, with no figure")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at 1.25 times the peak workload's power.")
    parser.add_argument("--report", default="build/signoff/raintree/report.json")
    parser.add_argument("--fault", choices=["ir-error"], help="plant a failed sign-off ir check in the report read")
    args = parser.parse_args()

    path = Path(args.report)
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        print(f"MISS no readable sign-off report {path}: {error}")
        print("check-ir FAIL: no figure")
        return 1
    checks = report.get("checks") if isinstance(report, dict) else None
    if not isinstance(checks, dict):
        print(f"MISS no readable sign-off report {path}: it has no checks section")
        print("check-ir FAIL: no figure")
        return 1
    if args.fault:
        plant(report, args.fault)

    failed = False
    print(f"report {path}")

    # a layout that changed since the run makes its figure stale
    for name, digest in report.get("inputs", {}).items():
        source = Path(name)
        if source.suffix in (".odb", ".def") and source.exists() and hashlib.sha256(source.read_bytes()).hexdigest() != digest:
            print(f"MISS {name} changed after the sign-off run")
            failed = True

    if report.get("early"):
        print(f"MISS {path} is from an early run, which has no drop")
        failed = True

    # the drop is solved at the power of the workload run, so a failed power check leaves no drop
    power_check = checks.get("power")
    power = figure_of(report, power_check, "power_mw")
    for text in stopped(power_check):
        print(f"MISS the sign-off power check ended in error: {text[:300]}")
    if power is not None:
        print(f"power_mw {power:.2f} in the workload's full-load window, {POWER_SCALE * power:.2f} at {POWER_SCALE:g} times")

    check = checks.get("ir")
    if check is None:
        print("MISS the report has no ir check" + (", which the run left out" if "ir" in report.get("not_run", []) else ""))
        failed = True
    for text in stopped(check):
        print(f"MISS the sign-off ir check ended in error: {text[:300]}")
        failed = True

    # one item a supply net, its text starting with the drop in percent
    nets = {}
    for item in (check or {}).get("items", []):
        match = re.match(r"^drop/(.+)$", item.get("name", ""))
        value = re.match(r"^\s*([-+]?\d+(\.\d*)?([eE][-+]?\d+)?)\s*%", item.get("text", ""))
        if match:
            nets[match[1]] = float(value[1]) if value and item.get("status") != "error" else None
    for rail in RAILS:
        if check is not None and rail not in nets:
            print(f"MISS {rail}: the ir check has no drop for it")
            failed = True
    for net, drop in sorted(nets.items()):
        if drop is None:
            print(f"MISS {net}: no drop was measured")
            failed = True
        else:
            over = POWER_SCALE * drop > LIMIT_PCT
            print(f"{'MISS ' if over else ''}{net}: {drop:.3f}% at the workload's power, {POWER_SCALE * drop:.3f}% at "
                  f"{POWER_SCALE:g} times (limit {LIMIT_PCT:g}%)")
            failed |= over

    figure = figure_of(report, check, "ir_drop_pct")
    if figure is None:
        print("MISS the report has no figure ir_drop_pct")
        print("check-ir FAIL: no figure")
        return 1
    scaled = POWER_SCALE * figure
    print(f"ir_drop_pct {figure:.3f} at the workload's power, {scaled:.3f} at {POWER_SCALE:g} times the power "
          f"(limit {LIMIT_PCT:g})")
    if scaled > LIMIT_PCT:
        print(f"MISS {scaled:.3f}% is over {LIMIT_PCT:g}%")
        failed = True
    print(f"check-ir {'FAIL' if failed else 'PASS'}: {scaled:.3f}% at {POWER_SCALE:g} times the workload's power "
          f"(limit {LIMIT_PCT:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
