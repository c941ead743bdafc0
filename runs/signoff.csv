name,figure,value
bayard_bf,bench_cycles,526317
bayard_bf,bench_range_cells_per_s,351338
bayard_bf,cell_area_um2,2.17424e+06
bayard_bf,core_area_um2,6.02342e+06
bayard_bf,die_area_um2,6.21838e+06
bayard_bf,excepted_endpoints,6432
bayard_bf,exceptions,22
bayard_bf,hold_slack_ns,0.075744
bayard_bf,max_delays_ns,11.111
bayard_bf,multicycles,3
bayard_bf,period_ns,11.111
bayard_bf,power_mw,81.5096
bayard_bf,setup_slack_ns,0.951802
bayard_bf,synth_cells,87712
bayard_bf,timed_endpoints,126576
bayard_bf,wire_length_um,5.56912e+06
bayard_bf_100,bench_cycles,526487
bayard_bf_100,bench_range_cells_per_s,390370
bayard_bf_100,cell_area_um2,2.18116e+06
bayard_bf_100,core_area_um2,6.02342e+06
bayard_bf_100,die_area_um2,6.21838e+06
bayard_bf_100,excepted_endpoints,6432
bayard_bf_100,exceptions,22
bayard_bf_100,hold_slack_ns,0.075744
bayard_bf_100,max_delays_ns,10
bayard_bf_100,multicycles,3
bayard_bf_100,period_ns,10
bayard_bf_100,power_mw,91.2649
bayard_bf_100,setup_slack_ns,0.951802
bayard_bf_100,synth_cells,87712
bayard_bf_100,timed_endpoints,126576
bayard_bf_100,wire_length_um,5.60049e+06
