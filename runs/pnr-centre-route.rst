==================================================
Run Record: Centre-Open Floorplan, Detailed Route
==================================================

1 Run
=====

No global route of the centre-open floorplan passes the route gate of
the specification's floorplan section (run record pnr-centre, section
7). Run D, the best of them, was taken on to the detailed route so that
the estimate's pessimism could be measured again on this floorplan, as
the specification asks for its first detailed route, and so that the
routing, antenna and timing classes of the closure have figures of
this floorplan. It is ``make route THREADS=4 DROUTE_THREADS=10`` at
commit 2ce53fe, from run D's global route (placement of run C, commit
2f800e5, with the tree of 2ce53fe), seed 42, on this machine while
other work ran beside it, followed by the ECO and finish stages and a
full sign-off run (section 5). It is not a release.

2 Detailed Route
================

The detailed router ran nine iterations in 40 minutes at ten threads
(``DRT-0267 cpu time = 05:22:01, elapsed time = 00:40:14``), against 66
minutes and 645 violations at seven threads for run W's flow on the
release floorplan (run record pnr-calibration).

=========  ==========
Iteration  Violations
=========  ==========
0          63,172
1          32,832
2          30,813
3          6,505
4          1,375
5          507
6          164
7          135
8          28
=========  ==========

The route ended with 28 violations and 599 nets over the antenna ratio
(``ANT-0002 Found 599 net violations``), since the stage runs no
antenna round. The wire lengths were 1.669 m on met1, 1.732 m on met2,
1.313 m on met3 and 0.571 m on met4.

3 Estimate Against Extraction
=============================

The routed database was extracted with the slow corner's rules (the
kit's maximum calibre file) and timed in mode ``func`` at the slow
corner, with no repair; ``scripts/report_wire_caps.tcl`` read the
global routes and the extracted wires, and
``scripts/compare_wire_caps.py`` compared them net by net.

==========================  =================  =================
``clk_core``, slow corner   Global routes (D)  Extracted (D)
==========================  =================  =================
WNS                         -3.488 ns          -3.278 ns
TNS                         -799.1 ns          -479.9 ns
failing end points          762                470
wire capacitance            1,241.8 pF         1,061.9 pF
==========================  =================  =================

==============  =======  =============  ==============  =====
HPWL (um)       Nets     Estimate (pF)  Extracted (pF)  Ratio
==============  =======  =============  ==============  =====
0 to 20         76,455   235.1          121.6           1.933
20 to 50        14,441   119.2          92.6            1.288
50 to 100       7,785    155.8          137.6           1.132
100 to 200      6,585    246.6          230.0           1.072
200 to 500      4,736    390.7          387.7           1.008
500 to 1,000    484      92.4           90.7            1.019
1,000 to 2,000  7        2.0            1.9             1.099
all             110,493  1,241.8        1,061.9         1.169
==============  =======  =============  ==============  =====

The capacitance ratios by net length are those of run W to the second
digit, but the pessimism on WNS is 0.210 ns here against 0.800 ns there,
because run D's worst paths are made of long repeated wires, where the
estimate is within 2%, and run W's of short nets. The route gate
(specification, section 10.4) takes this figure from now on for the
centre-open floorplan: the global routes must read -0.510 ns or better.
Run D misses that by 2.978 ns.

4 Tracking Loop on the Routed Wires
===================================

``scripts/report_loop.tcl`` on the extracted wires gives the worst slack
of each loop edge over the eight lanes, and that path's clock skew,
against run D's global routes (run record pnr-centre, section 6).

====  ==========================  ==========================
Edge  Global routes, slack/skew   Extracted, slack/skew
====  ==========================  ==========================
1     3.903 / 0.419               4.406 / 0.429
2     0.189 / 0.480               0.729 / 0.408
3     -0.815 / 0.977              -0.034 / 1.022
4     -2.686 / 0.772              -1.693 / 0.788
5     -2.608 / 1.026              -1.846 / 1.021
6     -0.937 / 0.839              -0.589 / 0.872
7     4.127 / 0.669               3.999 / 0.801
8     -2.602 / 0.836              -1.834 / 1.050
9     0.877 / 0.669               1.670 / 0.539
====  ==========================  ==========================

Each lane's nine edges sum to 8.75 ns (lane 5) to 14.15 ns (lane 0) of
slack on the extracted wires. The loop's worst edges (4, 5 and 8, -1.7
to -1.8 ns) each lose 0.8 to 1.05 ns to skew between the leaves of the
register tree. The block's worst paths are not in the loop: they run
from the lanes and the delay line into the fit accumulator's sums.

.. figure:: images/tce_centre_d_route_small.png

   Run D routed in detail, unit groups highlighted.

5 ECO Stage, Finish and Sign-off Run
====================================

