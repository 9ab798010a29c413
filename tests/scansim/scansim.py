#!/usr/bin/env python3
# ============================================================================
# scansim.py -- scan chain trace and shift simulation
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT        = Path(__file__).resolve().parents[2]
HERE        = ROOT / "tests" / "scansim"
BUILD       = ROOT / "build" / "scansim"
PNR         = ROOT / "build" / "pnr"
MODELS      = ROOT / "tb" / "models"
FLOW_HOME   = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow")
CELL_DIR    = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACROS      = ("fakeram7_256x32", "fakeram_256x128", "fakeram7_256x256")
CHAINS      = 16
CLOCKS      = ("clk", "hclk")
ALTERNATING = 64
RANDOM_TAIL = 128
SEED        = 7
TIMEOUT_S   = 600

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def net_name(text):
    text = re.sub(r"\\(\S+)\s*", r"\1", text.strip())
    return re.sub(r"\s+\[", "[", text)


class Netlist:
    def __init__(self, path):
        text = path.read_text()
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        self.cells   = {}
        self.pins    = {}
        self.drivers = {}
        self.aliases = {}
        for statement in body.split(";"):
            match = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, re.S)
            if match:
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
            if not match or match.group(1) in ("input", "output", "wire", "inout"):
                continue
            cell, instance = match.group(1), net_name(match.group(2))
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
            self.cells[instance] = cell
            self.pins[instance]  = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
        self.clock_roots = {}

    def instances(self, prefix):
        return [name for name, cell in self.cells.items() if cell.startswith(prefix)]

    # Clock port behind a net, through clock gates, buffers and inverters
    def clock_root(self, net):
        seen = []
        while net not in CLOCKS and net not in self.clock_roots:
            seen.append(net)
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers or len(seen) > 64:
                root = None
                break
            instance, _ = self.drivers[net]
            cell = self.cells[instance]
            if cell.startswith("ICG"):
                net = self.pins[instance]["CLK"]
            elif re.match(r"(BUF|HB|INV|CKINV)", cell):
                net = self.pins[instance]["A"]
            else:
                root = None
                break
        else:
            root = net if net in CLOCKS else self.clock_roots[net]
        for visited in seen:
            self.clock_roots[visited] = root
        return root

    # Net behind buffers and aliases, as the port or net that drives them
    def source(self, net):
        for _ in range(64):
            if net in self.aliases:
                net = self.aliases[net]
            elif net in self.drivers and re.match(r"(BUF|HB)", self.cells[self.drivers[net][0]]):
                net = self.pins[self.drivers[net][0]]["A"]
            else:
                return net
        return None

    # Walks from scan_out back to scan_in. Returns the flops in shift order,
    # the lockup latches and the number of inversions on the way.
    def trace(self, chain):
        net        = f"scan_out[{chain}]"
        flops      = []
        latches    = []
        inversions = 0
        steps      = 0
        while net != f"scan_in[{chain}]":
            steps += 1
            if steps > len(self.cells) + len(self.aliases):
                raise CheckError(f"chain {chain} loops")
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if re.fullmatch(r"scan_in\[\d+\]", net):
                raise CheckError(f"chain {chain} starts at {net}")
            if net not in self.drivers:
                raise CheckError(f"chain {chain} is cut at net {net}")
            instance, pin = self.drivers[net]
            cell = self.cells[instance]
            if cell.startswith("SDF"):
                flops.append(instance)
                inversions += pin == "QN"
                net = self.pins[instance].get("SI", "")
                if not net:
                    raise CheckError(f"chain {chain} is cut at {instance}/SI, which is open")
            elif re.match(r"D[HL]L", cell):
                latches.append((len(flops), instance))
                net = self.pins[instance]["D"]
            elif re.match(r"(BUF|HB)", cell):
                net = self.pins[instance]["A"]
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = self.pins[instance]["A"]
            else:
                raise CheckError(f"chain {chain} passes through {instance} ({cell})")
        flops.reverse()
        latches = [(len(flops) - position, instance) for position, instance in latches]
        return flops, latches, inversions % 2


# ============================================================================
# Flow report
# ============================================================================

