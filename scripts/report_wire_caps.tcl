# ----------------------------------------------------------------------------
# report_wire_caps.tcl  Wire capacitance of every signal net
# ----------------------------------------------------------------------------

# Usage: CHECK_ODB=... CHECK_PARASITICS=global_routing|spef|extract [CHECK_SPEF=...]
#        CHECK_OUT=file.csv openroad report_wire_caps.tcl
# Writes net name, half-perimeter of its pins and wire capacitance at the
# slow corner, and the clk_core slack on the same parasitics. Mode extract
# extracts a routed database with the slow corner's rules and writes the
# SPEF to CHECK_SPEF first.

source flow/common.tcl

load_stage $::env(CHECK_ODB)
set_propagated_clock [all_clocks]
switch $::env(CHECK_PARASITICS) {
    spef           { read_spef -corner slow $::env(CHECK_SPEF) }
    extract {
        source flow/route_settings.tcl
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rc_rules(slow)
        write_spef $::env(CHECK_SPEF)
        read_spef -corner slow $::env(CHECK_SPEF)
    }
    global_routing { estimate_parasitics -global_routing }
    default        { error "report_wire_caps: unknown parasitics $::env(CHECK_PARASITICS)" }
}

# ============================================================================
# Slack
# ============================================================================

lassign [clock_slack clk_core] worst total
set failing [llength [find_timing_paths -path_group clk_core -path_delay max -corner slow \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
puts [format "clk_core  WNS %.3f ns  TNS %.1f ns  %d failing endpoints" $worst $total $failing]

# ============================================================================
# Nets
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::find_scene slow]
set out   [open $::env(CHECK_OUT) w]
puts $out "net,hpwl_um,wire_ff"
set nets 0
set total_ff 0.0
foreach db_net [$block getNets] {
    if {[$db_net isSpecial] || [$db_net getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach iterm [$db_net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$db_net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] < 2} {
        continue
    }
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach box $boxes {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    set name [$db_net getName]
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq {}} {
        error "report_wire_caps: net $name is not in the timing graph"
    }
    set wire_ff [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    set hpwl [expr {($x1 - $x0 + $y1 - $y0) / $dbu}]
    puts $out [format "%s,%.2f,%.4f" $name $hpwl $wire_ff]
    set total_ff [expr {$total_ff + $wire_ff}]
    incr nets
}
close $out
puts [format "nets %d  wire capacitance %.1f pF" $nets [expr {$total_ff / 1000.0}]]
