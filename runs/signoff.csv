name,figure,value
tce,bench_core_mpx_per_s,594.916
tce,bench_mpx_per_s,500
tce,cell_area_um2,1.03267e+06
tce,core_area_um2,4.60954e+06
tce,die_area_um2,4.70343e+06
tce,excepted_endpoints,1538
tce,exceptions,13
tce,hold_slack_ns,-0.290099
tce,max_delays_ns,53.333
tce,period_ns,13.333
tce,power_mw,132.464
tce,setup_slack_ns,-7.15649
tce,synth_cells,96656
tce,timed_endpoints,54357
tce,wire_length_um,5.71923e+06
