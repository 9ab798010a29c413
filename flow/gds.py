# ============================================================================
# gds.py -- routed DEF streamed to GDS with the cell layouts
# ============================================================================

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
top_name = "diffa_cae"
macros = ("fakeram7_256x32", "fakeram_256x128", "fakeram7_256x256")

# ============================================================================
# Technology
# ============================================================================

# The platform's .lyt names its LEF relative to the folder of the DEF,
# which drops every via when the DEF lies elsewhere. The LEF files are given
# here by absolute path, and the layer map stays the .lyt's.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.paths_relative_to_cwd = True
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")),
    *(os.path.join(platform, "lef", f"{macro}.lef") for macro in macros),
]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL", "R")]

# ============================================================================
# Layout
# ============================================================================

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821, set by klayout -rd
top = layout.cell(top_name)

# Cells read from the DEF hold their LEF abstracts. The library cells are
# emptied and filled from the library GDS, the SRAMs are emptied, and the
# vias that the DEF defines keep their shapes.
library = pya.Layout()
for path in cell_gds:
    library.read(path)
replaced = {cell.name for cell in library.each_cell()} | set(macros)
for cell in layout.each_cell():
    if cell.name in replaced:
        cell.clear()
for path in cell_gds:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# ============================================================================
# Checks
# ============================================================================

# The SRAMs have no layout and stay empty, as black boxes for sign-off
errors = []
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in macros:
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")
for error in errors:
    print(error)
if errors:
    sys.exit(1)

result.write(gds_file)  # noqa: F821, set by klayout -rd
print(f"{gds_file}: {sum(1 for _ in result.each_cell())} cells")  # noqa: F821
