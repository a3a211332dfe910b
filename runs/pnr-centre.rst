==============================================
Run Record: Centre-Open Floorplan, First Runs
==============================================

1 Runs
======

The centre column's middle slot was freed (specification, section 10),
synthesis keeps each lane, both crossbars, the tracker and the address
generator whole through mapping, and global placement starts each unit
in a region of the open middle, the gaps or the south band
(``flow/guides.py``). The runs below judge that floorplan at placement,
the tree and global route. Each ran with ``THREADS=4`` and seed 42 in a
build folder of its own. Slack is for ``clk_core`` at the slow corner
in mode ``func``.

===  ========================================  ==================================
Run  Commit                                    What it holds
===  ========================================  ==================================
A    1269ceb (RTL of release 1.0's freeze      the floorplan and region plan as
     and its two later changes)                first committed
M    0e09cd5 and later commits with the same   run A's flow with the RTL of the
     flow (RTL of findings DR-18, DR-19,       output handshake and the reset
     CR-48)                                    notices
B    7512d29 (branch, not merged)              run M's RTL with the region plan
                                               changed for review findings
                                               CR-51 to CR-55
===  ========================================  ==================================

2 Figures
=========

The figures of each stage are given below, from the stages' own
reports.

================================  ==============  ==============  ==============  ==============
Stage, ``clk_core`` at ss         W (release      A               M               B
                                  floorplan)
================================  ==============  ==============  ==============  ==============
placed WNS (ns)                   -1.775          -1.785          -1.648          -2.404
placed TNS (ns)                   -168.7          -150.7          -122.6          -468.0
after the tree WNS (ns)           -1.793          -1.962          -1.866          not run
after the tree TNS (ns)           -161.3          -327.2          -136.2          not run
after the shift hold repair (ns)  --              -11.457         -6.856          not run
global route                      no overflow,    stopped with    stopped with    not run
                                  9 minutes       overflow        overflow 54
                                                  after 45 min    (GRT-0116)
================================  ==============  ==============  ==============  ==============

3 Run A
=======

Run A placed at -1.785 ns and reached -1.962 ns after the tree, close to
run W on the release floorplan at both stages, but its TNS after the
tree doubled. Its global route with congestion not allowed had not
ended after about 45 minutes in the router's extra passes to remove
overflow, and was stopped. A
diagnostic route of the same tree with congestion allowed ended after
14 minutes with this table:

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            390955        236172           60.41%             1 /  0 / 24
   met2            419321        259086           61.79%             1 /  5 / 93
   met3            438137        207632           47.39%             2 /  1 / 69
   met4            294929        102590           34.78%             0 /  3 / 92
   Total          1543342        805480           52.19%             4 /  9 / 278

On those routes ``clk_core`` reads -12.770 ns (TNS -5,780 ns). Of the
203 routing cells over capacity in the congestion report, 130 lie in
the hub region of the open middle (x 1,188 to 1,548 um, y 718 to
1,227 um), where the crossbars, tracker and address generator were
planned, 45 in the gaps and channels, 21 in the south band and 7 in the
open middle's flanks. The nets there include the configuration's
shadow registers and response data, which the region plan had put in
the band, and the fit accumulator's sums.

``scripts/report_loop.tcl`` on run A gives lane 3's worst slack of each
loop edge below (ns): on the flat netlist of run record rtl-budget, on
run A's netlist with its units kept whole (both with ideal clocks), on
its tree with the placement estimate, and on the diagnostic global
routes.

====  ==========  ==========  =====  ==========
Edge  Ideal flat  Ideal kept  Tree   Diagnostic
====  ==========  ==========  =====  ==========
1     4.53        7.41        6.24   5.69
2     3.01        4.65        3.21   1.33
3     2.32        2.87        1.68   0.24
4     2.02        2.35        -1.69  -2.26
5     1.71        1.32        -1.20  -3.40
6     7.00        8.19        2.03   0.55
7     5.40        5.40        4.37   3.97
8     2.14        0.73        -0.64  -4.49
9     2.63        3.49        1.81   -0.03
====  ==========  ==========  =====  ==========

