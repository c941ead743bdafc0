# ==============================================================================
# bayard_bf.toml: Bayard-BF sign-off configuration
# ==============================================================================

include = "signoff/bayard_bf.limits.toml"
design  = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/bayard_bf.v"
def   = "$build/finish/bayard_bf.def"
gds   = "$build/finish/bayard_bf.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bayard_bf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bayard_bf_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into chains after a first placement"

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fe_rst_n", "host_rst_n"]
modes  = ["func"]
reason = "reset pins, asserted asynchronously and released through a two-flop synchronizer on their own clock"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fe_rst_n", "host_rst_n"]
modes  = ["shift"]
reason = "in shift mode the synchronizers are bypassed and each reset pin drives its flops directly, timed by recovery and removal against scan_clk"

[[crossing]]
scheme = "static"
from   = ["scan_mode"]
reason = "scan_mode is held by the tester for a whole test, and by case analysis in both modes"
