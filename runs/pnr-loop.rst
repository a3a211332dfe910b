=============================================
Run Record: Read Clock, Mapping and Lane Plan
=============================================

1 Runs
======

Run W of run record pnr-global-route (commit 746a61d, built by ``make``)
misses ``clk_core`` by 3.239 ns on its global routes. Its worst paths
run from the read registers beside the column macros into the lanes'
horizontal blend, from the compare stage into the fit accumulator's
sums, and inside the lanes from the row selects into the vertical blend.
This record covers five trials against those paths: an early clock for
the read registers, a mapping that keeps ABC's upsized gates, two
placements of the tracking loop below the stack, and the repair on the
global routes with the tree's routing rules taken off. Three runs with
other router seeds on run W's tree measure the router's margin. Every
run used seed 42 (the Q runs only in placement and tree) and four
threads in a build folder of its own. Slack is for ``clk_core`` at the
slow corner in mode ``func``.

The runs are listed below.

=====  ===================================================  =========================
Run    What changed against run W                           Stages
=====  ===================================================  =========================
E1     read-word clock gates on a feed of their own         tree, global route
EH18,  E1 on the placements of runs pnr-lanes H18, H19      tree, global route
EH19,  and H21
EH21
N      synthesis without ABC's downsizing step              synthesis to global route
G      unit guides with the lanes in the upper two thirds   global placement
       of the centre
G2     registers of the tracking loop fixed in planned      placement
       areas below the stack for the second pass
R1     repair on the global routes, tree rules taken off    global route, repair
Q7,    the router's seed 7, 13 or 99 instead of 42          global route
Q13,
Q99
=====  ===================================================  =========================

2 Read Clock Feed
=================

The read registers capture the macros' data in the half cycle after the
falling edge, which had 4.9 ns to spare after the tree (run record
pnr-plan), and launch into the lanes' horizontal blend, the worst
cycle of the tracking loop. Run E1 (trial code in the tree stage, not
committed) takes the eight read-word clock gates off the register tree
after the gate balancing and hangs them on a net of their own, buffered
from the trunk net whose driver gives the earliest estimated arrival at
the farthest gate (the clock port buffer's net). The gates' clock pins
then read 1.61 to 2.71 ns after the edge, against 3.61 to 4.19 ns on
the register tree:

::

   read clock feed: u_store.u_read_word_even_bank0_gate.u_gate   clock  2.712 ns, was  4.022 ns
   read clock feed: u_store.u_read_word_even_bank3_gate.u_gate   clock  1.606 ns, was  4.187 ns
   read clock feed: 8 gates from clock_port_net15609, estimate 1.625 ns at the farthest

The criterion, stated before the perturbed starts were run, was that
the global routes gain in WNS in every start of four and by at least
0.3 ns in start P, that TNS improves in every start, and that every
router run ends without overflow in its final table.

=====  ========================  ========================  ========================
Start  After the tree with       Global route WNS, TNS     Global route WNS, TNS
       (ns)                      without (ns)              with (ns)
=====  ========================  ========================  ========================
P      -1.782, -142.8            -3.239, -816.8            GRT-0116, 81 cells over
H18    -1.686, -104.1            -3.751, -735.5            -3.033, -643.5
H19    -2.292, -187.7            -4.001, -876.5            -3.820, -836.3
H21    -2.257, -158.5            -3.587, -808.8            -3.602, -768.5
=====  ========================  ========================  ========================

On start P the router stopped in its second round of congestion
passes:

::

   met2            419692        258245           61.53%             0 / 18 / 52
   met4            294986         97791           33.15%             0 /  7 / 20
   Total          1547516        807039           52.15%             3 / 26 / 81
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its routing cells over capacity lie at the west gap's mouth below the
stack (x 994 to 1,035 um, y 697 to 745 um), where the run W router had
also needed 42 extra passes. The routed wire grew from 7.38 to 7.61 m,
though the legalized HPWL after the tree was the same to 0.1%. The tree
stage's hold repair inserted 422 buffers against 277, 31 of the extra
ones in the fit solver, and the area from x 900 to 1,800 um and y 500
to 900 um held 38 hold buffers against 37. Whether the feed's long wires or
the changed tree start the detours there was not settled, since the
failed route wrote no guides.

Where it routes, the feed gains 0.72 and 0.18 ns in starts H18 and H19
and loses 0.015 ns in start H21, where the lanes' vertical blend
(``row_select[0]`` into ``template_value[9]`` of lane 4) and the
crossbar positions into the blend are then the worst paths. TNS
improves by 40 to 92 ns in those three starts. The half cycle keeps
+3.618 ns at the slow corner on run EH18's global routes
(``u_even_bank3`` into ``read_word_even_bank3[27]``), so the macro would
have about 4.1 ns for its read in the typical-only view's terms, and
its hold is +7.111 ns. The worst paths of run EH18 are then the fit
accumulator's linear sums (``observed`` into ``sum_o``), the crossbar
positions into the blend and the products' tree (``mixed`` into
``tree_to``). The feed is not taken: start P does not route and start H21 does not
gain.

3 Mapping Without Downsizing
============================

ABC reaches 9,566 ps in its own delay model against the target of
9,500 ps, and relaxes every shorter path towards that delay. A target of
8,000 ps gave the same netlist to the last byte, since neither target
is met. Mapping without area flow rounds (``&nf -F 0``) stopped ABC on
an assertion (``giaNf.c:155: Nf_CutFromHandle``). Run N dropped the
downsizing step (``dnsize``) after the upsizing, so every gate keeps the
size that the delay target asked for:

