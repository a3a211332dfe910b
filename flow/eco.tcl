# ----------------------------------------------------------------------------
# eco.tcl  ECO step 4: antenna rounds on the routed database of tce
# ----------------------------------------------------------------------------

# Diodes on the nets over the antenna ratio and their nets routed again,
# up to two rounds, on the timing step's database (5_eco.odb).

source flow/common.tcl
source flow/route_settings.tcl
source flow/eco_lib.tcl

eco_load $build_dir/5_5_eco_timing.odb
set block [ord::get_db_block]

# Antenna rounds: the diodes of one round left 58 of 820 nets over the
# ratio in run L of run record pnr-relayout.
set eco_antenna_rounds 2

# The reroutes of this step run to router iteration 24 where the route
# stages stop at 8 (route_settings.tcl): run L's antenna reroute ended
# at its eighth iteration with 111 violations, which became 26 shorts
# and 26 spacing markers at sign-off. The router stops by itself once
# no violation is left.
set droute_iterations 24

# ============================================================================
# Antenna rounds
# ============================================================================

# Diodes on the routed wires, with every placed cell locked while they are
# legalized, so that a diode takes a free site and no routed cell moves;
# the router then routes the nets that gained a diode. Jumpers would
# change routed layers, so only diodes are inserted. On the global routes
# the round's reroute stalled (run record pnr-release, runs K and R), and
# in the detailed-route session of run K2 its diodes moved 1,126 cells
# and the router's next pass became another full route; on the routed
# database of run S in a session of its own, with the cells locked, no
# cell moved (probe A). Up to eco_antenna_rounds rounds: on run T a
# second round put 528 diodes on the 44 nets left and took them to 16,
# while the router's violations rose from 780 to 1,351 within its eight
# iterations (run record pnr-release); here the router runs to
# iteration 24.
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

for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
    set antenna_nets [check_antennas]
    puts "eco: antenna round $round, $antenna_nets nets over the ratio"
    if {$antenna_nets == 0} {
        break
    }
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
        eco_reroute antenna$round
    } else {
        global_route -end_incremental
        break
    }
}
check_antennas -report_file $report_dir/5_eco_antenna.rpt

# Extraction in this session would change the database that is written
# (eco_extract.tcl), so the figures of the routed result are sign-off's.
write_stage $build_dir/5_eco.odb