Between the kept netlist and the tree, edges 4, 5 and 6 lose 4.0, 2.5
and 6.2 ns, beyond the 2 ns an edge that the plan allows, and edge 8
starts with 0.73 ns, because the crossbars and lanes mapped apart lose
1.4 ns on it. The lane sums are 35.9 to 36.9 ns on the kept netlist and
13.4 to 17.6 ns on the tree, against 2.8 to 7.7 ns on run W's tree.

The floorplan review of run A's placement (findings CR-51 to CR-55)
found why the plan did not hold. The crossbars stood by the side
columns' upper channels and not in the hub, so edge 8's longest path
ran 2,864 um. The band was planned at 58.7% before repair and spilled
the configuration, parser, cell score and fit accumulator into the
lower gaps, which pushed lanes 3 and 4 out of their regions (2.5% and
1.2% of their area left in them). The lane regions were sized at 31 to
35%, larger than a lane needs, so in-lane edges reached 1,359 um.

4 Run M
=======

Run M is ``make build/tce/5_1_global.odb THREADS=4`` in the project's
build folder at commit 39b57b9 (build inputs of 0e09cd5), run A's flow with the new RTL. It placed
at -1.648 ns (TNS -122.6 ns), the best placement of any flow so far,
and reached -1.866 ns after the tree (TNS -136.2 ns), against run W's
-1.793 ns (TNS -161.3 ns). Its global route ended after 41 minutes with
overflow, which the flow does not allow:

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            390715        244919           62.68%             9 /  0 / 13
   met2            419321        267274           63.74%             0 /  5 / 10
   met3            438137        204739           46.73%             9 /  0 / 13
   met4            294929         96257           32.64%             0 /  4 / 18
   Total          1543102        813189           52.70%            18 /  9 / 54
   [ERROR GRT-0116] Global routing finished with congestion.

Nine of the ten routing cells in its congestion report lie at x 1,000
to 1,028 um, y 200 to 282 um, at the south-west corner of the
centre-bottom macro, where the west gap opens onto the south band and
the fit units that spilled into the lower west gap meet the band. The
tenth lies at the band's south edge. The hub, which held run A's
congestion, holds none, because the new placement put the tracker in
the middle of the open region with the lanes round it (picture below).
The crossbars still stand by the side columns' upper channels.

The tree stage's database, after its hold repair in mode ``shift``,
reads much worse in mode ``func`` than the stage's report, which is
taken before that repair. Timed with the placement estimate in a fresh
session, it gives -6.856 ns (TNS -1,210.3 ns), and run A's gives
-11.457 ns. The repair inserted 636 hold buffers at 163 end points,
against 12 in run W, and seven of its delay cells (``dlygate4sd3_1``,
about 1.2 ns each) sit on the path from ``u_fifo.rd_gray[0]`` through
the FIFO's empty compare and the parser's admission into
``u_tracker.accumulator_y[4]``, which arrives at 26.691 ns. The root
buffer of commit 1269ceb, placed at the north of the open middle, puts
nine balancing buffers and about 7.6 ns of insertion delay on the
``clk_core`` register tree. The pixel tree, which takes ``clk_core``
through the scan clock mux in test mode, does not follow it, so
``shift`` holds paths from the pixel domain into the core that the
repair mends with delay cells on gates that ``func`` paths share. The
scan mux's test input must be balanced to the new root before the next
run.

Because the stage stops at the overflow, it reports no timing on the
global routes. A diagnostic route of run M's tree with congestion
allowed, in a folder of its own at eight threads, ended after 41
minutes with the same congestion table to the last digit as the stage
at four threads, and reads -7.922 ns (TNS -1,804.7 ns) on the global
routes. With the 0.800 ns pessimism of run record pnr-calibration that
is -7.1 ns against the route gate's -0.3 ns, most of it from the shift
hold repair's delay cells.

