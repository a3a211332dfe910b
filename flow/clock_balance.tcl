# ----------------------------------------------------------------------------
# clock_balance.tcl  Clock gates and SRAM pins balanced to the register tree
# ----------------------------------------------------------------------------

# Nets of the clk_core tree from the port down to the register leaves,
# through buffers and inverters only, each with its driving pin. Clock
# gates and the scan clock mux end the walk.
proc clock_tree_nets {} {
    global balance_clock_port
    set block [ord::get_db_block]
    set nets {}
    set todo [list [[$block findBTerm $balance_clock_port] getNet]]
    set seen [dict create]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend nets [list $net $iterm]
                continue
            }
            set inst [$iterm getInst]
            if {![clock_repeater [$inst getMaster]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc clock_repeater {master} {
    return [regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s|dlygate4sd|dlymetal6s)\d*_\d+$} [$master getName]]
}

proc pin_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq ""} {
        error "clock balance: no arrival at $name"
    }
    return $arrival
}

# Register clock pins reached from a net through buffers
proc clock_sinks {net} {
    set sinks {}
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[clock_repeater $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet]
                    }
                }
            } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"
                      && ![regexp {dlclkp} [$master getName]]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

proc register_leaf {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
                && ![regexp {dlclkp} [$master getName]]} {
            return 1
        }
    }
    return 0
}

