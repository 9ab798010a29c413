#!/usr/bin/env python3
# ============================================================================
# pin_map.py -- pin map of the block abstract by edge
# ============================================================================

import argparse
import os
import re
import sys
import textwrap
from pathlib import Path

ROOT        = Path(os.path.abspath(__file__)).parents[1]
DEFAULT_LEF = "build/views/diffa_cae.lef"
DEFAULT_OUT = "doc/pin_map.rst"
EDGES       = ("west", "south", "east", "north")

# Lengths are held in units of 0.1 nm
SCALE = 10000

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_STATEMENTS  = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE",
                     "EEQ", "LEQ", "FIXEDMASK", "PROPERTY"}
PIN_STATEMENTS    = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                     "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY", "ANTENNAPARTIALMETALAREA",
                     "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
                     "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
                     "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
BLOCK_KEYWORDS    = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}


class MapError(Exception):
    pass


def length(text, where):
    try:
        return round(float(text) * SCALE)
    except ValueError:
        raise MapError(f"{where}: '{text}' is not a number") from None


def microns(value):
    return f"{value / SCALE:.3f}"


# ============================================================================
# Abstract
# ============================================================================

def statements(path):
    """Yields (line number, words) of each statement. A statement ends at
    ';', and the block keywords that take none end at their line."""
    words = []
    start = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            if start is None:
                start = number
            if word == ";":
                yield start, words
                words, start = [], None
            else:
                words.append(word)
        if words and words[0] in BLOCK_KEYWORDS:
            yield start, words
            words, start = [], None
    if words:
        raise MapError(f"{path}:{start}: statement without ';'")


def read_macro(path, macro_name):
    macros = {}
    stack = []
    macro = None
    pin = None
    layer = None
    for number, words in statements(path):
        where = f"{path}:{number}"
        keyword = words[0]
        context = stack[-1] if stack else "LIBRARY"

        if keyword == "END":
            if words[1:] == ["LIBRARY"] and not stack:
                break
            if not stack:
                raise MapError(f"{where}: END outside any block")
            stack.pop()
            layer = None
            continue

        if context == "LIBRARY":
            if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                stack.append(keyword)
            elif keyword == "MACRO" and len(words) == 2:
                macro = {"size": None, "origin": (0, 0), "pins": {}}
                macros[words[1]] = macro
                stack.append("MACRO")
            elif keyword not in HEADER_STATEMENTS:
                raise MapError(f"{where}: cannot read '{' '.join(words)}'")
        elif context in ("UNITS", "PROPERTYDEFINITIONS"):
            continue
        elif context == "MACRO":
            if keyword == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "rects": [], "line": number}
                macro["pins"][words[1]] = pin
                stack.append("PIN")
            elif keyword == "OBS":
                stack.append("OBS")
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise MapError(f"{where}: cannot read SIZE")
                macro["size"] = (length(words[1], where), length(words[3], where))
            elif keyword == "ORIGIN":
                if len(words) != 3:
                    raise MapError(f"{where}: cannot read ORIGIN")
                macro["origin"] = (length(words[1], where), length(words[2], where))
            elif keyword not in MACRO_STATEMENTS:
                raise MapError(f"{where}: cannot read '{' '.join(words)}' in MACRO")
        elif context == "PIN":
            if keyword == "PORT":
                stack.append("PORT")
            elif keyword == "DIRECTION":
                pin["direction"] = " ".join(words[1:])
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword not in PIN_STATEMENTS:
                raise MapError(f"{where}: cannot read '{' '.join(words)}' in PIN")
        elif context == "PORT":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "CLASS":
                continue
            elif keyword == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                if len(values) != 4 or layer is None:
                    raise MapError(f"{where}: cannot read RECT")
                xmin, ymin, xmax, ymax = (length(value, where) for value in values)
                origin_x, origin_y = macro["origin"]
                pin["rects"].append((layer, min(xmin, xmax) + origin_x, min(ymin, ymax) + origin_y,
                                     max(xmin, xmax) + origin_x, max(ymin, ymax) + origin_y))
            else:
                raise MapError(f"{where}: cannot read '{' '.join(words)}' in PORT")
        elif context == "OBS":
            if keyword not in ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "SPACING",
                               "DESIGNRULEWIDTH", "EXCEPTPGNET"):
                raise MapError(f"{where}: cannot read '{' '.join(words)}' in OBS")
        else:
            raise MapError(f"{where}: cannot read '{' '.join(words)}'")

    if stack:
        raise MapError(f"{path}: {stack[-1]} is never ended")
    if macro_name is None:
        if len(macros) != 1:
            raise MapError(f"{path}: {len(macros)} macros, name one with --macro")
        macro_name = next(iter(macros))
    if macro_name not in macros:
        raise MapError(f"{path}: no MACRO {macro_name}")
    macro = macros[macro_name]
    if macro["size"] is None:
        raise MapError(f"{path}: MACRO {macro_name} has no SIZE")
    if not macro["pins"]:
        raise MapError(f"{path}: MACRO {macro_name} has no pins")
    return macro_name, macro


