# ==============================================================================
# bayard_bf_fill.toml: Bayard-BF layout checks with density and extra rules
# ==============================================================================

include = ["signoff/bayard_bf_fill.limits.toml", "signoff/bayard_bf.power.toml", "signoff/bayard_bf.design.toml",
           "signoff/bayard_bf_100.modes.toml"]
design  = "design_100.json"

# The filled layout of the speed grade, judged by the kit's density rules
# and its extra rules. It runs as --only drc beside the two sign-off
# configurations, not at --release, since TopMetal2's density is the SoC's.
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/bayard_bf.v"
def   = "$build/finish/bayard_bf.def"
gds   = "$build/finish/bayard_bf.gds"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

[decks]
extra_rules = true