.. figure:: images/tce_centre_m_place_units.png

   Run M placed, units coloured.

5 Run B
=======

Run B took the review's fixes into the region plan: a hub of 680 x
240 um at the top of the open middle for the crossbars, tracker and
address generator, the fit accumulator below it, lane areas of about
70,000 um2 on the side of their old areas nearest the middle, the band
cut at the last ``s_axis`` pin, a starting density weight of 0.01, and
the registers that the first pass put inside their areas fixed for the
second (1,130 registers). The parser and the cell score stayed in the
band, since in trials each followed its neighbours out of any area
given to it. The region density check counts the 15% repair allowance
with a limit of 62%, because with every loop unit in the middle no plan
passes a lower one.

The lanes held 41 to 67% of their cells in their areas (1 to 26% in the
first plan at global placement), the tracker 85% and the fit
accumulator 73%, but the crossbars only 34% and the address generator
14%. Placement read -2.404 ns (TNS -468.0 ns) against run A's
-1.785 ns, with 668 failing end points against 315, so the tree and
global route were not run. The placed design also fails the floorplan
check's placed utilization (52.1% against 46% +- 3; run A 51.0%).

A diagnostic read of both placements with ideal clocks and placement
estimates, from a copy of ``scripts/report_loop.tcl`` that is not
committed, gives the worst slack of each loop edge over the eight lanes
below (ns).

==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
Run         1      2      3      4      5      6      7      8      9
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
A           6.27   1.66   0.90   -1.44  -1.15  2.28   5.36   -1.79  1.40
B           5.59   3.17   0.03   -2.40  -1.83  0.89   5.36   -1.37  3.19
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====

The ring of lane areas kept the lanes away from the tracker's adder
trees (lane 6's product registers about 560 um from the tracker, where
run A's placer had put them beside it), which cost edges 4 and 5, while
edges 8 and 9 gained. Each crossbar was pulled toward its own side
column's three banks, to the hub's west and east ends. A next plan
should keep the eight lanes around the tracker, each fed from one side.

.. figure:: images/tce_fp2_place_areas.png

   Run B placed, units coloured, with the areas of its region plan.

6 Runs C1, C and D: the Clock Root and the Gap Corners
======================================================

Run M showed two faults of its own flow: the tree stage's shift hold
repair (section 4) and the overflow at the centre-bottom macro's
south-west corner. Three runs followed, each with ``THREADS=4`` and
seed 42.

===  ====================================  ==========================================
Run  Commit                                What it holds
===  ====================================  ==========================================
C1   2f800e5's tree and routing stages,    run M's placed database; the scan mux's
     run M's placed database               test input off the port net while the
                                           tree is built, then tapped from the tree
C    2f800e5                               C1's tree, with soft blockages at the
                                           centre-bottom macro's two lower corners,
                                           from the floorplan on
D    2ce53fe, run C's placed database      run C with only the clock trunk and the
                                           scan mux branch repeated: no repair of
                                           every clock net after the tree
===  ====================================  ==========================================

Run M's tree put 2.9 ns between the ``clk_core`` port and the root
buffer, because the scan mux's test input stayed on the port net and
the tree builder built a two-sink H-tree toward it, and the register
tree's free registers had a median arrival of about 7.0 ns against the
pixel registers' 4.3 ns behind the mux. In run C1 the test input leaves
the port net before the tree is built and, after it, joins the tree net
whose arrival plus a repeated branch meets the free registers' median
less the pixel tree's depth (specification, section 10.3):

::

   clock balance: scan mux pass 1, pixel tree depth 2.169 ns, target 3.879 ns, tap delaynet_18_clk_core at 3.330 ns, 1252 um, 3 repeaters
   clock balance: scan mux pass 2, test input at 4.398 ns, target 3.879 ns, estimate 3.831 ns
   clock balance: scan mux pass 3, test input at 3.910 ns, target 3.896 ns, estimate 3.932 ns

The free registers' median fell to 6.047 ns, and the shift hold repair
inserted 57 hold buffers at 51 end points against run M's 636 at 163.
Run C1's global route ended with no overflow after 28 minutes, on run
M's placement, where run M's had ended with 54; the stage then stopped
with a Tcl error, because its script was edited in that work folder
while it ran. Its second run and its capacity test were stopped to free
the cores for run D, so run C1 has no timing on global routes.

Run C placed worse than run M (-2.704 against -1.648 ns). Its worst
path runs from ``u_fifo.rd_gray[0]`` through the FIFO's empty compare
and read multiplexer to the parser's admission and back into
``u_fifo.rd_binary[5]``: the parser stands at (1,595, 233) um, under the
centre-bottom macro, about 1,000 um from the FIFO's centre at (579,
116) um, as it did in run M (1,549, 259). Its global route ended with no
overflow in 15 minutes 40 seconds, at -3.831 ns (TNS -883.9 ns).