``make eco`` and ``make finish`` (``THREADS=4 DROUTE_THREADS=10``) took
the routed database on. The ECO stage ran its one antenna round (its
timing round is off): ``repair_antennas`` inserted 2,316 diodes on the
599 nets over the ratio (``GRT-0015 Inserted 2316 diodes``), and the
router's reroute took 17 minutes 25 seconds and ended with 95
violations and 40 nets over the ratio. The finish stage placed 156,297
filler cells and streamed the GDS.

A full ``signoff run signoff/tce.toml -j 12`` of that build took 27
minutes. It gave ``SIGNOFF FAIL tce (not signed off): 21 passed;
failed: parasitics, record; open: routing, antenna, drc, lvs, slack,
clocks, electrical``, since the parasitics class was not yet on the
pending list and ``runs/signoff.csv`` held release 1.0's figures. The
function, equivalence, crossings, gate-level simulation, scan, power and
IR checks pass on the final database. With the pending list renewed
from its figures, a second full run of the same build with ``--record``
(29 minutes), which wrote ``runs/signoff.csv``, gave ``SIGNOFF OPEN tce
(not signed off): 21 passed; open: routing, antenna, drc, lvs,
parasitics, slack, clocks, electrical``. The figures:

===============================  =========================  ==========================
Figure                           Run D                      Release 1.0 (run U)
===============================  =========================  ==========================
setup func ss                    -5.248 ns, 465 endpoints   -8.990 ns, 577 endpoints
setup func tt / ff               +3.044 / +4.417 ns         -1.271 / +3.317 ns
hold ss / tt / ff                -0.510 / -0.359 / -0.238   -0.696 / -0.405 / -0.231
recovery func ss                 -0.371 ns                  -0.895 ns
port skew                        0.882 ns, passes           1.104 ns, fails
clock-pin slew tt                275.8 ps at 119 pins       180.6 ps at 61 pins
slew ss, pins over 0.5 ns        12,050                     11,781
antenna nets                     40                         44
routing                          45 opens, 28 shorts        243 shorts
DRC                              108                        151
LVS                              45 opens, 14 shorts        53 shorts
IR drop, worse rail              0.41%                      0.44%
power in the workload at tt      129.6 mW                   134.3 mW
===============================  =========================  ==========================

Sign-off reads -5.248 ns where the flow's own extraction of the
detailed route read -3.278 ns: its worst path, from
``g_lane[4].u_resample.template_value[3]`` into
``u_fit_accum.sum_t[23]``, runs through a long net whose antenna diodes
the ECO stage added, and the slew there reaches 10.36 ns
(``wire10220/A``, ``ANTENNA_903/DIODE``), since no repair follows the
antenna round.

All 45 open nets carry the clock trunk rule (double width and spacing
on met3 and met4), 45 of its 96 nets: a check of sign-off's slow-corner
SPEF finds exactly these 45 nets extracted in two pieces, and the same
check of the flow's extraction of the detailed-route database, before
the ECO stage, finds none. The only routing between the two is the ECO
stage's reroute after the diodes, which therefore broke them; the 55
met3 and 33 met4 minimum-area markers of the DRC sit on the same nets.
The shorts lie mostly at the mouth of the upper west gap by the
centre-top macro's south-west corner (x 930 to 994, y 1,225 to
1,269 um), where the estimate of routing demand of run C's placement is
highest (run record pnr-centre, section 6), and at diodes in the band.

6 Project Checks on the Final Database
======================================

``make checks CHECK_ODB=build/tce/6_final.odb`` ran the flow checks in
both modes (6 passed, 0 failed in each) and the floorplan check, which
fails one item: placed utilization 53.8% against 46% +- 3.
``scripts/check_scan.sh`` on the final database flushed and unloaded
every chain from four starts (``SCAN PASS``).

7 Trial E: the ECO Round without the Trunk Rule
===============================================

To test whether the trunk rule is what the ECO stage's reroute breaks,
trial E ran the ECO stage on run D's detailed-route database in a work
folder of its own, with one change that is not committed: every net's
non-default rule was taken off before the antenna round, so that a
ripped trunk net is routed again at the default width (the routed wires
keep their width). The flow's own extraction of each ECO database at
the slow corner, and a check of its SPEF for nets whose resistor network
falls into pieces, gave:

================================  ================  ================
ECO database                      Run D             Trial E
================================  ================  ================
trunk-rule nets in pieces         45 of 96          12 of 96
other nets in pieces              0                 0
router violations at the end      95                160
nets over the antenna ratio       40                36
``clk_core`` WNS, flow's ss       -5.156 ns         -3.474 ns
``clk_core`` TNS                  -549.8 ns         -479.1 ns
================================  ================  ================

Run D's own ECO database already holds the 45 broken nets, so the ECO
stage broke them and not the finish stage. Taking the rule off cuts the
broken nets to 12 but does not remove them, and the router ends with
more violations, so the change was not taken. Why the incremental route
leaves trunk nets open was not found; the ECO session's global route
also disabled the rule on eight nets in run D (``GRT-0273``). The WNS
difference was not traced path by path.

8 Not Run
=========

Hold at the fast corner on the flow's own extraction and the fast
corner's extraction against its estimate were not run on this build.
