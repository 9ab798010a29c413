#!/usr/bin/env python3
# ============================================================================
# race_sweep.py -- the locked bench's race tests over many seeds
# ============================================================================
#
# Runs one test of the bench that the sign-off built (its Verilator binary)
# at the grade's clk period for each seed, and sorts the runs into passes,
# design failures (BENCH FAIL) and runs that Verilator stopped ("Missed a
# time slot"), which check nothing. Exit 1 unless every run passed.
#
#   race_sweep.py --bench BINARY --period NS [--test table_race] [--seeds 40]

import argparse
import subprocess
import sys
from pathlib import Path

ROOT       = Path(__file__).resolve().parents[2]
STOP       = "Missed a time slot"
TIMEOUT_S  = 300


def run(bench, test, seed, period):
    command = [str(bench), "+verilator+seed+1", f"+test={test}", f"+seed={seed}", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return "other", f"timed out after {TIMEOUT_S} s"
    text = result.stdout + result.stderr
    for line in text.splitlines():
        if line.startswith("BENCH FAIL"):
            return "fail", line
    if STOP in text:
        return "stopped", STOP
    if "BENCH PASS" in text and result.returncode == 0:
        return "pass", ""
    last = text.strip().splitlines()[-1] if text.strip() else "no output"
    return "other", f"exit {result.returncode}: {last}"


def main():
    parser = argparse.ArgumentParser(description="race tests of the locked bench over many seeds")
    parser.add_argument("--bench", type=Path, required=True, help="bench binary built by the sign-off")
    parser.add_argument("--period", required=True, help="clk period in ns")
    parser.add_argument("--test", default="table_race")
    parser.add_argument("--seeds", type=int, default=40)
    options = parser.parse_args()

    if not options.bench.is_file():
        print(f"FAIL no bench binary {options.bench}; run make function first")
        return 1

    counts = {"pass": 0, "fail": 0, "stopped": 0, "other": 0}
    for seed in range(1, options.seeds + 1):
        kind, text = run(options.bench, options.test, seed, options.period)
        counts[kind] += 1
        if kind != "pass":
            print(f"{kind:8s} {options.test} seed {seed}: {text}")
    print(f"{options.test} at {options.period} ns, seeds 1 to {options.seeds}: {counts['pass']} passed, "
          f"{counts['fail']} failed, {counts['stopped']} stopped by Verilator, {counts['other']} ended otherwise")
    if counts["pass"] != options.seeds:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
