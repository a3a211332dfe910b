# ----------------------------------------------------------------------------
# eco.tcl  Antenna and timing ECO on the routed database of tce
# ----------------------------------------------------------------------------

# An antenna round (below), and a timing round: parasitics extracted from the routed wires at each corner,
# setup repair at the slow corner and hold repair at the fast one, the new
# and resized cells legalized, and only the nets whose pins changed or
# moved routed again.

source flow/common.tcl
source flow/route_settings.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
                   -clock  $clock_layer_min-$clock_layer_max

# ============================================================================
# Antenna round
# ============================================================================

# Diodes on the routed wires, with every placed cell locked while they are
# legalized, so that a diode takes a free site and no routed cell moves;
# the router then routes the nets that gained a diode. Jumpers would
# change routed layers, so only diodes are inserted. On the global routes
# the round's reroute stalled (run record pnr-release, runs K and R), and
# in the detailed-route session of run K2 its diodes moved 1,126 cells
# and the router's next pass became another full route; on the routed
# database of run S in a session of its own, with the cells locked, no
# cell moved (probe A). One round: on run T a second round put 528 diodes
# on the 44 nets left, took them to 16 and the router's violations from
# 780 to 1,351 (run record pnr-release).
set antenna_rounds 1

proc remove_diodes_at_ties {} {
    global antenna_diode_cell tie_high_cell tie_padding
    set block [ord::get_db_block]
    set ties {}
    set diodes {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $tie_high_cell} {
            lappend ties $inst
        } elseif {$master eq $antenna_diode_cell && [string match ANTENNA_* [$inst getName]]} {
            lappend diodes $inst
        }
    }
    set removed {}
    foreach tie $ties {
        set box [$tie getBBox]
        set reach [expr {$tie_padding * [[[$tie getMaster] getSite] getWidth]}]
        foreach diode $diodes {
            set other [$diode getBBox]
            if {[$other yMin] == [$box yMin] && [$other xMax] > [$box xMin] - $reach
                    && [$other xMin] < [$box xMax] + $reach && [lsearch -exact $removed $diode] < 0} {
                lappend removed $diode
            }
        }
    }
    foreach diode $removed {
        puts "eco: diode [$diode getName] beside a tie cell removed"
        odb::dbInst_destroy $diode
    }
    return [llength $removed]
}

# The router's reroute in this stage, in a session of its own, left 56 of
# the 102 nets with the clock trunk rule open in run H of run record
# pnr-link, where the detailed route had joined all of them. With the
# rule taken off those nets first, the same reroute of run H's routed
# database left 12 open (run record pnr-trees). The nets keep the wires
# that the detailed route drew under the rule; only the wires that the
# reroute draws anew on them have the default width and spacing. Since
# the global route runs without the rule (route_trunk_rule 0), no net
# has it here unless that setting is 1.
source flow/trunk_rule.tcl

proc antenna_round {} {
    global antenna_rounds antenna_diode_cell antenna_margin tie_high_cell tie_padding \
        report_dir random_seed droute_iterations
    puts "eco: non-default rule taken off [clear_net_rules] nets"
    set_placement_padding -masters $tie_high_cell -left $tie_padding -right $tie_padding
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        set antenna_nets [check_antennas]
        puts "eco: antenna round $round, $antenna_nets nets over the ratio"
        if {$antenna_nets == 0} {
            return
        }
        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set inserted [repair_antennas $antenna_diode_cell -ratio_margin $antenna_margin -diode_only]
        # A diode beside a tie cell broke the tie's padding in run H of
        # run record pnr-link (DPL-0011 on three tie cells), and
        # legalization did not move it, so such a diode is removed; its
        # net counts in the antenna report if it stays over the ratio.
        set inserted [expr {$inserted - [remove_diodes_at_ties]}]
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
        if {!$inserted} {
            return
        }
        detailed_route \
            -output_drc            $report_dir/5_eco_antenna_drc.rpt \
            -or_seed               $random_seed \
            -droute_end_iter       $droute_iterations \
            -verbose               1
    }
}

