#!/usr/bin/env python3
# ============================================================================
# holdprobe.py -- do the SRAM wrapper's hold registers serve the function?
# ============================================================================

# Builds the bench twice on Verilator: once on the RTL as it stands and once
# with the wrapper's held read word replaced by its bitwise inverse, then
# runs every bench run of design.json on both. A run that fails on the
# corrupted copy shows that the datapath reads the held word. The check
# fails if the build fails, if a run of the unchanged RTL fails, if a run
# ends without a BENCH line, or if the corruption was not applied.

import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT      = Path(__file__).resolve().parents[2]
BUILD     = ROOT / "build" / "holdprobe"
WRAPPER   = Path("rtl/mem/sram_sp.sv")
HELD_USE  = "assign read_data = read_pending ? macro_out : held_data;"
CORRUPTED = "assign read_data = read_pending ? macro_out : ~held_data;"
TIMEOUT_S = 300


class CheckError(Exception):
    pass


# ============================================================================
# Build
# ============================================================================

def copy_sources(design, variant, corrupt):
    # The RTL, bench and models of design.json, copied into one tree
    tree = BUILD / variant / "src"
    if tree.exists():
        shutil.rmtree(tree)
    sources = design["files"] + design["bench"]["files"] + sorted(
        str(p.relative_to(ROOT)) for p in (ROOT / "tb" / "models").glob("*.sv"))
    headers = sorted(str(p.relative_to(ROOT)) for directory in design["bench"]["inc"]
                     for p in (ROOT / directory).glob("*.svh"))
    for name in sources + headers:
        target = tree / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)
    if corrupt:
        text = (tree / WRAPPER).read_text()
        if text.count(HELD_USE) != 1:
            raise CheckError(f"{WRAPPER}: the held-word line was not found once")
        (tree / WRAPPER).write_text(text.replace(HELD_USE, CORRUPTED))
    return tree, sources


def build(design, variant, corrupt, jobs):
    tree, sources = copy_sources(design, variant, corrupt)
    obj = BUILD / variant / "obj"
    log = BUILD / variant / "build.log"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal",
               "-j", str(jobs), "--build-jobs", str(jobs),
               "--top-module", design["bench"]["top"], "-Mdir", str(obj)]
    command += [f"-I{tree / directory}" for directory in design["bench"]["inc"]]
    command += [str(tree / name) for name in sources]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        raise CheckError(f"{variant}: Verilator build failed, see {log}")
    return obj / f"V{design['bench']['top']}"


# ============================================================================
# Runs
# ============================================================================

def run_one(binary, plusargs, log):
    try:
        result = subprocess.run([str(binary)] + plusargs.split(), capture_output=True,
                                text=True, timeout=TIMEOUT_S, cwd=ROOT)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return "TIMEOUT"
    log.write_text(result.stdout + result.stderr)
    if re.search(r"^BENCH PASS$", result.stdout, re.M) and result.returncode == 0:
        return "PASS"
    if re.search(r"^BENCH FAIL", result.stdout, re.M):
        return "FAIL"
    return "NO VERDICT"


def run_all(binary, variant, runs, jobs):
    logs = BUILD / variant / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    names = [re.sub(r"[^A-Za-z0-9]+", "_", run).strip("_") for run in runs]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        verdicts = list(pool.map(lambda pair: run_one(binary, pair[0], logs / f"{pair[1]}.log"),
                                 zip(runs, names)))
    return dict(zip(runs, verdicts))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    runs = design["bench"]["plusargs"]
    BUILD.mkdir(parents=True, exist_ok=True)

    try:
        results = {}
        for variant, corrupt in (("intact", False), ("corrupted", True)):
            binary = build(design, variant, corrupt, args.jobs)
            results[variant] = run_all(binary, variant, runs, args.jobs)
    except CheckError as error:
        print(f"HOLDPROBE ERROR {error}")
        return 2

    print(f"{'run':32s} {'intact':10s} corrupted")
    for run in runs:
        print(f"{run:32s} {results['intact'][run]:10s} {results['corrupted'][run]}")

    broken = [run for run in runs if results["intact"][run] != "PASS"]
    unsure = [run for run in runs if results["corrupted"][run] not in ("PASS", "FAIL")]
    caught = [run for run in runs if results["corrupted"][run] == "FAIL"]
    if broken or unsure:
        print(f"HOLDPROBE ERROR intact runs not passing: {broken}; "
              f"corrupted runs without a verdict: {unsure}")
        return 2
    if caught:
        print(f"HOLDPROBE HELD WORD READ by {len(caught)} of {len(runs)} runs: {', '.join(caught)}")
    else:
        print(f"HOLDPROBE HELD WORD UNREAD: all {len(runs)} runs pass with it inverted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
