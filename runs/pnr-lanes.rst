============================
Run Record: Lane Placement
============================

1 Runs
======

On the flow of commit ab03449 the worst placed path runs through lane 1,
whose resample registers the global placer puts on both sides of the
centre stack. This record covers the trials that tried to keep each
lane's logic together, the controls that a reading of those trials
asked for, and the change that was taken: the lanes' resample registers
fixed after the first global placement, and a second pass for every
other cell (setting ``lane_anchor``). Every run used the frozen RTL,
the floorplan of commit ab03449, seed 42 and four threads. Slack is for
``clk_core`` at the slow corner in mode ``func``. Runs B to F were made
on an earlier machine, whose databases were not kept, so their figures
come from the stage summaries of that session. The other runs were made
side by side in build folders of their own.

======  ===========================================  =============================
Run     What changed against run A                   Stages
======  ===========================================  =============================
A       nothing: the flow of commit a3bbd35          placement, tree, global route
B       unit guides on (``place_unit_guides``)       placement
C       guides for each lane's resample registers    placement
        on one side, lane 1 west
D       as C, lane 1 east                            placement
E       after the first pass, each lane's minority   placement
        of resample registers mirrored to the other
        side, all lanes' resample registers fixed,
        and a second global placement from scratch
F       as E, the second pass from the first one's   placement
        positions (``-skip_initial_place``)
G       as F, registers touching the stack's halo    placement, tree, global route
        left free, the lane count checked            (stopped)
H       as G without the mirror: the registers       placement, tree, global route
        fixed where the first pass put them
J       as H without fixing: the second pass alone   placement
P       H as committed (d14848f), built by           placement, tree, global route
        ``make``: 688 registers fixed where run H
        fixed 683, and the scan chains ordered by
        name at equal positions
K       P with the repair on the global routes       global route (stopped)
        (``route_repair`` 1)
K2, K3  P with the repair on read-back global-route  global route
        parasitics and a new route, at 50 (K2) and
        100 (K3) congestion iterations
X1, X2  P with every lane register (X1) or every     placement, tree, global route
        placed register (X2) fixed                   (X1), global placement (X2)
Axx     A (Axx) and P (Hxx) with the first pass's    placement, tree, global route
        initial placement limited to xx = 18, 19 or
        21 iterations (``-initial_place_max_iter``,
        20 by default)
======  ===========================================  =============================

2 Cause
=======

Run A repeated the placement of run pnr-clock B to the last digit
(-4.377 ns, TNS -188.9 ns, 258 failing endpoints). Its worst path starts
at ``g_lane[1].u_resample.row_select[4]`` and ends at
``g_lane[1].u_compare.template_value[10]``. Lane 1's resample registers
lie 22 in the west gap beside the stack and 64 in the east gap, with the
even data's horizontal registers on the west and the odd data's on the
east, and its vertical adder tree crosses the stack channel four times.
The other lanes lie on one side each, lanes 0, 5 and 6 west and lanes
2, 3 and 4 east, and lane 7 has all but five registers east. Their
worst paths cross the stack once, in the horizontal
stage from the far column's read registers, and miss by 1.3 to 1.9 ns.

3 Guides and Mirrors (Runs B to G)
==================================

Starting positions did not hold the lanes. With the unit guides of the
placement plan (run B) the tracker, parser and fit units lost more than
the lanes gained (-3.449 ns, TNS -640.4 ns). Guides for the resample
registers alone (runs C and D) were undone by the placer, which split
lanes 0, 3 and 7 instead, and lane 1 ended worse on either side
(-8.636 and -4.587 ns).

