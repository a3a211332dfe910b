# ----------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair of tce
# ----------------------------------------------------------------------------

source flow/common.tcl

# The scan clock mux (kit wrapper tce_clock_mux) and its test input
set scan_clock_mux          u_pixel_clock_mux.u_mux
set scan_clock_mux_test_pin A1
set scan_clock_port         clk_core
set scan_clock_repeat       600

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

set root_loads {}
set clock_net [[[$block findBTerm $scan_clock_port] getNet] getName]
foreach pin [get_pins -of_objects [get_nets $clock_net] -filter "direction == input"] {
    if {[get_full_name $pin] ne "$scan_clock_mux/$scan_clock_mux_test_pin"} {
        lappend root_loads $pin
    }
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

# The test input of the scan clock mux. The tree builder hangs it from
# the macro branch behind some twenty delay buffers, so that in mode
# shift the pixel registers took clk_core about 6 ns after the core
# registers, and the shift hold repair then delayed core paths by up to
# 3.7 ns (run record pnr-closure). The pin is joined to the clock port's
# net instead, the buffers left without a load are removed, and the new
# long branch is buffered; the pixel tree behind the mux then takes
# about as long as the core tree. Mode func does not use this input.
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

# The mux stands far from the clock port: left unbuffered, the branch
# loaded the port with 0.587 pF, a 4.4 ns transition at the slow corner
# (run record pnr-closure). A chain of clock buffers, one at the port
# and one about every $scan_clock_repeat um toward the mux, drives it;
# the rest of the trees is left as built.
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm $scan_clock_port] getBPins] 0] getBBox]
set mux_box [[$block findInst $scan_clock_mux] getBBox]
set x0 [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set y0 [expr {[$port_box yMin] / double($dbu) - 10.0}]
set x1 [expr {[$mux_box xMin] / double($dbu)}]
set y1 [expr {[$mux_box yMin] / double($dbu)}]
set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
set repeaters [expr {int(ceil($span / $scan_clock_repeat))}]
set test_load [get_pins $scan_clock_mux/$scan_clock_mux_test_pin]
for {set i 0} {$i < $repeaters} {incr i} {
    set f [expr {double($i) / $repeaters}]
    insert_buffer -buffer_cell $cts_root_buffer \
        -load_pins   $test_load \
        -location    [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]] \
        -buffer_name scan_clock_buffer_$i \
        -net_name    scan_clock_branch_$i
}
puts "scan clock mux: $repeaters buffers over [format %.0f $span] um from the port"

# The port net now reaches the mux branch and both tree roots. Driven by
# the port alone it carried 0.358 pF and a 2.7 ns transition at the slow
# corner (run record pnr-rc), so a root buffer at the port drives them,
# and its long branches get repeaters.
set port_net [[[$block findBTerm $scan_clock_port] getNet] getName]
set port_loads [get_pins -of_objects [get_nets $port_net] -filter "direction == input"]
insert_buffer -buffer_cell $cts_root_buffer \
    -load_pins   $port_loads \
    -location    [list $x0 $y0] \
    -buffer_name clock_port_buffer \
    -net_name    clock_port_net
estimate_parasitics -placement
repair_clock_nets -max_wire_length $scan_clock_repeat

# ============================================================================
# Clock gates and SRAM pins on the register tree
# ============================================================================

set_propagated_clock [all_clocks]
source flow/clock_balance.tcl
join_sram_clocks $sram_clock_pins
balance_clock_gates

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
