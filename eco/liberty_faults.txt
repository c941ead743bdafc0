# ==============================================================================
# liberty_faults.txt: faults planted in release 2.1's timing models
# ==============================================================================

# The models are release 2.1's own (eco) or release 2.0's (reference).
# case                  | models    | model                 | changes                                | exit | expected report line
capacitance_neighbour   | eco       | bayard_bf_func_typ    | --capacitance scan_out[14] 0.02        | 1    | FAIL func typ: pin scan_out[14] capacitance changed, rise_capacitance 0.014483 -> 0.034516 pF, not listed
arc_dropped             | eco       | bayard_bf_shift_slow  | --drop-arc scan_out[15] rising_edge 1  | 1    | FAIL shift slow: pin scan_out[15] arc scan_clk rising_edge sdf_cond "1'b1": 0 here, 1 in the reference
expected_missing        | reference |                       |                                        | 1    | FAIL capture fast: expected difference missing: liberty scan_out[15] capacitance changed