Runs E to G mirrored the minority of each lane's resample registers to
the side of the majority (x' = xMin + xMax - x - width), fixed all
lanes' resample registers and placed again. A second pass from scratch
(run E) placed the whole design anew (-3.763 ns, TNS -592.8 ns). From
the first pass's positions (runs F and G) it read -2.102 and -2.065 ns
(TNS -135.0 and -119.1 ns). Run G differs from F only in five
registers that touch the stack's halo, left free. A repeat of run G's
global placement gave a byte-identical database, so the difference
between F and G comes from those registers, not from the placer.

The reading of run G (review findings CR-37 to CR-41) found that the
second pass moves the other cells a median of 110 um, that the mirror
moves the stack crossing into the horizontal stage (run G's worst path
ends at a mirrored register of lane 7, 756 um from its input logic),
and that the gain could not be credited to the mirror without a control
run. Runs H and J are those controls.

4 Controls (Runs H and J)
=========================

Run H fixes the same registers as run G where the first pass left them,
and moves none. Run J runs the second pass with nothing fixed.

==============================  ==========  ==========  ==========  ==========
Figure                          run A       run G       run H       run J
==============================  ==========  ==========  ==========  ==========
HPWL after global placement     3.276e6 um  3.164e6 um  3.168e6 um  3.193e6 um
placed WNS                      -4.377 ns   -2.065 ns   -1.932 ns   -5.282 ns
placed TNS                      -188.9 ns   -119.1 ns   -124.3 ns   -184.2 ns
failing endpoints, placed       258         195         206         --
nets with pins in both gaps     254         198         216         265
and none below the stack
tree WNS                        -3.413 ns   -2.061 ns   -1.810 ns   --
tree TNS                        -177.8 ns   -109.9 ns   -90.0 ns    --
==============================  ==========  ==========  ==========  ==========

The mirror adds nothing that run H lacks, and the second pass alone is
worse than none. In run H lane 1 stays split, yet the register group
of run A's worst path (``template_value``) reads -0.627 ns. How the
cells of that path moved between the passes was not measured. The flow therefore keeps the fixing and the second pass and
drops the mirror.

5 Perturbations
===============

Placement results of this flow swing by more than a nanosecond between
runs that differ little (run record pnr-rc), and the seed reaches only
the unit guides and routing, so a second seed places identically. Each
arm was therefore run from three more starts of the first pass, with
its initial placement stopped after 18, 19 or 21 iterations. The change
is credited only if every pair improves ``clk_core`` WNS and TNS on the
global routes and leaves no more routing cells over capacity.

The table below gives each pair. Runs A and P are the default start of
20 iterations. Run A is the flow of commit a3bbd35, whose scan chains
order flops at equal positions as a Python set does (CR-44); the other
runs order them by name.

=====  =====  =================  =================  ====================  ========  =========
Run    Fixed  Placed WNS, TNS    Tree WNS, TNS      Global route WNS,     Cells     Nets
       lanes  (ns)               (ns)               TNS (ns)              over      across
=====  =====  =================  =================  ====================  ========  =========
A18    no     -4.501, -215.1     -3.016, -200.9     -5.933, -1,088.4      92        250
H18    yes    -1.871, -91.9      -2.292, -142.4     -4.048, -815.2        34        214
A19    no     -5.230, -200.0     -4.864, -216.8     stopped (GRT-0116)    1         263
H19    yes    -2.350, -171.8     -2.373, -201.9     -4.647, -991.4        14        215
A      no     -4.377, -188.9     -3.413, -177.8     -8.965, -1,243.5      81        254
P      yes    -1.775, -168.7     -1.793, -161.3     -3.697, -969.7        31        216
A21    no     -6.927, -204.7     -5.630, -203.7     -7.711, -1,113.3      44        263
H21    yes    -2.278, -164.2     -2.263, -174.4     -5.116, -933.9        30        215
=====  =====  =================  =================  ====================  ========  =========

"Cells over" counts the routing cells over capacity in the congestion
report that the global router writes at its end, and "nets across" the
nets with pins in both gaps beside the stack and none below it, on the
placed database. Every anchored run beats its pair in WNS and TNS at
placement, after the tree and on the global routes, and has fewer nets
across the stack. In pair 19 the run without anchors stopped with
congestion, with one cell in its report, so the count of cells cannot
be compared there; in the other three pairs the anchored run has fewer.
The change meets the criterion and is taken. The spread within each
arm stays large (placed WNS -1.78 to -2.35 ns with anchors, -4.38 to
-6.93 ns without), and no anchored run comes within 3.6 ns of closing
on the global routes.

6 Global Routes
===============

Run P is the committed flow, built by ``make`` to global route from
the floorplan of run A. The picture ``runs/images/tce_lanes_place.png``
is its placed database, drawn by ``make image`` and reduced to 1,000
pixels in width. It shows the lanes' registers (magenta) in both gaps
beside the stack and spread under it, the fit units (dark green) in
the east gap and under the stack's east half, and the FIFO, delay line
and packer along the south edge, as in run A.

Run P's global route was let through by the router in 9 minutes,
against 19 for run A, and its congestion report lists 31 routing cells
over capacity, all vertical and by one track except one
by two: 25 in the east gap, 3 under the stack, 2 in the west gap and 1
in the east column. Run A's lists 81, 59 of them in the east gap. Run
G's global route, with the mirror, stopped after 50 minutes:

::

   [ERROR GRT-0116] Global routing finished with congestion.

Its report lists 117 cells over capacity by up to 33 tracks, 102 of
them under the stack, so the mirror also costs routing.

On run P's global routes the worst path starts at ``compare_first`` and
ends at ``sum_o[20]`` (-3.697 ns), followed by the read registers of
odd bank 0 into lane 5's horizontal blend (-3.643 ns). The electrical
report lists 24,383 pins over the transition limit, since nothing
repairs on the global routes. On placement estimates the worst groups
are the tracker's ``accumulator_y`` (-1.775 ns), the fit accumulator's
``tree_to`` (-1.624 ns) and the lanes' ``h_odd`` (-1.597 ns), and 245
endpoints fail.

The table below compares runs A and P.

==================================  =================  =================
Figure                              run A              run P
==================================  =================  =================
cells after placement               132,000            131,398
placed WNS, TNS                     -4.377, -188.9 ns  -1.775, -168.7 ns
tree WNS, TNS                       -3.413, -177.8 ns  -1.793, -161.3 ns
global-route WNS, TNS               -8.965, -1,243.5   -3.697, -969.7
                                    ns                 ns
``clk_pix`` WNS, global routes      +2.225 ns          +2.389 ns
pins over 0.5 ns, global routes     24,535             24,362
cell area, global routes            1,035,712 um2      1,023,713 um2
routing cells over capacity         81                 31
global route time                   19 min             9 min
==================================  =================  =================

Run A's tree read -3.413 ns, where the same commit's tree read
-3.390 ns on the earlier machine (run record pnr-clock).

A ``make build/tce/5_1_global.odb`` of commit 3ce3952, whose settings
differ from run P's only in the comment above ``lane_anchor``, repeated
run P from the floorplan on: -1.775 ns placed, -1.793 ns after the tree
and -3.697 ns (TNS -969.686 ns) on the global routes, with the same 31
cells in the congestion report.

7 Repair on the Global Routes (Runs K, K2 and K3)
=================================================

Run K took run P's tree database through the global-route stage with
the repair on (``route_repair`` 1), whose electrical repair reroutes
each mended net at once. The stage wrote its figures before the repair
(those of run P), and the repair then printed no row after its first
in 45 minutes. A stack sample showed it in the maze router:

::

   grt::FastRouteCore::mazeRouteMSMD
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::updateParasitics
   rsz::RepairDesign::repairNet

This is the behaviour of run pnr-release R on the release flow's
placement, so the fewer crossings of run P do not change it. The run was
stopped.

Runs K2 and K3 put the method of probe pnr-release E2 into the stage
(the change is not committed). The stage writes the global-route
parasitics as SPEF, estimates every net from placement, reads the SPEF
back over the estimates, repairs, legalizes, and routes the whole
design again, so that a mended net is timed by its placement estimate
until the new route. On run P's tree database the repair took three
minutes:

=============================  ===========  ===========  ==============
Step                           WNS (ns)     TNS (ns)     Cell area
=============================  ===========  ===========  ==============
global routes                  -3.697       -969.7       1,023,713 um2
SPEF read back                 -3.175       -627.9       1,023,713 um2
electrical, setup and hold     -2.482       -337.1       1,050,792 um2
repair
new global routes (run K3)     -5.660       -1,035.1     1,050,792 um2
=============================  ===========  ===========  ==============

The electrical repair found 4,519 slew and 4 capacitance violations,
resized 4,105 cells and inserted 343 buffers. The setup repair worked on
121 of 607 violating endpoints and inserted 72 buffers, and the hold
repair inserted 263. Legalization moved cells by 0.3 um on average and
by 187.9 um at most. Run K2 routed the repaired design with the stage's
50 congestion iterations and stopped:

::

   [ERROR GRT-0116] Global routing finished with congestion.

Its report lists two routing cells over capacity by one track, just
south of the stack's lower macro (x = 1,132 to 1,173 um, y = 656 um).
Run K3 allowed 100 iterations for the new route, which ended in
14 minutes with 33 cells in its report. On its own routes the design
reads -5.660 ns, 2 ns worse than before the repair, with 13,067 pins
over the transition limit against 24,362. Its worst path runs from lane
2's ``template_value`` into ``sum_t``, and the clock reaches the lane
register at 6.51 ns, 1.83 ns later than the fit accumulator's gated
register, and the trunk buffer ``clkbuf_1_1_0_clk_core_regs`` drives
0.94 pF on the new routes against 0.49 pF before. On run P's routes the
same kind of path (``compare_first`` into ``sum_o``) launches 1.16 ns
after its capture. As in run pnr-release E3, the estimate's gain does
not survive the new routes, so the committed flow keeps
``route_repair`` off.

8 Wider Anchors (Runs X1 and X2)
================================

Two trials widened the set of fixed registers on the committed flow,
from the default start only (the changes are not committed). Run X1
fixed every register of the lanes (2,336, the compare stages and
gradients included), and run X2 every placed register of the design
(10,093).

==============================  ==========  ==========
Figure                          run P       run X1
==============================  ==========  ==========
HPWL after global placement     3.165e6 um  3.255e6 um
placed WNS                      -1.775 ns   -1.746 ns
placed TNS                      -168.7 ns   -111.9 ns
nets with pins in both gaps     216         231
and none below the stack
tree WNS                        -1.793 ns   -1.926 ns
tree TNS                        -161.3 ns   -128.1 ns
global route                    9 min,      stopped
                                written     after 83 min
==============================  ==========  ==========

Run X1 placed with less TNS, but its global route was still in the
maze router's congestion passes (``FastRouteCore::mazeRouteMSMD`` in a
stack sample) after 83 minutes, against 9 for run P, and had dropped
the wide-wire rule of six clock nets on the way (GRT-0273). It was
stopped, so it is not taken. In run X2 the second pass could not spread
the free cells among the 10,093 fixed registers: its overflow settled at
0.17 from about iteration 700, the density penalty grew without bound,
and the placer stopped at iteration 2,540:

