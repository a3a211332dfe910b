# ----------------------------------------------------------------------------
# trunk_rule.tcl  Non-default routing rules taken off the clock trunks
# ----------------------------------------------------------------------------

# Takes every net's non-default rule off (the tree builder's rule and the
# plan's clock_trunk rule) and returns how many nets had one. Their
# wires, where routed, stay as drawn.
proc clear_net_rules {} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    return $cleared
}
