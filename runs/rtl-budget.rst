=================================================
Run Record: Loop Edges on the Synthesized Netlist
=================================================

1 Question
==========

Run record pnr-budget found that six edges of the tracking loop hold
only 1.7 to 3.0 ns of slack on the synthesized netlist with ideal
clocks, while placement, repair and the clock tree take about 3 ns from
each edge. This record tries the RTL sources of room that the plan
names (carry-save across an edge that ends in no rounding, one rounding
at full width, work moved between edges) and measures each on the
synthesized netlist. Every trial was synthesized by ``make floorplan
THREADS=4`` and read by ``scripts/report_loop.tcl`` with
``CHECK_PARASITICS=ideal`` over all eight lanes, at the slow corner.

2 Before
========

The worst path of each edge over all eight lanes at commit 261844d is
listed below. With ideal clocks the path delay is the arrival time at
the end point, clock-to-output included. ABC reported 9,566 ps for the
whole netlist.

====  ===============================  =========  ==========  =====
Edge  Work before the edge             Path (ns)  Slack (ns)  Lane
====  ===============================  =========  ==========  =====
1     gain product                     8.406      4.052       5
2     offset, residual, saturation     9.974      2.642       0
3     error products                   10.432     2.024       0
4     adder trees                      10.415     2.024       3
5     loop filter                      10.547     1.707       0
6     address to the macros            5.426      7.003       0
7     SRAM read, crossbar positions    7.087      5.402       0
8     crossbar, horizontal blend       10.610     1.847       4
9     vertical blend                   10.269     2.178       1
====  ===============================  =========  ==========  =====

Lane 3's rows repeat those of run record pnr-budget to the last digit.

3 Trials
========

The worst slack of each edge over all eight lanes (ns) and ABC's delay
for the whole netlist are listed below for each trial. Edges 6 and 7
are left out. None of the trials was committed.

==========================================  =====  =====  =====  =====  =====  =====  =====  ======
Trial                                       1      2      3      4      5      8      9      ABC ps
==========================================  =====  =====  =====  =====  =====  =====  =====  ======
current RTL                                 4.05   2.64   2.02   2.02   1.71   1.85   2.18   9566
one-hot crossbar positions only             4.34   1.72   1.56   0.99   0.70   2.12   1.29   10128
crossbar, row select copies, Booth digits   4.61   2.53   1.84   1.95   1.76   2.37   1.95   9567
same with one rounding of the lane sum      4.77   2.77   1.69   2.12   1.73   2.11   2.43   9488
same without the crossbar change            4.65   2.15   1.47   1.58   1.07   1.40   1.78   9862
same with the filter on both queue heads    4.39   2.23   1.90   2.31   1.80   2.46   1.88   9490
same with carry-save error products         4.75   1.98   5.33   1.33   1.19   1.85   1.68   9879
==========================================  =====  =====  =====  =====  =====  =====  =====  ======

The trials were:

* Crossbar positions held one-hot, so that each select bit drives 8
  loads instead of 64. Edge 8 gained 0.28 to 0.93 ns in three paired
  trials.
* Two copies of each lane's row selects. No steady effect on edge 9.
* The Booth digits of the gradients registered at edge 2. Edge 3 lost
  0.2 to 0.4 ns.
* The error products registered carry-save across edge 3. Edge 3 rose
  to 5.33 ns, but edge 4's tree became ABC's critical path and every
  other edge lost.
* One rounding of the full-width lane sum by 8 plus the filter's shift,
  with no 12-bit saturation of the error (a change of function). The
  regenerated expected outputs moved only in loop-dependent cells
  (``malformed``, ``registers``, ``reset_pix`` and ``template_cell``
  stayed identical), but the gain stood within the spread of the
  trials, so the function was not changed.
* Each filter candidate clamped before the saturation picks one (ABC
  9,753 to 10,216 ps), the filter's result through one multiplexer to
  the state registers, and the filter run on both possible queue heads
  (about 1,700 more cells). None gained.

4 Cause
=======

The synthesis script asks ABC for a 9,500 ps delay target and recovers
area up to it. ABC's best for the unchanged RTL is 9,566 ps, on the
loop filter (from ``u_tracker.queue_filled``), so it relaxes every
other path toward that delay: the netlist's end points cluster at 10.0
to 10.7 ns arrival, in the fit accumulator, the fit solver, the parser
and the cell score as well as the loop. Only edges without a carry
chain stay fast (edge 1 at about 8.4 ns). A target of 8,000 ps gave
the same per-lane figures, since ABC again reached only 9,566 ps. In
the fifteen configurations measured, the worst adder edge read 1.6 to
1.8 ns whenever ABC's delay was 9,488 to 9,567 ps, and 0.6 to 1.4 ns
when it was 9,695 to 10,492 ps. The edge figures therefore follow
ABC's delay for the whole netlist and not each edge's own logic, and a
change that shortens one edge shows only if it also shortens the
netlist's critical path. With the loop changes of the third trial and a
target of 8,000 ps, the critical path moved to the fit solver's divider
(``u_fit_solver.u_divider.rem_carry``) at 9,408 ps.

5 Result
========

No RTL change was taken, and no edge other than 1, 6 and 7 reaches
3.0 ns of ideal slack. Raising the ideal slack needs about 1.2 ns cut
from each of the deepest paths (loop filter, error products, fit
accumulator and divider) together with a lower delay target in
synthesis. The ideal slack of an edge is therefore not a measure of its
own logic depth, and the loop budget of the specification gives the
path delays as mapped, with that caveat. The effect of the one-hot
crossbar positions after placement, where their lower fan-out should
matter most, was not measured.

Checks on the unchanged RTL: model tests, all twelve bench runs, the
internal and the four-state checks passed. Coverage and mutants were
not run for the trials.
