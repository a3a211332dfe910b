# ----------------------------------------------------------------------------
# floorplan.tcl  Netlist, outline and rows of tce
# ----------------------------------------------------------------------------

source flow/common.tcl

# ============================================================================
# Read
# ============================================================================

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_timing_views
read_verilog $::env(NETLIST)
link_design $design_top

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Area from the netlist
# ============================================================================

# Each flop counts at the area of its scan twin, which replaces it before
# placement.
set cell_area   0.0
set macro_area  0.0
set keepout     0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set keepout [expr {$keepout + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
        incr macro_count
        continue
    }
    set name [$master getName]
    if {[info exists scan_twin($name)]} {
        set twin [$db findMaster $scan_twin($name)]
        set width [expr {double([$twin getWidth]) / $dbu}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}

# ============================================================================
# Outline
# ============================================================================

set placed_area [expr {$cell_area * (1.0 + $repair_fraction) / ($core_utilization - $tap_fraction)}]
set core_area   [expr {$placed_area + $keepout}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width  [expr {ceil($core_height * $core_aspect / $site_width) * $site_width}]

if {$core_width_fixed ne {}} {
    set core_width  $core_width_fixed
    set core_height $core_height_fixed
}

set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set sizing [open $report_dir/floorplan_size.txt w]
puts $sizing [format "%-24s %12.0f um2" synthesized_cells_scan $cell_area]
puts $sizing [format "%-24s %12.3f" repair_fraction $repair_fraction]
puts $sizing [format "%-24s %12.3f" tap_fraction $tap_fraction]
puts $sizing [format "%-24s %12.3f" utilization $core_utilization]
puts $sizing [format "%-24s %12.0f um2" placement_area $placed_area]
puts $sizing [format "%-24s %12d" macros $macro_count]
puts $sizing [format "%-24s %12.0f um2" macro_area $macro_area]
puts $sizing [format "%-24s %12.0f um2" macro_keepout $keepout]
puts $sizing [format "%-24s %12.0f um2" core_area_derived $core_area]
puts $sizing [format "%-24s %12.2f um" core_width $core_width]
puts $sizing [format "%-24s %12.2f um" core_height $core_height]
puts $sizing [format "%-24s %12.2f um" die_width $die_width]
puts $sizing [format "%-24s %12.2f um" die_height $die_height]
close $sizing

initialize_floorplan \
    -site      $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

make_tracks

# ============================================================================
# Write
# ============================================================================

write_stage $build_dir/2_1_floorplan.odb
