=========================================
Run Record: Input Link Mend, Layout Runs
=========================================

1 Runs
======

Commit ef8934d changes the input link's RTL (review finding CR-49 and
Specification 8.3): ``pix_catch`` gates ``s_axis_tready`` and the input
slice's accept, the write pointer steps one cycle after the write, and
the link's read-backs and flags are held so that a short pulse brings
the link up once. The change adds a few flops to the FIFO and leaves
every other unit as it was. Runs F and G of that RTL were made with the
flow of commit 2ce53fe, which built run D of run record
pnr-centre-route, and run H with that flow and the two changes of
section 5. All ran at ``THREADS=4`` and seed 42.

===  ===============================  ============================================
Run  Commit                           What it holds
===  ===============================  ============================================
F    ef8934d                          the full flow from synthesis
G    ef8934d, with soft blockages at  run F's netlist; the centre-top macro's two
     the centre-top macro's lower     lower corners get the same soft blockages as
     corners (not committed)          the centre-bottom macro's (``gap_corner``)
H    this record's commit             run F's netlist; a strip without rows under
                                      the centre-bottom macro's halo, and a global
                                      route that may end with overflow left
===  ===============================  ============================================

Runs F and G did not pass global routing in the time of this work.
Section 4 reads run F's overflow and the measures tried on it; run H
(section 5) passed global routing with 13 tracks of overflow left, was
routed in detail, put through the ECO stage and finish, and judged by a
full sign-off run.

2 Run F
=======

Synthesis gave 96,379 cells in Yosys's count. Run F placed at -6.025 ns against run C's -2.704 ns (run C's
placement is also run D's). Its worst path is the one that limited run
C, from ``u_fifo.rd_gray[3]`` through the FIFO's empty compare and read
multiplexer and the parser into ``u_tracker.accumulator_y``, but here it
holds about 4.5 ns of repeated wire. The parser stood at (1,590, 219)
um and the FIFO at (559, 122) um, as in run C. After the tree the
design read -4.431 ns (TNS -778.8 ns) against run D's -2.291 ns.

The global route ran 100 minutes and 166 extra iterations to remove
overflow, and turned the trunk rule off on three clock nets
(``GRT-0273``), where run D's route ended without overflow in 14.5
minutes. It had not converged and was stopped. The estimated routing
demand of the placed design peaks at the two corners where the upper
gaps open onto the middle beside the centre-top macro, where the
crossbars stand (picture below). Run D's shorts stood at the west one
of these corners.

.. figure:: images/tce_link_f_place_rudy.png

   Run F placed: estimated routing demand (RUDY) over the units. The
   red patches in the upper gaps, beside the centre-top macro's lower
   corners, are the crossbars.

3 Run G
=======

Run G keeps global placement out of a square reaching 60 um beyond the
halo at each of the centre-top macro's lower corners, as the flow
already does at the centre-bottom macro, where the same measure removed
run M's overflow (run record pnr-centre). It placed at -4.462 ns (TNS
-648.1 ns) and read -3.433 ns (TNS -519.0 ns) after the tree. The
crossbars stayed at the gap mouths, just above the blocked squares.

.. figure:: images/tce_link_g_place_units.png

   Run G placed, units coloured.

.. figure:: images/tce_link_g_place_rudy.png

   Run G placed: estimated routing demand (RUDY).

Its global route also entered the router's extra iterations to remove
overflow, after about 10 minutes. It ran 85 minutes and 203 extra
iterations, turned the trunk rule off on four clock nets, had not
converged and was stopped.

A diagnostic global route of run F's tree database with congestion
allowed and 20 iterations a round, meant to write the router's
congestion report, had not ended after 60 minutes (two rounds, trunk
rule off on five nets) and was stopped with it, so neither run has a
measured overflow map. Run G placed 1.6 ns and read 1.0 ns better after the tree than run F,
but the corner blockages did not make its global route converge.

4 Run F's Overflow
==================

The flow's trial route (``PLACE_STEP=trial``: congestion allowed, 30
iterations, nets over 1,000 pins left out, so the clock nets too) on
run F's placement ended with a total overflow of 2,056 tracks in 1,980
routing cells (met1 524, met2 1,148, met3 325, met4 59). Of those cells
1,533 lie over a macro, all over the centre-bottom macro and all with a
capacity of zero, and most of the rest lie in the band under it and in
the two lower gaps. Nothing overflowed in or above the middle, at the
crossbars that the RUDY map had pointed to.

