name,figure,value
bayard_bf,bench_cycles,526629
bayard_bf,bench_range_cells_per_s,702097
bayard_bf,cell_area_um2,2.91349e+06
bayard_bf,core_area_um2,8.21681e+06
bayard_bf,die_area_um2,8.44422e+06
bayard_bf,excepted_endpoints,4856
bayard_bf,exceptions,18
bayard_bf,hold_slack_ns,0.07945
bayard_bf,max_delays_ns,11.111
bayard_bf,period_ns,11.111
bayard_bf,power_mw,155.201
bayard_bf,setup_slack_ns,0.322441
bayard_bf,synth_cells,165588
bayard_bf,timed_endpoints,91366
bayard_bf,wire_length_um,8.87235e+06