# Tree nets with the arrival at their driver and its position
proc tree_candidates {} {
    set candidates {}
    foreach entry [clock_tree_nets] {
        lassign $entry net driver
        lappend candidates [list $net [pin_arrival $driver] [pin_centre $driver] [$net getName] \
                                [[$driver getInst] getName]]
    }
    return $candidates
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each pin joins the leaf net whose buffer stands nearest to it.
proc join_sram_clocks {pins} {
    estimate_parasitics -placement
    set leaves {}
    foreach candidate [tree_candidates] {
        if {[register_leaf [lindex $candidate 0]]} {
            lappend leaves $candidate
        }
    }
    if {![llength $leaves]} {
        error "clock balance: no leaf net of the register tree"
    }
    foreach iterm $pins {
        set position [pin_centre $iterm]
        set best {}
        foreach candidate $leaves {
            set distance [distance_um $position [lindex $candidate 2]]
            if {$best eq {} || $distance < [lindex $best 1]} {
                set best [list [lindex $candidate 0] $distance]
            }
        }
        $iterm connect [lindex $best 0]
        puts [format "sram clocks: %-36s on %-36s %6.0f um" \
                  "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [[lindex $best 0] getName] [lindex $best 1]]
    }
}

# ============================================================================
# Clock gates
# ============================================================================

# A net left without loads and the buffer that drives it go, back up
# the tree while that leaves another net without loads.
proc remove_unloaded {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL" || ![clock_repeater [$driver getMaster]]} {
            break
        }
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        dict set ::balance_removed [$net getName] 1
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

# Offset of each gate's registers from the median of the free registers
proc gate_offsets {gates} {
    set free {}
    foreach entry [clock_tree_nets] {
        foreach iterm [clock_sinks [lindex $entry 0]] {
            lappend free [pin_arrival $iterm]
        }
    }
    set target [median $free]
    set offsets {}
    foreach gate $gates {
        set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
        if {![llength $sinks]} {
            continue
        }
        set arrivals {}
        foreach iterm $sinks {
            lappend arrivals [pin_arrival $iterm]
        }
        lappend offsets [list $gate [expr {[mean $arrivals] - $target}]]
    }
    return [list $target $offsets]
}

# The tree builder puts each gate's clock pin among the register sinks,
# so the registers behind a gate are clocked later by the gate and its
# own tree (up to 2.5 ns at the slow corner). Each gate whose registers
# are off the median of the free registers by more than the tolerance
# moves to the tree net within reach whose arrival, plus an estimate of
# the new wire, brings them nearest to it, and keeps the error of that
# estimate for the next pass. A gate moves only if the estimate gains by
# half the tolerance. Without the reach, gates in the south-east went to
# nets 1,500 um away, whose buffered wires missed the estimate, and the
# passes did not settle (run record pnr-clock). The buffers that a move
# leaves without loads are removed.
proc balance_clock_gates {} {
    global clock_gate_cell balance_tolerance balance_passes balance_wire_delay balance_repeat \
        balance_reach
    set block [ord::get_db_block]
    set gate_master [[ord::get_db] findMaster $clock_gate_cell]
    set gates {}
    foreach inst [$block getInsts] {
        if {[regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]} {
            lappend gates $inst
            if {[$inst getMaster] ne $gate_master} {
                $inst swapMaster $gate_master
            }
        }
    }
    puts "clock balance: [llength $gates] clock gates as $clock_gate_cell"

    set ::balance_removed [dict create]
    set predicted [dict create]
    set error [dict create]
    for {set pass 1} {$pass <= $balance_passes} {incr pass} {
        estimate_parasitics -placement
        lassign [gate_offsets $gates] target offsets
        set candidates [tree_candidates]
        set moved 0
        set removed 0
        set worst 0.0
        foreach entry $offsets {
            lassign $entry gate late
            set worst [expr {max($worst, abs($late))}]
            if {abs($late) <= $balance_tolerance} {
                continue
            }
            set clock_pin [$gate findITerm CLK]
            set now [pin_arrival $clock_pin]
            set wanted [expr {$now - $late}]
            set name [$gate getName]
            if {[dict exists $predicted $name]} {
                dict set error $name [expr {$now - [dict get $predicted $name]}]
            }
            set correction [expr {[dict exists $error $name] ? [dict get $error $name] : 0.0}]
            set position [pin_centre $clock_pin]
            set best {}
            foreach candidate $candidates {
                lassign $candidate net arrival driver_position net_name
                if {[dict exists $::balance_removed $net_name]} {
                    continue
                }
                set distance [distance_um $position $driver_position]
                if {$distance > $balance_reach || $net eq [$clock_pin getNet]} {
                    continue
                }
                set estimate [expr {$arrival + $balance_wire_delay * $distance + $correction}]
                set cost [expr {abs($estimate - $wanted)}]
                if {$best eq {} || $cost < [lindex $best 1]} {
                    set best [list $net $cost $arrival $distance $driver_position $estimate]
                }
            }
            if {$best eq {} || [lindex $best 1] > abs($late) - $balance_tolerance / 2.0} {
                puts [format "clock balance: pass %d %-44s late %6.3f ns, no tree net within reach gains" \
                          $pass [$gate getName] $late]
                continue
            }
            lassign $best net cost arrival distance driver_position estimate
            dict set predicted $name [expr {$estimate - $correction}]
            set old_net [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $net
            incr removed [remove_unloaded $old_net]
            incr moved
            puts [format "clock balance: pass %d %-44s late %6.3f ns, to %-36s at %6.3f ns, %5.0f um" \
                      $pass [$gate getName] $late [$net getName] $arrival $distance]
        }
        puts [format "clock balance: pass %d, target %.3f ns, worst gate offset %.3f ns, %d gates moved, %d buffers removed" \
                  $pass $target $worst $moved $removed]
        if {!$moved} {
            break
        }
    }

    # The figures that the stage leaves
    estimate_parasitics -placement
    lassign [gate_offsets $gates] target offsets
    set worst 0.0
    foreach entry $offsets {
        lassign $entry gate late
        set worst [expr {max($worst, abs($late))}]
        if {abs($late) > $balance_tolerance} {
            puts [format "clock balance: left %-44s late %6.3f ns" [$gate getName] $late]
        }
    }
    puts [format "clock balance: final target %.3f ns, worst gate offset %.3f ns" $target $worst]
}

# A clock wire from a driving net to one load pin, repeated by clock
# buffers every balance_repeat um along the straight line between two
# points (database units). The wire is built in the database:
# insert_buffer after a database connect stopped with EST-0104
# (inconsistent parasitics state).
proc repeat_clock_wire {from load x0 y0 x1 y1 prefix} {
    return [repeat_clock_path $from $load [list $x0 $y0 $x1 $y1] $prefix]
}

# The same along a path of straight legs through the points {x y ...},
# with the buffers spaced evenly along its length.
proc repeat_clock_path {from load points prefix} {
    global balance_repeat cts_root_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cts_root_buffer]
    set site [[$master getSite] getWidth]
    set legs {}
    set distance 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        lappend legs [list $x0 $y0 $x1 $y1 $length]
        set distance [expr {$distance + $length}]
    }
    set repeaters [expr {max(1, int(ceil($distance / $balance_repeat)))}]
    for {set i 0} {$i < $repeaters} {incr i} {
        # The point at this share of the path's length
        set along [expr {$distance * $i / double($repeaters)}]
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1 length
            if {$along <= $length || $leg eq [lindex $legs end]} {
                set f [expr {$length > 0.0 ? min(1.0, $along / $length) : 0.0}]
                break
            }
            set along [expr {$along - $length}]
        }
        set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$i]
        set branch [odb::dbNet_create $block ${prefix}_net_$i]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $from
        [$buffer findITerm X] connect $branch
        set x [expr {int($x0 + $f * ($x1 - $x0))}]
        set y [expr {int($y0 + $f * ($y1 - $y0))}]
        $buffer setLocation [expr {$x - $x % $site}] $y
        $buffer setPlacementStatus PLACED
        set from $branch
    }
    $load disconnect
    $load connect $from
    return $repeaters
}