About 30 nets held the cells over the macro, each on about 60 routing
cells, the macro's height. They ran between the open middle and the
band with all their pins within the macro's span: 72 nets crossed the
centre-bottom macro so after the repair, against 4 before it. The
repair's buffering follows straight Steiner segments, so its buffers
landed in the macro's outline, were legalized to its edges, and left
their nets straight across it. The SRAM blocks met1 to met4, so such a
net has no route inside its own box.

These measures were tried on run F before run H; none was taken:

* A fence over the band for the band's units in global placement, to
  keep the fit units and the cell score out of the middle. Global
  placement refused it (``GPL-0301``, utilization 158%): it counted
  332,959 um2 of fixed cells into the region whatever the region's box
  (seen with boxes of 680,000, 325,000 and 123,000 um2). The band units'
  cells in the middle connect mostly upward (274 nets) and little
  downward (36), so moving them would have added crossing nets.
* Less capacity held back on met1 and met2 in the global route of run
  F's tree: adjustments of 0.35 and 0.25, and of 0.30 and 0.20, against
  the flow's 0.45 and 0.35. Neither had converged when they were stopped
  after about 20 minutes (47 extra iterations, and 50 followed by the
  trunk rule turned off on a clock net). A region adjustment, meant to
  hold back less in the south alone, made the router report a negative
  reduction of the resources (-475% on met1) and was dropped.