::

   [ERROR GPL-0305] RePlAce diverged during gradient descent
   calculation, resulting in an invalid step length (Inf or NaN).

9 Checks
========

- The lane check stops the stage when the pattern finds other lanes
  than 0 to 7. With the pattern limited to lanes 0 to 6 the global step
  ended with ``place: lane anchors found for lanes 0 1 2 3 4 5 6,
  expected 0 1 2 3 4 5 6 7`` and exit code 1.
- Scan stitching took the order of flops at equal positions from a
  Python set, whose order changes with each process, so two stitches of
  one global placement differed in 54 scan connections (CR-44). The
  chains are now ordered by name at equal positions.
- The second pass alone (run J), the second pass from scratch (run E)
  and the mirror were not taken. Timing-driven placement
  (``PLACE_TIMING_DRIVEN`` 1) was not run with the second pass.

10 What Is Open
===============

- Setup misses on every run. The best global route (run P) misses
  ``clk_core`` by 3.697 ns with 24,362 pins over the transition limit,
  far from the 0.3 ns at which the flow starts a detailed route, and no
  repair runs on the global routes.
- The global router still reports cells over capacity (31 in run P),
  most of them in the east gap, and run A19 stopped with congestion on
  the flow without anchors. Whether the router stops depends on more
  than the count in its report, which was not examined.
- The lanes do not lie where the placement plan puts them, and lane 1
  stays split (CR-38).
- Repair on the global routes: neither the incremental repair (run K)
  nor the read-back repair with a new route (run K3) gains on routes of
  its own, and the rerouted clock trunks add skew.
- Runs B to F rest on the summaries of a session whose databases were
  not kept, and no run here was timing-driven (CR-46).
