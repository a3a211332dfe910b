# ----------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair of tce
# ----------------------------------------------------------------------------

source flow/common.tcl

# The scan clock mux (kit wrapper tce_clock_mux) and its test input
set scan_clock_mux          u_pixel_clock_mux.u_mux
set scan_clock_mux_test_pin A1
set scan_clock_port         clk_core
set scan_clock_mux_func_pin A0

# Clock root below the centre-top macro's halo, past its read registers
set clock_root_inset        20.0

load_stage $build_dir/3_place.odb
set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins
# ============================================================================

# Among the sinks, the 16 SRAM clock pins got a branch of their own and
# spread over 2.0 ns at the slow corner (run record pnr-clock). They
# leave the clock net here and join the nearest register leaf net once
# the tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} {
        continue
    }
    foreach name {clk0 clk1} {
        set iterm [$inst findITerm $name]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
puts "sram clocks: [llength $sram_clock_pins] pins off the clock net"

# ============================================================================
# Clock root
# ============================================================================

# The core tree starts from a buffer at the north of the open middle,
# below the centre-top macro's read registers, and the trunk from the
# port comes down the gap. The tree builder skips a net that already
# holds one of its own buffers made by repair, so the root buffer is
# marked as part of the netlist.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_top {}
foreach box $macro_boxes {
    if {[$box xMin] < $centre_x && [$box xMax] > $centre_x
            && ($centre_top eq {} || [$box yMin] > [$centre_top yMin])} {
        set centre_top $box
    }
}
set root_x [expr {$centre_x / double($dbu)}]
set root_y [expr {[$centre_top yMin] / double($dbu) - $macro_halo - $clock_root_inset}]

# The scan clock mux's test input leaves the port net before the tree is
# built, so the port net reaches the root buffer alone and the tree
# builder adds no branch toward the mux: with the mux among its sinks it
# built an H-tree of two sinks whose detour put 2.9 ns between the port
# and the root buffer (run record pnr-centre, run M). The input joins
# the built tree at a balanced tap below.
set test_pin [[$block findInst $scan_clock_mux] findITerm $scan_clock_mux_test_pin]
$test_pin disconnect
set root_loads {}
set clock_net [[[$block findBTerm $scan_clock_port] getNet] getName]
foreach pin [get_pins -of_objects [get_nets $clock_net] -filter "direction == input"] {
    lappend root_loads $pin
}
set root_buffer [insert_buffer -buffer_cell $cts_root_buffer \
                     -load_pins   $root_loads \
                     -location    [list $root_x $root_y] \
                     -buffer_name clock_root_buffer \
                     -net_name    clock_root_net]
[$block findInst [get_full_name $root_buffer]] setSourceType NETLIST
puts [format "clock root: %d loads at (%.1f, %.1f) um" [llength $root_loads] $root_x $root_y]

# ============================================================================
# Trees
# ============================================================================

clock_tree_synthesis \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffer_cells \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets

# The port net reaches the root buffer from the clock pin over the
# gap. Driven by the port alone a long clock net carried a 2.7 ns
# transition at the slow corner (run record pnr-rc), so a buffer at the
# port drives it, with repeaters every 600 um to the root buffer. Only
# this trunk and the pixel clock's below are repeated: a repair of every
# clock net after the tree (repair_clock_nets) put 13 buffers on single
# branches of the built tree, which then missed its balance (run record
# pnr-centre, run C).
source flow/clock_balance.tcl
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm $scan_clock_port] getBPins] 0] getBBox]
set x0 [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set y0 [expr {[$port_box yMin] - round(10.0 * $dbu)}]
set root_input [[$block findInst [get_full_name $root_buffer]] findITerm A]
lassign [pin_centre $root_input] x1 y1
set trunk_repeaters [repeat_clock_wire [[$block findBTerm $scan_clock_port] getNet] $root_input \
                         $x0 $y0 $x1 $y1 clock_trunk]
puts "clock trunk: $trunk_repeaters buffers from the $scan_clock_port port to the root buffer"

# The pixel clock port stands in the north-west gap, and the scan clock
# mux, the root of the pixel tree, among the pixel registers in the
# south-west once the tree is built. Driven by the port alone that
# wire carried 0.70 pF and a 5.2 ns transition on the global routes of
# run I4 (run record pnr-trees), 4 ns of the pixel clock's latency, and
# the largest antenna ratio of run H. It is repeated like the clk_core
# trunk: down the gap from the port, then across the band to the mux.
set func_pin [[$block findInst $scan_clock_mux] findITerm $scan_clock_mux_func_pin]
set pixel_net [$func_pin getNet]
if {[llength [$pixel_net getBTerms]] != 1} {
    error "clock trunk: the scan clock mux's $scan_clock_mux_func_pin is not on a port net"
}
set pixel_port [lindex [$pixel_net getBTerms] 0]
set port_box [[lindex [$pixel_port getBPins] 0] getBBox]
set x0 [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set y0 [expr {[$port_box yMin] - round(10.0 * $dbu)}]
lassign [pin_centre $func_pin] x1 y1
set pixel_repeaters [repeat_clock_path $pixel_net $func_pin [list $x0 $y0 $x0 $y1 $x1 $y1] pixel_trunk]
puts "clock trunk: $pixel_repeaters buffers from the [$pixel_port getName] port to the scan clock mux"

# ============================================================================
# Clock gates and SRAM pins on the register tree
# ============================================================================

set_propagated_clock [all_clocks]
join_sram_clocks $sram_clock_pins
balance_clock_gates
balance_scan_clock_mux $test_pin $scan_clock_mux_func_pin

set_placement_padding -masters $tie_high_cell -left $tie_padding -right $tie_padding
detailed_placement -max_displacement $place_max_displacement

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

detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_clock_skew > $report_dir/4_1_cts.skew.rpt
report_stage 4_1_cts
write_stage $build_dir/4_1_cts.odb
