#!/usr/bin/env python3
# ============================================================================
# synth_report.py -- cell counts by unit and netlist figures
# ============================================================================

import json
import re
import sys

TOP = "diffa_cae"


def macro_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"cell\s*\(\s*(\w+)\s*\)\s*\{(.*?)\bpin\s*\(", text, re.S):
            found = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
            if found:
                areas[name] = float(found.group(1))
    return areas


def load(path):
    stat = json.load(open(path))
    return {name.lstrip("\\"): data for name, data in stat["modules"].items()}


# Slang gives every instance its own module, named type$path
def path_of(module):
    return module.split("$", 1)[1] if "$" in module else module


def totals(modules, macros):
    found = {}

    def count(module):
        if module in found:
            return found[module]
        figures = {"cells": 0, "flops": 0, "slvt": 0, "macros": 0, "macro_area": 0.0, "own": 0}
        for cell_type, number in modules[module]["num_cells_by_type"].items():
            if cell_type in modules:
                child = count(cell_type)
                for key in ("cells", "flops", "slvt", "macros", "macro_area"):
                    figures[key] += child[key] * number
            elif cell_type in macros:
                figures["macros"] += number
                figures["macro_area"] += macros[cell_type] * number
            else:
                figures["cells"] += number
                figures["own"] += number
                figures["flops"] += number if cell_type.startswith("DFF") else 0
                figures["slvt"] += number if cell_type.endswith("_SL") else 0
        figures["area"] = modules[module]["area"] - figures["macro_area"]
        found[module] = figures
        return figures

    count(TOP)
    return found


def units(modules, macros):
    found = totals(modules, macros)
    children = {}
    for module in modules:
        path = path_of(module)
        if module != TOP and path.startswith(TOP + "."):
            children.setdefault(path.rsplit(".", 1)[0], []).append(module)

    rows = []

    # Containers such as the datapath are opened one level further
    def walk(path, depth):
        for module in sorted(children.get(path, []), key=path_of):
            figures = found[module]
            rows.append(("  " * depth + path_of(module).rsplit(".", 1)[1], module.split("$")[0], figures))
            if depth == 0 and figures["own"] < figures["cells"] / 2:
                walk(path_of(module), depth + 1)

    walk(TOP, 0)
    rows.append(("total", TOP, found[TOP]))

    print(f"{'unit':<20}{'module':<14}{'cells':>8}{'flops':>8}{'area_um2':>11}{'macros':>8}")
    for name, module, figures in rows:
        print(f"{name:<20}{module:<14}{figures['cells']:>8}{figures['flops']:>8}"
              f"{figures['area']:>11.1f}{figures['macros']:>8}")
    print()
    print("Hierarchical LVT mapping at SS before the Vt assignment. Cells and area")
    print("are standard cells only, without the SRAM macros.")


def netlist(modules, macros):
    figures = totals(modules, macros)[TOP]
    share = 100.0 * figures["slvt"] / figures["cells"]
    print(f"{'cells':<16} {figures['cells']:>10}")
    print(f"{'flops':<16} {figures['flops']:>10}")
    print(f"{'slvt_cells':<16} {figures['slvt']:>10}")
    print(f"{'slvt_pct':<16} {share:>10.1f}")
    print(f"{'area_um2':<16} {figures['area']:>10.1f}")
    print(f"{'macros':<16} {figures['macros']:>10}")
    print(f"{'macro_area_um2':<16} {figures['macro_area']:>10.1f}")


def main():
    mode, stat_file, libs = sys.argv[1], sys.argv[2], sys.argv[3:]
    {"units": units, "netlist": netlist}[mode](load(stat_file), macro_areas(libs))


if __name__ == "__main__":
    main()
