=============================================================
Run Record: Placement Density, Fit Input Stage, Wire Estimate
=============================================================

1 Runs
======

Run W of run record pnr-global-route (commit 746a61d) misses
``clk_core`` by 3.239 ns on its global routes, and run record pnr-loop
found that no single unit's paths set that figure. This record first
sorts run W's failing endpoints into classes, compares the wire loads
that the stages before global route estimate with those of the global
routes, and then covers four trials against the causes that this
shows. Every run used seed 42 and four threads in a build folder of its
own, from run W's floorplan database unless the table says otherwise.
Slack is for ``clk_core`` at the slow corner in mode ``func``. None of
the trial code is committed; each trial is described below.

=====  ===========================================================  ==========================
Run    What changed against run W                                   Stages
=====  ===========================================================  ==========================
D075   global placement density 0.75 instead of 0.60                placement to global route
D085   global placement density 0.85                                placement to global route
F      RTL: an input register stage in front of the fit sums        synthesis to global route
C1     signal wires estimated with the global routes' effective     placement to global route
       resistance and capacitance instead of met2's
=====  ===========================================================  ==========================

2 Failing Classes of Run W
==========================

The endpoints of run W's global routes within 0.5 ns of failing (1,043,
with the worst path to each) were grouped by the names of their start
and end registers, with lane, bank and replica numbers taken out. More
than forty classes fail, most of them by 1.5 to 3 ns. The worst:

=====================================================  ========  ========
Class (start register to end register)                 WNS (ns)  Failing
=====================================================  ========  ========
``compare_first`` to ``sum_o`` (fit linear sums)       -3.239    11
crossbar ``position`` to lane ``h_*``                  -2.895    18
``read_word_*`` to lane ``h_*``                        -2.848    79
lane ``row_select`` to ``template_value``              -2.728    40
lane ``product_x`` to ``u_tracker.terms_x``            -2.620    24
lane ``residual`` to ``product_y``                     -2.594    10
lane ``template_value`` to ``sum_t``                   -2.441    13
``u_fit_accum.mixed`` to ``tree_to``                   -2.298    9
``u_tracker.queue_filled`` to ``phase_y``              -2.223    9
``u_fifo.rd_binary`` to ``u_parser.credits``           -2.066    5
divider ``rem_carry`` to ``rem_sum``                   -1.751    37
=====================================================  ========  ========

Every cycle of the tracking loop fails except the gain product (edge 0
to 1, more than 0.5 ns to spare): the blend cycles by 2.7 to 2.9 ns,
the offset and residual cycles by 1.8 and 2.6 ns, the error products
into the tracker by 2.6 ns, the loop filter by 2.2 ns, and the address
cycle (``phase_y`` into the macros' ``addr1`` pins) by 0.51 ns. The
loop's slacks therefore sum to far below zero, and no clock skew
between its registers can close it. Paths that stay
inside one unit fail too: the fit solver's divider misses by 1.75 ns
with seven wire and slew buffers on a path that starts and ends in the
divider.

3 Estimated and Global-Route Wire Loads
=======================================

The same path reads 1.5 to 2.4 ns worse on the global routes than after
the tree. On lane 3's ``residual`` into ``product_y``, a path with no
long net, each gate is about 0.1 ns slower, since every net's load grew
(4 to 8 fF, 9 to 12 fF), and together they lose 1.85 ns. Over all
107,863 nets of run W's global-route database, the wire capacitance of
the placement estimate (``estimate_parasitics -placement``, met2's
fitted values) was compared with that of the global routes
(``estimate_parasitics -global_routing``), at the slow corner:

=====================  ========  =====================  ===================
Placement estimate     Nets      Global route over      Median ratio
(fF)                             estimate (sums)
=====================  ========  =====================  ===================
under 5                81,758    2.12                   2.15
5 to 10                7,597     1.47                   1.45
10 to 20               6,598     1.40                   1.38
20 to 50               8,136     1.39                   1.37
50 to 100              3,257     1.56                   1.36
100 to 300             517       1.71                   1.40
=====================  ========  =====================  ===================

The global routes' guides put the nets longer than 500 um (1,329 nets)
23% on met1, 22% on met2, 35% on met3 and 19% on met4. The placement
estimate uses met2 throughout: about 0.7 times the global routes'
capacitance on long nets and half of it on short ones, and 1.8 times
the resistance of that layer mix. Every repair before global route
therefore sizes and buffers for about half the load that the global
routes give, and buffers long wires more often than their resistance
needs. Whether the detailed routes and sign-off's extraction follow the
global routes on the short nets was not measured: the flow has had no
routed run since release 1.0.

4 Placement Density (Runs D075, D085)
=====================================

The placer reports 63.2% utilization of the free area and raises the
setting of 0.60 to a uniform 0.64 (GPL-0302), so the cells fill the
whole free area, the corners under the columns included. A higher
density lets them gather. At 0.75 and 0.85 the placer diverged in both
passes and went back to its snapshot of least wirelength, with 22% of
the cell area still overlapping:

::

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  319 overflow: 0.226 HPWL: 2899631718

Legalization then moved cells by up to 509 um (D075) and 487 um (D085).

=============================  ================  ================  ================
Figure                         Run W             Run D075          Run D085
=============================  ================  ================  ================
placed WNS, TNS (ns)           -1.775, -168.7    -7.091, -194.1    -4.119, -122.6
after the tree WNS, TNS (ns)   -1.793, -161.3    -4.614, -206.2    -3.977, -172.2
global route                   -3.239, -816.8    GRT-0116, 22      GRT-0116, 1,794
                                                 cells over        cells over
global-route wire length (m)   7.38              6.93              7.25
=============================  ================  ================  ================

Neither run routed. Density stays at 0.60.

5 Fit Input Stage (Run F)
=========================

The worst class of run W is the fit's linear sums, fed by the eight
compare stages across the centre region. Run F added registers for the
compare stages' template values, observed pixels and beat flags at the
fit's input (one clock gate, 163 flip-flops), so that the sums start from
local registers. That takes the fit wait from 23 to 24 cycles, the
specification's limit. The function checks (model tests, four-state and
internal benches, and sign-off's design, bench, coverage and mutation
checks) passed on it; the mutation check left one new survivor
(``input_end`` with its reset removed). Synthesis gave 94,860 cells
against 94,573.

