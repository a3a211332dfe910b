# ----------------------------------------------------------------------------
# route_settings.tcl  Settings of the routing, ECO and finish stages of tce
# ----------------------------------------------------------------------------

# Kept apart from settings.tcl, so that a change here reruns only the
# stages from routing on.

# Global routing may end with overflow left, which the detailed router
# then has to clear: run H's route ended its extra iterations with 13
# tracks over at the centre-bottom macro's read pins (run record
# pnr-link). The stack channel's overflow of run pnr-closure became
# detours and routing, DRC and LVS faults, so each run's overflow is read
# in its congestion report before the detailed route is judged. The
# detailed router stops after nine iterations (end iteration 8): the
# fourth took the frozen RTL's placement from 26,525 to 5,115 violations
# (run record pnr-freeze), the later ones work on few.
set route_allow_congestion 1
set droute_iterations      8

# The router weighs each net's wire resistance in its layer choice. On
# the tree of run pnr-lanes P it took clk_core on the global routes from
# -3.697 to -3.197 ns (TNS -969.7 to -807.8 ns), chiefly by shortening
# the detours of the clock trunks (run record pnr-global-route).
set route_resistance_aware 1

# Clock trunks with double width and double spacing on the clock layers.
# Off: on the placement of run I (run record pnr-trees) the global route
# with the rule ended each 50 extra iterations with overflow on a trunk
# net, turned the rule off on that one net and began again (three rounds
# in 80 minutes); with no rule it ends after one round. In run H the ECO
# stage's reroute also left 56 of the rule's 102 nets open. With the rule
# off, the tree builder's own rule (double spacing) is taken off too.
set route_trunk_rule       0

# Repair on global-route parasitics ahead of detailed routing: electrical
# repair, then setup at the slow corner and hold at both corners. The
# setup repair works on the worst fifth of the violating endpoints and
# stops after four passes, since each move is routed again.
set route_repair           0
set route_repair_tns       20
set route_repair_passes    4

# The ECO round repairs the worst fifth of the violating endpoints in at
# most six passes.
set eco_repair_tns         20
set eco_repair_passes      6

# Extraction rules by corner
set rc_rules(slow) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(fast) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
