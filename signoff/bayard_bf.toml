# ==============================================================================
# bayard_bf.toml: Bayard-BF sign-off configuration, 90 MHz
# ==============================================================================

include = ["signoff/bayard_bf.limits.toml", "signoff/bayard_bf.power.toml", "signoff/bayard_bf.design.toml",
           "signoff/bayard_bf.modes.toml"]
design  = "design.json"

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

# The planted faults patch the RTL and are caught by the bench, which this
# configuration runs as the speed grade does, at a longer core period. They
# are planted in the speed grade's configuration alone.
