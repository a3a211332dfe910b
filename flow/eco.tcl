# ----------------------------------------------------------------------------
# eco.tcl  ECO step 3: timing and antenna rounds on the routed database of tce
# ----------------------------------------------------------------------------

# The timing round (electrical, setup and hold repair on the parasitics
# that the extraction step wrote, the new and resized cells legalized and
# their nets routed again), which is off, then the antenna round
# (5_eco.odb).

source flow/common.tcl
source flow/route_settings.tcl
source flow/eco_lib.tcl

eco_load $build_dir/5_3_eco_clock.odb
set block [ord::get_db_block]

# ============================================================================
# Timing round
# ============================================================================

foreach corner $timing_corners {
    read_spef -corner $corner $report_dir/5_eco_$corner.spef
}
report_stage 5_eco_before

# The round is off (eco_timing_round 0). In run L2 of run record
# pnr-relayout it repaired 3,695 pins over the transition limit
# (3,271 cells resized, 349 buffers), sized 1,010 cells on every failing
# endpoint (-7.620 to -4.720 ns by the repair's count) and inserted 174
# hold buffers; the 13,145 nets it changed took 22 minutes of
# incremental global route, and the detailed route stood at 10,181
# violations after seven iterations (72,512, 27,467, 25,285, 14,563,
# 11,852, 10,772, 10,181), with 6.19 m of wire against 5.85 m, and was
# stopped. The switch is here, not in route_settings.tcl, so that it
# reruns no routing.
set eco_timing_round 0
if {$eco_timing_round} {
    eco_snapshot
    global_route -start_incremental

    # The electrical repair on the extracted wires: the full sign-off run of
    # run pnr-freeze found 39,539 pins over the 0.5 ns transition limit at
    # the slow corner, where placement estimates had none.
    repair_design

    # The routed database holds no global routes that the resizer can
    # rebuffer along: with buffering allowed the setup repair stopped with
    # RSZ-0074 on the first two rounds (run record pnr-freeze), whether the
    # changed nets were estimated from global routes or from placement; with
    # buffer removal allowed it stopped the same way (run record
    # pnr-relayout). The setup repair therefore sizes and swaps cells on the
    # extracted parasitics; the hold repair inserts its delay cells at the
    # load pins.
    #
    # The setup repair works on every violating endpoint (-repair_tns 100):
    # at the 20% of route_settings.tcl's eco_repair_tns, the same round on
    # run J left 462 endpoints failing (probe P4 of run record
    # pnr-relayout). That file is an input of the route stages, so its
    # value stays until they run again.
    repair_timing -setup -setup_margin $setup_margin \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -repair_tns 100 -max_passes $eco_repair_passes
    repair_timing -hold -hold_margin $hold_margin -max_passes $eco_repair_passes

    # Figures of the repair on the extracted wires, with the new cells' nets
    # unrouted
    report_stage 5_eco_repaired

    eco_legalize
    eco_reroute timing
}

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

set antenna_nets [check_antennas]
puts "eco: antenna round, $antenna_nets nets over the ratio"
if {$antenna_nets > 0} {
    eco_snapshot
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set inserted [repair_antennas $antenna_diode_cell -ratio_margin $antenna_margin -diode_only]
    # A diode beside a tie cell broke the tie's padding in run H of run
    # record pnr-link (DPL-0011 on three tie cells), and legalization did
    # not move it, so such a diode is removed; its net counts in the
    # antenna report if it stays over the ratio.
    set inserted [expr {$inserted - [remove_diodes_at_ties]}]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    # The nets that gained a diode lose their wires and are routed anew:
    # routed round the new diode pins, run J's antenna round stopped in
    # its fourth iteration with DRT-0206 (checkConnectivity) on
    # m_axis_tuser[0], at 14 and at 12 threads (run record
    # pnr-relayout).
    if {$inserted > 0} {
        eco_reroute antenna
    }
}
check_antennas -report_file $report_dir/5_eco_antenna.rpt

# Extraction in this session would change the database that is written
# (eco_extract.tcl), so the figures of the routed result are sign-off's.
write_stage $build_dir/5_eco.odb
