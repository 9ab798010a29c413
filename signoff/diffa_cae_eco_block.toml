# ============================================================================
# diffa_cae_eco_block.toml -- metal-only ECO bars shared by both speed grades
# ============================================================================

# Included by signoff/diffa_cae_eco.toml (1.0 GHz) and
# signoff/diffa_cae_1100_eco.toml (1.1 GHz), which name their grade's
# configuration and release folder.

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

# The via enclosures of new pin access reach past the M1 pins, so M1 may
# change and only the layers below it are held
[frozen]
start  = "$release/diffa_cae.odb"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0"]
reason = "a metal-only ECO changes connections and their wiring, never a cell, the fill or a pin"

# ----------------------------------------------------------------------------
# Targets of a metal-only change
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