# The timing round is off (eco_round 0), and the stage then runs only the
# antenna round on the detailed-route database. Without repair on the
# global routes the timing round meets about 24,500 pins over the
# transition limit, and the round of run pnr-channel, on a change of
# 22,550 nets, reached 473,120 violations in its detailed route's first
# iteration, while the same fresh-session route after 50 nets lost their
# wires ended its first iteration with 494 (run record pnr-release, probe
# E1): the size of the change, not the fresh session, breaks the route.
# The switch is here, not in route_settings.tcl, so that it reruns no
# routing.
set eco_round 0
if {!$eco_round} {
    puts "eco: timing round off"
    antenna_round
    check_antennas -report_file $report_dir/5_eco_antenna.rpt
    write_stage $build_dir/5_eco.odb
    exit
}

foreach layer [array names route_adjustment] {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# ============================================================================
# Parasitics of the routed wires
# ============================================================================

# The extractor keeps one set of parasitics, so each corner is extracted
# with its own rules, written, and read back under its corner.
define_process_corner -ext_model_index 0 X
foreach corner $timing_corners {
    extract_parasitics -ext_model_file $rc_rules($corner)
    write_spef $report_dir/5_eco_$corner.spef
}
foreach corner $timing_corners {
    read_spef -corner $corner $report_dir/5_eco_$corner.spef
}
report_stage 5_eco_before

# ============================================================================
# Repair
# ============================================================================

# Cells that exist now and keep their size are locked through
# legalization, so only the new and resized ones move.
set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend old_cells $inst
    }
}
set old_pins {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set old_pins [$net getName] [lsort $pins]
}
set old_masters {}
foreach inst $old_cells {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

# The routed database holds no global routes that the resizer can
# rebuffer along: with buffering allowed the setup repair stopped with
# RSZ-0074 on the first two rounds (run record pnr-freeze), whether the
# changed nets were estimated from global routes or from placement. The
# setup repair therefore sizes and swaps cells on the extracted
# parasitics and inserts no buffers; the hold repair inserts its delay
# cells at the load pins.
global_route -start_incremental

# The electrical repair on the extracted wires: the full sign-off run of
# run pnr-freeze found 39,539 pins over the 0.5 ns transition limit at
# the slow corner, where placement estimates had none.
repair_design

repair_timing -setup -setup_margin $setup_margin \
    -skip_buffering -skip_gate_cloning \
    -repair_tns $eco_repair_tns -max_passes $eco_repair_passes
repair_timing -hold -hold_margin $hold_margin -max_passes $eco_repair_passes

foreach inst $old_cells {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED"
            && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters $tie_high_cell -left $tie_padding -right $tie_padding
detailed_placement -max_displacement $place_max_displacement
foreach inst $old_cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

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

# A net whose pins changed, that reaches a resized cell or that holds an
# extension point loses its wires and is routed again.
set touched 0
set extended 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins {}
    set resized 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        set name [$inst getName]
        if {![dict exists $old_masters $name]
                || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
            set resized 1
        }
    }
    set name [$net getName]
    set wire [$net getWire]
    set extension [expr {$wire ne "NULL" && [has_extension_point $wire]}]
    if {$resized || $extension
            || ![dict exists $old_pins $name] || [dict get $old_pins $name] ne [lsort $pins]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
        incr extended $extension
    }
}
puts "eco: $touched nets to route again, $extended of them for extension points"

# The incremental route of the changed nets allows congestion and stops
# after five rip-up iterations instead of the default fifty, so that a
# few crowded routing cells cannot hold the round; the detailed router
# resolves them or counts them as violations.
global_route -end_incremental -allow_congestion -congestion_iterations 5
global_connect

# A round that changed nothing keeps the routed wires as they are.
if {$touched > 0} {
    detailed_route \
        -output_drc            $report_dir/5_eco_drc.rpt \
        -or_seed               $random_seed \
        -droute_end_iter       $droute_iterations \
        -verbose               1
}
antenna_round

check_antennas -report_file $report_dir/5_eco_antenna.rpt

# ============================================================================
# Figures after the round
# ============================================================================

foreach corner $timing_corners {
    extract_parasitics -ext_model_file $rc_rules($corner)
    write_spef $report_dir/5_eco_after_$corner.spef
}
foreach corner $timing_corners {
    read_spef -corner $corner $report_dir/5_eco_after_$corner.spef
}
report_stage 5_eco

write_stage $build_dir/5_eco.odb