# ============================================================================
# Pins
# ============================================================================

def place_pins(path, macro):
    """Edge, layers and position along the edge of each signal pin."""
    width, height = macro["size"]
    placed = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["rects"]:
            raise MapError(f"{path}:{pin['line']}: pin {name} has no RECT")
        xmin = min(rect[1] for rect in pin["rects"])
        ymin = min(rect[2] for rect in pin["rects"])
        xmax = max(rect[3] for rect in pin["rects"])
        ymax = max(rect[4] for rect in pin["rects"])
        if xmin < 0 or ymin < 0 or xmax > width or ymax > height:
            raise MapError(f"{path}:{pin['line']}: pin {name} reaches outside the outline")
        edges = [edge for edge, touches in zip(EDGES, (xmin == 0, ymin == 0, xmax == width, ymax == height))
                 if touches]
        if len(edges) != 1:
            where = "on no edge" if not edges else f"on {' and '.join(edges)} at once"
            raise MapError(f"{path}:{pin['line']}: pin {name} is {where} "
                           f"({microns(xmin)} {microns(ymin)} {microns(xmax)} {microns(ymax)})")
        edge = edges[0]
        position = (ymin + ymax) // 2 if edge in ("west", "east") else (xmin + xmax) // 2
        layers = sorted({rect[0] for rect in pin["rects"]})
        placed[name] = {"edge": edge, "layers": layers, "position": position,
                        "direction": (pin["direction"] or "").lower()}
    return placed


def step_text(positions):
    steps = [second - first for first, second in zip(positions, positions[1:])]
    if not steps:
        return ""
    if not all(step > 0 for step in steps) and not all(step < 0 for step in steps):
        return "unordered"
    low = min(abs(step) for step in steps)
    high = max(abs(step) for step in steps)
    if high - low <= 5:
        return microns(low)
    return f"{microns(low)} to {microns(high)}"


def group_buses(placed):
    """Rows of one scalar pin, or of a run of bus bits with consecutive
    indices on one edge and layer."""
    scalars = []
    buses = {}
    for name, pin in placed.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), pin))
        else:
            scalars.append((name, [pin]))

    rows = list(scalars)
    for base, bits in buses.items():
        bits.sort(key=lambda bit: bit[0])
        runs = [[bits[0]]]
        for bit in bits[1:]:
            previous = runs[-1][-1]
            if bit[0] == previous[0] + 1 and bit[1]["edge"] == previous[1]["edge"] \
                    and bit[1]["layers"] == previous[1]["layers"]:
                runs[-1].append(bit)
            else:
                runs.append([bit])
        for run in runs:
            indices = f"{run[0][0]}:{run[-1][0]}" if len(run) > 1 else f"{run[0][0]}"
            rows.append((f"{base}[{indices}]", [pin for _, pin in run]))

    table = []
    for name, pins in rows:
        positions = [pin["position"] for pin in pins]
        table.append({
            "name":      name,
            "direction": pins[0]["direction"],
            "edge":      pins[0]["edge"],
            "layers":    ", ".join(pins[0]["layers"]),
            "count":     len(pins),
            "first":     positions[0],
            "last":      positions[-1],
            "low":       min(positions),
            "step":      step_text(positions),
        })
    table.sort(key=lambda row: (EDGES.index(row["edge"]), row["low"], row["name"]))
    return table