# ============================================================================
# Scan clock mux
# ============================================================================

# In mode shift the pixel registers take clk_core through the scan clock
# mux's test input. With that input on the port net, the pixel registers
# were clocked about 2.8 ns before the core registers behind the root
# buffer, and the shift hold repair put 636 delay cells into paths that
# mode func shares (run record pnr-centre, run M). The input joins the
# clk_core tree net whose arrival, plus a repeated branch to the mux,
# brings it to the free registers' median less the pixel tree's own
# depth from the mux (measured from the functional input, whose arc
# through the mux is taken as equal). The error of each pass's estimate
# corrects the next.
proc balance_scan_clock_mux {test_pin func_pin} {
    global balance_tolerance balance_passes balance_wire_delay balance_repeat cts_root_buffer
    set block [ord::get_db_block]
    set mux [$test_pin getInst]
    set test_name "[$mux getName]/[[$test_pin getMTerm] getName]"
    set func_name "[$mux getName]/$func_pin"
    set output "NULL"
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {![info exists ::balance_removed]} {
        set ::balance_removed [dict create]
    }
    set correction 0.0
    set placed {}
    set mux_position [pin_centre $test_pin]
    for {set pass 1} {$pass <= $balance_passes} {incr pass} {
        estimate_parasitics -placement
        set free {}
        foreach entry [clock_tree_nets] {
            foreach iterm [clock_sinks [lindex $entry 0]] {
                lappend free [pin_arrival $iterm]
            }
        }
        set pixel {}
        foreach iterm [clock_sinks $output] {
            lappend pixel [pin_arrival $iterm]
        }
        if {![llength $free] || ![llength $pixel]} {
            error "clock balance: no register behind the clk_core tree or the scan clock mux"
        }
        set depth [expr {[median $pixel] - [get_property [get_pins $func_name] arrival_max_rise]}]
        set target [expr {[median $free] - $depth}]
        if {$placed ne {}} {
            set now [get_property [get_pins $test_name] arrival_max_rise]
            set correction [expr {$correction + $now - $placed}]
            puts [format "clock balance: scan mux pass %d, test input at %.3f ns, target %.3f ns, estimate %.3f ns" \
                      $pass $now $target $placed]
            if {abs($now - $target) <= $balance_tolerance} {
                break
            }
            # Take the branch back to its tap
            set old [$test_pin getNet]
            $test_pin disconnect
            remove_unloaded $old
        }
        set best {}
        foreach candidate [tree_candidates] {
            lassign $candidate net arrival driver_position net_name
            set distance [distance_um $mux_position $driver_position]
            set estimate [expr {$arrival + $balance_wire_delay * $distance + $correction}]
            set cost [expr {abs($estimate - $target)}]
            if {$best eq {} || $cost < [lindex $best 1]} {
                set best [list $net $cost $arrival $distance $driver_position $estimate]
            }
        }
        lassign $best net cost arrival distance driver_position estimate
        lassign $driver_position x0 y0
        lassign $mux_position x1 y1
        set repeaters [repeat_clock_wire $net $test_pin $x0 $y0 $x1 $y1 scan_clock_${pass}]
        set placed $estimate
        puts [format "clock balance: scan mux pass %d, pixel tree depth %.3f ns, target %.3f ns, tap %s at %.3f ns, %.0f um, %d repeaters" \
                  $pass $depth $target [$net getName] $arrival $distance $repeaters]
    }
    estimate_parasitics -placement
    set now [get_property [get_pins $test_name] arrival_max_rise]
    puts [format "clock balance: scan mux test input at %.3f ns, target %.3f ns" $now $target]
}
