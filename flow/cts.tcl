# ----------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair of tce
# ----------------------------------------------------------------------------

source flow/common.tcl

# The scan clock mux (kit wrapper tce_clock_mux) and its test input
set scan_clock_mux          u_pixel_clock_mux.u_mux
set scan_clock_mux_test_pin A1
set scan_clock_port         clk_core

load_stage $build_dir/3_place.odb

# ============================================================================
# Trees
# ============================================================================

# The tree builder gives the SRAM clock pins a tree of their own, apart
# from the registers behind the same root.
clock_tree_synthesis \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffer_cells \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets

# The test input of the scan clock mux. The tree builder hangs it from
# the macro branch behind some twenty delay buffers, so that in mode
# shift the pixel registers took clk_core about 6 ns after the core
# registers, and the shift hold repair then delayed core paths by up to
# 3.7 ns (run record pnr-closure). The pin is joined to the clock port's
# net instead, the buffers left without a load are removed, and the new
# long branch is buffered; the pixel tree behind the mux then takes
# about as long as the core tree. Mode func does not use this input.
set block [ord::get_db_block]
set test_pin [[$block findInst $scan_clock_mux] findITerm $scan_clock_mux_test_pin]
set net [$test_pin getNet]
$test_pin disconnect
$test_pin connect [[$block findBTerm $scan_clock_port] getNet]
set removed 0
while {$net ne "NULL" && [llength [$net getBTerms]] == 0
       && [llength [$net getITerms]] == 1
       && [[lindex [$net getITerms] 0] isOutputSignal]} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
}
puts "scan clock mux: test input on the $scan_clock_port port net, $removed buffers removed"
repair_clock_nets

set_placement_padding -masters $tie_high_cell -left $tie_padding -right $tie_padding
detailed_placement

# ============================================================================
# Timing repair on the built tree
# ============================================================================

# Port budgets count from the mean clock arrival, which the SDC reads only
# once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
release_scan_enable
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin \
    -repair_tns $place_repair_tns -max_passes $place_repair_passes
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_clock_skew > $report_dir/4_1_cts.skew.rpt
report_stage 4_1_cts
write_stage $build_dir/4_1_cts.odb
