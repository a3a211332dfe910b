=================================================
Run Record: Placement With Buffer Removal
=================================================

1 Run
=====

This run took the netlist of commit 8cfa167 through the floorplan,
timing-driven global placement, scan stitching, electrical repair, a
bounded setup repair and detailed placement, with six threads and seed
42. The synthesis buffers were removed before global placement (run
record place-buffer-chains). The whole stage took 40 minutes, 23 of them
in global placement and 15 in the electrical repair.

2 Result
========

The electrical repair built 8,656 buffers and resized 8,757 cells. The
setup repair then worked on 88 of the 440 violating endpoints:

::

   Iter | Removed | Resized | Inserted | Cloned |  WNS   |  EnTNS  | Viol
   0*   |       0 |       0 |        0 |      0 | -5.408 |  -887.2 |  440
   final|      16 |     122 |       49 |      1 | -2.895 |  -286.2 |  283

The figures after detailed placement are listed below, against the
first run on the same netlist.

==============================  ===============  ===============
Figure                          Buffer chains    This run
==============================  ===============  ===============
WNS clk_core (ns)               -14.323 (1)      -3.114
TNS clk_core (ns)               -3,265.7 (1)     -320.1
WNS clk_pix (ns)                +4.603 (1)       +5.882
Cells                           118,372 (1)      125,791
Cell area (um2)                 772,400 (1)      881,717
Utilization (check script)      44.3% (1)        45.5%
Floorplan check                 24 of 25         25 of 25
Flow check                      --               6 of 6
==============================  ===============  ===============

(1) after global placement, before repair.

The core is 2,707.10 x 1,691.84 um and the die 2,727.34 x 1,713.60 um.
The chains hold 1,279 to 1,280 flops on ``clk_core`` and 1,221 to 1,222
on the pixel clock.

3 Worst Path and Next Step
==========================

The worst path starts at the registered word rotation of the template
store wrapper and crosses eleven repair buffers before the row
multiplexers, then the horizontal interpolation, and ends behind six
wire buffers at the far lane 5:

::

   u_store.read_rotate$_DFFE_PP_/Q        0.845   0.845 ^
   load_slew34456/X (clkbuf_8)            0.405   4.606 ^
   _150016_/Y (xnor2_2)                   0.291  13.882 v
   wire27718/X (buf_6)                    0.227  15.580 v
   g_lane[5].u_resample.h_even[10]/D             15.581 v
   slack (VIOLATED)                              -3.114

The rotation select drives 256 multiplexers from one register, so the
repair builds a chain of eleven buffers. One select register per 32-bit
word, kept apart through synthesis, and lanes placed next to their
crossbar are the fixes planned for the next run. The placed design
misses the bound of -0.67 ns (5% of the period) for this stage, so the
run does not close the placement target.

4 CI Flow
=========

CI places the same netlist with the placer not timing-driven, to keep
its run short. On a clean clone of commit ed793d0 the whole CI run took
27 minutes at eight threads. Its placed design measured the figures
below, and every floorplan, flow and early sign-off check passed.

==============================  ===============
Figure                          CI flow
==============================  ===============
WNS clk_core (ns)               -3.259
TNS clk_core (ns)               -191.5
WNS clk_pix (ns)                +5.165
Cells                           125,842
Cell area (um2)                 882,439
Utilization (check script)      45.5%
==============================  ===============
