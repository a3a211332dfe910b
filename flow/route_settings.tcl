# ----------------------------------------------------------------------------
# route_settings.tcl  Settings of the routing, ECO and finish stages of tce
# ----------------------------------------------------------------------------

# Kept apart from settings.tcl, so that a change here reruns only the
# stages from routing on.

# Global routing goes on to detailed routing with overflow left, and the
# detailed router stops after a bounded number of iterations, so a dirty
# design still reaches a GDS whose violations are counted. On the frozen
# RTL's placement each of the first iterations took 12 to 15 minutes at
# eight threads (56,513 violations after the first, 28,600 after the
# second). The fourth iteration (end iteration 3) took them from 26,525
# to 5,115 (run record pnr-freeze), and the later ones work on far fewer
# violations, so the router now ends after its ninth (end iteration 8).
set route_allow_congestion 1
set droute_iterations      8

# Setup repair on global-route parasitics rebuilds the routes of every
# move: on 128,000 cells its first pass had not ended after 20 minutes.
# The repair after the tree and the ECO round on extracted parasitics
# take its place.
set route_repair           0

# Antenna repair reruns global routing after each round. On 128,000
# cells the first round inserted 5,243 diodes, and the reroute after it
# had not ended after 50 minutes, so the flow does no antenna repair for
# now (0 rounds). check_antennas and sign-off count what is left.
set antenna_iterations     0

# The ECO round repairs the worst fifth of the violating endpoints in at
# most six passes.
set eco_repair_tns         20
set eco_repair_passes      6

# Extraction rules by corner
set rc_rules(slow) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(fast) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
