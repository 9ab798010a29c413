# ============================================================================
# diffa_cae.toml -- sign-off configuration of the block, 1.0 GHz grade
# ============================================================================

include = ["signoff/diffa_cae.limits.toml", "signoff/diffa_cae_block.toml"]

[vars]
design    = "design.json"
final     = "build/final"
synth     = "build/synth"
ir_corner = "SS"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Release 1.3 lowers the logic power at the same workload. Release 1.2
# (run 14) drew 12.446 mW outside the macros (79.108 mW less 66.662 mW)
# and 3.339 mW in the clock network at SS. The bounds are 90% and 80% of
# those figures.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 11.201

[[goal]]
figure = "clock_power_mw"
max    = 2.671