The changed netlist placed differently: -3.451 ns placed (lane 7's
blend), -3.893 ns after the tree and -5.717 ns (TNS -1,621.7 ns) on the
global routes, without overflow. The wires from the lanes into the fit
no longer fail, but the fit's own classes read worse than in run W:
``mixed`` into ``tree_to`` -4.146 ns (-2.298), ``input_first`` into
``sum_t`` -3.371 ns, and ``input_observed`` into ``sum_o`` -2.968 ns.
In this one start the stage moved the miss inside the fit rather than
removing it, and the whole placement came out worse, as a changed
netlist often does here (run record pnr-loop). No other start was run.
The change is not taken, and the RTL stays frozen.

6 Wire Estimate (Run C1)
========================

Run C1 estimated every signal wire with 0.57 ohm/um and 0.233 fF/um
(``set_wire_rc -signal -resistance 5.7e-4 -capacitance 2.33e-4``)
instead of met2's 0.89 ohm/um and 0.166 fF/um: the capacitance 1.4
times met2's, as on the global routes' nets over 5 fF, and the
resistance of the long nets' layer mix with their length over the
estimate. Global placement does not read the estimate, so run C1 placed
its cells where run W did, and only the repairs and the tree differ.
The repairs worked on the heavier loads:

=====================================  ===================  ===================
Placement stage                        Run W                Run C1
=====================================  ===================  ===================
electrical repair, buffers (nets)      15,170 (10,500)      20,844 (12,644)
electrical repair, area                +7.1%                +9.8%
first setup repair, end (ns)           -3.453               -3.990
second setup repair, end (ns)          -1.805               -4.102
placed cell area (um2)                 986,185              1,069,603
after the tree WNS, TNS (ns)           -1.793, -161.3       -4.534, -659.4
=====================================  ===================  ===================

Each run's figures are on its own estimate. Timed with run C1's
estimate, run W's tree database reads -2.691 ns (TNS -538.3 ns over
every path group) against run C1's -4.534 ns (-668.5 ns): the repairs on
the heavier estimate ended worse even on their own measure. They
inserted 5,700 more buffers, the legalization after the first repair
moved cells by up to 531 um, and the second repair, limited to the worst
fifth of the endpoints and four passes, no longer recovered it (lane
0's and lane 4's blends).

Its global route did not end. The first run of the stage was lost in
the fifth round of the router's extra passes (iteration 42 of 50), when
the trial's processes stopped without a message; run again from the
same tree database, once as the flow has it and once with congestion
allowed so as to read its timing, both were stopped by the trial's
90-minute limit in their fifth round (iterations 26 and 27 of 50),
without a final congestion table or a timing figure. The estimate is not
taken.

7 Result
========

Nothing of this record is taken; the flow, the constraints and the RTL
are still those of run W (commit 746a61d), which misses ``clk_core`` by
3.239 ns on its global routes, so no detailed route was started.

The measurement of section 3 is the finding that stays: every stage
before global route times about half of the wire load that the global
routes give, so the placement and tree figures (-1.775 and -1.793 ns in
run W) overstate the design by about 1.5 ns, and the repairs work
towards the wrong target. Handing them the heavier estimate (run C1)
made the repairs add buffers and move cells, and they ended further from
closing, so the estimate alone is not the lever: the repairs after
placement would need to be paced to the heavier loads (more passes, or
a legalization that moves fewer cells), which was not tried. The other
trials show what the earlier records showed: the misses are set by the
distance between units that the floorplan spreads across the die, a
higher density does not converge in this placer with the macros'
blockages, and a pipeline stage at one unit's input moves its miss into
the unit. The fit input stage would also use the last cycle that the
fit wait allows.

Every class of ``signoff/pending`` has had three or more attempts, and
the block is not signed off.
