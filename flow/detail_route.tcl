# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing of tce
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/route_settings.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_1_global.odb
set_propagated_clock [all_clocks]

# The global routes are stored in the database, and the router keeps to
# the layers set here.
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
                   -clock  $clock_layer_min-$clock_layer_max

detailed_route \
    -output_drc            $report_dir/5_route_drc.rpt \
    -or_seed               $random_seed \
    -droute_end_iter       $droute_iterations \
    -verbose               1

# No antenna round. On the global routes its reroute stalled, and on the
# routed wires its 3,392 diodes moved 1,126 cells, after which the
# router's next first iteration had 44,092 violations at 80% (run record
# pnr-release, run K2), another full route. The report below counts the
# nets over the ratio.

check_antennas -report_file $report_dir/5_route_antenna.rpt

write_stage $build_dir/5_route.odb