On run C's tree, the tracker's edge-5 path (``u_tracker.queue_filled``
to ``u_tracker.accumulator_y[4]``) lost 1.05 ns to skew on the global
routes: its launch leaf arrived at 6.314 ns and its capture leaf at
5.262 ns, and 0.365 ns of the launch branch was one buffer,
``max_length16257``, that the flow's repair of every clock net after
the tree (``repair_clock_nets`` at 600 um) had put on that branch alone.
That repair had put 13 such buffers into the built tree. Run D repeats
only the trunk from the port to the root buffer and the scan mux's
branch, with the flow's own procedure, and leaves the tree as built.

================================  ==========  ==========  ==========  ==========
Stage, ``clk_core`` at ss         M           C1          C           D
================================  ==========  ==========  ==========  ==========
placed WNS (ns)                   -1.648      (M's)       -2.704      (C's)
placed TNS (ns)                   -122.6      (M's)       -187.9      (C's)
after the tree WNS (ns)           -1.866      -2.035      -2.516      -2.291
after the tree TNS (ns)           -136.2      -137.1      -250.3      -241.2
shift hold buffers                636         57          56          19
global route overflow             54          0           0           0
global route minutes              41          28          15.7        14.5
global routes WNS (ns)            --          not timed   -3.831      -3.488
global routes TNS (ns)            --          not timed   -883.9      -776.8
``clk_pix`` on global routes (ns) --          --          +0.545      +2.862
capacity test (10% less)          not run     stopped     did not     did not
                                                          end         end
================================  ==========  ==========  ==========  ==========

Run C's capacity test (``make capacity-test``: every layer's remaining
capacity times 0.9) had not ended after 75 minutes and 199 of the
router's extra iterations, and was stopped; a test that does not end is
not passed. Run D's capacity test was stopped after 60 minutes and 165
extra iterations in the same state. The router had disabled the trunk rule on nine clock nets
to relieve congestion (``GRT-0273``), among them the packer's entry
clocks and the fit units' gated clocks in the band.

``scripts/report_loop.tcl`` on run D's global routes gives the worst
slack of each loop edge over the eight lanes, and the clock skew of
that path, below, against run C's (ns).

====  ============  =========  ============  =========
Edge  C slack       C skew     D slack       D skew
====  ============  =========  ============  =========
1     4.368         0.420      3.903         0.419
2     0.346         0.283      0.189         0.480
3     -0.741        0.989      -0.815        0.977
4     -2.575        1.114      -2.686        0.772
5     -2.788        1.114      -2.608        1.026
6     -1.180        1.033      -0.937        0.839
7     3.630         0.893      4.127         0.669
8     -3.079        0.880      -2.602        0.836
9     1.042         0.507      0.877         0.669
====  ============  =========  ============  =========

Against the loop budget, run D's netlist with its units kept whole and
ideal clocks and wires (the floorplan database) gives the first column
below; the loss from it to the tree, with the placement estimate, is
the plan's measure, about 2 ns an edge at most (ns, worst of the eight
lanes).

