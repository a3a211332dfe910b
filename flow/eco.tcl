# ----------------------------------------------------------------------------
# eco.tcl  ECO step 3: timing and antenna rounds on the routed database of tce
# ----------------------------------------------------------------------------

# The timing round on the parasitics that the extraction step wrote
# (delay buffers at clock gates and port registers, sizing for the
# transition limit and for setup, hold repair; the new and resized cells
# legalized and their nets routed again), then the antenna round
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

# The round only sizes cells and inserts buffers beside clock pins and
# load pins; it runs no electrical repair (repair_design), whose inserted
# buffers moved 4,538 cells by up to 249 um in legalization in run L2 of
# run record pnr-relayout, whose reroute of 13,145 nets then stood at
# 10,181 violations after seven iterations. The switch is here, not in
# route_settings.tcl, so that it reruns no routing.
set eco_timing_round 1

# Useful skew at the clock gates. On run L of run record pnr-relayout,
# read with sign-off's parasitics, the fit accumulator's tree gate
# clocked its registers at 6.57 to 6.60 ns and the linear gate its own at
# 7.48 to 7.61 ns, and the worst setup path ran from a linear register
# into a tree register with 1.55 ns of that skew; the tree registers'
# own outputs had 0.83 ns of setup slack. The tree builder balances
# gates on placement estimates (clock_balance.tcl), so on the routed
# wires each gate is judged again by slack: a gate whose registers' data
# inputs fail setup by more than their outputs' paths do gets a delay
# buffer beside its clock pin, one at a time and timed again after each,
# while the gap stays over two steps and the outputs' paths keep more
# than a step of setup slack. Hold at the delayed registers is left to
# the hold repair that follows. A gate that clocks port registers keeps
# its clock, which the port skew check holds to the mean.
set skew_buffer_cell  sky130_fd_sc_hd__clkbuf_2
set skew_buffers_max  6
set skew_step         0.15

# Worst setup slack at a gate's registers' data inputs and at their
# outputs, and worst hold slack at the data inputs and the gate's enable
proc gate_register_slacks {gate} {
    set capture 1e9
    set launch 1e9
    set hold 1e9
    set cells [list [$gate getName]]
    foreach iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
        lappend cells [[$iterm getInst] getName]
    }
    foreach name $cells {
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set direction [get_property $pin direction]
            if {[get_property $pin is_clock]} {
                continue
            }
            if {$direction eq "input"} {
                set setup [get_property $pin slack_max]
                set early [get_property $pin slack_min]
                if {$setup ne "" && $setup ne "INF" && $name ne [$gate getName]} {
                    set capture [expr {min($capture, $setup)}]
                }
                if {$early ne "" && $early ne "INF"} {
                    set hold [expr {min($hold, $early)}]
                }
            } elseif {$direction eq "output" && $name ne [$gate getName]} {
                set setup [get_property $pin slack_max]
                if {$setup ne "" && $setup ne "INF"} {
                    set launch [expr {min($launch, $setup)}]
                }
            }
        }
    }
    return [list $capture $launch $hold]
}

proc eco_gate_skew {port_registers} {
    global clock_gate_cell skew_buffer_cell skew_buffers_max skew_step hold_margin
    set block [ord::get_db_block]
    set ports [dict create]
    dict for {clock members} $port_registers {
        foreach name [dict keys $members] {
            dict set ports $name 1
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $clock_gate_cell} {
            continue
        }
        set on_port 0
        foreach iterm [clock_sinks [[$inst findITerm GCLK] getNet]] {
            if {[dict exists $ports [get_full_name [get_cells [[$iterm getInst] getName]]]]} {
                set on_port 1
            }
        }
        if {$on_port} {
            puts "eco skew: [$inst getName] clocks port registers and keeps its clock"
            continue
        }
        set clock_pin [$inst findITerm CLK]
        for {set step 0} {$step < $skew_buffers_max} {incr step} {
            lassign [gate_register_slacks $inst] capture launch hold
            set gap [expr {$launch - $capture}]
            if {$capture >= 0.0 || $gap <= 2.0 * $skew_step || $launch <= $skew_step} {
                break
            }
            set before [pin_arrival $clock_pin]
            lassign [pin_centre $clock_pin] x y
            set dbu [$block getDbUnitsPerMicron]
            set name [string map {. _ / _ \\ {} [ _ ] _} "skew_[$inst getName]_$step"]
            insert_buffer -buffer_cell $skew_buffer_cell \
                -load_pins [get_pins "[$inst getName]/CLK"] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $name -net_name ${name}_net
            set after [pin_arrival $clock_pin]
            lassign [gate_register_slacks $inst] new_capture new_launch new_hold
            puts [format "eco skew: %-44s setup in %7.3f out %7.3f hold %6.3f; buffer %d, clock %.3f to %.3f ns; setup in %7.3f out %7.3f hold %6.3f" \
                      [$inst getName] $capture $launch $hold [expr {$step + 1}] $before $after \
                      $new_capture $new_launch $new_hold]
            incr count
            if {$new_launch < $new_capture} {
                break
            }
        }
    }
    return $count
}