# Every line must parse, so that a changed report format cannot pass
# unread
def read_report(path):
    chains  = {}
    latches = {}
    spares  = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"chain (\d+) length (\d+) first (\S+) last (\S+)", line)
        if match:
            chain = int(match.group(1))
            chains[chain] = (int(match.group(2)), match.group(3).replace("\\", ""),
                             match.group(4).replace("\\", ""))
            continue
        match = re.fullmatch(r"chain (\d+) lockup latch from \w+ to \w+", line)
        if match:
            latches[int(match.group(1))] = latches.get(int(match.group(1)), 0) + 1
            continue
        match = re.fullmatch(r"chain (\d+) spare (\S+) position (\d+)", line)
        if match:
            spares[match.group(2).replace("\\", "")] = (int(match.group(1)), int(match.group(3)))
            continue
        raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains, latches, spares


# ============================================================================
# Structure
# ============================================================================

def check_structure(netlist, report, report_latches, report_spares):
    problems = []
    traced   = {}
    for chain in range(CHAINS):
        try:
            traced[chain] = netlist.trace(chain)
        except CheckError as error:
            problems.append(str(error))

    # Spare flops count like any scan flop
    on_chains  = [flop for flops, _, _ in traced.values() for flop in flops]
    scan_flops = netlist.instances("SDF")
    if len(on_chains) != len(set(on_chains)):
        problems.append("a scan flop lies on two chains")
    off_chains = sorted(set(scan_flops) - set(on_chains))
    if off_chains:
        problems.append(f"{len(off_chains)} scan flops lie on no chain, first {off_chains[0]}")
    plain_flops = netlist.instances("DFF")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    enable_loose = [flop for flop in scan_flops if netlist.source(netlist.pins[flop].get("SE", "")) != "scan_en"]
    if enable_loose:
        problems.append(f"{len(enable_loose)} scan flops with SE off scan_en, first {enable_loose[0]}")

    # Spare flops where the flow placed them in the chains
    spare_flops = sorted(flop for flop in scan_flops if flop.startswith("spare_"))
    unlisted = sorted(set(spare_flops) - set(report_spares))
    if unlisted:
        problems.append(f"{len(unlisted)} spare flops missing from the flow's chain report, first {unlisted[0]}")
    positions = {flop: (chain, position + 1) for chain, (flops, _, _) in traced.items()
                 for position, flop in enumerate(flops)}
    for spare, (chain, position) in sorted(report_spares.items()):
        found = positions.get(spare)
        if found != (chain, position):
            where = f"at chain {found[0]} position {found[1]}" if found else "on no traced chain"
            problems.append(f"spare flop {spare} is {where}, the flow reports chain {chain} position {position}")

    for chain, (flops, latches, _) in traced.items():
        length, first, last = report[chain]
        if len(flops) != length:
            problems.append(f"chain {chain} has {len(flops)} flops, the flow reports {length}")
        if flops[0] != first or flops[-1] != last:
            problems.append(f"chain {chain} runs {flops[0]} to {flops[-1]}, the flow reports {first} to {last}")
        if re.search(r"(^|\.)stage1_reg(\[\d+\])?$", flops[-1]):
            problems.append(f"chain {chain} ends on synchronizer first stage {flops[-1]}")
        if len(latches) != report_latches.get(chain, 0):
            problems.append(f"chain {chain} has {len(latches)} lockup latches, the flow reports "
                            f"{report_latches.get(chain, 0)}")

        # Every change of domain along the chain needs a lockup latch on it
        domains = [netlist.clock_root(netlist.pins[flop]["CLK"]) for flop in flops]
        if None in domains:
            problems.append(f"chain {chain} has a flop whose clock reaches no clock port")
            continue
        latch_positions = {position for position, _ in latches}
        for position in range(1, len(flops)):
            if domains[position] != domains[position - 1] and position not in latch_positions:
                problems.append(f"chain {chain} crosses from {domains[position - 1]} to "
                                f"{domains[position]} at {flops[position]} without a lockup latch")
    return traced, problems


# ============================================================================
# Simulation
# ============================================================================

