# ----------------------------------------------------------------------------
# report_loop.tcl  Tracking-loop slack by edge and lane
# ----------------------------------------------------------------------------

# Usage: CHECK_ODB=... CHECK_PARASITICS=ideal|placement|global_routing|spef
#        [CHECK_SPEF=slow corner SPEF] CHECK_LANES="0 1 ..." CHECK_OUT=file
#        openroad report_loop.tcl
# Edges follow the loop latency table of the specification. Each row is the
# worst path from the registers of one edge to those of the next. The rows
# of one lane may come from different bits, so their sum is a lower bound
# on the slack that clock skew could share around any one register cycle.

source flow/common.tcl

load_stage $::env(CHECK_ODB)
switch $::env(CHECK_PARASITICS) {
    ideal {}
    spef {
        set_propagated_clock [all_clocks]
        read_spef -corner slow $::env(CHECK_SPEF)
    }
    placement - global_routing {
        set_propagated_clock [all_clocks]
        estimate_parasitics -$::env(CHECK_PARASITICS)
    }
    default { error "report_loop: unknown parasitics $::env(CHECK_PARASITICS)" }
}

# ============================================================================
# Whole clock
# ============================================================================

set worst 0.0
set total 0.0
set failing 0
foreach path_end [find_timing_paths -path_group clk_core -path_delay max -corner slow \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [expr {[$path_end slack] * 1e9}]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
}
set out [open $::env(CHECK_OUT) w]
puts $out [format "clk_core  WNS %.3f ns  TNS %.1f ns  %d failing endpoints" $worst $total $failing]

# ============================================================================
# Register sets
# ============================================================================

set all_cells [get_cells *]

proc cells_matching {pattern} {
    global all_cells
    set found {}
    foreach cell $all_cells {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

set macros {}
foreach cell $all_cells {
    if {[string match sky130_sram* [get_property $cell ref_name]]} {
        lappend macros $cell
    }
}
set address_pins {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[string match addr1* [get_name $pin]]} {
            lappend address_pins $pin
        }
    }
}
if {[llength $macros] != 8 || [llength $address_pins] != 72} {
    error "report_loop: [llength $macros] macros, [llength $address_pins] read address pins"
}

set end "\[\\\[\$\]"
set tracker(4) [cells_matching "^u_tracker\\.(terms_\[xy\]|queue|queue_filled|queue_count)$end"]
set tracker(5) [cells_matching "^(u_tracker\\.)?(phase_\[xy\]|accumulator_\[xy\]|integrator_\[xy\])\\\["]
set tracker(6) [cells_matching "^u_addr_gen\\.(address_fx|address_fy|address_row_clamp|address_top_odd|fx_copy|row_clamp_copy|row_select_copy|top_odd_copy|xbar_clamp_left|xbar_clamp_right|xbar_shift)$end"]
set tracker(7) [cells_matching "^(u_store\\.read_word_|u_xbar_(even|odd)\\..*position\\\[|u_addr_gen\\.(read_row_clamp|read_row_select|read_top_odd)$end)"]

# ============================================================================
# Edges
# ============================================================================

puts $out [format "%-5s %-5s %10s %10s  %-60s %s" lane edge "slack (ns)" "skew (ns)" start end]
foreach lane $::env(CHECK_LANES) {
    set lane_prefix "^g_lane\\\[$lane\\\]\\."
    set compare "${lane_prefix}u_compare\\."
    set edge(0) [cells_matching "${lane_prefix}u_(compare|resample)\\.template_value\\\["]
    set edge(1) [cells_matching "${compare}(scaled_sum|scaled_carry|level|level_high|level_low|threshold_full|gain_gradient_y)$end"]
    set edge(2) [cells_matching "${compare}(residual|defect|residual_gradient_x|residual_gradient_y)$end"]
    set edge(3) [cells_matching "${compare}product_\[xy\]\\\["]
    set edge(4) $tracker(4)
    set edge(5) $tracker(5)
    set edge(6) [concat $tracker(6) $address_pins]
    set edge(7) $tracker(7)
    set edge(8) [cells_matching "${lane_prefix}u_resample\\.(h_even|h_odd|row_select|d_even|d_odd)\\\["]
    set edge(9) $edge(0)
    for {set k 0} {$k <= 9} {incr k} {
        if {[llength $edge($k)] == 0} {
            error "report_loop: lane $lane, edge $k matches no register"
        }
    }

    set sum 0.0
    for {set k 1} {$k <= 9} {incr k} {
        set from $edge([expr {$k - 1}])
        if {$k == 7} {
            set from [concat $tracker(6) $macros]
        }
        set worst_path {}
        foreach path_end [find_timing_paths -from $from -to $edge($k) -path_delay max \
                              -corner slow -group_path_count 1] {
            if {$worst_path eq "" || [$path_end slack] < [$worst_path slack]} {
                set worst_path $path_end
            }
        }
        if {$worst_path eq ""} {
            error "report_loop: lane $lane, edge $k has no timed path"
        }

        # Path pins run from the end point back to the clock source.
        set pins [[$worst_path path] pins]
        set start [lindex $pins end]
        foreach pin $pins {
            if {[regexp {/(CLK|clk1)$} [get_full_name $pin]]} {
                set start $pin
                break
            }
        }
        # Skew is the launch clock's arrival less the capture clock's, as the
        # timer gives it for the path, so a positive skew is time lost.
        set slack [expr {[$worst_path slack] * 1e9}]
        set skew [expr {[$worst_path clk_skew] * 1e9}]
        set sum [expr {$sum + $slack}]
        puts $out [format "%-5s %-5s %10.3f %10.3f  %-60s %s" $lane $k $slack $skew \
                       [get_full_name $start] [get_full_name [lindex $pins 0]]]
    }
    puts $out [format "%-5s %-5s %10.3f" $lane sum $sum]
}
close $out
