# ----------------------------------------------------------------------------
# report_clocks.tcl  Clock insertion delay and skew by branch
# ----------------------------------------------------------------------------

# Usage: CHECK_ODB=... [CHECK_SPEF=...] CHECK_CORNER=slow|fast openroad report_clocks.tcl
# One corner a session, so that no other corner's delays mix in.

source flow/common.tcl

set corner $::env(CHECK_CORNER)
set timing_corners [list $corner]
set ::clock_tree_built 1
load_stage $::env(CHECK_ODB)

# Without a SPEF, as after the tree, the wires are estimated from placement.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ============================================================================
# Sinks by branch
# ============================================================================

# The tree builder names each net after the root of its branch: the
# register trees, the macro branch of clk_core, whose delay buffers drive
# delaynet_* nets, and one tree behind each clock gate.
set groups {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1]] {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set name [get_full_name $net]
    if {[regexp {^clknet_(?:leaf_)?[0-9_]*_*(?:leaf_)?(.+)$} $name -> root]} {
        if {$root eq "clk_core_regs"} {
            set group "clk_core registers"
        } elseif {$root eq "clk_core"} {
            set group "clk_core macros and gates"
        } elseif {$root eq "pixel_clock"} {
            set group "clk_pix registers"
        } else {
            set group "gated branches"
        }
    } elseif {[string match delaynet_* $name]} {
        set group "clk_core macros and gates"
    } else {
        set group "unbuffered ($name)"
    }
    dict lappend groups $group $pin
}

# ============================================================================
# Report
# ============================================================================

puts [format "%-30s %6s %8s %8s %8s %8s" "branch ($corner)" sinks min mean max spread]
foreach group [lsort [dict keys $groups]] {
    set arrivals {}
    foreach pin [dict get $groups $group] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        puts [format "%-30s %6d  no arrival" $group [llength [dict get $groups $group]]]
        continue
    }
    set sorted [lsort -real $arrivals]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-30s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}
report_clock_skew -setup
report_clock_skew -hold
