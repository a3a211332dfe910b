# ----------------------------------------------------------------------------
# eco_clock.tcl  ECO step 1: clock tree mends on the routed database of tce
# ----------------------------------------------------------------------------

# The mends of clock_mends.tcl on run J's routed tree: SRAM clock pins on
# buffers of their own, gated tree buffers stood at their loads, and long
# clock gate outputs repeated. The cells they add or move are legalized
# and their nets routed again (5_3_eco_clock.odb).

source flow/common.tcl
source flow/route_settings.tcl
source flow/clock_balance.tcl
source flow/clock_mends.tcl
source flow/trunk_rule.tcl
source flow/eco_lib.tcl

eco_load $build_dir/5_route.odb

# The router's reroute in the ECO stage left 56 of the 102 nets with the
# clock trunk rule open in run H of run record pnr-link, where the
# detailed route had joined all of them; with the rule taken off those
# nets first, the same reroute left 12 open (run record pnr-trees). The
# nets keep the wires that the detailed route drew under the rule. Since
# the global route runs without the rule (route_trunk_rule 0), no net
# has it here unless that setting is 1.
puts "eco: non-default rule taken off [clear_net_rules] nets"

eco_snapshot
global_route -start_incremental
puts "eco: [eco_buffer_sram_clocks $eco_clock_reach] SRAM clock pins on buffers of their own"
puts "eco: [eco_stand_gated_buffers $eco_clock_reach $eco_clock_passes] gated tree buffers stood at their loads"
puts "eco: [eco_repeat_gate_outputs $eco_gate_reach] clock gate outputs repeated"
eco_legalize
eco_reroute clock
write_stage $build_dir/5_3_eco_clock.odb
