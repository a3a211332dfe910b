# ----------------------------------------------------------------------------
# clock_mends.tcl  Clock tree mends on the routed database of tce
# ----------------------------------------------------------------------------

# Sourced by eco_clock.tcl after clock_balance.tcl. Three mends, each on
# a few nets; the ECO stage legalizes the cells they add or move and
# routes again the nets whose pins changed or moved.

# A gated tree buffer further than this from the point of the shortest
# wires it joins moves there, and an SRAM clock pin further than this
# from its leaf buffer gets buffers of its own (um).
set eco_clock_reach  150.0
# Passes of the buffer moves, from the leaves up
set eco_clock_passes 4

# Clock nets driven by a clock buffer, with the driving pin
proc eco_clock_buffer_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [clock_repeater [[$iterm getInst] getMaster]]} {
                lappend nets [list $net $iterm]
            }
        }
    }
    return $nets
}

# Centres of the pins of a net other than the driver, in database units
proc eco_load_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend points [pin_centre $iterm]
        }
    }
    return $points
}

# Manhattan length of the wires from a point to each of the points, in um
proc eco_star_length {here points} {
    set length 0.0
    foreach point $points {
        set length [expr {$length + [distance_um $here $point]}]
    }
    return $length
}

# The clock gate, if any, at the root of the buffers above a net
proc eco_gate_above {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[regexp {dlclkp} [$master getName]]} {
            return $inst
        }
        if {![clock_repeater $master]} {
            return {}
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

# ----------------------------------------------------------------------------
# Buffers of gated trees stood at their loads
# ----------------------------------------------------------------------------

# In the tree below a clock gate the tree builder stood buffers up to
# 1,130 um from the registers they drive (the template loader's gate in
# run J of run record pnr-relayout), and the loader's clock pins read up
# to 1,208.6 ps of transition at tt. Each buffer below a gate moves to
# the point that gives the shortest star of wires to its loads and its
# driver (the median of their pins in x and in y), when that point lies
# more than eco_clock_reach um away and shortens the star; the passes go from
# the leaves up, since a moved buffer moves its parent's loads. A first
# version moved each buffer to the centre of its loads alone, which
# suits a leaf but drew an upper buffer away from its driver: the fit
# accumulator's linear clock then reached its registers 0.24 ns later
# (run record pnr-relayout, run L). Only gated trees are touched, so
# the register tree that sets the latency of the port paths keeps its
# buffers.
proc eco_stand_gated_buffers {reach passes} {
    set moved [dict create]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set count 0
        foreach entry [eco_clock_buffer_nets] {
            lassign $entry net driver
            if {[eco_gate_above $net] eq {}} {
                continue
            }
            set inst [$driver getInst]
            set input [[$inst findITerm A] getNet]
            set feed {}
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} {
                    set feed [pin_centre $iterm]
                }
            }
            set points [eco_load_points $net]
            if {$feed ne {}} {
                lappend points $feed
            }
            set here [pin_centre $driver]
            set target [list [median [lmap point $points {lindex $point 0}]] \
                            [median [lmap point $points {lindex $point 1}]]]
            set gain [expr {[eco_star_length $here $points] - [eco_star_length $target $points]}]
            if {[distance_um $here $target] <= $reach || $gain <= 0.0} {
                continue
            }
            lassign $target x y
            set box [$inst getBBox]
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            puts [format "eco clock: %s on %s moves %.0f um, %.0f um less wire to its %d loads and driver" \
                      [$inst getName] [$net getName] [distance_um $here $target] $gain \
                      [expr {[llength $points] - ($feed ne {})}]]
            $inst setLocation [expr {round($x) - $width / 2}] [expr {round($y) - $height / 2}]
            $inst setPlacementStatus PLACED
            dict set moved [$inst getName] 1
            incr count
        }
        if {!$count} {
            break
        }
    }
    return [dict size $moved]
}

# ----------------------------------------------------------------------------
# SRAM clock pins on buffers of their own
# ----------------------------------------------------------------------------

# Each SRAM clock pin joined the register leaf nearest to it once the
# tree was built (clock_balance.tcl), and on run J the wire from that
# leaf round the macro to the pin on its far side ran up to 750 um. The
# leaf's registers then read up to 416 ps of clock transition at tt. A
# pin further than eco_clock_reach um from its leaf buffer is driven by
# buffers of its own, the first beside the leaf buffer and the others
# every balance_repeat um toward the pin, so that the long wire no
# longer loads the leaf. A first version fed that buffer from the net
# above the leaf, beside the pin, and a register on that net then read
# 473 ps at the slow corner (run record pnr-relayout, run L).
proc eco_buffer_sram_clocks {reach} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq {} || ![clock_repeater [[$driver getInst] getMaster]]} {
                continue
            }
            set pin [pin_centre $iterm]
            set start [pin_centre $driver]
            set length [distance_um $start $pin]
            if {$length <= $reach} {
                continue
            }
            set name [string map {. _ / _} "eco_[$inst getName]_[[$iterm getMTerm] getName]"]
            set buffers [repeat_clock_path $net $iterm [concat $start $pin] $name]
            puts [format "eco clock: %s/%s, %.0f um from %s, on %d buffers of its own" \
                      [$inst getName] [[$iterm getMTerm] getName] $length \
                      [[$driver getInst] getName] $buffers]
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Long clock gate outputs repeated
# ----------------------------------------------------------------------------

# The template loader's clock gate stands by its enable logic, and on
# run J its output ran 1,050 um to the first buffer of its tree, driven
# by the gate's own output stage: 1.44 ns of transition at the slow
# corner. A gate whose output runs further than eco_gate_reach um to a
# single load is repeated like the clock trunks, with clock buffers
# every balance_repeat um from the gate along the straight line.
set eco_gate_reach 400.0

proc eco_repeat_gate_outputs {reach} {
    global clock_gate_cell
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $clock_gate_cell} {
            continue
        }
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set load [lindex $loads 0]
        lassign [pin_centre $output] x0 y0
        lassign [pin_centre $load] x1 y1
        set length [distance_um [list $x0 $y0] [list $x1 $y1]]
        if {$length <= $reach} {
            continue
        }
        set name [string map {. _ / _ \\ {} [ _ ] _} "eco_[$inst getName]"]
        set buffers [repeat_clock_path $net $load [list $x0 $y0 $x1 $y0 $x1 $y1] $name]
        puts [format "eco clock: %s drives %.0f um to %s, repeated by %d buffers" \
                  [$inst getName] $length [[$load getInst] getName] $buffers]
        incr count
    }
    return $count
}
