===============================================
Run Record: Frozen RTL to a Routed GDS
===============================================

1 Run
=====

This run took the RTL of commit c5cacde, which is the frozen RTL, from
synthesis through the floorplan, placement, clock trees, routing, the
ECO round and the GDS, under ``make`` with eight threads and seed 42 and
the placer not timing-driven. The stages up to global routing ran under
``make`` with the flow of commit d7cbab8; detailed routing ran the stage
``detail_route.tcl`` of commit df81e0d by hand on that global-route
database, with 14 threads, after the first detailed route (20 iterations
allowed) was stopped in its third iteration. The fill and GDS step ran
``finish.tcl`` on the routed database without the ECO round, in a
checkout of commit df81e0d, so that the full sign-off run could start
while the ECO round ran. The full sign-off run on that GDS is in section
6, and the ECO round in section 4.4.

2 Stages
========

The stages are listed below with their wall time. Slack is at the slow
corner (ss, 1.60 V, 100 C) with 5% OCV and the clock uncertainty, with
ideal clocks up to placement and propagated clocks after the tree.

=====================  ==========  =========================================================
Stage                  Time        Result
=====================  ==========  =========================================================
synthesis              3 min       95,808 cells, 91,230 logic cells, 10,315 flip-flops
floorplan and grid     1 min       core 2,715.84 x 1,697.28 um, 17 rows cut under the north strips
global placement       1 min       not timing-driven, density 0.60
repair and legalizing  20 min      8,639 buffers, 9,035 cells resized; setup repair -6.889 to -0.863 ns
placed                             clk_core WNS -0.944 ns, TNS -16.1 ns; clk_pix +5.341 ns
clock trees            4 min       clk_core WNS -0.309 ns, TNS -2.5 ns; clk_pix +5.086 ns
global route           16 min      overflow in 206 routing cells (214 tracks), all in the stack channel
pin access             7 min       703 unique instance patterns, 14 threads
detailed route         42 min      4 iterations: 56,513, 28,600, 26,525 and 5,115 violations
ECO round              4 min       stopped in setup repair, RSZ-0074 (twice)
fill and GDS           1 min       169,656 fill cells, 139 MB GDS with 1,175,977 instances
=====================  ==========  =========================================================

The placed design has 126,278 cells with 894,766 um2 of cell area, and
the floorplan script measures 45.5% utilization. After the tree there
are 128,870 cells (938,354 um2, 47.7%). The scan stitch made six chains
of 1,312 flops on ``clk_core`` and two of 1,221 and 1,222 on the pixel
domain.

3 Timing
========

3.1 After Placement
-------------------

The worst ``clk_core`` paths after placement are listed below. The bound
for this stage is -0.67 ns (5% of the period), which the placed design
misses by 0.27 ns.

=======  ===================================================  =============================================
Slack    Start                                                End
=======  ===================================================  =============================================
-0.944   ``u_xbar_even.g_replica[4].position[0]``             ``g_lane[3].u_resample.h_even[12]``
-0.547   ``g_lane[5].u_compare.product_x[7]``                 ``u_tracker.terms_x[25]``
-0.439   ``u_xbar_odd.g_replica[1].position[0]``              ``g_lane[1].u_resample.h_odd[13]``
=======  ===================================================  =============================================

The first path spends 1.8 ns fanning the position register out to the
crossbar multiplexers, 2.8 ns in buffered wire from the crossbar in the
west gap to lane 3 in the centre, and 7.0 ns in the lane's horizontal
blend, whose final adder resolves its carry in a chain of eight cells:

::

   u_xbar_even.g_replica[4].position[0]$_DFF_P_/Q   0.913   0.913 ^
   load_slew6301/X (clkbuf_8)                        0.440   1.799 ^
   _091372_/Y (a221oi_4)                             0.518   2.971 ^
   wire4005/X (buf_6)                                0.207   4.509 ^
   wire3503/X (buf_6)                                0.280   5.924 v
   _145646_/Y (a21oi_1)                              0.305   8.818 v
   _145690_/Y (xnor2_2)                              0.341  13.352 v
   g_lane[3].u_resample.h_even[12]$_DFF_P_/D                13.353 v
   slack (VIOLATED)                                         -0.944

The second path is the tracker's error stage: the eight-input sum of the
lane products, its rounding and saturation, and the floor and carry of
each shift, 12.9 ns of logic with short wires.

The legalization after repair moved cells by up to 440 um (3.1 um on
average), and the worst slack went from -0.863 ns at the end of the
setup repair to -0.944 ns after it.

3.2 After the Tree
------------------

The tree and the repair after it left ``clk_core`` at -0.309 ns (TNS
-2.5 ns). The clock-gate branches reach their gates 2.0 ns after the
root and the registers up to 4.05 ns after it, which the skew report
gives as 2.44 ns of setup skew. The tree builder gave the SRAM clock
pins a branch of their own and balanced it to the register tree with
eight delay buffers, so the macros' clock arrives 3.9 ns after the
clock port.

The SRAM read path is a half-cycle path from the falling edge. After
the tree, with placement parasitics, its worst slack was +2.361 ns:
0.45 ns in the macro, 1.72 ns in six wire buffers from the macro edge to
the read register at the crossbar, and 0.60 ns in the word rotation
that now sits in front of the register.

4 Routing
=========

4.1 Global Route
----------------

With the crossbar positions kept per crossbar and no rows above the
stack, the global route overflowed in 206 routing cells, every one in
the channel between the two stack macros, where both read ports face
each other. The same route of the routing trial (run record
pnr-second-pass) overflowed in 1,923 cells after 10 iterations.

4.2 Antenna Repair
------------------

The first round of antenna repair at a ratio margin of 30% inserted
5,243 diodes. The global reroute after it had not ended after 50
minutes, in FastRoute's maze routing of the changed nets through the
stack channel, and the run was stopped. The route stage now runs
without antenna repair, and the violations left are counted by
``check_antennas`` and by sign-off (section 6).

4.3 Detailed Route
------------------

The router stopped after its fourth iteration (the setting of three
counts from 0) with 5,115 violations, 7.4 GB at its peak. They are
spread over the logic areas, not gathered in the stack channel:

=================  ======  =====  =====  =====  =====
Violation          mcon    met1   met2   met3   met4
=================  ======  =====  =====  =====  =====
short              0       2,677  278    54     1
metal spacing      0       1,740  274    58     7
cut spacing        16      0      0      0      0
other              0       5      0      0      0
=================  ======  =====  =====  =====  =====

Three vias add 5 more (2 shorts, 3 cut spacing). ``check_antennas``
found 1,105 nets and 1,363 pins over the antenna ratio, since the flow
did no antenna repair. The routed wire is 5.43 m: 1.69 m on met1, 1.74 m
on met2, 1.37 m on met3 and 0.61 m on met4.

4.4 ECO Round
-------------

The scripted round (``make eco``) extracted both corners from the routed
wires and then stopped in its setup repair, on its first run with:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   '_159545_/Y' and net '_076772_' ... found route to 1 pins

The routed database holds the detailed wires but no global routes that
the resizer can rebuffer along. With the changed nets estimated from
placement it stopped the same way on another net. The finish stage
therefore reads the routed database, and the round stays open. A dry
run of the round on the global-route database, with placement
parasitics, did reach its end: it legalized the repaired cells with the
rest locked (after a fix that lets resized cells move) and marked 712
nets to route again.

5 Picture
=========

``runs/images/tce_route.png`` shows the routed design.

6 Sign-off
==========

SIGNOFF_DETAIL
