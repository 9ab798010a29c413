#!/usr/bin/env python3
# ============================================================================
# decap_budget.py -- decap budget from the switching window
# ============================================================================

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT         = Path(__file__).resolve().parents[1]
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR")
                    or Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow") / "platforms" / "asap7")
CASES        = ROOT / "tests" / "cases" / "decap_budget"
TIMEOUT_S    = 1800

VOLTS        = 0.63
HERTZ        = 1.0e9
BIN_PS       = 5.0

# Dynamic droop allowed inside the block, per rail and between the rails
DROOP_RAIL   = 0.015
DROOP_VOLTS  = 2 * DROOP_RAIL * VOLTS

# A quiet net holds only the part of its load that is referred to the
# opposite rail, and the extraction does not say which part that is.
QUIET_SHARE  = 0.5

# Region rule of flow/report_decap.tcl
BIN_UM       = 1.08
REACH_UM     = 5.4
REGIONS      = ("sram_edge", "clock", "lanes", "rest")

# Specification's estimate per macro at 1 GHz, added to its Liberty power
MACRO_MW     = {"fakeram7_256x256": 10.0, "fakeram_256x128": 6.0, "fakeram7_256x32": 3.0}


class BudgetError(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise BudgetError(f"no {what} at {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BudgetError(f"unreadable number '{text}' in {where}")
    if not math.isfinite(value):
        raise BudgetError(f"'{text}' in {where} is not finite")
    return value


# ============================================================================
# Sign-off power and activity
# ============================================================================

def read_power(path):
    """Dynamic power (internal and switching) and master of each instance."""
    path = need(path, "instance power table")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w",
                                                  "switching_w", "leakage_w", "total_w"]:
        raise BudgetError(f"{path} does not start with the power table header")
    power = {}
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise BudgetError(f"{path}:{count}: expected 6 fields")
        where = f"{path}:{count}"
        power[fields[0]] = (fields[1], number(fields[2], where), number(fields[3], where))
    if not power:
        raise BudgetError(f"{path} lists no instance")
    return power


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Transition density (per second) and duty of each pin or port."""
    path = need(path, "activity file")
    activity = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise BudgetError(f"{path}:{count}: unparsed activity line")
        where = f"{path}:{count}"
        name = match.group(1).replace("\\", "")
        activity[name] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        raise BudgetError(f"{path} holds no activity")
    return activity


# ============================================================================
# Liberty pin capacitance
# ============================================================================

def read_pin_caps(lib_dir):
    """Input pin capacitance in fF by (cell, pin) from the SS views."""
    files = sorted(Path(lib_dir).glob("asap7sc7p5t_*_SS_nldm_*.lib")) \
        + sorted(Path(lib_dir).glob("fakeram*_SS.lib"))
    if not files:
        raise BudgetError(f"no SS Liberty view in {lib_dir}")
    caps = {}
    for path in files:
        text = path.read_text()
        unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        if not unit or unit.group(1).lower() not in ("ff", "pf"):
            raise BudgetError(f"{path} has no capacitive_load_unit of ff or pf")
        scale = 1000.0 if unit.group(1).lower() == "pf" else 1.0
        stack = []
        found = 0
        for line in text.splitlines():
            opened = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
            if opened:
                stack.append((opened.group(1), opened.group(2).strip().strip('"')))
            attribute = re.match(r"\s*capacitance\s*:\s*([-0-9.eE+]+)", line)
            if attribute and stack and stack[-1][0] in ("pin", "bus"):
                cell = next((name for kind, name in stack if kind == "cell"), None)
                if cell is not None:
                    caps[(cell, stack[-1][1])] = number(attribute.group(1), path) * scale
                    found += 1
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
        if found == 0:
            raise BudgetError(f"{path} gives no pin capacitance")
    return caps


# ============================================================================
# Extracted nets
# ============================================================================

def read_nets(path):
    """Wire capacitance in fF, driver and sink pins of each net of the SPEF."""
    path = need(path, "SPEF")
    names = {}
    nets = []
    section = None
    net = None
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                if len(words) != 3:
                    raise BudgetError(f"{path}: unparsed line {line.strip()}")
                net = {"wire_ff": number(words[2], path) * 1000.0, "driver": None, "sinks": []}
                nets.append(net)
                section = "net"
            elif keyword in ("*CONN", "*CAP", "*RES", "*END"):
                section = keyword if net is not None else section
            elif section == "names" and keyword.startswith("*") and len(words) == 2:
                names[keyword] = words[1].replace("\\", "")
            elif section == "*CONN" and keyword in ("*I", "*P"):
                node, direction = words[1], words[2]
                if keyword == "*I":
                    instance, pin = node.rsplit(":", 1)
                    instance = names.get(instance, instance)
                    cell = words[words.index("*D") + 1] if "*D" in words else None
                    entry = (instance, pin, cell)
                else:
                    entry = (names.get(node, node).replace("\\", ""), None, None)
                if direction == "O" and keyword == "*I" or direction == "I" and keyword == "*P":
                    net["driver"] = entry
                else:
                    net["sinks"].append(entry)
    if not nets:
        raise BudgetError(f"{path} has no *D_NET section")
    if not names:
        raise BudgetError(f"{path} has no *NAME_MAP section")
    return nets


# ============================================================================
# Timing windows
# ============================================================================

DUMP_TCL = r"""
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [lsort [glob $::env(BUDGET_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib \
                         $::env(BUDGET_LIB_DIR)/fakeram*_SS.lib]] {
    read_liberty $lib
}
read_db $::env(BUDGET_DB)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
read_spef $::env(BUDGET_SPEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set out   [open $::env(BUDGET_DUMP) w]
set core  [$block getCoreArea]
puts $out [join [list core [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]] \t]
puts $out "period\t[get_property [get_clocks clk] period]"
puts $out "dbu\t[$block getDbUnitsPerMicron]"

proc finite {values} {
    lsearch -all -inline -not -regexp $values {INF}
}

foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set place  [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                     [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] \
                     [$inst getPlacementStatus]]
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
        puts $out [join [list cell $name $master {*}$place] \t]
        continue
    }
    set clock_out {}
    set clock_in  {}
    set data_out  {}
    foreach pin [get_pins -of_objects $sta_inst] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            set rise [get_property $pin arrival_max_rise]
            set fall [get_property $pin arrival_max_fall]
            if {[llength [get_property $pin clocks]] > 0} {
                lappend clock_out $rise $fall
            } else {
                lappend data_out {*}[finite [list [get_property $pin arrival_min_rise] \
                    [get_property $pin arrival_min_fall] $rise $fall]]
            }
        } elseif {$direction eq "input" && [get_property $pin is_register_clock]} {
            lappend clock_in [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
        }
    }
    set data_out [lsort -real $data_out]
    puts $out [join [list cell $name $master {*}$place \
        [join [finite [lrange $clock_out 0 1]] ,] [join [finite [lrange $clock_in 0 1]] ,] \
        [join [list {*}[lrange $data_out 0 0] {*}[lrange $data_out end end]] ,]] \t]
}
puts $out end
close $out
"""


def run_timing(args, dump):
    if shutil.which("openroad") is None:
        raise BudgetError("openroad is not installed")
    script = dump.with_suffix(".tcl")
    script.write_text(DUMP_TCL)
    env = dict(os.environ, PLATFORM_DIR=str(PLATFORM_DIR), BUDGET_LIB_DIR=str(args.lib_dir),
               BUDGET_DB=str(args.db), BUDGET_SDC=str(args.sdc), BUDGET_SPEF=str(args.spef),
               BUDGET_DUMP=str(dump))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=env, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise BudgetError(f"openroad timed out after {TIMEOUT_S} s on {script}")
    dump.with_suffix(".log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise BudgetError(f"openroad failed on {script}, see {dump.with_suffix('.log')}")


def times(field, where):
    return [number(value, where) for value in field.split(",")] if field else []


def read_timing(path):
    """Core outline, clock period and, for each instance, its master,
    outline, placement status and arrivals in ps."""
    path = need(path, "timing window dump")
    core = period = dbu = None
    cells = {}
    complete = False
    for count, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{count}"
        if fields[0] == "core" and len(fields) == 5:
            core = [number(value, where) for value in fields[1:]]
        elif fields[0] == "period" and len(fields) == 2:
            period = number(fields[1], where)
        elif fields[0] == "dbu" and len(fields) == 2:
            dbu = int(number(fields[1], where))
        elif fields[0] == "cell" and len(fields) in (8, 11):
            box = [number(value, where) for value in fields[3:7]]
            arrivals = [times(field, where) for field in fields[8:11]] if len(fields) == 11 else None
            cells[fields[1].replace("\\", "")] = (fields[2], box, fields[7], arrivals)
        elif fields[0] == "end" and len(fields) == 1:
            complete = True
        else:
            raise BudgetError(f"{where}: unparsed line")
    if not complete:
        raise BudgetError(f"{path} has no end line, so the dump stopped early")
    if core is None or period is None or dbu is None or not cells:
        raise BudgetError(f"{path} lacks the core, the period, the units or the cells")
    return core, period, dbu, cells


# ============================================================================
# Regions
# ============================================================================

def classify(core, dbu, cells):
    """Region of every instance by the rule of flow/report_decap.tcl, in
    database units as there."""
    size = int(BIN_UM * dbu)
    reach = int(REACH_UM * dbu)
    origin = [round(value * dbu) for value in core]

    def centre(box):
        box = [round(value * dbu) for value in box]
        return (box[0] + box[2]) // 2, (box[1] + box[3]) // 2

    def bin_of(x, y):
        return ((x - origin[0]) // size, (y - origin[1]) // size)

    macros = [[round(value * dbu) for value in box]
              for master, box, status, arrivals in cells.values() if master in MACRO_MW]
    if len(macros) != 8:
        raise BudgetError(f"expected 8 macros, found {len(macros)}")
    marks = {}
    for name, (master, box, status, arrivals) in cells.items():
        if name.startswith(("clock_", "macro_clock_buffer_")) or master.startswith("ICG"):
            kind = "clock"
        elif ".g_lane" in name and master.startswith("SDF"):
            kind = "lanes"
        else:
            continue
        column, row = bin_of(*centre(box))
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                key = (column + dx, row + dy)
                if kind == "clock" or key not in marks:
                    marks[key] = kind

    regions = {}
    for name, (master, box, status, arrivals) in cells.items():
        if master in MACRO_MW:
            regions[name] = "macros"
            continue
        x, y = centre(box)
        region = None
        for macro in macros:
            if max(macro[0] - x, 0, x - macro[2]) <= reach and max(macro[1] - y, 0, y - macro[3]) <= reach:
                region = "sram_edge"
                break
        regions[name] = region or marks.get(bin_of(x, y), "rest")
    return regions


# ============================================================================
# Charge profile
# ============================================================================

def deposit(profile, charge, start, end, period):
    """Spread charge evenly over [start, end] ps, folded into one period."""
    bins = len(profile)
    if end - start >= period:
        for index in range(bins):
            profile[index] += charge / bins
        return
    if end - start < BIN_PS:
        profile[int((start % period) // BIN_PS) % bins] += charge
        return
    steps = max(1, int((end - start) / BIN_PS * 4))
    for step in range(steps):
        moment = start + (step + 0.5) * (end - start) / steps
        profile[int((moment % period) // BIN_PS) % bins] += charge / steps


def swing(profile):
    """Charge that capacitance must hold when the supply delivers the
    average current, with the times of the low and high points of the
    running surplus."""
    average = sum(profile) / len(profile)
    running = 0.0
    low = high = 0.0
    low_at = high_at = 0
    for index, charge in enumerate(profile):
        running += charge - average
        if running < low:
            low, low_at = running, index + 1
        if running > high:
            high, high_at = running, index + 1
    return high - low, low_at * BIN_PS, high_at * BIN_PS


def charge_profiles(power, timing, regions):
    core, period, dbu, cells = timing
    bins = int(round(period / BIN_PS))
    profiles = {region: [0.0] * bins for region in REGIONS}
    totals = {region: 0.0 for region in (*REGIONS, "macros")}
    untimed = [0, 0.0]
    missing = drawing = 0
    for name, (master, internal, switching) in power.items():
        dynamic = internal + switching
        if dynamic <= 0:
            continue
        drawing += 1
        if name not in cells:
            missing += 1
            continue
        region = regions[name]
        if region == "macros":
            totals[region] += (dynamic + MACRO_MW[master] / 1000) / (VOLTS * HERTZ)
            continue
        totals[region] += dynamic / (VOLTS * HERTZ)
        profile = profiles[region]
        clock_out, clock_in, data_out = cells[name][3] or ([], [], [])
        internal_c = internal / (VOLTS * HERTZ)
        switching_c = switching / (VOLTS * HERTZ)

        # Clock cells switch at both edges, registers' clock pins too
        if len(clock_out) == 2:
            for moment in clock_out:
                deposit(profile, (internal_c + switching_c) / 2, moment, moment, period)
        elif len(clock_in) == 2 and len(data_out) == 2:
            for moment in clock_in:
                deposit(profile, internal_c / 2, moment, moment, period)
            deposit(profile, switching_c, data_out[0], data_out[1], period)
        elif len(data_out) == 2:
            deposit(profile, internal_c + switching_c, data_out[0], data_out[1], period)
        else:
            untimed[0] += 1
            untimed[1] += internal_c + switching_c
            deposit(profile, internal_c + switching_c, 0.0, period, period)
    if missing > 0.01 * len(power):
        raise BudgetError(f"{missing} instances with power are not in the database")
    return period, profiles, totals, untimed, drawing, missing


# ============================================================================
# Capacitance of quiet nets
# ============================================================================

def quiet_capacitance(nets, caps, activity, regions):
    """Capacitance between the rails, in fF by region, of the load of
    every net that does not switch in a core cycle."""
    quiet = {region: 0.0 for region in (*REGIONS, "macros")}
    total_wire = total_pins = 0.0
    unknown = 0
    missing_caps = set()
    for net in nets:
        driver = net["driver"]
        if driver is None:
            unknown += 1
            continue
        key = f"{driver[0]}.{driver[1]}" if driver[1] else driver[0]
        if key not in activity:
            unknown += 1
            continue
        density = activity[key][0]
        pins = 0.0
        for instance, pin, cell in net["sinks"]:
            if pin is None:
                continue
            cap = caps.get((cell, pin))
            if cap is None:
                cap = caps.get((cell, re.sub(r"\[\d+\]$", "", pin)))
            if cap is None:
                missing_caps.add((cell, pin))
                continue
            pins += cap
        total_wire += net["wire_ff"]
        total_pins += pins
        idle = max(0.0, 1.0 - density / HERTZ)
        region = regions.get(driver[0], "rest") if driver[1] else "rest"
        quiet[region] += QUIET_SHARE * idle * (net["wire_ff"] + pins)
    if unknown > 0.02 * len(nets):
        raise BudgetError(f"{unknown} of {len(nets)} nets have no driver activity")
    if missing_caps:
        raise BudgetError(f"no Liberty capacitance for {len(missing_caps)} pins, "
                          f"such as {sorted(missing_caps, key=str)[0]}")
    return quiet, total_wire, total_pins, unknown


# ============================================================================
# Placed decap
# ============================================================================

def read_decap_cells(path):
    path = need(path, "decap cell table")
    figures = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or line.startswith("master"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise BudgetError(f"{path}:{count}: expected 5 fields")
        figures[fields[0]] = number(fields[1], f"{path}:{count}")
    if not figures:
        raise BudgetError(f"{path} lists no cell")
    return figures


def placed_decap(cells, regions, figures):
    placed = {region: 0.0 for region in REGIONS}
    count = 0
    for name, (master, box, status, arrivals) in cells.items():
        if not master.startswith("DECAP"):
            continue
        if master not in figures:
            raise BudgetError(f"{master} of {name} is not in the decap cell table")
        if status not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
            raise BudgetError(f"{name} is not placed")
        placed[regions[name]] += figures[master]
        count += 1
    return placed, count


# ============================================================================
# Report
# ============================================================================

def report(args):
    power = read_power(args.signoff / "power" / "instances.tsv")
    activity = read_activity(args.signoff / "activity" / "activity.tcl")
    caps = read_pin_caps(args.lib_dir)
    nets = read_nets(args.spef)
    figures = read_decap_cells(args.cells)
    need(args.db, "database")
    need(args.sdc, "constraints")

    args.work.mkdir(parents=True, exist_ok=True)
    dump = args.work / "windows.tsv"
    if not args.reuse or not dump.exists():
        dump.unlink(missing_ok=True)
        run_timing(args, dump)
    timing = read_timing(dump)
    regions = classify(timing[0], timing[2], timing[3])

    period, profiles, totals, untimed, drawing, missing = charge_profiles(power, timing, regions)
    quiet, total_wire, total_pins, unknown = quiet_capacitance(nets, caps, activity, regions)
    placed, decap_count = placed_decap(timing[3], regions, figures)
    if decap_count == 0:
        raise BudgetError(f"{args.db} holds no decap cell")

    block = [sum(values) for values in zip(*profiles.values())]
    cycle_pc = sum(block) * 1e12
    peak_c, low_ps, high_ps = swing(block)

    print(f"Database                {args.db}")
    print(f"Sign-off folder         {args.signoff}")
    print(f"Instances with power    {drawing}, {missing} not in the database, "
          f"{untimed[0]} untimed ({untimed[1] * 1e12:.3f} pC spread over the cycle)")
    print(f"Nets                    {len(nets)}, {unknown} without driver activity")
    print(f"Wire capacitance        {total_wire / 1000:.2f} pF")
    print(f"Pin capacitance         {total_pins / 1000:.2f} pF")
    print(f"Droop allowance         {DROOP_VOLTS * 1000:.2f} mV between the rails")
    print("")

    print("Charge profile of the logic, per 50 ps of the core cycle")
    print(f"  {'From (ps)':>9} {'Charge (pC)':>12} {'Current (mA)':>13}")
    step = int(50 / BIN_PS)
    for start in range(0, len(block), step):
        charge = sum(block[start:start + step])
        print(f"  {start * BIN_PS:9.0f} {charge * 1e12:12.3f} {charge / (step * BIN_PS * 1e-12) * 1e3:13.1f}")
    print("")
    print(f"Logic charge            {cycle_pc:.2f} pC a cycle, average {cycle_pc / period * 1000:.2f} mA")
    print(f"Peak charge             {peak_c * 1e12:.2f} pC above the average, "
          f"drawn from {low_ps:.0f} to {high_ps:.0f} ps")
    print(f"Macro charge            {totals['macros'] * 1e12:.2f} pC a cycle, an estimate, no budget")
    print("")

    header = f"  {'Region':<10} {'Charge':>8} {'Peak':>8} {'Need':>8} {'Quiet':>8} {'Budget':>8} {'Placed':>8} {'Droop':>8} {'Result':>7}"
    print("Decap budget at SS (charge in pC, capacitance in pF, droop in mV)")
    print(header)
    rows = []
    for region in REGIONS:
        peak = swing(profiles[region])[0]
        rows.append((region, totals[region], peak, quiet[region] / 1000, placed[region] / 1000))
    rows.append(("block", sum(totals[region] for region in REGIONS), peak_c,
                 sum(quiet[region] for region in REGIONS) / 1000 + quiet["macros"] / 1000,
                 sum(placed.values()) / 1000))
    missed = []
    for region, charge, peak, quiet_pf, placed_pf in rows:
        need_pf = peak / DROOP_VOLTS * 1e12
        budget_pf = max(0.0, need_pf - quiet_pf)
        droop_mv = peak / ((quiet_pf + placed_pf) * 1e-12) * 1000
        result = "met" if droop_mv <= DROOP_VOLTS * 1000 else "missed"
        if result == "missed":
            missed.append(region)
        print(f"  {region:<10} {charge * 1e12:8.2f} {peak * 1e12:8.2f} {need_pf:8.1f} {quiet_pf:8.1f} "
              f"{budget_pf:8.1f} {placed_pf:8.2f} {droop_mv:8.2f} {result:>7}")
    print("")
    print(f"Decap cells             {decap_count}")
    if missed:
        print(f"MISSED  droop above {DROOP_VOLTS * 1000:.2f} mV in {', '.join(missed)}")
    else:
        print(f"MET  droop within {DROOP_VOLTS * 1000:.2f} mV in every region")
    return 0


# ============================================================================
# Self-test
# ============================================================================

def selftest():
    failures = []

    def refuses(label, action):
        try:
            action()
        except BudgetError as error:
            print(f"refused  {label}: {error}")
            return
        failures.append(label)
        print(f"ACCEPTED {label}")

    refuses("absent power table", lambda: read_power(CASES / "absent.tsv"))
    refuses("power line with a bad number", lambda: read_power(CASES / "bad_power.tsv"))
    refuses("SPEF without nets", lambda: read_nets(CASES / "no_nets.spef"))
    refuses("activity line not parsed", lambda: read_activity(CASES / "bad_activity.tcl"))
    refuses("timing dump cut short", lambda: read_timing(CASES / "short_windows.tsv"))

    # One cell of 1 pC switching within one bin gives 1 pC less the
    # average over that bin
    profile = [0.0] * 200
    deposit(profile, 1e-12, 100.0, 100.0, 1000.0)
    peak = swing(profile)[0]
    if abs(peak - 1e-12 * (1 - 1 / 200)) > 1e-18:
        failures.append("single step")
        print(f"WRONG    single step gave {peak}")

    # An even spread needs no capacitance
    profile = [0.0] * 200
    deposit(profile, 1e-12, 0.0, 1000.0, 1000.0)
    if swing(profile)[0] > 1e-20:
        failures.append("even spread")
        print("WRONG    even spread")

    if failures:
        print(f"FAIL  decap_budget.py accepted or miscounted: {', '.join(failures)}")
        return 1
    print("PASS  decap_budget.py refuses every bad input")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", type=Path, default=ROOT / "build" / "final" / "diffa_cae.odb")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff" / "full")
    parser.add_argument("--spef", type=Path, help="default: parasitics/SS.spef of the sign-off folder")
    parser.add_argument("--lib-dir", type=Path, default=ROOT / "build" / "lib")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "func.sdc")
    parser.add_argument("--cells", type=Path, default=ROOT / "flow" / "decap_cells.tsv")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "decap_budget")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="keep an earlier timing dump")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    args.spef = args.spef or args.signoff / "parasitics" / "SS.spef"
    try:
        return report(args)
    except BudgetError as error:
        print(f"FAIL  decap_budget.py: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
