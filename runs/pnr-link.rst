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
every other unit as it was. Two layout runs of that RTL were made with
the flow of commit 2ce53fe, which built run D of run record
pnr-centre-route, at ``THREADS=4`` and seed 42.

===  ===============================  ============================================
Run  Commit                           What it holds
===  ===============================  ============================================
F    ef8934d                          the full flow from synthesis
G    ef8934d, with soft blockages at  run F's netlist; the centre-top macro's two
     the centre-top macro's lower     lower corners get the same soft blockages as
     corners (not committed)          the centre-bottom macro's (``gap_corner``)
===  ===============================  ============================================

Neither run passed global routing in the time of this work, so the
mended RTL has no routed database and no sign-off run. The last full
sign-off run is still run D, of the RTL before the mend.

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

4 What Failed or Went Unchecked
===============================

* The placements of one netlist differ by run, and this floorplan's
  margin for routing is small: run C's placement routed globally without
  overflow, and runs F and G, of a netlist that differs only in the FIFO,
  did not in the time given. The capacity test of the route gate had
  already not ended on runs C and D.
* The crossbars sit where the upper gaps meet the middle in runs C, F and
  G. No placement holds them elsewhere.
* No routed database, extraction or sign-off run of the mended RTL
  exists. The bench, coverage, mutants, design, four-state, internal and
  link checks pass on the mended RTL; the crossing check, equivalence and
  gate-level simulation read the final database and were not run.
