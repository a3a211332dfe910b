# ----------------------------------------------------------------------------
# cts_shift.tcl  Hold repair of tce in mode shift, after the clock trees
# ----------------------------------------------------------------------------

# Run with SDC_FILE set to the shift constraints. In mode shift the pixel
# registers take clk_core through the scan clock mux, whose test input
# leaves the clk_core tree, so they are clocked later than the core
# registers. The paths from the core registers into the pixel domain,
# the scan paths and the output ports then miss hold, which the repair
# in mode func does not see: the full sign-off run of run pnr-freeze
# found -5.958 ns at the slow corner from u_fifo.core_up into its
# synchronizer. This step repairs hold in mode shift alone; the repair
# keeps setup in mode shift, and the paths it lengthens into the pixel
# domain are bounded in mode func without clock latency.

source flow/common.tcl

set ::clock_tree_built 1
load_stage $build_dir/4_1_cts.odb
read_sdc $sdc_file
release_scan_enable
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_stage 4_2_shift_before
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters $tie_high_cell -left $tie_padding -right $tie_padding
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage 4_2_shift
write_stage $build_dir/4_2_shift.odb
