# ----------------------------------------------------------------------------
# check_flow.tcl  Constraints, macros and supplies of a flow database
# ----------------------------------------------------------------------------

source flow/common.tcl

set results {}

proc check {name passed {detail ""}} {
    global results
    lappend results $passed
    puts [format "%-4s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

read_timing_views
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints
# ============================================================================

if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}

# A name that matches nothing is only a warning to the timer, so the
# messages of reading the SDC are kept and searched.
sta::redirect_string_begin
read_sdc $sdc_file
set messages [sta::redirect_string_end]

set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
check "constraints match objects" [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] [lrange $unmatched 0 2]"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set count 0
regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count
check "no unconstrained endpoint" [expr {$count == 0}] \
    "$count [lrange [split [string trim $unconstrained] \n] 1 3]"

# ============================================================================
# Macros
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set grid [expr {round($manufacturing_grid * $dbu)}]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {!$inside || $x % $grid || $y % $grid
            || [lsearch -exact $allowed_orientations [$inst getOrient]] < 0
            || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal [$inst getName]
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[$first getName]/[$second getName]"
        }
    }
}
check "macros legal" [expr {[llength $illegal] == 0 && [llength $macros] == $sram_count}] \
    "[llength $macros] macros, illegal: $illegal"

# ============================================================================
# Supplies
# ============================================================================

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check "supply pins connected" [expr {[llength $loose] == 0}] "[llength $loose] [lrange $loose 0 2]"

foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set pins [expr {$net eq "NULL" ? 0 : [llength [[$block findBTerm $net_name] getBPins]]}]
    set status [catch {check_power_grid -net $net_name} message]
    check "grid $net_name" [expr {$status == 0 && $pins > 0}] "$pins pins $message"
}

# ============================================================================
# Verdict
# ============================================================================

set passed [llength [lsearch -all $results 1]]
set failed [expr {[llength $results] - $passed}]
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