* Detour buffers: each net that crosses a macro gets a buffer in the gap
  beside it (204 buffers on run F's tree). Global routes with them, at
  the flow's adjustments and at 0.35 and 0.25, had not converged after
  45 minutes (67 and 82 extra iterations) and were stopped. Trial routes
  of the tree (congestion allowed, 15 iterations, clock nets left out,
  the tree builder's non-default rules removed) ended at 3,453 tracks of
  overflow with these buffers, and at 3,485 with 1,101 buffers that also
  split nets round the macro's corners where both free arms of their
  box were under 80 um. The overflow over the macro's middle went, and
  the band under the macro, at x 1,000 to 1,300 and 1,500 to 1,800 um,
  stayed over its capacity through its whole height. A global route of
  the tree with the 1,101 buffers and every clock net (congestion
  allowed, trunk rule off) ended at 10,826 tracks.

5 Run H
=======

Run H leaves the band rows out of a strip 40 um deep under the
centre-bottom macro's halo, over the macro's width and its halo
(``centre_under_strip``; ``flow/macros.py`` cuts the rows as it does
under the north strips, so no tap or cell stands there). Run F's
congestion report had its nets along the macro's lower edge, between
the repair buffers legalized into the top band rows under the macro.
Run H's global route also takes ``-allow_congestion``, so that it writes
its routes with a small overflow left instead of stopping with
``GRT-0116`` (``route_allow_congestion`` in ``flow/route_settings.tcl``).

Run H placed at -8.149 ns (TNS -1,397.2 ns) against run F's -6.025 ns,
with the worst path from ``u_core_reset_sync.release_n`` into
``u_tracker.integrator_y``, and read -5.660 ns (TNS -1,002.1 ns) after
the tree, 135,932 cells and 1,056,288 um2. Its trial route (congestion
allowed, 30 iterations, clock nets left out) ended with no overflow, in
a total wirelength of 6.79 m against run F's 7.22 m; the router wrote no
congestion report, so the flow's trial script stopped on the missing
file after the route (a fault of that script, not mended in this run).
The project's floorplan check passes on run H's placement except for
the placed utilization (51.7% against 46% +- 3), which the pending list
already holds; the flow checks in modes func and shift pass.

.. figure:: images/tce_link_h_place_units.png

   Run H placed, units coloured. The white strip under the centre-bottom
   macro holds no rows.

.. figure:: images/tce_link_h_place_rudy.png

   Run H placed: estimated routing demand (RUDY).

The global route with every clock net ended its 50 extra iterations at
an overflow of 13 tracks (met2 7, met3 3, met4 3), in routing cells at
the centre-bottom macro's upper edge, on the read data nets
``u_store.dout_odd[21]``, ``[25]`` and ``[30]`` and one other; it took
15.6 minutes, turned the trunk rule off on no net, and read -7.934 ns
(TNS -2,004.4 ns) on the global routes. The same route without
``-allow_congestion`` stopped with ``GRT-0116`` at the same 13 tracks.
A third route of run H's tree, with the detour buffers of section 4
(1,064 in two passes), ended at 38 tracks, so the detour buffers were
not taken and are not in the flow.

The detailed route (``make route THREADS=4 DROUTE_THREADS=14``) ran nine
iterations in 68.6 minutes (``DRT-0267 elapsed time = 01:08:39``), with
the CI run of commit fd0d51d beside it for 11 of them:

=========  ==========
Iteration  Violations
=========  ==========
0          61,981
1          31,614
2          30,313
3          6,713
4          1,573
5          662
6          498
7          299
8          162
=========  ==========

It ended with 162 violations (110 shorts, 52 spacing), 63 of them at the
centre-bottom macro's upper edge, where the global route's overflow
stood (x 1,300 to 1,400, y 700 to 800 um), and most of the rest in the
band under the lower east gap (x 1,800 to 2,000, y 100 to 300 um); and
with 655 nets over the antenna ratio, since the stage runs no antenna
round. The wire lengths were 1.745 m on met1, 1.791 m on met2, 1.353 m
on met3 and 0.573 m on met4.

.. figure:: images/tce_link_h_route.png

   Run H routed in detail, unit groups highlighted.

The ECO stage's antenna round first stopped in its placement check
(``DPL-0011`` on three tie cells): of its 2,293 diodes, some stood
within a site of a tie cell, whose padding keeps that site free, and
legalizing the diodes again with every other cell locked moved none. The round now removes a
diode that stands beside a tie cell (``flow/eco.tcl``); in run H it
removed four.

The round then inserted 2,289 diodes on the 655 nets over the ratio,
and the router's reroute took 29.3 minutes and ended with 142
violations and 38 nets over the ratio. The finish stage placed 151,529
filler cells and streamed the GDS.

A full ``signoff run signoff/tce.toml -j 12 --record`` of that build,
which wrote ``runs/signoff.csv``, took 54 minutes (the DRC check alone 48)
and gave ``SIGNOFF FAIL tce (not signed off): 20 passed; failed: crossings; open: routing, antenna, drc, lvs, parasitics, slack, clocks, electrical``. The design, bench, coverage,
mutants (the three listed survivors), size, structure, grid, macros,
equivalence, placement, corners, gate-level simulation, constraints,
exceptions, SDC, power, IR and RTL checks pass on run H's final
database. The crossing check failed (6 of 10 items): its entries named
the pixel side's catcher ``u_fifo.pix_catch``, which the mended RTL
drives out of the FIFO as ``core_reset_seen``, so synthesis names the
flop ``u_fifo.core_reset_seen``. That left its crossing into the new
read-back synchronizer unlisted, and the reset entry then read the
catcher as a reset synchronizer's first stage. With the two entries
naming the netlist flop, ``signoff run signoff/tce.toml --only
crossings`` on the same build passed all 10 items (83 seconds); no
second full run was made. The figures of the open checks are in
``signoff/pending``:

===============================  =========================  ==========================
Figure                           Run H                      Run D (RTL before the mend)
===============================  =========================  ==========================
setup func ss                    -7.478 ns, 806 endpoints   -5.248 ns, 465 endpoints
hold ss / tt / ff                -0.201 / -0.190 / -0.149   -0.510 / -0.359 / -0.238
recovery func ss                 -2.755 ns                  -0.371 ns
clock-pin slew tt                727.9 ps at 144 pins       275.8 ps at 119 pins
slew ss, pins over 0.5 ns        13,663                     12,050
open nets (routing, lvs)         56                         45
shorts (routing / lvs)           42 / 10                    28 / 14
antenna nets                     38                         40
DRC violations                   155                        108
IR drop, worse rail              0.40%                      0.41%
===============================  =========================  ==========================

6 What Failed or Went Unchecked
===============================

* The placements of one netlist differ by run, and this floorplan's
  margin for routing is small: run C's placement routed globally without
  overflow, and runs F and G, of a netlist that differs only in the FIFO,
  did not. Run H's strip is judged on one placement only.
* Run H's global route kept 13 tracks of overflow, and the
  specification's route gate (no overflow, also with 10% less capacity,
  and setup on the global routes within the estimate's measured
  pessimism) is not passed: the capacity test was not run, and the
  global routes read -7.934 ns.
* Run H placed 5.4 ns worse than run C's placement, which run D took on
  (-8.149 against -2.704 ns), routes globally 4.4 ns worse than run D
  (-7.934 against -3.488 ns) and signs off 2.2 ns worse (-7.478 against
  -5.248 ns); no timing repair runs after the tree.
* The 56 open nets are clock trunk and gated clock nets, as run D's 45
  were; whether the detailed route or the ECO stage's reroute left them
  in pieces was not checked in run H.
* The full sign-off run failed the crossing check on the entries' names;
  its pass is that of a run of its own on the same build, with the
  entries renamed.
* The flow's trial route script stops when the router writes no
  congestion report, which the router does when nothing overflows.
* The project's floorplan, flow and scan checks (``make signoff-scripts``)
  and the IHP netlist run were not run on run H's final database; the
  floorplan and flow checks ran on its placed database.
