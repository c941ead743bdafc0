# ==============================================================================
# bayard_bf_eco.toml: sign-off of release 2.1, a metal-only ECO
# ==============================================================================

include = ["signoff/bayard_bf.limits.toml", "signoff/bayard_bf.power.toml", "signoff/bayard_bf.design.toml"]
design  = "eco/design.json"

# Sign-off tools need up to three times their usual time on a layout of this
# size.
patience = 3

[vars]
build = "build"

# The patched RTL's own synthesis is the reference of the proofs.
[files]
synth = "$build/eco_synth/bayard_bf.v"
def   = "$build/metal_eco/bayard_bf.def"
gds   = "$build/metal_eco/bayard_bf.gds"

# ------------------------------------------------------------------------------
# Metal only
# ------------------------------------------------------------------------------

# Against release 2.0's routed layout (run 17): no cell, fill or port moves,
# and the wires and vias of Metal4 and above stay as they are. No exception.
[frozen]
start  = "$build/finish/bayard_bf.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "release 2.1 is made in Metal1 to Metal3 and Via1 to Via2 on the spare cells of release 2.0"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Nets whose wires change: 8 new nets, 3 nets split (desc_data[26], the scan
# chain's bit ahead of the new flop, scan_out[15]), 6 tie nets cut back from
# the spare pins put to use, and 6 nets that gain a load (copy_enable,
# host_flush, header_write's buffered inverse, a clock leaf, a reset leaf and
# a scan_en leaf). 23 at the trial of run 18.
[[goal]]
figure = "nets_rerouted"
max    = 23

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

[[fault]]
name  = "resized_spare"
build = "sh tests/faults/resized_spare.sh"
fails = "frozen"
