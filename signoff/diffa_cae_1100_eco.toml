# ============================================================================
# diffa_cae_1100_eco.toml -- metal-only ECO on the 1.1 GHz grade
# ============================================================================

# The block's own configuration and limits apply unchanged. An ECO run
# names its patched design, its synthesis and its output folder, e.g.
#   -D design=build/grade_1100/eco/rehearsal/design.json -D synth=build/grade_1100/eco/rehearsal/synth
#   -D final=build/grade_1100/eco/rehearsal/final -D release=build/grade_1100/final
include = ["signoff/diffa_cae_1100.toml", "signoff/diffa_cae_eco_block.toml"]

[vars]
release = "build/grade_1100/final"
