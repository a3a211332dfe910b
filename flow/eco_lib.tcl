# ----------------------------------------------------------------------------
# eco_lib.tcl  Procedures of the ECO steps on the routed database of tce
# ----------------------------------------------------------------------------

# A round of edits: eco_snapshot records the database, the edits follow
# (with the incremental global route started), eco_legalize places the
# new, resized and moved cells with every other cell locked, and
# eco_reroute routes again every net whose pins changed or moved.

# Loads a routed database for an ECO step, with the routing layers and
# the global route's layer adjustments of the route stages.
proc eco_load {odb_file} {
    global signal_layer_min signal_layer_max clock_layer_min clock_layer_max route_adjustment
    set ::clock_tree_built 1
    load_stage $odb_file
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layer_min-$signal_layer_max \
                       -clock  $clock_layer_min-$clock_layer_max
    foreach layer [array names route_adjustment] {
        set_global_routing_layer_adjustment $layer $route_adjustment($layer)
    }
}

# The masters, locations and pin lists before a round's edits
proc eco_snapshot {} {
    global eco_masters eco_locations eco_pins
    set block [ord::get_db_block]
    set eco_masters [dict create]
    set eco_locations [dict create]
    set eco_pins [dict create]
    foreach inst [$block getInsts] {
        dict set eco_masters [$inst getName] [[$inst getMaster] getName]
        dict set eco_locations [$inst getName] [$inst getLocation]
    }
    foreach net [$block getNets] {
        dict set eco_pins [$net getName] [eco_net_pins $net]
    }
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

proc eco_changed {inst} {
    global eco_masters eco_locations
    set name [$inst getName]
    return [expr {![dict exists $eco_masters $name]
                  || [dict get $eco_masters $name] ne [[$inst getMaster] getName]
                  || [dict get $eco_locations $name] ne [$inst getLocation]}]
}

# Cells that the round left as they were are locked through legalization,
# so only new, resized and moved cells move.
proc eco_legalize {} {
    global tie_high_cell tie_padding place_max_displacement
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![eco_changed $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $tie_high_cell -left $tie_padding -right $tie_padding
    detailed_placement -max_displacement $place_max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# The router writes a jog at some pins as a path point with an explicit
# extension, and stops with DRT-1010 (non-orthogonal wire) when it reads
# such a wire back (run record pnr-closure). Those nets are routed again.
proc has_extension_point {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            return 1
        }
    }
    return 0
}

# A net whose pins changed, that reaches a changed cell or that holds an
# extension point loses its wires, and the incremental global route and
# the detailed router route it again.
proc eco_reroute {round} {
    global eco_pins report_dir random_seed droute_iterations
    set touched 0
    set extended 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set changed 0
        foreach iterm [$net getITerms] {
            if {[eco_changed [$iterm getInst]]} {
                set changed 1
                break
            }
        }
        set name [$net getName]
        set wire [$net getWire]
        set extension [expr {$wire ne "NULL" && [has_extension_point $wire]}]
        if {$changed || $extension || ![dict exists $eco_pins $name]
                || [dict get $eco_pins $name] ne [eco_net_pins $net]} {
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
            incr extended $extension
        }
    }
    puts "eco: $round round, $touched nets to route again, $extended of them for extension points"
    # The incremental route of the changed nets allows congestion and
    # stops after five rip-up iterations instead of the default fifty,
    # so that a few crowded routing cells cannot hold the round; the
    # detailed router resolves them or counts them as violations.
    global_route -end_incremental -allow_congestion -congestion_iterations 5
    global_connect
    if {$touched > 0} {
        detailed_route \
            -output_drc            $report_dir/5_eco_${round}_drc.rpt \
            -or_seed               $random_seed \
            -droute_end_iter       $droute_iterations \
            -verbose               1
    }
}
