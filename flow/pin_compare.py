#!/usr/bin/env python3
# ============================================================================
# pin_compare.py -- the abstract's pins against a release's pin list
# ============================================================================
#
# Both speed grades are one drop-in footprint, so the abstract of either
# must have every pin of release 1.3 with the same name, direction, use,
# layers and rectangles, the same outline, and no other pin.
#
#   pin_compare.py LEF --reference PINS     compare; exit 1 on any difference
#   pin_compare.py LEF --write PINS         write the pin list of LEF
#
# In place of the LEF a pin list (NAME.pins) may be compared, which the
# self-test does with a list that has one pin moved.
#
# A pin list has one line per pin rectangle, 'PIN NAME DIRECTION USE LAYER
# XMIN YMIN XMAX YMAX' in um from the lower left corner, after a line
# 'SIZE WIDTH HEIGHT'. tests/cases/pins/release_1_3.pins was written from
# release 1.3's abstract (run 21) with --write.

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_map import MapError, microns, read_macro  # noqa: E402


def pin_lines(lef):
    _, macro = read_macro(lef, None)
    width, height = macro["size"]
    lines = [f"SIZE {microns(width)} {microns(height)}"]
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        if not pin["rects"]:
            raise MapError(f"{lef}: pin {name} has no RECT")
        for layer, xmin, ymin, xmax, ymax in sorted(pin["rects"]):
            lines.append(" ".join(["PIN", name, (pin["direction"] or "-").replace(" ", "_"), pin["use"], layer,
                                   microns(xmin), microns(ymin), microns(xmax), microns(ymax)]))
    return lines


def read_list(path):
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    lines = [line for line in lines if line and not line.startswith("#")]
    if not lines or not lines[0].startswith("SIZE "):
        raise MapError(f"{path}: no SIZE line first")
    if len(lines) < 2:
        raise MapError(f"{path}: no pins")
    for number, line in enumerate(lines[1:], start=2):
        if len(line.split()) != 9 or not line.startswith("PIN "):
            raise MapError(f"{path}: line {number} is not a pin rectangle: '{line}'")
    return lines


def main():
    parser = argparse.ArgumentParser(description="the abstract's pins against a release's pin list")
    parser.add_argument("lef", type=Path)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--reference", type=Path, help="pin list to compare with")
    group.add_argument("--write", type=Path, help="pin list to write")
    options = parser.parse_args()

    try:
        found = read_list(options.lef) if options.lef.suffix == ".pins" else pin_lines(options.lef)
        if options.write:
            header = ["# Pin list of the block abstract, written by",
                      f"# flow/pin_compare.py {options.lef} --write {options.write}",
                      "# Do not edit."]
            options.write.write_text("\n".join(header + found) + "\n")
            print(f"{len(found) - 1} pin rectangles written to {options.write}")
            return 0
        wanted = read_list(options.reference)
    except (MapError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    failures = 0
    if found[0] != wanted[0]:
        print(f"FAIL outline: {found[0]} in {options.lef}, {wanted[0]} in {options.reference}")
        failures += 1
    found_pins = set(found[1:])
    wanted_pins = set(wanted[1:])
    for line in sorted(wanted_pins - found_pins):
        print(f"FAIL missing or moved: {line}")
        failures += 1
    for line in sorted(found_pins - wanted_pins):
        print(f"FAIL new or moved:     {line}")
        failures += 1
    names = {line.split()[1] for line in wanted_pins}
    print(f"{len(found_pins & wanted_pins)} of {len(wanted_pins)} pin rectangles ({len(names)} pins) "
          f"equal to {options.reference}")
    if failures:
        print(f"FAIL {failures} differences between {options.lef} and {options.reference}")
        return 1
    print(f"PASS pins and outline of {options.lef} equal {options.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
