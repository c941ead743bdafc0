# ==============================================================================
# bayard_bf_100.modes.toml: modes and status ports at 100 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional SDC reads the core period from CORE_PERIOD. The test modes
# do not read it, but get the same value so that every mode of the run
# agrees on the core period.
[[mode]]
name = "func"
sdc  = ["constraints/bayard_bf_func.sdc"]
vars = { CORE_PERIOD = "10.000" }

[[mode]]
name = "shift"
sdc  = ["constraints/bayard_bf_shift.sdc"]
vars = { CORE_PERIOD = "10.000" }

# Scan capture: scan_mode high and scan_en low, one scan_clk pulse between
# a chain load and an unload.
[[mode]]
name = "capture"
sdc  = ["constraints/bayard_bf_capture.sdc"]
vars = { CORE_PERIOD = "10.000" }

# ------------------------------------------------------------------------------
# Status ports
# ------------------------------------------------------------------------------

# core_clk_on and core_busy go to the SoC's clock controller on core_clk, which
# is given half the core period, counted from the mean clock arrival.
[[timing.port]]
name      = ["core_clk_on", "core_busy"]
modes     = ["func"]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 30