# Electrical sizing. Sign-off counted 19,209 pins over the 0.5 ns
# transition limit at the slow corner on run L, 16,227 of them under
# 0.6 ns, most behind the buffer trees' leaf buffers and repair buffers
# whose routed wires came out longer than the placement estimate. The
# electrical repair (repair_design) also inserts buffers, whose
# legalization moved 4,538 cells by up to 249 um in run L2 of run record
# pnr-relayout and whose reroute did not converge, so the round only
# sizes: the driver of each net with size_min_pins or more pins over
# the limit takes the next drive of its own function, in passes while
# any pass gains. Clock nets and the clock gates' outputs are left to the
# clock steps. Every sized driver's nets are routed again, and with every
# such driver sized (3,685 drivers on run L) the round's reroute of
# 13,007 nets stood at 12,106 violations after its fifth iteration, as
# run L2's had (run record pnr-eco-round, run S4); on run L the 553 nets
# with eight or more pins over the limit held 10,575 of sign-off's 19,326.
set size_passes   3
set size_min_pins 8

proc dont_use_master {name} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Masters of one function, by drive, from the libraries in the database
proc drive_ladder {master_name} {
    global drive_ladders
    if {![regexp {^(.*)_(\d+)$} $master_name -> family drive]} {
        return {}
    }
    if {![info exists drive_ladders($family)]} {
        set ladder {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp "^[string map {. \\.} $family]_(\\d+)\$" [$master getName] -> size]
                        && [llength [get_lib_cells -quiet */[$master getName]]]
                        && ![dont_use_master [$master getName]]} {
                    lappend ladder [list $size [$master getName]]
                }
            }
        }
        set drive_ladders($family) [lmap entry [lsort -integer -index 0 $ladder] {lindex $entry 1}]
    }
    return $drive_ladders($family)
}

proc slew_violators {} {
    global report_dir
    set file $report_dir/5_eco_slew_violators.rpt
    report_check_types -max_slew -violators > $file
    set stream [open $file]
    set pins {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
            dict set pins $pin $slack
        }
    }
    close $stream
    return $pins
}

proc eco_size_for_slew {} {
    global size_passes size_min_pins
    set block [ord::get_db_block]
    set total 0
    for {set pass 1} {$pass <= $size_passes} {incr pass} {
        set pins [slew_violators]
        set drivers [dict create]
        foreach pin [dict keys $pins] {
            if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
                continue
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            }
            if {$inst eq "NULL"} {
                continue
            }
            set iterm [$inst findITerm $term]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[$net getSigType] eq "CLOCK"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    dict incr drivers [[$other getInst] getName]
                }
            }
        }
        set sized 0
        dict for {name count} $drivers {
            if {$count < $size_min_pins} {
                continue
            }
            set inst [$block findInst $name]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {dlclkp} [$master getName]]} {
                continue
            }
            set ladder [drive_ladder [$master getName]]
            set at [lsearch -exact $ladder [$master getName]]
            if {$at < 0 || $at == [llength $ladder] - 1} {
                continue
            }
            replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $ladder $at+1]] 0]
            incr sized
        }
        puts "eco: slew pass $pass, [dict size $pins] pins over the limit, [dict size $drivers] drivers, $sized sized"
        incr total $sized
        if {!$sized} {
            break
        }
    }
    puts "eco: slew, [dict size [slew_violators]] pins over the limit after sizing"
    return $total
}

# Port skew. Sign-off holds the registers on port paths within 0.5 ns
# of their clock's mean arrival (with macros), and on run L it read
# u_store.read_word_odd_bank1[23] 0.658 ns before the mean of clk_core's
# 291 port registers at the slow corner. Port registers clocked more
# than eco_port_skew_target before the mean of their clock's port
# registers get a delay buffer beside their clock pin, and a further one
# while they stay that early, up to eco_port_delay_stages.
set eco_port_skew_target  0.3
set eco_port_delay_cell   sky130_fd_sc_hd__clkbuf_1
set eco_port_delay_stages 3

# The registers at the two ends of each port's worst late and worst
# early path, by clock, with the clock pin of each. The scan enable and
# test_mode are left out: the flow times the scan enable free, and both
# are held by case analysis in the functional mode, where the check
# applies.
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

proc eco_mend_port_skew {registers target cell stages} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inserted 0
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

if {$eco_timing_round} {
    eco_snapshot
    global_route -start_incremental

    # Recovery and removal count as setup and hold for the repairs, as in
    # sign-off.
    sta::set_recovery_removal_checks_enabled 1

    source flow/clock_balance.tcl
    set port_registers [eco_port_registers]
    puts "eco: [eco_gate_skew $port_registers] delay buffers at clock gates"
    puts "eco: [eco_mend_port_skew $port_registers $eco_port_skew_target $eco_port_delay_cell $eco_port_delay_stages] port register delay buffers"
    report_stage 5_eco_skew
    puts "eco: [eco_size_for_slew] drivers sized for slew"
    report_stage 5_eco_sized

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

# A diode on a net that reaches a port is removed as well; such a net
# keeps its wires and counts in the antenna report if it stays over the
# ratio. The antenna round's route stopped with DRT-0206
# (checkConnectivity) on the output port net m_axis_tuser[0] in its
# fourth iteration in run J of run record pnr-relayout and in the first
# start of run S of run record pnr-eco-round. This removal was added for
# that stop, but in run S's second start it took the diodes off
# test_mode and scan_en and none off m_axis_tuser[0], so whether it is
# what let that route end is not known.
proc remove_diodes_on_port_nets {} {
    global antenna_diode_cell
    set removed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $antenna_diode_cell || ![string match ANTENNA_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
                lappend removed [list $inst [$net getName]]
                break
            }
        }
    }
    foreach entry $removed {
        lassign $entry inst net
        puts "eco: diode [$inst getName] on port net $net removed"
        odb::dbInst_destroy $inst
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
    set inserted [expr {$inserted - [remove_diodes_at_ties] - [remove_diodes_on_port_nets]}]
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
