# ----------------------------------------------------------------------------
# tce_common.sdc  Environment shared by the tce modes
# ----------------------------------------------------------------------------

set constraint_kit sky130hd
if {[info exists ::env(KIT)]} {
    set constraint_kit $::env(KIT)
}
source [file join [file dirname [info script]] kit $constraint_kit.sdc]

# ============================================================================
# Clock network
# ============================================================================

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell $port_driver_cell -pin $port_driver_pin [all_inputs]
set_load $port_load [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# SRAM and transition
# ============================================================================

# The sky130 SRAM has a typical view only, which every corner reads, so its
# delays get a wider derate in place of the missing corners.
if {$sram_derate > 0} {
    set_timing_derate -early [expr {1.0 - $sram_derate}] -cell_delay [get_lib_cells */$sram_cell]
    set_timing_derate -late  [expr {1.0 + $sram_derate}] -cell_delay [get_lib_cells */$sram_cell]
}

if {$max_transition > 0} {
    set_max_transition $max_transition [current_design]
}

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
