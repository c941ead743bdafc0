# ==============================================================================
# abstract_faults.txt: faults planted in release 2.1's abstract
# ==============================================================================

# The abstract is release 2.1's own (eco) or release 2.0's (reference).
# case               | abstract  | changes                                                  | expected report line
antenna_neighbour    | eco       | --antenna scan_out[14] ANTENNAPARTIALMETALAREA Metal3 2  | FAIL antenna scan_out[14]: ANTENNAPARTIALMETALAREA Metal3 changed, 13.114 -> 26.228, not listed
pin_moved            | eco       | --along host_tready 0.42                                 | FAIL pin host_tready: moved by (0, 0.42) um
expected_missing     | reference |                                                          | FAIL expected difference missing: lef scan_out[15] ANTENNADIFFAREA Metal3 added
