=================================================
Run Record: Global Placement and Buffer Chains
=================================================

1 Run
=====

The flow was run through global placement and scan stitching on the
netlist of commit 8cfa167 (90,558 logic cells, +1.25 ns worst
``clk_core`` slack at synthesis), with six threads. The stage took 32
minutes, most of it in the one timing-driven reweighting of the
placer.

2 Result
========

Before repair the worst ``clk_core`` path at the slow corner started at
the horizontal weight register of lane 0 and crossed ten buffers of a
linear chain, each driving sixteen loads:

::

   g_lane[0].u_resample.fx[4]$_DFF_P_/Q   1.655   1.655 ^
   _144292_/X (buf_1)                     1.887   3.543 ^
   _144293_/X (buf_2)                     1.527   5.070 ^
   ...
   _144301_/X (buf_2)                     1.454  21.581 ^
   g_lane[3].u_resample.h_odd[11]/D              26.306 ^
   slack (VIOLATED)                             -14.323

Synthesis merges the equal weight registers of the eight lanes, because
all lanes share one phase, and then buffers the merged net as a chain.
The floorplan check also found 138 cells of the unlegalized placement
inside macro keep-outs.

The figures of the run are listed below.

==================================  ===============
Figure                              Global place
==================================  ===============
WNS clk_core (ns)                   -14.323
TNS clk_core (ns)                   -3,265.7
WNS clk_pix (ns)                    +4.603
Cells                               118,372
Cell area (um2)                     772,400
Utilization (check script)          44.3%
Chains                              6 core of 1,279 to 1,280, 2 pixel of 1,221 to 1,222
==================================  ===============

3 Fix
=====

The synthesis buffers are removed before global placement, so that the
electrical repair after placement builds balanced trees from the placed
loads, and a bounded setup repair follows it. The floorplan checks run
on the legalized database, where the keep-outs are meant to hold.
