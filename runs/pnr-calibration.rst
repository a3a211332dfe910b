==================================================
Run Record: Calibration Route of Run W
==================================================

1 Run
=====

Run W of run record pnr-global-route reached global route at -3.239 ns
for ``clk_core`` at the slow corner and was never routed in detail, so
the pessimism of the router's estimate against extracted wires was not
known. Run C is run W's flow taken to the detailed route with no repair
and extracted at the slow corner. It is ``make build/tce/5_route.odb
THREADS=4 DROUTE_THREADS=7`` at commit 261844d (build inputs of commit
746a61d), seed 42, from an empty build folder, on this machine while
other work ran beside it. The route is not a release: it has no ECO
stage, no fill and no sign-off run.

Placement, the tree and the global route repeated run W's figures to
the last digit: placed -1.775 ns (TNS -168.672 ns), after the tree
-1.793 ns (TNS -161.263 ns), global routes -3.239 ns (TNS -816.829 ns),
the global route in 9 minutes 20 seconds.

2 Detailed Route
================

The detailed router ran nine iterations in 66 minutes at seven threads
(``DRT-0267 ... elapsed time = 01:05:48``). The violation count by
iteration is given below.

=========  ==========
Iteration  Violations
=========  ==========
0          66,058
1          35,949
2          32,820
3          8,533
4          2,661
5          1,445
6          933
7          802
8          645
=========  ==========

The route ended with 645 violations and with 711 nets over the antenna
ratio (``ANT-0002 Found 711 net violations``), since the stage runs no
antenna round. The wire lengths were 1.728 m on met1, 1.750 m on met2,
1.366 m on met3 and 0.621 m on met4.

3 Estimate Against Extraction
=============================

The routed database was extracted with the slow corner's rules (the
kit's maximum calibre file) and timed in mode ``func`` at the slow
corner, with no repair. ``scripts/report_wire_caps.tcl`` read both
views, and ``scripts/compare_wire_caps.py`` compared them net by net.

==========================  =================  =================
``clk_core``, slow corner   Global routes (W)  Extracted (C)
==========================  =================  =================
WNS                         -3.239 ns          -2.439 ns
TNS                         -823.5 ns          -386.2 ns
failing end points          775                479
wire capacitance            1,274.9 pF         1,099.1 pF
==========================  =================  =================

The TNS of the global routes is the script's figure in a fresh session
(the stage's own report gives -816.8 ns, as run record pnr-budget
notes). The estimate's pessimism on WNS is therefore 0.800 ns, which
the route gate of the specification's floorplan section uses.

The wire capacitance by the half-perimeter of each net's pins is listed
below.

==============  =======  =============  ==============  =====
HPWL (um)       Nets     Estimate (pF)  Extracted (pF)  Ratio
==============  =======  =============  ==============  =====
0 to 20         74,896   228.4          118.2           1.932
20 to 50        13,429   110.3          86.4            1.277
50 to 100       7,314    144.8          128.9           1.124
100 to 200      6,737    253.5          237.6           1.067
200 to 500      4,811    395.4          389.8           1.014
500 to 1,000    668      139.8          135.7           1.030
1,000 to 2,000  8        2.6            2.5             1.035
all             107,863  1,274.9        1,099.1         1.160
==============  =======  =============  ==============  =====

The pessimism sits in the short nets: under 20 um the estimate is 1.93
times the extracted load, which matches the router's stubs from each
pin to the centre of its routing cell (run record pnr-budget), while
nets over 100 um agree within 7%. A sample of nets, the five longest
and five drawn with a fixed seed, is given below (fF).

==========================  =========  ========  =========
Net                         HPWL (um)  Estimate  Extracted
==========================  =========  ========  =========
net12820                    1,313.2    335.66    328.51
net12818                    1,204.9    374.61    309.46
net12819                    1,165.0    257.10    245.62
net13665                    1,155.8    340.66    349.25
net12822                    1,130.8    339.70    362.95
_019110_                    26.0       4.72      4.74
_078960_                    9.1        3.19      1.66
u_packer.array[1860]        16.9       4.69      3.09
u_delay_line.index_stage    28.3       6.53      5.09
_016833_                    2.3        2.13      0.41
==========================  =========  ========  =========

