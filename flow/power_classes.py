#!/usr/bin/env python3
# ============================================================================
# power_classes.py -- sign-off power by cell class and threshold flavour
# ============================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from decimal import Decimal
from pathlib import Path

FIGURES   = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw", "leakage_power_mw")
COLUMNS   = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
COMPONENTS = ("internal_w", "switching_w", "leakage_w", "total_w")

STANDARD  = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$")
FLAVOURS  = {"L": "LVT (_L)", "SL": "SLVT (_SL)", "R": "RVT (_R)", "SRAM": "SRAM (_SRAM)"}
REGISTER  = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
OUTPUTS   = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
PHYSICAL  = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(L|SL|R|SRAM)$")

# Nets of more loads than this join no unit, since clock, reset and scan
# enable trees reach every unit
UNIT_FANOUT = 64


class PowerError(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise PowerError(f"no {what} at {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Sign-off figures
# ============================================================================

def half_unit(text):
    """Half of the last printed digit of a number, for the rounding bound.
    A printed zero is taken as exact, since 0.00e+00 carries no digits."""
    value = Decimal(text)
    if value.is_zero():
        return 0.0
    return float(Decimal(5).scaleb(value.as_tuple().exponent - 1))


def read_figures(path):
    """Power figures of report.json in mW, each with its rounding."""
    path = need(path, "sign-off report")
    try:
        report = json.loads(path.read_text(), parse_float=lambda text: ("float", text))
    except json.JSONDecodeError as error:
        raise PowerError(f"{path} is not JSON: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise PowerError(f"{path} has no figures")
    figures = {}
    for key in FIGURES + ("pad_power_mw",):
        value = report["figures"].get(key)
        if value is None and key == "pad_power_mw":
            continue
        if isinstance(value, tuple):
            figures[key] = (float(value[1]), half_unit(value[1]))
        elif isinstance(value, int) and not isinstance(value, bool):
            figures[key] = (float(value), 0.0)
        else:
            raise PowerError(f"{path} has no figure {key}")
    status = report.get("checks", {}).get("power", {}).get("status", "not run")
    return figures, status


# ============================================================================
# Instance power
# ============================================================================

def read_instances(path):
    """Rows of power/instances.tsv with the rounding of each figure in W."""
    path = need(path, "instance power table")
    lines = path.read_text().splitlines()
    if not lines:
        raise PowerError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise PowerError(f"{path} has no column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}

    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise PowerError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        name = plain(fields[index["instance"]])
        if name in seen:
            raise PowerError(f"{path}:{number}: {name} is listed twice")
        seen.add(name)
        row = {"instance": name, "cell": fields[index["cell"]]}
        for column in COMPONENTS:
            text = fields[index[column]]
            try:
                value = float(text)
                rounding = half_unit(text)
            except (ValueError, ArithmeticError):
                raise PowerError(f"{path}:{number}: {column} '{text}' is not a number")
            if not math.isfinite(value) or value < 0.0:
                raise PowerError(f"{path}:{number}: {column} '{text}' is not a power")
            row[column] = value
            row[column + "_rounding"] = rounding
        rows.append(row)
    if not rows:
        raise PowerError(f"{path} lists no instance")
    return rows


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class Netlist:
    """Flat gate-level netlist: master and pin nets of each instance."""

    def __init__(self, path):
        self.path   = need(path, "netlist")
        self.text   = re.sub(r"//[^\n]*|/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)),
                             self.path.read_text(), flags=re.S)
        self.tokens = [(m.group(0), m.start()) for m in TOKEN.finditer(self.text)]
        self.at     = 0
        self.master = {}
        self.pins   = {}
        self.alias  = {}
        self.parse()

    def fail(self, message):
        position = self.tokens[min(self.at, len(self.tokens) - 1)][1] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise PowerError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.at >= len(self.tokens):
            self.fail("unexpected end of the netlist")
        token = self.tokens[self.at][0]
        self.at += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            self.fail(f"expected '{wanted}', found '{token}'")

    def skip_statement(self):
        while self.next() != ";":
            pass

    def parse(self):
        modules = 0
        while self.at < len(self.tokens):
            token = self.next()
            if token == "module":
                modules += 1
                if modules > 1:
                    self.fail("a second module; the netlist must be flat")
                self.skip_statement()
            elif token == "endmodule":
                continue
            elif token in DECLARATIONS:
                self.skip_statement()
            elif token == "assign":
                left = self.nets(self.expression("="))
                right = self.nets(self.expression(";"))
                for one, other in zip(left, right):
                    self.alias[one] = other
            elif re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
                self.instance(token)
            else:
                self.fail(f"unparsed token '{token}'")
        if not modules:
            raise PowerError(f"{self.path} holds no module")
        if not self.master:
            raise PowerError(f"{self.path} holds no instance")

    def instance(self, master):
        name = plain(self.next())
        if name in self.master:
            self.fail(f"instance {name} is declared twice")
        self.expect("(")
        pins = []
        token = self.next()
        while token != ")":
            if token != ".":
                self.fail(f"instance {name} has a connection by position")
            pin = self.next()
            self.expect("(")
            pins.append((pin, self.nets(self.expression(")"))))
            token = self.next()
            if token == ",":
                token = self.next()
        self.expect(";")
        self.master[name] = master
        self.pins[name] = pins

    def expression(self, end):
        """Tokens up to the closing token at depth zero."""
        tokens = []
        depth = 0
        while True:
            token = self.next()
            if token == end and depth == 0:
                return tokens
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
                if depth < 0:
                    self.fail(f"unbalanced '{token}'")
            tokens.append(token)

    def nets(self, tokens):
        """Net names of a connection, constants left out."""
        names = []
        at = 0
        while at < len(tokens):
            token = tokens[at]
            at += 1
            if token in "{},":
                continue
            if re.fullmatch(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+", token):
                continue
            if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
                self.fail(f"unparsed connection '{' '.join(tokens)}'")
            name = plain(token)
            if at < len(tokens) and tokens[at] == "[":
                if "]" not in tokens[at:]:
                    self.fail(f"unparsed connection '{' '.join(tokens)}'")
                close = tokens.index("]", at)
                name += "".join(tokens[at:close + 1])
                at = close + 1
            names.append(name)
        return names

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def loads(self):
        """Instance pins on each net."""
        on_net = defaultdict(list)
        for name, pins in self.pins.items():
            for pin, nets in pins:
                for net in nets:
                    on_net[self.net(net)].append((name, pin))
        return on_net


def clock_ports(sdc_path):
    path = need(sdc_path, "SDC")
    ports = []
    for line in path.read_text().splitlines():
        match = re.match(r"\s*create_clock\b.*\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if match:
            ports.extend(match.group(1).split())
    if not ports:
        raise PowerError(f"{path} creates no clock on a port")
    return ports


# ============================================================================
# Classes
# ============================================================================

def clock_cells(netlist, on_net, ports):
    """Cells that drive clock nets from the clock ports, as the timer's
    clock network counts them: buffers, inverters and clock gates."""
    cells = set()
    pending = [port for port in ports if port in on_net]
    if len(pending) != len(ports):
        missing = sorted(set(ports) - set(pending))
        raise PowerError(f"{netlist.path} has no clock net {', '.join(missing)}")
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in on_net[net]:
            if pin in OUTPUTS:
                continue
            base = STANDARD.match(netlist.master[name])
            if base is None or REGISTER.match(base.group(1)):
                continue
            if base.group(1).startswith("ICG") and pin != "CLK":
                continue
            cells.add(name)
            for output, nets in netlist.pins[name]:
                if output not in OUTPUTS:
                    continue
                for driven in nets:
                    driven = netlist.net(driven)
                    if driven not in seen:
                        seen.add(driven)
                        pending.append(driven)
    return cells


def unit_of_name(name, split):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0] in split and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def spread(unit, links):
    """Labels passed along links, one step at a time from every labelled
    instance; an instance reached from several units at once takes the
    unit most of them hold."""
    frontier = set(unit)
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for other in links.get(name, ()):
                if other not in unit:
                    votes[other][unit[name]] += 1
        for other, counts in votes.items():
            best = max(counts.values())
            unit[other] = min(key for key, count in counts.items() if count == best)
        frontier = set(votes)


def units(netlist, on_net, skip_nets, split):
    """Unit of each instance. Registers, clock gates and macros carry their
    unit in their names. Synthesis and repair cells are unnamed: each takes
    the unit of the nearest named instance that it feeds, and a cell that
    feeds none (ports, spares) the unit of the nearest named instance
    either way."""
    drivers = defaultdict(set)
    neighbours = defaultdict(set)
    for net, pins in on_net.items():
        if net in skip_nets or len(pins) > UNIT_FANOUT:
            continue
        sources = {name for name, pin in pins if pin in OUTPUTS}
        names = {name for name, _ in pins}
        for name, pin in pins:
            if pin not in OUTPUTS:
                drivers[name] |= sources - {name}
            neighbours[name] |= names - {name}

    unit = {}
    for name in netlist.master:
        found = unit_of_name(name, split)
        if found:
            unit[name] = found
    spread(unit, drivers)
    spread(unit, neighbours)
    return unit


def classify(rows, netlist, sdc_path, split):
    """Class and timer group of each row."""
    on_net = netlist.loads()
    clocks = clock_cells(netlist, on_net, clock_ports(sdc_path))

    tie_nets = set()
    clock_nets = set(clock_ports(sdc_path))
    for name, pins in netlist.pins.items():
        base = STANDARD.match(netlist.master[name])
        for pin, nets in pins:
            if pin in OUTPUTS and base and base.group(1).startswith("TIE"):
                tie_nets.update(netlist.net(net) for net in nets)
            if pin in OUTPUTS and name in clocks:
                clock_nets.update(netlist.net(net) for net in nets)
    unit = units(netlist, on_net, tie_nets | clock_nets, split)

    # Fill, decap and tap cells are left out of the netlist and carry no
    # power, so only they may be missing from it
    missing = [row["instance"] for row in rows
               if row["instance"] not in netlist.master and not PHYSICAL.match(row["cell"])]
    if missing:
        raise PowerError(f"{len(missing)} instances of the power table are not in the netlist, "
                         f"for example {missing[0]}")
    for row in rows:
        name = row["instance"]
        if name not in netlist.master:
            row["flavour"] = STANDARD.match(row["cell"]).group(2)
            row["class"], row["group"] = "Fill, decap and tap", "combinational"
            continue
        if netlist.master[name] != row["cell"]:
            raise PowerError(f"{name} is {row['cell']} in the power table and "
                             f"{netlist.master[name]} in the netlist")
        match = STANDARD.match(row["cell"])
        base = match.group(1) if match else ""
        row["flavour"] = match.group(2) if match else "macro"
        register = bool(REGISTER.match(base))
        if match is None:
            row["class"], row["group"] = "Macros", "macro"
        elif name in clocks:
            row["group"] = "clock"
            if base.startswith("ICG"):
                row["class"] = "Clock gates"
            else:
                row["class"] = "Clock tree buffers"
        elif name.startswith("spare_"):
            row["class"] = "Spare cells"
            row["group"] = "sequential" if register else "combinational"
        elif register:
            row["class"], row["group"] = "Registers", "sequential"
        elif base.startswith("ICG"):
            row["class"], row["group"] = "Clock gates", "sequential"
        elif base.startswith("HB"):
            row["class"], row["group"] = "Hold and delay cells", "combinational"
        elif base.startswith("TIE"):
            row["class"], row["group"] = "Tie cells", "combinational"
        elif base.startswith(("FILLER", "DECAP", "TAPCELL")):
            row["class"], row["group"] = "Fill, decap and tap", "combinational"
        else:
            row["class"] = f"Logic, {unit.get(name, 'top level')}"
            row["group"] = "combinational"


# ============================================================================
# Tables
# ============================================================================

def table(header, rows, aligns):
    """reStructuredText simple table."""
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        parts = []
        for text, width, align in zip(row, widths, aligns):
            parts.append(text.rjust(width) if align == ">" else text.ljust(width))
        return " ".join(parts).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def total(rows, column):
    return sum(row[column] for row in rows) * 1000.0


def rounding(rows, column):
    return sum(row[column + "_rounding"] for row in rows) * 1000.0


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def read_macro_mw(path):
    """Power that the sign-off adds to each instance of a macro (mW)."""
    path = need(path, "sign-off limits")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise PowerError(f"{path} is not TOML: {error}")
    return limits.get("power", {}).get("macro_mw", {})


def report(figures, status, rows, macro_mw):
    """The three tables and the checks; returns the text and the failures."""
    # The sign-off adds power.macro_mw to each macro's figure in the report
    # and not in instances.tsv
    estimate = sum(macro_mw.get(row["cell"], 0.0) for row in rows if row["class"] == "Macros")
    power = figures["power_mw"][0]
    logic = power - figures["macro_power_mw"][0]
    out = []

    out.append(f"The sign-off's figures (power check: {status}) are given in the following table.")
    out.append("")
    lines = [[key, f"{figures[key][0]:.3f}", share(figures[key][0], power)] for key in FIGURES]
    lines.append(["logic power (power_mw - macro_power_mw)", f"{logic:.3f}", share(logic, power)])
    out.append(table(["Figure", "mW", "Share (%)"], lines, "<>>"))
    out.append("")

    order = ["Clock tree buffers", "branch_delay_*", "macro_clock_buffer_*", "Clock gates",
             "Registers"]
    order += sorted({row["class"] for row in rows if row["class"].startswith("Logic, ")},
                    key=lambda name: (name == "Logic, top level", name))
    order += ["Hold and delay cells", "Tie cells", "Spare cells", "Fill, decap and tap"]
    by_class = defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
        if row["class"] == "Clock tree buffers":
            for prefix in ("branch_delay_", "macro_clock_buffer_"):
                if row["instance"].startswith(prefix):
                    by_class[prefix + "*"].append(row)

    out.append("Power by cell class, from the power of each instance, is given in the following "
               "table. Shares are of the logic power.")
    out.append("")
    lines = []
    standard = [row for row in rows if row["class"] != "Macros"]
    for name in order + ["Macros"]:
        members = by_class.get(name, [])
        if not members and name in ("Fill, decap and tap", "branch_delay_*", "macro_clock_buffer_*"):
            continue
        label = f"  of which {name}" if name.endswith("*") else name
        lines.append([label, str(len(members))]
                     + [f"{total(members, column):.3f}" for column in COMPONENTS]
                     + [share(total(members, "total_w"), logic) if name != "Macros" else "-"])
        if name == "Fill, decap and tap" or (name == "Spare cells" and not by_class.get("Fill, decap and tap")):
            lines.append(["Logic power", str(len(standard))]
                         + [f"{total(standard, column):.3f}" for column in COMPONENTS]
                         + [share(total(standard, "total_w"), logic)])
    if estimate:
        lines.append(["Macros, power.macro_mw", "-", "-", "-", "-", f"{estimate:.3f}", "-"])
    lines.append(["Total", str(len(rows))] + [f"{total(rows, column):.3f}" for column in COMPONENTS[:3]]
                 + [f"{total(rows, 'total_w') + estimate:.3f}"]
                 + ["-"])
    out.append(table(["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                      "Total (mW)", "Share (%)"], lines, "<>>>>>>"))
    out.append("")

    out.append("Leakage by threshold flavour is given in the following table. Cell shares are "
               "of the standard cells.")
    out.append("")
    leakage = figures["leakage_power_mw"][0]
    lines = []
    by_flavour = defaultdict(list)
    for row in rows:
        by_flavour[row["flavour"]].append(row)
    for flavour in list(FLAVOURS) + ["macro"]:
        members = by_flavour.get(flavour, [])
        if not members:
            continue
        cells = share(len(members), len(standard)) if flavour != "macro" else "-"
        lines.append([FLAVOURS.get(flavour, "Macros"), str(len(members)), cells,
                      f"{total(members, 'leakage_w'):.3f}", share(total(members, "leakage_w"), leakage)])
    out.append(table(["Flavour", "Cells", "Cells (%)", "Leakage (mW)", "Leakage (%)"], lines, "<>>>>"))
    out.append("")

    # Checks
    groups = defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)
    checks = [("power_mw", rows, "total_w"),
              ("macro_power_mw", groups["macro"], "total_w"),
              ("clock_power_mw", groups["clock"], "total_w"),
              ("sequential_power_mw", groups["sequential"], "total_w"),
              ("combinational_power_mw", groups["combinational"], "total_w"),
              ("leakage_power_mw", rows, "leakage_w")]
    lines = []
    failures = []
    for key, members, column in checks:
        value, figure_rounding = figures[key]
        found = total(members, column) + (estimate if key in ("power_mw", "macro_power_mw") else 0.0)
        # The tool sums in single precision, so one part in a million of
        # the figure is allowed besides the printed rounding
        allowed = figure_rounding + rounding(members, column) + 1e-6 * abs(value)
        verdict = "pass" if abs(found - value) <= allowed else "FAIL"
        lines.append([key, f"{value:.4f}", f"{found:.4f}", f"{found - value:+.4f}", f"{allowed:.4f}",
                      verdict])
        if verdict == "FAIL":
            failures.append(f"{key} is {value:.4f} mW in the report and {found:.4f} mW in the classes, "
                            f"{abs(found - value):.4f} mW apart where rounding allows {allowed:.4f} mW")

    groups_sum = sum(figures[key][0] for key in ("macro_power_mw", "clock_power_mw", "sequential_power_mw",
                                                 "combinational_power_mw", "pad_power_mw") if key in figures)
    allowed = sum(figures[key][1] for key in figures if key not in ("power_mw", "leakage_power_mw"))
    allowed += figures["power_mw"][1] + 1e-6 * power
    verdict = "pass" if abs(groups_sum - power) <= allowed else "FAIL"
    lines.append(["groups against power_mw", f"{power:.4f}", f"{groups_sum:.4f}",
                  f"{groups_sum - power:+.4f}", f"{allowed:.4f}", verdict])
    if verdict == "FAIL":
        failures.append(f"the report's groups add up to {groups_sum:.4f} mW against power_mw {power:.4f} mW")

    parts = sum(total(rows, column) for column in ("internal_w", "switching_w", "leakage_w"))
    allowed = sum(rounding(rows, column) for column in COMPONENTS) + 1e-6 * total(rows, "total_w")
    verdict = "pass" if abs(parts - total(rows, "total_w")) <= allowed else "FAIL"
    lines.append(["internal + switching + leakage", f"{total(rows, 'total_w'):.4f}", f"{parts:.4f}",
                  f"{parts - total(rows, 'total_w'):+.4f}", f"{allowed:.4f}", verdict])
    if verdict == "FAIL":
        failures.append("the instances' internal, switching and leakage power do not add up to their total")

    out.append("The class sums are checked against the report in the following table. Clock is "
               "clock tree buffers and clock gates, sequential is registers and spare registers, and "
               "the allowance is the rounding of the printed figures plus one part in a million.")
    out.append("")
    out.append(table(["Figure", "Report (mW)", "Classes (mW)", "Difference (mW)", "Allowed (mW)",
                      "Result"], lines, "<>>>><"))
    return "\n".join(out), failures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Sign-off power by cell class and threshold flavour.")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--instances", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="final netlist of the same database")
    parser.add_argument("--sdc", required=True, help="SDC whose create_clock ports root the clock network")
    parser.add_argument("--limits", required=True, help="limits file with the sign-off's power.macro_mw")
    parser.add_argument("--split", action="append", default=[],
                        help="unit whose logic is given by its own units")
    args = parser.parse_args()

    try:
        figures, status = read_figures(args.report)
        rows = read_instances(args.instances)
        netlist = Netlist(args.netlist)
        classify(rows, netlist, args.sdc, args.split)
        text, failures = report(figures, status, rows, read_macro_mw(args.limits))
    except PowerError as error:
        print(f"power_classes: FAIL {error}", file=sys.stderr)
        return 1
    print(text)
    if failures:
        for failure in failures:
            print(f"power_classes: FAIL {failure}", file=sys.stderr)
        return 1
    print("")
    print(f"power_classes: PASS {len(rows)} instances, every class sum within rounding of the report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
