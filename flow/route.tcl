# ----------------------------------------------------------------------------
# route.tcl  Global routing of tce
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/route_settings.tcl

set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb
set_propagated_clock [all_clocks]

# The band fill (guides.py) keeps other logic out of the read-register
# bands through global placement, legalization and the tree. It goes
# before global routing: with it, the antenna round's legalization found
# no site for a repair buffer beside a band slot and stopped (DPL-0036,
# run record pnr-rc, run C), and the diodes need the bands' free sites
# beside the stack registers. A fill cell has no pins, so the routing
# resources are the same without it.
set band_fill_removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match band_fill_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr band_fill_removed
    }
}
puts "band fill removed: $band_fill_removed cells"

# ============================================================================
# Clock trunks
# ============================================================================

# The plan routes the clock trunks with double width and double spacing.
# The tree builder marks its trunk nets with a rule of double spacing at
# the default width; on the clock layers those nets get the plan's rule
# instead, and below them only its spacing, since the wider wire there
# would meet the cells' pins.
if {$route_trunk_rule} {
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set widths {}
    set spacings {}
    foreach layer_name {met1 met2 met3 met4} {
        set layer [$tech findLayer $layer_name]
        set width [expr {[$layer getWidth] / double($dbu)}]
        set spacing [expr {[$layer getSpacing] / double($dbu)}]
        set on_clock_layer [expr {[$layer getRoutingLevel] >= [[$tech findLayer $clock_layer_min] getRoutingLevel]}]
        lappend widths $layer_name [expr {$on_clock_layer ? 2.0 * $width : $width}]
        lappend spacings $layer_name [expr {2.0 * $spacing}]
    }
    create_ndr -name clock_trunk -width $widths -spacing $spacings
    set trunk_rule [$block findNonDefaultRule clock_trunk]
    set trunks 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [string match CTS_NDR* [$rule getName]]} {
            $net setNonDefaultRule $trunk_rule
            incr trunks
        }
    }
    if {!$trunks} {
        error "route: no clock trunk net carries the tree builder's rule"
    }
    puts "clock trunks: $trunks nets with rule clock_trunk, widths {$widths}, spacings {$spacings}"
} else {
    source flow/trunk_rule.tcl
    puts "clock trunks: no rule; the tree builder's rule taken off [clear_net_rules] nets"
}

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $signal_layer_min-$signal_layer_max \
                   -clock  $clock_layer_min-$clock_layer_max
# The route gate's capacity test (specification, section 10.4) routes
# the same tree again with every layer's remaining capacity reduced by a
# further fraction, ROUTE_CAPACITY_CUT, and keeps only its reports.
set capacity_cut [expr {[info exists ::env(ROUTE_CAPACITY_CUT)] ? $::env(ROUTE_CAPACITY_CUT) : 0.0}]
set route_stage [expr {$capacity_cut > 0.0 ? "5_1_capacity_test" : "5_1_global_route"}]
foreach layer [lsort [array names route_adjustment]] {
    set adjustment [expr {1.0 - (1.0 - $route_adjustment($layer)) * (1.0 - $capacity_cut)}]
    set_global_routing_layer_adjustment $layer $adjustment
    puts [format "route: %s capacity held back %.3f" $layer $adjustment]
}
set_global_routing_random -seed $random_seed

set_placement_padding -masters $tie_high_cell -left $tie_padding -right $tie_padding

set congestion_options {}
if {$route_allow_congestion} {
    set congestion_options -allow_congestion
}
set router_options {}
if {$route_resistance_aware} {
    lappend router_options -resistance_aware
}
# The router does not write its congestion report in every run (run
# record pnr-global-route, run W), so an old report is removed first.
set congestion_report $report_dir/[expr {$capacity_cut > 0.0 ? "5_capacity_test_congestion.rpt" : "5_route_congestion.rpt"}]
set guide_file $build_dir/[expr {$capacity_cut > 0.0 ? "5_capacity_test.guide" : "5_route.guide"}]
file delete -force $congestion_report
global_route {*}$congestion_options {*}$router_options -verbose \
    -guide_file               $guide_file \
    -congestion_iterations    $route_iterations \
    -congestion_report_file   $congestion_report
if {$capacity_cut > 0.0} {
    # global_route stops with GRT-0116 on overflow, so reaching this line
    # means the capacity test passed.
    puts [format "route: capacity test passed with %.0f%% less capacity on every layer" [expr {100.0 * $capacity_cut}]]
    estimate_parasitics -global_routing
    report_stage $route_stage
    exit 0
}

# The antenna round runs on the routed wires in the detailed-route stage
# (detail_route.tcl): here its reroute of the changed nets did not end in
# four of five runs (runs pnr-freeze and pnr-rc, and run K of run record
# pnr-release, where a stack sample after 45 minutes showed
# repairAntennas in updateDirtyRoutes, in the maze router).

# Repairs on routed estimates are legalized and rerouted incrementally.
if {$route_repair} {
    estimate_parasitics -global_routing
    report_stage 5_1_global_route_before
    global_route -start_incremental
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp \
        -repair_tns $route_repair_tns -max_passes $route_repair_passes
    repair_timing -hold  -hold_margin  $hold_margin
    detailed_placement -max_displacement $place_max_displacement
    global_route -end_incremental {*}$congestion_options
}

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 5_1_global_route
write_stage $build_dir/5_1_global.odb
