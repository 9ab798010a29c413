#!/usr/bin/env python3
# ============================================================================
# views_report.py -- hand-off views and their read-back results
# ============================================================================

import re
import sys
from pathlib import Path

# View, the read-backs that cover it, and the tool of the first
VIEWS = (
    ("diffa_cae.gds",           ("gds",),                     "KLayout"),
    ("diffa_cae.lef",           ("lef", "tracks"),            "OpenROAD, lef_tracks.py"),
    ("diffa_cae_m7_tracks.txt", ("tracks",),                  "lef_tracks.py"),
    ("diffa_cae_ss.lib",        ("lib", "lef", "corners"),    "OpenSTA, OpenROAD"),
    ("diffa_cae_ff.lib",        ("lib", "corners"),           "OpenSTA"),
    ("diffa_cae.v",             ("netlist", "func", "shift"), "OpenROAD, OpenSTA"),
    ("diffa_cae.spef",          ("func", "shift"),            "OpenSTA"),
    ("diffa_cae_func.sdc",      ("func",),                    "OpenSTA"),
    ("diffa_cae_shift.sdc",     ("shift",),                   "OpenSTA"),
)


# ============================================================================
# Corner order of the timing models
# ============================================================================

def clock_to_output(path):
    """Largest clock-to-output delay of each output pin of a model."""
    delays = {}
    pin = None
    edge = False
    for line in path.read_text().splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", line):
            edge = True
        elif re.match(r"\s*timing_type\s*:", line):
            edge = False
        match = re.match(r'\s*values\("([^"]+)"\)', line)
        if match and edge and pin is not None:
            values = [float(value) for value in match.group(1).split(",")]
            delays[pin] = max(delays.get(pin, 0.0), max(values))
    return delays


def check_corners(views):
    """The fast model's clock-to-output must lie below the slow one's at
    every output, as it would not with both corners in one session."""
    slow = clock_to_output(views / "diffa_cae_ss.lib")
    fast = clock_to_output(views / "diffa_cae_ff.lib")
    if not slow or slow.keys() != fast.keys():
        return False, f"{len(slow)} SS and {len(fast)} FF clocked outputs"
    late = [pin for pin in slow if fast[pin] >= slow[pin]]
    ratio = max(fast[pin] / slow[pin] for pin in slow)
    detail = f"{len(slow)} clocked outputs, FF at most {ratio:.2f} of SS"
    return not late, detail if not late else f"{detail}, not below at {late[:3]}"


# ============================================================================
# Table
# ============================================================================

def main():
    views = Path(sys.argv[1])
    results = {}
    record = views / "logs" / "readback.txt"
    if record.exists():
        for line in record.read_text().splitlines():
            name, result = line.split()
            results[name] = result

    try:
        passed, detail = check_corners(views)
        results["corners"] = "PASS" if passed else "FAIL"
    except (OSError, ValueError) as error:
        passed, detail = False, str(error)
        results["corners"] = "FAIL"
    print(f"Model corners: {detail}")

    failed = 0
    rows = []
    for name, steps, tool in VIEWS:
        path = views / name
        size = f"{path.stat().st_size / 1e6:9.2f} MB" if path.exists() else "  missing"
        outcome = [results.get(step, "MISSING") for step in steps]
        verdict = "PASS" if path.exists() and all(result == "PASS" for result in outcome) else "FAIL"
        failed += verdict == "FAIL"
        detail = ", ".join(f"{step} {result}" for step, result in zip(steps, outcome))
        rows.append(f"{name:<25} {size}  {tool:<24} {verdict}  ({detail})")

    print()
    print(f"{'View':<25} {'Size':>12}  {'Read back in':<24} Result")
    for row in rows:
        print(row)
    print()
    print(f"{len(VIEWS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
