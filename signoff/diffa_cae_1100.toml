# ============================================================================
# diffa_cae_1100.toml -- sign-off configuration of the 1.1 GHz speed grade
# ============================================================================

# The same block, footprint and checks as the 1.0 GHz grade
# (signoff/diffa_cae_block.toml), with the grade's limits, design list
# (grade package rtl/grade/grade_1100.sv), build folder, clk period and
# power goals. make GRADE=1100 builds it in build/grade_1100.
include = ["signoff/diffa_cae_1100.limits.toml", "signoff/diffa_cae_block.toml"]

[vars]
design    = "design_1100.json"
final     = "build/grade_1100/final"
synth     = "build/grade_1100/synth"
ir_corner = "SS"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# constraints/func.sdc takes the clk period in ps from CLK_PERIOD
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Power goals (doc/plan.rst, section 9.4)
# ----------------------------------------------------------------------------

# Release 1.3's dynamic logic power scaled to 1.1 GHz (11.3 mW), leakage
# with SLVT at its cap (about 1.0 mW) and up to 800 added registers with
# their clock leaves (about 0.7 mW), with 4% margin
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 13.5

# Release 1.3's clock power (2.484 mW) scaled to 1.1 GHz (2.73 mW) and the
# added registers' leaves
[[goal]]
figure = "clock_power_mw"
max    = 2.95
