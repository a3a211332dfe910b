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
# domain are bounded in mode func without clock latency. The clock-tree
# stage joins the mux's test input to the clock port, which takes most
# of that skew away.

source flow/common.tcl

set crossing_buffer_cell sky130_fd_sc_hd__buf_1

set ::clock_tree_built 1
load_stage $build_dir/4_1_cts.odb
read_sdc $sdc_file
release_scan_enable
set_propagated_clock [all_clocks]

# The core registers whose paths cross into the pixel domain also drive
# core logic: rd_binary[5] is also the Gray pointer's top bit. Each
# first synchronizer stage of those crossings gets a buffer of its own,
# and the nets from the launching register up to that buffer are kept
# from the repair, so that any hold delay lands on the private net to
# the synchronizer alone and no core path is lengthened.
set crossing_stages {u_fifo.u_rd_gray_sync.meta* u_fifo.u_core_up_sync.meta*}
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $crossing_buffer_cell]
set kept {}
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $crossing_stages {
        if {[string match $pattern $name]} {
            set match 1
        }
    }
    if {!$match || ![[$inst getMaster] isSequential]} {
        continue
    }
    set d_pin [$inst findITerm D]
    set shared [$d_pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master crossing_buffer_$count]
    set private [odb::dbNet_create $block crossing_net_$count]
    $d_pin disconnect
    [$buffer findITerm A] connect $shared
    [$buffer findITerm X] connect $private
    $d_pin connect $private
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr count
    # Walk back through buffers to the launching register
    set net $shared
    while {$net ne "NULL"} {
        $net setDoNotTouch 1
        lappend kept $net
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] isSequential]} {
            break
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [lindex $inputs 0]
    }
}
puts "shift hold: $count synchronizer stages buffered, [llength $kept] nets kept from the repair"
global_connect

estimate_parasitics -placement
report_stage 4_2_shift_before
repair_timing -hold -hold_margin $hold_margin
foreach net $kept {
    $net setDoNotTouch 0
}

set_placement_padding -masters $tie_high_cell -left $tie_padding -right $tie_padding
detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage 4_2_shift
write_stage $build_dir/4_2_shift.odb
