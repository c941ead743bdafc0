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
