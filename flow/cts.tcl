# ----------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair of tce
# ----------------------------------------------------------------------------

source flow/common.tcl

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
