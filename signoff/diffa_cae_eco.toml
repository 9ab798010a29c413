# ============================================================================
# diffa_cae_eco.toml -- sign-off of a metal-only ECO on a release
# ============================================================================

# The block's own configuration and limits apply unchanged. An ECO run
# names its patched design, its synthesis and its output folder, e.g.
#   -D design=build/eco/rehearsal/design.json -D synth=build/eco/rehearsal/synth
#   -D final=build/eco/rehearsal/final -D release=build/final
include = ["signoff/diffa_cae.toml", "signoff/diffa_cae_eco_block.toml"]

[vars]
release = "build/final"
