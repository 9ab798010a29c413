# ============================================================================
# views_gds.py -- streamed layout read back in KLayout
# ============================================================================

import sys

import pya

top_name = "diffa_cae"

# ============================================================================
# Read
# ============================================================================

errors = []
layout = pya.Layout()
try:
    layout.read(gds_file)  # noqa: F821, set by klayout -rd
except RuntimeError as error:
    print(f"FAIL  {gds_file}: {error}")  # noqa: F821
    sys.exit(1)

# ============================================================================
# Top cell and outline
# ============================================================================

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    errors.append(f"top cells {tops}, wanted {top_name} alone")
else:
    # The layout must fill the die outline of the abstract exactly
    box = layout.top_cells()[0].dbbox()
    width, height = (float(value) for value in outline.split())  # noqa: F821
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 \
            or abs(box.right - width) > 1e-6 or abs(box.top - height) > 1e-6:
        errors.append(f"extent {box}, the die is 0 0 {width} {height}")
    print(f"{top_name}: {layout.cells()} cells, extent {box}")

for error in errors:
    print(f"FAIL  {error}")
if errors:
    sys.exit(1)
print(f"PASS  {gds_file} read with top cell {top_name}")  # noqa: F821