def cell_models(netlist_path, build):
    suffixes = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", netlist_path.read_text())))
    originals = []
    for group in CELL_GROUPS:
        found = sorted(CELL_DIR.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise CheckError(f"expected one {group} model in {CELL_DIR}, found {len(found)}")
        originals.append(found[0])
    text = "".join(path.read_text() for path in originals)

    # With zero delays, Icarus may update a flip-flop before the clock gate
    # on the same edge, and a flop behind the gate then takes data launched
    # at that edge. The copies give every flip-flop and latch output 10 ps.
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

    memories = [MODELS / f"{macro}.sv" for macro in MACROS]
    missing = [str(path) for path in memories if not path.is_file()]
    if missing:
        raise CheckError("memory models missing: " + ", ".join(missing))
    return copies + memories


# Alternating bits, in opposite phase on neighbouring chains, then random
# bits that differ from chain to chain
def make_patterns(cycles):
    generator = random.Random(SEED)
    patterns = []
    for chain in range(CHAINS):
        bits = [(n + chain) % 2 for n in range(ALTERNATING)]
        bits += [generator.getrandbits(1) for _ in range(cycles + 1 - ALTERNATING)]
        patterns.append(bits)
    return patterns


def simulate(netlist_path, models, patterns, cycles, build):
    pattern_file = build / "pattern.txt"
    with pattern_file.open("w") as stream:
        for n in range(cycles + 1):
            stream.write("".join(str(patterns[chain][n]) for chain in reversed(range(CHAINS))) + "\n")

    executable = build / "scansim.vvp"
    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-s", "scansim_tb", "-o", str(executable),
         str(HERE / "scansim_tb.sv"), str(netlist_path)] + [str(path) for path in models],
        cwd=ROOT, capture_output=True, text=True)
    (build / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        errors = [line for line in compile_run.stderr.splitlines() if "error" in line.lower()]
        raise CheckError("compile failed: " + " | ".join(errors[:3]))

    try:
        run = subprocess.run(["vvp", "-n", str(executable), f"+pattern={pattern_file}", f"+cycles={cycles}"],
                             cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran over {TIMEOUT_S} s")
    (build / "sim.log").write_text(run.stdout + run.stderr)
    samples = [line[3:] for line in run.stdout.splitlines() if line.startswith("SO ")]
    if run.returncode != 0 or f"SCANSIM DONE {cycles}" not in run.stdout or len(samples) != cycles:
        raise CheckError(f"simulation stopped after {len(samples)} of {cycles} cycles, see {build / 'sim.log'}")
    return [[sample[CHAINS - 1 - chain].lower() for sample in samples] for chain in range(CHAINS)]


# The bit applied before shift edge n is at scan_out after edge n + L - 1,
# so the output holds unknown values from the start until then
def compare(chain, samples, pattern, length, inverted):
    for n, seen in enumerate(samples):
        if n < length - 1:
            if seen != "x":
                return f"known value {seen} after {n + 1} shifts, before the chain can be full"
            continue
        expected = str(pattern[n - length + 1] ^ inverted)
        if seen != expected:
            return f"after {n + 1} shifts scan_out is {seen}, expected {expected} (bit {n - length + 1})"
    return None


# Which input pattern reaches this output, after how many shifts. Bits
# ahead of the fill are unknown, so the first known sample fixes the lag.
def diagnose(samples, patterns):
    known = [n for n, seen in enumerate(samples) if seen in "01"]
    if not known:
        return "scan_out never known"
    lag = known[0]
    for source, pattern in enumerate(patterns):
        for inverted in (0, 1):
            if all(samples[n] == str(pattern[n - lag] ^ inverted) for n in range(lag, len(samples))):
                return f"scan_in[{source}] seen after {lag + 1} shifts, inverted {'yes' if inverted else 'no'}"
    return f"known from shift {lag + 1} on, matching no input"


# ============================================================================
# Main
# ============================================================================

# The later of the two stages, unless an older repair database is left over
def default_database():
    found = [PNR / name for name in ("place.odb", "repair.odb") if (PNR / name).is_file()]
    if not found:
        return PNR / "place.odb"
    return max(found, key=lambda path: path.stat().st_mtime)


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--db", type=Path, default=None,
                        help="placed database (default: the newer of build/pnr/place.odb and repair.odb)")
    parser.add_argument("--netlist", type=Path, default=None,
                        help="use this netlist instead of writing one from the database")
    parser.add_argument("--chains", type=Path, default=PNR / "scan_chains.txt",
                        help="chain report of the flow")
    parser.add_argument("--build", type=Path, default=BUILD,
                        help="directory for the netlist, the simulation and their logs")
    options = parser.parse_args()
    started = time.monotonic()

    try:
        for tool in ("iverilog", "vvp") + (() if options.netlist else ("openroad",)):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found on PATH")
        if not options.chains.is_file():
            raise CheckError(f"chain report {options.chains} missing")
        build = options.build.absolute()
        build.mkdir(parents=True, exist_ok=True)

        # Netlist
        if options.netlist:
            netlist_path = options.netlist.absolute()
            if not netlist_path.is_file():
                raise CheckError(f"netlist {netlist_path} missing")
        else:
            database = (options.db or default_database()).absolute()
            if not database.is_file():
                raise CheckError(f"placed database {database} missing")
            netlist_path = build / "diffa_cae_scan.v"
            netlist_path.unlink(missing_ok=True)
            environment = dict(os.environ, SCANSIM_DB=str(database), SCANSIM_NETLIST=str(netlist_path))
            written = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                      str(HERE / "write_netlist.tcl")],
                                     cwd=ROOT, env=environment, capture_output=True, text=True)
            (build / "write_netlist.log").write_text(written.stdout + written.stderr)
            if written.returncode != 0 or not netlist_path.is_file():
                raise CheckError(f"openroad could not write the netlist from {database}, "
                                 f"see {build / 'write_netlist.log'}")
            print(f"database  {database}")
        print(f"netlist   {netlist_path}")
        print(f"report    {options.chains.absolute()}")

        # Structure
        netlist = Netlist(netlist_path)
        report, report_latches, report_spares = read_report(options.chains)
        traced, problems = check_structure(netlist, report, report_latches, report_spares)

        # Shift
        lengths = [len(traced[chain][0]) if chain in traced else report[chain][0] for chain in range(CHAINS)]
        cycles = 2 * max(lengths) + RANDOM_TAIL
        patterns = make_patterns(cycles)
        samples = simulate(netlist_path, cell_models(netlist_path, build), patterns, cycles, build)
    except CheckError as error:
        print(f"scansim FAIL: {error}")
        return 1

    print(f"shift     {cycles} cycles at 10 ns, clk and hclk together, scan_en 1, "
          f"{ALTERNATING} alternating bits then random")
    print()
    print("chain  flops  spares  inverted  latches  domains      shift")
    failures = list(problems)
    for chain in range(CHAINS):
        # An untraced chain is held to the flow's length, with one
        # inversion in every scan flop
        if chain in traced:
            flops, latches, inverted = traced[chain]
            domains = "/".join(dict.fromkeys(netlist.clock_root(netlist.pins[flop]["CLK"]) or "?"
                                             for flop in flops))
        else:
            flops, latches, inverted = [None] * lengths[chain], [], lengths[chain] % 2
            domains = "untraced"
        verdict = compare(chain, samples[chain], patterns[chain], len(flops), inverted)
        if verdict is None:
            shift = f"pattern after {len(flops)} shifts"
        else:
            shift = f"FAIL {verdict}, {diagnose(samples[chain], patterns)}"
            failures.append(f"chain {chain}: {verdict}")
        spares = sum(1 for flop in flops if flop and flop.startswith("spare_"))
        print(f"{chain:>5}  {len(flops):>5}  {spares:>6}  {'yes' if inverted else 'no':>8}  {len(latches):>7}  "
              f"{domains:<11}  {shift}")

    spread = max(lengths) - min(lengths)
    print()
    spares = sum(1 for flops, _, _ in traced.values() for flop in flops if flop.startswith("spare_"))
    print(f"balance   {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all with {spares} spare flops, "
          f"{sum(len(latches) for _, latches, _ in traced.values())} lockup latches traced")
    if spread > 1:
        failures.append(f"chains differ by {spread} flops, more than one")
    for problem in failures:
        print(f"  {problem}")

    elapsed = time.monotonic() - started
    if failures:
        print(f"scansim FAIL: {len(failures)} failed checks on {CHAINS} chains ({elapsed:.0f} s)")
        return 1
    print(f"scansim PASS: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops shift "
          f"exactly, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
