name,figure,value
bayard_bf,bench_cycles,526313
bayard_bf,bench_range_cells_per_s,351341
bayard_bf,cell_area_um2,2.2012e+06
bayard_bf,core_area_um2,6.02342e+06
bayard_bf,die_area_um2,6.21838e+06
bayard_bf,excepted_endpoints,5920
bayard_bf,exceptions,20
bayard_bf,hold_slack_ns,0.059682
bayard_bf,max_delays_ns,11.111
bayard_bf,period_ns,11.111
bayard_bf,power_mw,82.8595
bayard_bf,setup_slack_ns,0.645095
bayard_bf,synth_cells,87636
bayard_bf,timed_endpoints,126003
bayard_bf,wire_length_um,5.74137e+06
bayard_bf_eco,bench_cycles,526313
bayard_bf_eco,bench_range_cells_per_s,351341
bayard_bf_eco,cell_area_um2,2.2012e+06
bayard_bf_eco,core_area_um2,6.02342e+06
bayard_bf_eco,die_area_um2,6.21838e+06
bayard_bf_eco,excepted_endpoints,5920
bayard_bf_eco,exceptions,20
bayard_bf_eco,hold_slack_ns,0.059682
bayard_bf_eco,max_delays_ns,11.111
bayard_bf_eco,period_ns,11.111
bayard_bf_eco,power_mw,82.8648
bayard_bf_eco,setup_slack_ns,0.645095
bayard_bf_eco,synth_cells,87498
bayard_bf_eco,timed_endpoints,126009
bayard_bf_eco,wire_length_um,5.74299e+06
