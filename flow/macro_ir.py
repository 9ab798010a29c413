#!/usr/bin/env python3
# ============================================================================
# macro_ir.py -- static IR drop at the macros, by macro class
# ============================================================================
#
# Reads the sign-off's node voltages (ir/VDD.voltage.csv, ir/VSS.voltage.csv)
# and the routed DEF, and gives for each macro class the drop at the supply
# terminal of each macro, which the solver joins into one node. Written for
# the integration notes, section 6.2. A macro of the DEF without a voltage
# row, an unparsed row or a missing file stops the report.

import argparse
import csv
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT    = Path(__file__).resolve().parents[1]
VOLTS   = 0.63
RAILS   = ("VDD", "VSS")
MASTERS = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32")


def read_macros(def_path):
    """Instance name to master for every macro of the DEF."""
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s")
    macros = {}
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and match.group(2) in MASTERS:
                    macros[match.group(1)] = match.group(2)
    if not macros:
        raise SystemExit(f"macro_ir: no macro of {', '.join(MASTERS)} in {def_path}")
    return macros


def read_drops(csv_path, rail, macros):
    """Drop in mV at each macro's terminal on one rail."""
    drops = {}
    with open(csv_path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[0] != "Instance" or header[-1] != "Voltage":
            raise SystemExit(f"macro_ir: {csv_path} has no voltage header")
        for row in rows:
            if len(row) != len(header):
                raise SystemExit(f"macro_ir: unparsed row in {csv_path}: {row}")
            if row[0] not in macros:
                continue
            try:
                volts = float(row[-1])
            except ValueError:
                raise SystemExit(f"macro_ir: unparsed voltage in {csv_path}: {row}")
            drop = VOLTS - volts if rail == "VDD" else volts
            drops[row[0]] = max(drops.get(row[0], 0.0), 1000.0 * drop)
    missing = sorted(set(macros) - set(drops))
    if missing:
        raise SystemExit(f"macro_ir: {len(missing)} macros without a {rail} voltage in {csv_path}, "
                         f"for example {missing[0]}")
    return drops


def report(ir_dir, def_path):
    macros = read_macros(def_path)
    rails = {}
    for rail in RAILS:
        path = Path(ir_dir) / f"{rail}.voltage.csv"
        if not path.is_file():
            raise SystemExit(f"macro_ir: no {path}")
        rails[rail] = read_drops(path, rail, macros)

    lines = ["================= ===== ================= =================",
             "Macro class       Count VDD drop (mV)     VSS drop (mV)",
             "================= ===== ================= ================="]
    for master in MASTERS:
        names = sorted(name for name, kind in macros.items() if kind == master)
        if not names:
            continue
        cells = []
        for rail in RAILS:
            values = [rails[rail][name] for name in names]
            cells.append(f"{min(values):.2f} to {max(values):.2f}")
        lines.append(f"{master:<17} {len(names):>5} {cells[0]:<17} {cells[1]:<17}")
    lines.append(lines[0])
    lines.append("")
    for name in sorted(macros):
        lines.append(f"{name:<60} {macros[name]:<17} VDD {rails['VDD'][name]:5.2f} mV  "
                     f"VSS {rails['VSS'][name]:5.2f} mV")
    return "\n".join(lines)


def selftest():
    """The report must refuse a voltage file that lacks one macro."""
    cases = ROOT / "tests" / "cases" / "macro_ir"
    good = report(cases, cases / "macros.def")
    print(good)
    with tempfile.TemporaryDirectory() as work:
        for rail in RAILS:
            shutil.copy(cases / f"{rail}.voltage.csv", Path(work) / f"{rail}.voltage.csv")
        lines = (Path(work) / "VSS.voltage.csv").read_text().splitlines(keepends=True)
        (Path(work) / "VSS.voltage.csv").write_text("".join(l for l in lines if "u_ram1," not in l))
        failed = subprocess.run([sys.executable, __file__, "--ir", work, "--def", str(cases / "macros.def")],
                                capture_output=True, text=True)
        if failed.returncode == 0:
            raise SystemExit("macro_ir self-test: a VSS file without u_ram1 was accepted")
        print(f"macro_ir self-test: missing macro refused ({failed.stderr.strip()})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", help="sign-off ir folder")
    parser.add_argument("--def", dest="def_path", help="routed DEF")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return
    if not args.ir or not args.def_path:
        parser.error("--ir and --def are needed")
    print(report(args.ir, args.def_path))


if __name__ == "__main__":
    main()
