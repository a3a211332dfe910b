# ----------------------------------------------------------------------------
# eco_timing.tcl  ECO step 3: timing round on the routed database of tce
# ----------------------------------------------------------------------------

# The timing round (electrical repair, port register clock delays, setup
# and hold repair on the parasitics that the extraction step wrote), then
# the design legalized and routed anew (5_5_eco_timing.odb). The antenna
# rounds are the next step (eco.tcl), in a session of their own: in the
# same session as this step's global route, the antenna round's
# incremental global route stopped with ODB-0269 (a marker file under a
# garbled name) in run M of run record pnr-relayout, after the detailed
# route had ended with no violation.

source flow/common.tcl
source flow/route_settings.tcl
source flow/eco_lib.tcl

eco_load $build_dir/5_3_eco_clock.odb

# ============================================================================
# Settings of this step
# ============================================================================

# Kept here, not in route_settings.tcl, so that they rerun no routing
# stage.

# The timing round is on, and the design is routed anew after it (see
# below). With it off, the step writes the clock step's database as it
# is.
set eco_timing_round 1

# Port registers clocked earlier than this before the mean arrival of
# their clock's port registers get a delay buffer on their clock pin,
# and a further one while they stay that early, up to
# eco_port_delay_stages (ns; sign-off's limit is 0.5 ns with macros).
set eco_port_skew_target  0.3
set eco_port_delay_cell   sky130_fd_sc_hd__clkbuf_1
set eco_port_delay_stages 3

# The detailed route of this step runs to router iteration 24 where the
# route stages stop at 8 (route_settings.tcl); the router stops by itself
# once no violation is left. Run M of run record pnr-relayout needed 17
# iterations (79,533 violations after the first, none after the
# seventeenth).
set droute_iterations 24

# ============================================================================
# Timing round
# ============================================================================

# The nets that the round adds or changes are estimated from placement,
# and every other net keeps the extracted parasitics, read after the
# estimate. With the extracted parasitics alone (run M1 of run record
# pnr-relayout) the new nets had no wire: the electrical repair left a
# sky130_fd_sc_hd__clkbuf_1 on a net of 0.52 pF, and the global routes
# after the round read -10.598 ns on it.
estimate_parasitics -placement
foreach corner $timing_corners {
    read_spef -corner $corner $report_dir/5_eco_$corner.spef
}
report_stage 5_eco_before

# The registers at the two ends of each port's worst late and worst
# early path, by clock, with the clock pin of each: 150 of clk_core on
# run L's routed tree, where sign-off's count, by a rule of its own, is
# 291. The scan enable and test_mode are left out: the
# flow times the scan enable free, and both are held by case analysis
# in the functional mode, where the check applies.
proc eco_port_registers {} {
    global scan_enable_port
    set registers [dict create]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        if {[get_full_name $port] in [list $scan_enable_port test_mode]} {
            continue
        }
        set input [expr {[get_property $port direction] eq "input"}]
        foreach delay {max min} {
            if {$input} {
                set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            }
            foreach end $ends {
                set pin [get_property $end [expr {$input ? "endpoint" : "startpoint"}]]
                set name [get_full_name [get_cells -of_objects $pin]]
                set clock_pin [get_pins -quiet $name/CLK]
                if {$clock_pin eq ""} {
                    continue
                }
                set clocks [get_property $clock_pin clocks]
                if {[llength $clocks] == 1} {
                    dict set registers [get_name [lindex $clocks 0]] $name $clock_pin
                }
            }
        }
    }
    return $registers
}