=============================  ==============  ==============
Figure                         Run W           Run N
=============================  ==============  ==============
ABC delay (ps)                 9,566           9,571
ABC logic area (um2)           473,220         533,533
effective utilization          0.642           0.655
placed WNS, TNS (ns)           -1.775, -168.7  -2.630, -125.8
after the tree WNS, TNS (ns)   -1.793, -161.3  -2.787, -135.5
global route                   -3.239, -816.8  GRT-0116, 105 cells over
=============================  ==============  ==============

The larger gates lower TNS at placement but not the worst paths, which
are set by wires, and the router did not end without overflow. The
mapping is not taken.

4 Lane Plan
===========

The placed registers show the loop spread across the die. In run W the
lanes' resample registers stand in the gaps beside the stack
(y 1,000 to 1,650 um), their compare registers below the stack
(y 300 to 500 um) and the tracker at the south edge (y 87 um). Lane 4's
path from ``row_select[4]`` into ``template_value[9]`` thus carries
eleven wire buffers in a row, one of them driving 0.271 pF, 3.4 ns of
its 14.7 ns.

Run G turned on the unit guides with the lanes in the upper two thirds
of the centre below the stack, the crossbars and the address generator
at the middle of the lanes' top edge, and the tracker and the fit sums
below the lanes. After global placement the units stood where the
unguided flow puts them (resample registers at y 1,015 to 1,663 um,
tracker at y 143 um), so the guides, which only set start positions,
again did not hold (as in run record pnr-plan). It was stopped there.

Run G2 (trial code in the placement stage, not committed) fixed the
registers of each lane, the crossbars, the address generator, the
tracker and the fit sums in planned areas for the second global
placement pass: eight lane columns side by side below the stack, each
with its resample registers on top and its compare registers below,
the crossbars at the middle of the top edge, the tracker and the fit
sums below the lanes. Scaled by the first pass's 5th to 95th
percentiles, the clamped registers piled up on the areas' edges and
the placer diverged (GPL-0305); spread by rank, the pass ended. The
placement repair then read:

::

   0* |  ...  |  -15.292 |  -3520.8 |  -3279.3 |  1025 | u_tracker.accumulator_y\[5\]$_DFF
   final | ... |   -7.713 |  -2916.5 |  -1634.3 |   832 | g_lane\[7\].u_resample.h_even\[11

The outer lanes now stand up to 1,600 um from the read registers of the
far column, and the read words into lane 7's blend miss by 7.7 ns
against 1.8 ns. The run was stopped at placement. The lanes beside the
stack, each near the read registers of its side, are the better of the
two arrangements, and the spread of the compare stage is the cost.

5 Repair on the Global Routes
=============================

Run I of run record pnr-global-route stopped in the incremental route
with GRT-0183 on a clock-gate net whose rule the router had dropped.
Run R1 (on run W's tree) took every non-default rule off the nets before
the global route (102 trunk nets, so the trunk rule was not applied) and
turned on the stage's repair (setting ``route_repair``). Without the
rules the global route read -3.248 ns (TNS -811.7 ns) against run W's
-3.239 ns, in 6 minutes. The repair then ran on the global-route
parasitics:

::

   final |     +1.7% |    7983 |    1106 |          6479 |         0
   [INFO RSZ-0034] Found 8394 slew violations.
       0* |  ...  |   -3.175 |    -1960.9 |     -826.1 |    788 | g_lane\[4\].u_resample.h_even\[12\]$_DFF_P_
    final |  ...  |   -3.132 |    -1859.0 |     -706.3 |    748 | g_lane\[4\].u_resample.h_even\[12\]$_DFF_P_
   [INFO RSZ-0032] Inserted 15 hold buffers.

The electrical repair mended every slew violation, and the setup repair
gained 0.043 ns and 120 ns of TNS on the worst fifth of the violating
endpoints. The legalization after it moved cells by up to 350 um (83,856
um in all, HPWL +3%). The repairs and the legalization took 17 minutes,
and the incremental route that follows had printed nothing after 67
minutes, when the trial's 90-minute limit stopped the stage. No GRT-0183
came up in that time. The repair stays off: it gains little on the worst
paths, which are set by wires, and the stage did not end.

6 Result
========

Nothing of this record is taken. The early read clock gains where the
router ends, but one start of four does not route and one does not
gain; keeping ABC's upsized gates and planning the loop below the stack
both place worse, and the guides do not hold; the repair on the global
routes gains 0.04 ns before its incremental route, which did not end in
67 minutes. The flow's global routes still miss ``clk_core`` by
3.239 ns (run W), so no detailed route was started.

Every trial that moved the placement or the tree by a small step ran
into the router's margin at the west gap's mouth below the stack: run W
ended without overflow after 42 extra passes, and runs E1 and N, which
changed the tree and the netlist a little, stopped with 81 and 105 cells
over capacity. Routed again with three other router seeds (runs Q7, Q13
and Q99, trunk rule on), run W's tree ended without overflow in every
case, at -3.267, -3.337 and -3.215 ns (TNS -810.1, -818.5 and -805.1
ns), but seed 7 needed a second round of extra passes and seed 99 all 50
passes of the first. Any change that is judged by one start at global
route is judged as much by that margin as by its own effect. The paths
that remain are set by the distance between the units of the tracking
loop: the read registers stand at the macros on both sides and above the
stack, the lanes beside the stack near them, and the compare stages, the
tracker and the fit below it.
