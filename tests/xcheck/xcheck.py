#!/usr/bin/env python3
# ============================================================================
# xcheck.py -- four-state reset check of RTL and netlist
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT        = Path(__file__).resolve().parents[2]
BUILD       = ROOT / "build" / "xcheck"
BENCH       = ROOT / "tests" / "xcheck" / "xcheck_tb.sv"
MODELS      = ROOT / "tb" / "models"
INCLUDE     = ROOT / "tb"
NETLIST     = ROOT / "build" / "synth" / "diffa_cae.v"
FLOW_HOME   = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow")
CELL_DIR    = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CELL_MODELS = ("icg_model.sv", "tie_model.sv")
TIMEOUT_S   = 180


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def require_tools():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found on PATH")


def rtl_sources(source_root, design_json):
    design = json.loads((ROOT / design_json).read_text())
    files = [source_root / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError("RTL files missing: " + ", ".join(missing))
    return design, files


def memory_models(design):
    models = []
    for macro in design["macros"]:
        path = MODELS / f"{macro}.sv"
        if not path.is_file():
            raise CheckError(f"no model for {macro} in {MODELS}")
        models.append(path)
    return models


# With zero delays, Icarus may update a flip-flop before the clock gate
# on the same edge, and a flop behind the gate then takes data launched
# at that edge. The copies give every flip-flop and latch output 10 ps.
def cell_models(netlist, build):
    suffixes = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", netlist.read_text())))
    if not suffixes:
        raise CheckError(f"no ASAP7 cells in {netlist}")

    originals = []
    for group in CELL_GROUPS:
        found = sorted(CELL_DIR.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise CheckError(f"expected one {group} model in {CELL_DIR}, found {len(found)}")
        originals.append(found[0])
    text = "".join(path.read_text() for path in originals)

    delayed, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                             r"\1buf #(0.01) (\2, \3);", text, flags=re.M)
    if count == 0:
        raise CheckError(f"no flip-flop outputs found in the models under {CELL_DIR}")

    copies = []
    (build / "cells").mkdir(parents=True, exist_ok=True)
    for suffix in suffixes:
        path = build / "cells" / f"asap7_{suffix}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", delayed))
        copies.append(path)
    return suffixes, copies


# ============================================================================
# Simulation
# ============================================================================

def simulate(name, sources, build):
    executable = build / f"{name}.vvp"
    log_path   = build / f"{name}.log"
    started    = time.monotonic()

    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-s", "xcheck_tb", "-I", str(INCLUDE), "-o", str(executable),
         str(BENCH)]
        + [str(path) for path in sources],
        cwd=ROOT, capture_output=True, text=True)
    (build / f"{name}.compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        errors = [line for line in compile_run.stderr.splitlines() if "error" in line.lower()]
        return name, False, "compile failed: " + " | ".join(errors[:3]), 0.0

    try:
        run = subprocess.run(["vvp", "-n", str(executable), f"+target={name}"],
                             cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
        output, code = run.stdout + run.stderr, run.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode() + "\ntimed out\n", -1
    log_path.write_text(output)
    elapsed = time.monotonic() - started

    lines    = output.splitlines()
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    errors   = [line for line in lines if line.startswith("ERROR:")]
    passed   = code == 0 and verdicts == [f"XCHECK PASS {name}"] and not errors
    details  = [line.strip() for line in lines
                if line.startswith("  ") and not re.match(r"\s+Time: ", line)]
    if errors:
        details += errors[:3]
    if not verdicts:
        details.append(f"no verdict, exit code {code}, see {log_path}")
    return name, passed, "\n".join(details), elapsed


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Four-state control output check after reset")
    parser.add_argument("--source", type=Path, default=ROOT,
                        help="tree that holds the RTL files named in the design list")
    parser.add_argument("--design", default="design.json",
                        help="design list of the grade (design.json or design_1100.json)")
    parser.add_argument("--netlist", default=None,
                        help="netlist to check, 'none' to skip (default: the synthesized one if built)")
    parser.add_argument("--build", type=Path, default=BUILD,
                        help="directory for the simulations and their logs")
    options = parser.parse_args()

    try:
        require_tools()
        build = options.build.resolve()
        build.mkdir(parents=True, exist_ok=True)
        design, files = rtl_sources(options.source.resolve(), options.design)
        memories = memory_models(design)
        own_models = [MODELS / name for name in CELL_MODELS]
        for model in own_models:
            if not model.is_file():
                raise CheckError(f"cell model {model} missing")

        targets = [("rtl", files + memories + own_models)]
        print(f"rtl      {len(files)} files from {options.source}, models from {MODELS.relative_to(ROOT)}")

        if options.netlist == "none":
            netlist = None
            print("netlist  skipped on request")
        elif options.netlist is not None:
            netlist = Path(options.netlist).resolve()
            if not netlist.is_file():
                raise CheckError(f"netlist {netlist} missing")
        elif NETLIST.is_file():
            netlist = NETLIST
        else:
            netlist = None
            print(f"netlist  skipped, {NETLIST.relative_to(ROOT)} not built")
        if netlist is not None:
            suffixes, cells = cell_models(netlist, build)
            targets.append(("netlist", [netlist] + cells + memories))
            print(f"netlist  {netlist}, cells {', '.join(suffixes)} from {CELL_DIR}")
    except CheckError as error:
        print(f"xcheck FAIL: {error}")
        return 1

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda target: simulate(*target, build), targets))

    for name, passed, details, elapsed in results:
        print(f"{name:<8} {'PASS' if passed else 'FAIL'} in {elapsed:.1f} s")
        for line in details.splitlines():
            print(f"         {line}")

    failed = [name for name, passed, _, _ in results if not passed]
    checked = ", ".join(name for name, _, _, _ in results)
    if failed:
        print(f"xcheck FAIL: {', '.join(failed)} (checked {checked})")
        return 1
    print(f"xcheck PASS: no unknown control output after reset in {checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