# The scan chains begin and end at port registers, and their places in
# the chain ordered by location put some of them on leaves far earlier
# than the mean: run L's sign-off run read u_store.read_word_odd_bank1[23]
# 0.658 ns before the mean of clk_core's 291 port registers at the slow
# corner (limit 0.5 ns). Each such register gets a delay buffer beside
# it, and the arrival is read again after each.
proc eco_mend_port_skew {target cell stages} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inserted 0
    set registers [eco_port_registers]
    foreach clock [dict keys $registers] {
        set members [dict get $registers $clock]
        set arrivals [dict create]
        dict for {name clock_pin} $members {
            dict set arrivals $name [get_property $clock_pin arrival_max_rise]
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        puts [format "eco: %s, %d port registers, mean clock arrival %.3f ns" $clock [dict size $arrivals] $mean]
        dict for {name clock_pin} $members {
            set arrival [dict get $arrivals $name]
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] getLocation] x y
            for {set stage 0} {$stage < $stages && $arrival < $mean - $target} {incr stage} {
                insert_buffer -buffer_cell $cell -net [get_nets -of_objects $clock_pin] \
                    -load_pins $clock_pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name eco_port_delay_$inserted -net_name eco_port_clock_$inserted
                incr inserted
                set before $arrival
                set arrival [get_property $clock_pin arrival_max_rise]
                puts [format "eco: %s clocked at %.3f ns, at %.3f after delay buffer %d" $name $before $arrival [expr {$stage + 1}]]
            }
        }
    }
    return $inserted
}

# The design is routed anew after the round: every signal wire is
# destroyed, and the global and detailed routes run as in the route
# stages. In run L2 of run record pnr-relayout the same repairs
# (13,145 nets) were routed incrementally: the incremental global route
# took 22 minutes and ended with congestion, and the detailed route stood
# at 10,181 violations after seven iterations (72,512 in the first); the
# full route of run J, from the same placement, ended its first
# iteration at 66,451 and its ninth at 66. New and resized cells are
# therefore legalized with every cell free to move a little, instead of
# around locked neighbours (which moved 4,538 cells up to 248.6 um in run
# L2).
proc eco_route_anew {} {
    global build_dir report_dir random_seed droute_iterations route_iterations \
        route_allow_congestion route_resistance_aware tie_high_cell tie_padding place_max_displacement
    set_placement_padding -masters $tie_high_cell -left $tie_padding -right $tie_padding
    detailed_placement -max_displacement $place_max_displacement
    check_placement -verbose
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: wires of $destroyed nets destroyed, the design routed anew"
    set_global_routing_random -seed $random_seed
    set options {}
    if {$route_allow_congestion} {
        lappend options -allow_congestion
    }
    if {$route_resistance_aware} {
        lappend options -resistance_aware
    }
    global_route {*}$options -verbose \
        -guide_file             $build_dir/5_eco.guide \
        -congestion_iterations  $route_iterations \
        -congestion_report_file $report_dir/5_eco_congestion.rpt
    global_connect
    estimate_parasitics -global_routing
    report_stage 5_eco_global_route
    detailed_route \
        -output_drc            $report_dir/5_eco_route_drc.rpt \
        -or_seed               $random_seed \
        -droute_end_iter       $droute_iterations \
        -verbose               1
}

if {$eco_timing_round} {
    # The electrical repair on the extracted wires: the full sign-off run of
    # run L found 19,209 pins over the 0.5 ns transition limit at the slow
    # corner.
    repair_design

    puts "eco: [eco_mend_port_skew $eco_port_skew_target $eco_port_delay_cell $eco_port_delay_stages] port register delay buffers"

    # The setup repair sizes and swaps cells on the extracted parasitics:
    # with buffering allowed it stopped with RSZ-0074 on the routed
    # database (run records pnr-freeze and pnr-relayout). It works on every
    # violating endpoint (-repair_tns 100): at the 20% of
    # route_settings.tcl's eco_repair_tns, the same round on run J left 462
    # endpoints failing (probe P4 of run record pnr-relayout). The hold
    # repair inserts its delay cells at the load pins.
    repair_timing -setup -setup_margin $setup_margin \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -repair_tns 100 -max_passes $eco_repair_passes
    repair_timing -hold -hold_margin $hold_margin -max_passes $eco_repair_passes

    # Figures of the repair on the extracted wires, with the new and
    # changed nets unrouted
    report_stage 5_eco_repaired

    eco_route_anew
}

write_stage $build_dir/5_5_eco_timing.odb
