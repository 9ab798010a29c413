#!/usr/bin/env python3
# ============================================================================
# lef_tracks.py -- reserved M7 tracks open in a block abstract
# ============================================================================

import argparse
import bisect
import sys
from pathlib import Path

# Exit status 1 is a blocked track, 2 an abstract or track list that
# cannot be checked
BLOCKED    = 1
UNREADABLE = 2

# Lengths are compared in units of 0.1 nm
SCALE = 10000

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_STATEMENTS  = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE",
                     "EEQ", "LEQ", "FIXEDMASK", "PROPERTY"}
PIN_STATEMENTS    = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                     "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY", "ANTENNAPARTIALMETALAREA",
                     "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
                     "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
                     "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


class CheckError(Exception):
    pass


def length(text, where):
    try:
        return round(float(text) * SCALE)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None


# ============================================================================
# Track list
# ============================================================================

def read_tracks(path):
    settings = {}
    tracks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        where = f"{path}:{number}"
        if not words:
            continue
        if len(words) != 2:
            raise CheckError(f"{where}: cannot read '{line.strip()}'")
        key, value = words
        if key == "track":
            tracks.append(length(value, where))
        elif key == "layer":
            settings[key] = value
        elif key == "count":
            settings[key] = int(value)
        elif key in ("first", "period", "width", "spacing"):
            settings[key] = length(value, where)
        else:
            raise CheckError(f"{where}: unknown setting '{key}'")

    missing = {"layer", "first", "period", "width", "spacing", "count"} - settings.keys()
    if missing:
        raise CheckError(f"{path}: missing {', '.join(sorted(missing))}")
    if settings["count"] != len(tracks) or not tracks:
        raise CheckError(f"{path}: count {settings['count']} but {len(tracks)} tracks listed")

    # The list must follow its own rule, so that a truncated list fails
    for index, x in enumerate(tracks):
        if x != settings["first"] + index * settings["period"]:
            raise CheckError(f"{path}: track {index} at {x / SCALE} um is off the rule")
    return settings, tracks


# ============================================================================
# Abstract
# ============================================================================

def statements(path):
    """Yields (line number, words) of each statement, ended by ';' or by
    a line for the block keywords that take none."""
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
        if words and words[0] in ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS",
                                  "PROPERTYDEFINITIONS"):
            yield start, words
            words, start = [], None
    if words:
        raise CheckError(f"{path}:{start}: statement without ';'")


def read_macro(path, macro_name, layer_name):
    """Size of the macro and its shapes on the layer as (kind, xmin, xmax)."""
    macros = {}
    stack = []
    current = None
    layer = None
    for number, words in statements(path):
        where = f"{path}:{number}"
        keyword = words[0]
        context = stack[-1] if stack else "LIBRARY"

        if keyword == "END":
            if len(words) == 2 and words[1] == "LIBRARY" and not stack:
                break
            if not stack:
                raise CheckError(f"{where}: END outside any block")
            stack.pop()
            layer = None
            continue

        if context == "LIBRARY":
            if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                stack.append(keyword)
            elif keyword == "MACRO":
                current = {"size": None, "origin": (0, 0), "shapes": []}
                macros[words[1]] = current
                stack.append("MACRO")
            elif keyword not in HEADER_STATEMENTS:
                raise CheckError(f"{where}: unexpected '{keyword}'")
        elif context in ("UNITS", "PROPERTYDEFINITIONS"):
            continue
        elif context == "MACRO":
            if keyword in ("PIN", "OBS"):
                stack.append(keyword)
            elif keyword == "SIZE":
                current["size"] = (length(words[1], where), length(words[3], where))
            elif keyword == "ORIGIN":
                current["origin"] = (length(words[1], where), length(words[2], where))
            elif keyword not in MACRO_STATEMENTS:
                raise CheckError(f"{where}: unexpected '{keyword}' in MACRO")
        elif context == "PIN":
            if keyword == "PORT":
                stack.append("PORT")
            elif keyword not in PIN_STATEMENTS:
                raise CheckError(f"{where}: unexpected '{keyword}' in PIN")
        elif context in ("PORT", "OBS"):
            kind = "pin" if context == "PORT" else "obstruction"
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "CLASS":
                continue
            elif keyword == "RECT":
                if layer == layer_name:
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    if len(values) != 4:
                        raise CheckError(f"{where}: cannot read RECT")
                    xmin, _, xmax, _ = (length(value, where) for value in values)
                    offset = current["origin"][0]
                    current["shapes"].append((kind, min(xmin, xmax) + offset,
                                              max(xmin, xmax) + offset, number))
            elif keyword in ("POLYGON", "PATH", "VIA", "WIDTH"):
                if layer == layer_name or keyword == "VIA":
                    raise CheckError(f"{where}: {keyword} is not read by this check")
            else:
                raise CheckError(f"{where}: unexpected '{keyword}' in {context}")
        else:
            raise CheckError(f"{where}: unexpected '{keyword}'")

    if stack:
        raise CheckError(f"{path}: {stack[-1]} is never ended")
    if macro_name is None:
        if len(macros) != 1:
            raise CheckError(f"{path}: {len(macros)} macros, name one with --macro")
        macro_name = next(iter(macros))
    if macro_name not in macros:
        raise CheckError(f"{path}: no MACRO {macro_name}")
    macro = macros[macro_name]
    if macro["size"] is None:
        raise CheckError(f"{path}: MACRO {macro_name} has no SIZE")
    return macro_name, macro


# ============================================================================
# Check
# ============================================================================

def check(lef_path, tracks_path, macro_name):
    settings, tracks = read_tracks(tracks_path)
    name, macro = read_macro(lef_path, macro_name, settings["layer"])
    width = macro["size"][0]
    if tracks[0] < 0 or tracks[0] >= settings["period"] or tracks[-1] > width \
            or tracks[-1] + settings["period"] <= width:
        raise CheckError(f"{tracks_path}: tracks do not span the {width / SCALE} um of {name}")

    # A shape blocks a track when it comes closer to the track's wire than
    # the layer's spacing
    reach = settings["width"] // 2 + settings["spacing"]
    blocked = {}
    for kind, xmin, xmax, number in macro["shapes"]:
        first = bisect.bisect_right(tracks, xmin - reach)
        for index in range(first, len(tracks)):
            if tracks[index] - reach >= xmax:
                break
            blocked.setdefault(tracks[index], f"{kind} at line {number}, x {xmin / SCALE} to {xmax / SCALE} um")

    layer = settings["layer"]
    for x in sorted(blocked)[:10]:
        print(f"  {layer} track at {x / SCALE:.3f} um blocked by the {blocked[x]}")
    detail = f"{len(tracks)} reserved {layer} tracks of {name}, {len(macro['shapes'])} {layer} shapes, " \
             f"{len(blocked)} tracks blocked"
    if blocked:
        print(f"FAIL  lef_tracks  {detail}")
        return BLOCKED
    print(f"PASS  lef_tracks  {detail}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Reserved tracks open in a block abstract")
    parser.add_argument("lef", type=Path)
    parser.add_argument("tracks", type=Path)
    parser.add_argument("--macro")
    options = parser.parse_args()
    try:
        return check(options.lef, options.tracks, options.macro)
    except (CheckError, OSError) as error:
        print(f"FAIL  lef_tracks  {error}")
        return UNREADABLE


if __name__ == "__main__":
    sys.exit(main())
