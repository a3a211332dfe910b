# ----------------------------------------------------------------------------
# place.tcl  Global and detailed placement of tce
# ----------------------------------------------------------------------------

source flow/common.tcl

set place_step $::env(PLACE_STEP)

# ============================================================================
# Global placement
# ============================================================================

if {$place_step eq "global"} {
    load_stage $build_dir/3_0_guides.odb

    set timing_options {}
    if {$place_timing_driven} {
        set timing_options [list -timing_driven \
                                -keep_resize_below_overflow $place_keep_resize \
                                -timing_driven_net_reweight_overflow $place_reweight]
    }
    # With unit guides, the cells start where the guides put them.
    if {$place_unit_guides} {
        lappend timing_options -skip_initial_place
    }
    global_placement {*}$timing_options \
        -density   $place_density \
        -pad_left  $place_padding \
        -pad_right $place_padding

    # Lane anchors
    if {$lane_anchor} {
        set anchors {}
        array set lanes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isSequential]
                && [regexp $lane_anchor_pattern [string map {\\ ""} [$inst getName]] -> lane]} {
                $inst setPlacementStatus FIRM
                lappend anchors $inst
                incr lanes($lane)
            }
        }
        set expected {}
        for {set lane 0} {$lane < $lane_count} {incr lane} {
            lappend expected $lane
        }
        if {[lsort -integer [array names lanes]] ne $expected} {
            error "place: lane anchors found for lanes [lsort -integer [array names lanes]], expected $expected"
        }
        puts "place: [llength $anchors] lane registers fixed for the second pass"

        set restart_options [lsearch -all -inline -not -exact $timing_options -skip_initial_place]
        global_placement {*}$restart_options -skip_initial_place \
            -density   $place_density \
            -pad_left  $place_padding \
            -pad_right $place_padding

        foreach inst $anchors {
            $inst setPlacementStatus PLACED
        }
    }

    estimate_parasitics -placement
    report_stage 3_1_global
    write_stage $build_dir/3_1_global.odb
    exit
}

# ============================================================================
# Repair and legalization
# ============================================================================

if {$place_step eq "detail"} {
    load_stage $build_dir/3_2_scan.odb

    # test_mode is held by case analysis, which hides its long net from
    # the repair. It is released for the electrical repair alone.
    # Nets of high fanout get buffer trees by location first, so that
    # the repair sizes trees instead of chaining buffers (fanout_tree.tcl).
    source flow/fanout_tree.tcl
    fanout_trees

    estimate_parasitics -placement
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    set_case_analysis 0 [get_ports test_mode]

    repair_timing -setup -skip_last_gasp -repair_tns $place_repair_tns -max_passes $place_repair_passes

    # conb_1 beside o21ai_0 or and3_1 breaks npc.2, so it keeps one site
    # free on each side through every legalization.
    set_placement_padding -masters $tie_high_cell -left $tie_padding -right $tie_padding
    detailed_placement -max_displacement $place_max_displacement

    # Legalizing after the repair moved cells by up to 440 um and took the
    # worst slack from -0.863 to -0.944 ns (run record pnr-freeze), so a
    # second, shorter repair works on the legalized positions and only
    # its own changes are legalized again.
    estimate_parasitics -placement
    repair_timing -setup -repair_tns $place_repair_tns -max_passes $place_second_passes
    detailed_placement -max_displacement $place_max_displacement
    optimize_mirroring
    check_placement -verbose

    global_connect
    estimate_parasitics -placement
    report_stage 3_place
    write_stage $build_dir/3_place.odb
    exit
}

# ============================================================================
# Legalization for the checks in CI
# ============================================================================

# CI judges structure, so it legalizes the global placement without the
# repair, which takes most of the detail step's time.
if {$place_step eq "legal"} {
    load_stage $build_dir/3_2_scan.odb
    set_placement_padding -masters $tie_high_cell -left $tie_padding -right $tie_padding
    detailed_placement -max_displacement $place_max_displacement
    check_placement -verbose
    global_connect
    write_stage $build_dir/3_2_legal.odb
    exit
}

# ============================================================================
# Trial global route
# ============================================================================

read_db $build_dir/3_place.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max \
                   -clock  $clock_layer_min-$clock_layer_max
foreach layer [array names route_adjustment] {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
set_global_routing_random -seed $random_seed

# The two clock nets are left to the tree builder. Routed flat, clk_core
# once drove one routing edge past the router's counter (GRT-0229).
global_route -allow_congestion -verbose \
    -skip_large_fanout_nets  $trial_fanout \
    -congestion_iterations   $trial_iterations \
    -congestion_report_file  $report_dir/3_place_congestion.rpt

# The soft blockages mark the channels and their mouths, so each congested
# routing cell of the trial is counted in a channel, over a macro or
# elsewhere. The router lists at most 20,000 cells.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set regions(channel) {}
set regions(macro)   {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend regions(channel) [$blockage getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend regions(macro) [$inst getBBox]
    }
}

set congestion [open $report_dir/3_place_congestion.rpt]
set text [read $congestion]
close $congestion

foreach kind {channel macro other} {
    set cells($kind) 0
    set overflow($kind) 0
}
set number {([-0-9.]+)}
set pattern "overflow:(\\d+)\\s*bbox = \\($number, *$number\\) - \\($number, *$number\\)"
foreach {match amount x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
    set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
    set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
    set kind other
    foreach region {channel macro} {
        foreach box $regions($region) {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set kind $region
                break
            }
        }
        if {$kind ne "other"} {
            break
        }
    }
    incr cells($kind)
    incr overflow($kind) $amount
}

set summary [open $report_dir/3_place_route.summary w]
foreach kind {channel macro other} {
    puts $summary [format "%-24s %10d cells %8d tracks" "overflow_$kind" $cells($kind) $overflow($kind)]
}
close $summary
