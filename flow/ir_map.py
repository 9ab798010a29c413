#!/usr/bin/env python3
# ============================================================================
# ir_map.py -- picture of the static drop on both rails
# ============================================================================
"""Draw the drop of VDD and VSS over the block from the sign-off's
ir/VDD.voltage.csv and ir/VSS.voltage.csv, one panel a rail on one colour
scale, with the macros outlined and each rail's M9 straps marked.

    ir_map.py IR_DIR DEF OUT.png [--volts 0.7] [--title TEXT] [--top-mv 20]
"""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

BIN_UM = 0.54
PIXELS = 2

# ============================================================================
# Inputs
# ============================================================================


def read_drop(path, volts, ground):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if ground else volts - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop,
                           row["Instance"]))
    if not points:
        raise SystemExit(f"{path}: no points")
    return points


def read_def(path, lef_sizes):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text):
        width, height = lef_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, int(x) / units, int(y) / units, width, height))
    straps = {"VDD": [], "VSS": []}
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    for net_text in special.split("\n    - ")[1:]:
        net = net_text.split()[0]
        if net not in straps:
            continue
        for width, x0, x1 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (\S+) \S+ \) \( (\S+) \S+ \)", net_text):
            x = int(x0) / units if x1 == "*" else (int(x0) + int(x1)) / 2 / units
            straps[net].append((x, int(width) / units))
    return die, macros, straps


def lef_sizes(directory):
    sizes = {}
    for lef in Path(directory).glob("fakeram*.lef"):
        match = re.search(r"SIZE (\S+) BY (\S+) ;", lef.read_text())
        if match:
            sizes[lef.stem] = (float(match.group(1)), float(match.group(2)))
    return sizes

# ============================================================================
# Drawing
# ============================================================================


# 3 x 5 glyphs, one row of bits a line
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
    "m": "000000110111101", "%": "101001010100101", "-": "000000111000000",
    "T": "111010010010010", "F": "111100110100100", "A": "010101111101101",
    "C": "111100100100111", "N": "101111111111101", "R": "110101110101101",
    "E": "111100110100111", "L": "100100100100111", "P": "110101110100100",
    "O": "111101101101111", "X": "101101010101101", "I": "111010010010111",
    "M": "101111111101101", "G": "111100101101111", "B": "110101110101110",
    "K": "101101110101101", "U": "101101101101111", "W": "101101111111101",
    "Y": "101101010010010", "H": "101101111101101", "Z": "111001010100111",
    "J": "001001001101111", "Q": "111101101111001", "/": "001001010100100",
    ",": "000000000010100", "(": "010100100100010", ")": "010001001001010",
    "=": "000111000111000", "+": "000010111010000",
}


def draw_text(image, x, y, text, scale=3, colour=(255, 255, 255)):
    for char in text.upper() if not text.islower() else text:
        glyph = GLYPHS.get(char, GLYPHS.get(char.upper(), GLYPHS[" "]))
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 3)
                image[y + row * scale:y + (row + 1) * scale,
                      x + column * scale:x + (column + 1) * scale] = colour
        x += 4 * scale


def colour_map(values):
    """Dark blue through green and yellow to red."""
    stops = np.array([[20, 20, 120], [0, 140, 200], [40, 190, 80],
                      [240, 220, 40], [220, 30, 30]], dtype=float)
    position = np.clip(values, 0.0, 1.0) * (len(stops) - 1)
    lower = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - lower)[..., None]
    return (stops[lower] * (1 - fraction) + stops[lower + 1] * fraction).astype(np.uint8)