The last but one row is ``u_delay_line.index_stage[19]``.

4 Tracking Loop on the Routed Wires
===================================

``scripts/report_loop.tcl`` on the extracted wires gives the worst slack
of each loop edge over the eight lanes below, against the global routes
of run W (lane 3 of run record pnr-budget).

====  ===============================  ==================  ===========
Edge  Work before the edge             W, lane 3 (ns)      C, worst (ns)
====  ===============================  ==================  ===========
1     gain product                     2.089               0.937
2     offset, residual, saturation     -1.277              -0.589
3     error products                   -2.594              -1.425
4     adder trees                      -2.620              -1.678
5     loop filter                      -2.223              -1.429
6     address to the macros            -0.508              0.018
7     SRAM read, crossbar positions    3.020               2.910
8     crossbar, horizontal blend       -2.353              -2.387
9     vertical blend                   -2.230              -1.594
====  ===============================  ==================  ===========

Edge 8 loses as much on the routed wires as on the estimate, because
its loss is clock skew (section 5) and long wires from the macros'
read registers, which the estimate does not overstate.

5 Clock Loss on Release 1.0's Tree
==================================

Release 1.0's database is not on this machine, so its commit (a1b375a,
build inputs of b3c334d) was built again to the tree with ``make
build/tce/4_cts.odb THREADS=4`` (run U2). It placed at -4.377 ns (TNS
-188.836 ns) and reached -3.556 ns after the tree (TNS -223.258 ns).
``scripts/report_loop.tcl`` on its tree, with the placement estimate,
gives the clock skew of each edge's worst path, the launch clock's
arrival less the capture clock's as the timer gives it with 5% OCV.
The mean and the largest over the eight lanes are listed below (ns).

====  ===============================  =====  =======
Edge  Work before the edge             Mean   Largest
====  ===============================  =====  =======
1     gain product                     0.32   0.55
2     offset, residual, saturation     0.65   0.88
3     error products                   0.55   0.93
4     adder trees                      0.14   0.39
5     loop filter                      0.81   0.81
6     address to the macros            0.41   0.41
7     SRAM read, crossbar positions    1.39   1.39
8     crossbar, horizontal blend       2.35   3.13
9     vertical blend                   0.86   1.11
====  ===============================  =====  =======

Edge 8 starts at the read registers, whose gated clocks arrive up to
3.1 ns after the lanes' own, so that edge loses more to the tree than
any other.

6 Repeatability
===============

Three builds of release 1.0's flow placed at three TNS figures: -188.869
ns (run pnr-release R), -188.939 ns (run S) and -188.836 ns (run U2),
with the same WNS. Three builds of run W's flow (run record
pnr-global-route, its clean-checkout repeat, and run C) agree to the
last digit through the global route. The flows differ in commit d9e9ddf,
which orders flops at equal positions by name when the scan chains are
stitched (review finding CR-44). Before it, the chain members came from
a Python set, whose order changes with each process, and the sorts by
position kept that order for ties, so 54 scan connections differed
between two stitches of one placement, which the repair then timed
differently. That order is the cause, and it is removed. The detailed route was run once, so its repeatability at a
fixed thread count is not measured.

7 Result
========

On the flow's own extraction run W's routed design misses ``clk_core``
by 2.439 ns, against -8.990 ns in release 1.0's sign-off run. This is
not a sign-off figure, and the route holds 645 router violations and
711 antenna nets. The global-route estimate is 0.800 ns pessimistic on
WNS, almost all of it on nets under 50 um.

What was not checked: the fast corner, hold, sign-off's own extraction
and timing, and the effect of the 645 router violations on the
extracted load.

.. figure:: images/calibration_w_route.png

   Run C routed in detail, registers of seven unit groups highlighted.
