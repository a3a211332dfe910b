name,figure,value
tce,bench_core_mpx_per_s,594.916
tce,bench_mpx_per_s,500
tce,cell_area_um2,1.02522e+06
tce,core_area_um2,4.60954e+06
tce,die_area_um2,4.70343e+06
tce,excepted_endpoints,1526
tce,exceptions,13
tce,hold_slack_ns,-1.16719
tce,max_delays_ns,53.333
tce,period_ns,13.333
tce,power_mw,132.963
tce,setup_slack_ns,-7.963
tce,synth_cells,96656
tce,timed_endpoints,54351
tce,wire_length_um,5.84906e+06