def panel(points, die, macros, straps, top, label):
    columns = int(np.ceil(die[2] / BIN_UM))
    rows = int(np.ceil(die[3] / BIN_UM))
    grid = np.full((rows, columns), -1.0)
    for x, y, drop, _ in points:
        column = min(columns - 1, int(x / BIN_UM + 0.25))
        row = min(rows - 1, int(y / BIN_UM + 0.25))
        grid[row, column] = max(grid[row, column], drop)
    image = colour_map(grid / top)
    image[grid < 0] = (60, 60, 60)
    image = image[::-1].repeat(PIXELS, 0).repeat(PIXELS, 1)
    height = image.shape[0]

    def pixel(x, y):
        return int(x / BIN_UM * PIXELS), height - 1 - int(y / BIN_UM * PIXELS)

    for x, width in straps:
        left, _ = pixel(x - width / 2, 0)
        right, _ = pixel(x + width / 2, 0)
        image[:, left:right + 1:max(1, right - left)] = (255, 255, 255)
    # A macro is one terminal in the solver, so its box takes that drop
    macro_drop = {}
    for _, _, drop, instance in points:
        macro_drop[instance] = max(macro_drop.get(instance, 0.0), drop)
    for name, x, y, width, height_um in macros:
        left, bottom = pixel(x, y)
        right, top_edge = pixel(x + width, y + height_um)
        if name in macro_drop:
            image[top_edge:bottom + 1, left:right + 1] = colour_map(np.array(macro_drop[name] / top))
        image[top_edge:bottom + 1, [left, right]] = (255, 255, 255)
        image[[top_edge, bottom], left:right + 1] = (255, 255, 255)
    header = np.zeros((40, image.shape[1], 3), dtype=np.uint8)
    draw_text(header, 8, 12, label)
    return np.vstack([header, image])


def colour_bar(width, top_mv, volts):
    bar = np.zeros((70, width, 3), dtype=np.uint8)
    span = width - 80
    ramp = colour_map(np.linspace(0, 1, span))
    bar[10:30, 40:40 + span] = ramp[None, :, :]
    draw_text(bar, 40, 40, "0")
    text = f"{top_mv:.1f} mV  {100 * top_mv / 1000 / volts:.2f} %"
    draw_text(bar, 40 + span - 4 * 3 * len(text), 40, text)
    return bar


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))

# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_dir")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--lef-dir", default=None)
    parser.add_argument("--title", default="")
    parser.add_argument("--top-mv", type=float, default=None,
                        help="top of the colour scale, for pictures to be compared")
    args = parser.parse_args()

    lef_dir = args.lef_dir
    if lef_dir is None:
        import os
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = lef_sizes(lef_dir)
    die, macros, straps = read_def(args.def_file, sizes)
    if not macros or not straps["VDD"] or not straps["VSS"]:
        raise SystemExit(f"{args.def_file}: no macros or no M9 straps")

    rails = {}
    for net in ("VDD", "VSS"):
        rails[net] = read_drop(Path(args.ir_dir) / f"{net}.voltage.csv", args.volts, net == "VSS")
    top = max(point[2] for points in rails.values() for point in points)
    if args.top_mv is not None:
        top = args.top_mv / 1000

    panels = []
    for net, points in rails.items():
        worst = max(points, key=lambda point: point[2])
        label = f"{net} {1000 * worst[2]:.1f} mV AT {worst[0]:.1f},{worst[1]:.1f}"
        panels.append(panel(points, die, macros, straps[net], top, label))
        print(f"{net}  worst {1000 * worst[2]:6.2f} mV ({100 * worst[2] / args.volts:.2f} %) "
              f"at ({worst[0]:.2f}, {worst[1]:.2f}) {worst[3]}")
    gap = np.full((panels[0].shape[0], 12, 3), 255, dtype=np.uint8)
    image = np.hstack([panels[0], gap, panels[1]])
    if args.title:
        title = np.zeros((36, image.shape[1], 3), dtype=np.uint8)
        draw_text(title, 8, 8, args.title)
        image = np.vstack([title, image])
    image = np.vstack([image, colour_bar(image.shape[1], 1000 * top, args.volts)])
    write_png(args.out, image)
    return 0


if __name__ == "__main__":
    sys.exit(main())
