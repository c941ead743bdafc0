# ==============================================================================
# bayard_bf_100.toml: Bayard-BF sign-off configuration, 100 MHz
# ==============================================================================

include = ["signoff/bayard_bf_100.limits.toml", "signoff/bayard_bf.power.toml", "signoff/bayard_bf.design.toml",
           "signoff/bayard_bf_100.modes.toml"]
design  = "design_100.json"

# Sign-off tools need up to three times their usual time on a layout of this
# size.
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

# The extra rules run on one core and take over an hour on a die this size,
# so they are left out, as at a release of over 10,000 cells. The fill
# configuration runs them on the same layout.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/lane_sum_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/east_bridge_hold.patch"
fails = "bench"
