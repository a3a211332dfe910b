# ----------------------------------------------------------------------------
# fanout_tree.tcl  Buffer trees by location for nets of high fanout
# ----------------------------------------------------------------------------

# The electrical repair buffers a net along its Steiner tree: each buffer
# takes the loads near it and the next buffer, so a net whose loads spread
# over the die becomes a chain. On run H of run record pnr-link the core
# reset net ran through 35 buffers in series and the FIFO's read select
# nets through up to 28, which made the worst setup and recovery paths of
# the placed design. Before that repair, each net with more than
# fanout_tree_min loads, or with more than fanout_tree_leaf loads over a
# box whose half perimeter exceeds fanout_tree_span um, therefore gets a
# tree: its loads are cut by location into groups of at most
# fanout_tree_leaf, each group gets a buffer at the member nearest its
# centre, and the buffers are grouped again in the same way until the
# driver has at most fanout_tree_leaf loads. The repair then sizes the
# tree's buffers and repeats its long upper wires.
#
# Clock nets and the nets of tie cells are left alone; the scan enable
# already has its own tree from scan.py.

set fanout_tree_min      48
set fanout_tree_leaf     32
set fanout_tree_span     300.0
set fanout_tree_leaf_cell  sky130_fd_sc_hd__buf_8
set fanout_tree_upper_cell sky130_fd_sc_hd__buf_8

# Loads of a net as {iterm x y}, with a flag set when any load is a clock
# pin; output ports are left on the net and not counted.
proc fanout_tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return {}
        }
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                           [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $loads
}

# Half perimeter of the loads' box, um
proc fanout_tree_span {loads} {
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

proc fanout_tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Cuts points into the given number of groups by recursive bisection
# along the longer side of their box, each cut in proportion to the
# groups on either side.
proc fanout_tree_partition {points groups} {
    if {$groups <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set left_groups [expr {$groups / 2}]
    set cut [expr {int(round([llength $sorted] * double($left_groups) / $groups))}]
    return [concat [fanout_tree_partition [lrange $sorted 0 [expr {$cut - 1}]] $left_groups] \
                   [fanout_tree_partition [lrange $sorted $cut end] [expr {$groups - $left_groups}]]]
}

proc fanout_tree_net {net index} {
    global fanout_tree_leaf fanout_tree_leaf_cell fanout_tree_upper_cell
    set block [ord::get_db_block]
    set site [[[[ord::get_db] findMaster $fanout_tree_leaf_cell] getSite] getWidth]
    set loads [fanout_tree_loads $net]
    set level 0
    set buffers 0
    while {[llength $loads] > $fanout_tree_leaf} {
        set master [[ord::get_db] findMaster [expr {$level ? $fanout_tree_upper_cell : $fanout_tree_leaf_cell}]]
        set groups [expr {int(ceil([llength $loads] / double($fanout_tree_leaf)))}]
        set next {}
        set g 0
        foreach group [fanout_tree_partition $loads $groups] {
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
                continue
            }
            set sx 0
            set sy 0
            foreach load $group {
                incr sx [lindex $load 1]
                incr sy [lindex $load 2]
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            # The buffer stands at the member nearest the group's centre,
            # so that it never lands inside a macro or a strip without
            # rows, where legalization would move it far from its loads.
            set best -1
            foreach load $group {
                set d [expr {abs([lindex $load 1] - $cx) + abs([lindex $load 2] - $cy)}]
                if {$best < 0 || $d < $best} {
                    set best $d
                    set x [lindex $load 1]
                    set y [lindex $load 2]
                }
            }
            set name fanout_tree_${index}_${level}_$g
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            $buffer setLocation [expr {$x - $x % $site}] $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr g
            incr buffers
        }
        set loads $next
        incr level
    }
    return [list $buffers $level]
}

proc fanout_trees {} {
    global fanout_tree_min fanout_tree_leaf fanout_tree_span
    set block [ord::get_db_block]
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL RESET SCAN TIEOFF} || [$net isSpecial]} {
            continue
        }
        if {[$net getITermCount] <= $fanout_tree_leaf} {
            continue
        }
        set driver [fanout_tree_driver $net]
        if {$driver ne "" && [regexp {__conb_} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads [fanout_tree_loads $net]
        if {[llength $loads] > $fanout_tree_min} {
            lappend candidates $net
        } elseif {[llength $loads] > $fanout_tree_leaf && [fanout_tree_span $loads] > $fanout_tree_span} {
            lappend candidates $net
        }
    }
    set index 0
    set total 0
    foreach net $candidates {
        set name [$net getName]
        set count [llength [fanout_tree_loads $net]]
        lassign [fanout_tree_net $net $index] buffers levels
        puts [format "fanout tree: %s, %d loads, %d buffers in %d levels" $name $count $buffers $levels]
        incr total $buffers
        incr index
    }
    puts "fanout tree: $total buffers on $index nets"
    return $total
}
