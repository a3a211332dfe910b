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

set droute_options [list \
    -output_drc            $report_dir/5_route_drc.rpt \
    -or_seed               $random_seed \
    -droute_end_iter       $droute_iterations \
    -verbose               1]

detailed_route {*}$droute_options

# Antenna rounds on the routed wires, as in the stock flow: diodes from
# the routed antenna ratios, with the SRAM pins' antenna area from the
# run-time LEF, legalized, and the changed nets routed again. The round
# on the global routes is not used (route.tcl).
set_placement_padding -masters $tie_high_cell -left $tie_padding -right $tie_padding
set antenna_round 0
while {$antenna_round < $antenna_iterations
        && [check_antennas -report_file $report_dir/5_route_antenna_$antenna_round.rpt] > 0} {
    repair_antennas $antenna_diode_cell -ratio_margin $antenna_margin
    check_placement -verbose
    detailed_route {*}$droute_options
    incr antenna_round
}
puts "antenna rounds: $antenna_round"

check_antennas -report_file $report_dir/5_route_antenna.rpt

write_stage $build_dir/5_route.odb