====  ======  ======  ======  ===============  =========
Edge  Ideal   Tree    Loss    Global routes    Extracted
====  ======  ======  ======  ===============  =========
1     7.41    4.54    2.87    3.90             4.41
2     4.65    2.62    2.03    0.19             0.73
3     2.87    0.41    2.46    -0.81            -0.03
4     1.96    -1.31   3.27    -2.69            -1.69
5     1.32    -1.50   2.82    -2.61            -1.85
6     8.17    0.41    7.76    -0.94            -0.59
7     5.40    5.05    0.35    4.13             4.00
8     1.13    -1.16   2.29    -2.60            -1.83
9     4.44    1.85    2.59    0.88             1.67
====  ======  ======  ======  ===============  =========

Every edge but 7 loses more than the plan's 2 ns between the ideal
netlist and the tree. Edge 6 (the tracker's address to the eight
macros' address pins across the die) loses 7.8 ns but keeps 0.4 ns;
edges 4, 5 and 8, which start with 1.1 to 2.0 ns, lose 2.3 to 3.3 ns,
of which 0.8 to 1.0 ns is skew between leaves of the register tree.
The extracted column is from run record pnr-centre-route.

Each lane's nine edges still sum to a positive slack on run D's global
routes (2.78 ns for lane 5 to 8.75 ns for lane 0), so the loop misses
by the way its slack is spread over the edges and by clock skew of 0.8
to 1.0 ns on edges 3 to 6 and 8, and not by its total. The worst paths
of run D lie outside the loop: from the lanes' ``template_value`` and
the delay line into the fit accumulator's sums (-3.488 ns,
``u_delay_line.observed[60]`` to ``u_fit_accum.mixed[159]``, with about
2 ns of repeated wire at each end, since the fit accumulator spreads
from the south band into the lower west gap), and from the FIFO's read
pointer through the parser into the tracker (-3.237 ns).

.. figure:: images/tce_centre_c_place_units.png

   Run C placed (also run D's placement), units coloured. The parser
   and configuration stand in the lower east gap, the fit accumulator
   in the lower west gap and the band's middle.

.. figure:: images/tce_centre_c_place_rudy.png

   Run C placed: the GUI's estimate of routing demand (RUDY), from the
   flow's ``make image``. The demand is highest along the lower edges of
   the centre-bottom and centre-top macros, where the write pins and the
   read pins lie, and at the mouth of the upper west gap; the soft
   blockages at the centre-bottom macro's lower corners show as the two
   cool squares.

7 Result
========

No run on the centre-open floorplan passes the route gate of the
specification's floorplan section. Three runs on the new RTL and
floorplan were made with different causes in view: run M (the first
region plan), run B (the review's region plan, placed worse and not
routed) and runs C and D (the clock root, the scan mux's tap, the gap
corners and the tree left as built). Runs C and D end global route with
no overflow at full capacity, but run C's capacity test did not end,
and run D's global routes read -3.488 ns. With the 0.800 ns pessimism
of run record pnr-calibration that is -2.688 ns against the gate's
-0.3 ns; run D, routed in detail and extracted, reads -3.278 ns, so on
this floorplan the pessimism is 0.210 ns and the miss 2.978 ns (run
record pnr-centre-route). What limits them:

- the fit accumulator, which the south band cannot hold beside the
  FIFO, the fit solver and the packer, and which spreads into the lower
  west gap, so that the paths from the lanes and the delay line into its
  sums carry about 4 ns of wire;
- the parser, which every placement puts about 1,000 um from the FIFO,
  so that the FIFO's read-pointer loop through the parser's admission
  crosses that distance twice;
- the loop's edges 4, 5 and 8 (-2.6 to -2.7 ns), which lose 0.8 to
  1.0 ns each to clock skew between leaves of the register tree, while
  every lane's nine edges sum to a positive slack;
- the capacity test, which ran out of time in the band, where the
  packer's and fit units' gated clocks lost their trunk rule.

What was not run: a capacity test to its end (both were stopped after
an hour), a placement of run D's flow from an empty folder, and hold at
the fast corner on the global routes.