def supply_straps(path, macro):
    rows = []
    for name, pin in macro["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        if not pin["rects"]:
            raise MapError(f"{path}:{pin['line']}: supply pin {name} has no RECT")
        for layer in sorted({rect[0] for rect in pin["rects"]}):
            rects = sorted(rect[1:] for rect in pin["rects"] if rect[0] == layer)
            vertical = all(ymax - ymin > xmax - xmin for xmin, ymin, xmax, ymax in rects)
            horizontal = all(xmax - xmin > ymax - ymin for xmin, ymin, xmax, ymax in rects)
            if not vertical and not horizontal:
                raise MapError(f"{path}:{pin['line']}: supply pin {name} mixes strap directions on {layer}")
            if vertical:
                centres = sorted((xmin + xmax) // 2 for xmin, _, xmax, _ in rects)
                widths = {xmax - xmin for xmin, _, xmax, _ in rects}
                low = min(rect[1] for rect in rects)
                high = max(rect[3] for rect in rects)
            else:
                centres = sorted((ymin + ymax) // 2 for _, ymin, _, ymax in rects)
                widths = {ymax - ymin for _, ymin, _, ymax in rects}
                low = min(rect[0] for rect in rects)
                high = max(rect[2] for rect in rects)
            rows.append({
                "name":      name,
                "use":       pin["use"].lower(),
                "layer":     layer,
                "direction": "vertical" if vertical else "horizontal",
                "count":     len(rects),
                "width":     " or ".join(microns(value) for value in sorted(widths)),
                "first":     centres[0],
                "last":      centres[-1],
                "step":      step_text(centres),
                "span":      f"{microns(low)} to {microns(high)}",
            })
    if not rows:
        raise MapError(f"{path}: no supply pins")
    return rows


# ============================================================================
# Document
# ============================================================================

def rst_table(headers, rows, align):
    widths = [max(len(headers[index]), *(len(row[index]) for row in rows)) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        text = []
        for cell, width, side in zip(cells, widths, align):
            text.append(cell.rjust(width) if side == ">" else cell.ljust(width))
        return " ".join(text).rstrip()

    return [rule, line(headers), rule, *(line(row) for row in rows), rule]


def paragraph(text):
    return textwrap.fill(text, 78).split("\n") + [""]


def write_map(lef_text, out_text, name, macro, signal_rows, supply_rows):
    width, height = macro["size"]
    lines = [
        ".. " + "=" * 76,
        ".. pin_map.rst -- generated by flow/pin_map.py",
        ".. " + "=" * 76,
        "..",
        *(".. " + line for line in textwrap.wrap(
            f'Generated by "python3 flow/pin_map.py {lef_text} --out {out_text}" from MACRO {name}, '
            f"SIZE {microns(width)} BY {microns(height)}. Do not edit.", 75)),
        "",
    ]

    # Edges
    edge_rows = []
    for edge in EDGES:
        rows = [row for row in signal_rows if row["edge"] == edge]
        if not rows:
            continue
        layers = sorted({layer for row in rows for layer in row["layers"].split(", ")})
        low = min(min(row["first"], row["last"]) for row in rows)
        high = max(max(row["first"], row["last"]) for row in rows)
        edge_rows.append([edge, ", ".join(layers), str(sum(row["count"] for row in rows)),
                          microns(low), microns(high)])
    lines += paragraph(
        f"The abstract of ``{name}`` is {microns(width)} x {microns(height)} um with its origin at the "
        "lower left corner. Positions are the centre of each pin along its edge, in um from that "
        "corner, so y on the west and east edges and x on the south and north edges. The signal "
        "pins on each edge are counted in the following table.")
    lines += rst_table(["Edge", "Layers", "Pins", "From (um)", "To (um)"], edge_rows,
                       ["<", "<", ">", ">", ">"])
    lines += [""]

    # Signal pins
    lines += paragraph(
        "The signal pins are listed in the following table, by edge and then by position. A bus "
        "row gives the position of its first and its last bit as named, and the step between "
        "neighbouring bits, which varies where pins are snapped to the routing tracks of their layer.")
    table = [[row["name"], row["direction"], row["edge"], row["layers"], str(row["count"]),
              microns(row["first"]), microns(row["last"]) if row["count"] > 1 else "", row["step"]]
             for row in signal_rows]
    lines += rst_table(["Port", "Dir", "Edge", "Layer", "Pins", "First (um)", "Last (um)", "Step (um)"],
                       table, ["<", "<", "<", "<", ">", ">", ">", ">"])
    lines += [""]

    # Supply pins
    directions = sorted({row["direction"] for row in supply_rows})
    if directions == ["vertical"]:
        axes = "The straps are vertical, so the first and last positions are the x of the strap " \
               "centres and the span is in y."
    elif directions == ["horizontal"]:
        axes = "The straps are horizontal, so the first and last positions are the y of the strap " \
               "centres and the span is in x."
    else:
        axes = "The first and last positions are strap centres across each strap, and the span " \
               "runs along it."
    lines += paragraph("The supply pins are straps, listed in the following table in um. " + axes)
    table = [[row["name"], row["use"], row["layer"], str(row["count"]), row["width"],
              microns(row["first"]), microns(row["last"]), row["step"], row["span"]]
             for row in supply_rows]
    lines += rst_table(["Pin", "Use", "Layer", "Straps", "Width", "First", "Last", "Step", "Span"], table,
                       ["<", "<", "<", ">", ">", ">", ">", ">", ">"])
    return "\n".join(lines) + "\n"


def shown(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser(description="Pin map of a block abstract by edge")
    parser.add_argument("lef", nargs="?", type=Path, default=ROOT / DEFAULT_LEF)
    parser.add_argument("--out", type=Path, default=ROOT / DEFAULT_OUT)
    parser.add_argument("--macro")
    options = parser.parse_args()
    lef = options.lef
    out = options.out

    try:
        name, macro = read_macro(lef, options.macro)
        placed = place_pins(lef, macro)
        signal_rows = group_buses(placed)
        supply_rows = supply_straps(lef, macro)
    except (MapError, OSError) as error:
        print(f"FAIL  pin_map  {error}")
        return 1

    out.write_text(write_map(shown(lef), shown(out), name, macro, signal_rows, supply_rows))
    print(f"PASS  pin_map  {len(placed)} signal pins in {len(signal_rows)} rows and "
          f"{len(supply_rows)} supply pins of {name} written to {shown(out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
