# ==============================================================================
# abstract_expected.txt: release 2.1's view differences from release 2.0
# ==============================================================================

# The repeater spare_79_buf_0 now drives scan_out[15], so the pin sees only
# the short Metal2 and Metal3 wire from the repeater: its Metal4 and Metal5
# areas and their vias go, and the driver's diffusion is reached on Metal3.
# Every other pin keeps its antenna figures, and every other pin keeps its
# model capacitance within the tolerance of check-abstract-eco.

# view   pin            figure                        layer   change
lef      scan_out[15]   ANTENNAPARTIALMETALAREA       Metal2  changed
lef      scan_out[15]   ANTENNAPARTIALMETALAREA       Metal3  changed
lef      scan_out[15]   ANTENNAPARTIALMETALAREA       Metal4  removed
lef      scan_out[15]   ANTENNAPARTIALMETALAREA       Metal5  removed
lef      scan_out[15]   ANTENNAPARTIALMETALSIDEAREA   Metal2  changed
lef      scan_out[15]   ANTENNAPARTIALMETALSIDEAREA   Metal3  changed
lef      scan_out[15]   ANTENNAPARTIALMETALSIDEAREA   Metal4  removed
lef      scan_out[15]   ANTENNAPARTIALMETALSIDEAREA   Metal5  removed
lef      scan_out[15]   ANTENNAPARTIALCUTAREA         Via3    removed
lef      scan_out[15]   ANTENNAPARTIALCUTAREA         Via4    removed
lef      scan_out[15]   ANTENNADIFFAREA               Metal5  removed
lef      scan_out[15]   ANTENNADIFFAREA               Metal3  added
liberty  scan_out[15]   capacitance                   -       changed
