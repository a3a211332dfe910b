===============================================
Run Record: Placement Repair and Shift Hold
===============================================

1 Run
=====

This run took the frozen RTL (commit c5cacde) again from synthesis to a
routed GDS, with the flow of commit ade34d8 (c21451b for the first clock-tree step), under ``make`` with eight
threads, seed 42 and the placer not timing-driven; detailed routing ran
with 14 threads. It answers four findings of run pnr-freeze:

- legalizing after the setup repair took placed ``clk_core`` from
  -0.863 ns to -0.944 ns, outside the -0.67 ns bound;
- the full sign-off run found hold misses of up to -5.958 ns in mode
  ``shift``, which the flow never timed (DR-6);
- the ECO round stopped in its setup repair with RSZ-0074;
- detailed routing stopped after four iterations with 5,115 violations.

2 Placement
===========

2.1 Margins in the Electrical Repair (Stopped)
----------------------------------------------

The first placement of this run gave the electrical repair margins of
20% on slew and capacitance, since the full sign-off run of run
pnr-freeze had found 39,539 pins over the 0.5 ns transition limit on
the routed wires. The repair then found 17,706 slew and 714 capacitance
violations in place of 9,037, resized 17,611 cells and inserted 12,947
buffers, 6.6% more area against 3.9%:

::

   [INFO RSZ-0034] Found 17706 slew violations.
   [INFO RSZ-0039] Resized 17611 instances.
   [INFO RSZ-0038] Inserted 12947 buffers in 8180 nets.

The setup repair then began at -8.395 ns and stopped at -4.950 ns, and
the placed design reached -2.084 ns (TNS -50.6 ns) at 49.6%
utilization, outside the floorplan check's 46% +- 3. The margins were
set back to zero, and the transition misses are left to the repair on
routed parasitics (section 5).

2.2 Second Setup Repair
-----------------------

With no margins the placement repeats that of run pnr-freeze up to the
end of the setup repair, at -0.863 ns. Legalizing then moved cells by up
to 359.5 um (3.1 um on average) and left -0.975 ns. A second setup
repair on the legalized positions, of four passes, reached -0.271 ns,
and legalizing its 55 changes moved cells by up to 8.3 um:

::

      0* | ... |   -0.975 |  -13.4 |  -18.0 |  79 | g_lane[3].u_resample.h_even[12]
   final | ... |   -0.271 |   -1.4 |   -2.9 |  22 | g_lane[7].u_resample.h_even[12]

The placed design has 126,273 cells (894,892 um2, 45.5% by the
floorplan check, which passes 25 of 25). ``clk_core`` is at -0.253 ns
(TNS -2.5 ns), inside the bound of -0.67 ns; ``clk_pix`` is at
+5.341 ns. The worst paths are still the crossbar position registers
into the lanes' horizontal blend (-0.253 ns, lane 7) and the tracker's
``queue_filled`` into the phase and accumulators (-0.235 ns).

3 Clock Trees and Hold in Mode Shift
====================================

3.1 First Tree (Stopped in Detailed Route)
------------------------------------------

The trees and the repair after them left ``clk_core`` at -0.097 ns (TNS
-0.4 ns) and ``clk_pix`` at +5.086 ns, with 128,876 cells. The skew
report still gives 2.44 ns of setup skew on ``clk_core``, between the
clock-gate branches (2.01 ns) and the latest registers (4.05 ns).

A new step then times the design in mode ``shift``, where the pixel
registers take ``clk_core`` through the scan clock mux, and repairs hold
there. On placement parasitics it found 2,287 endpoints with hold
misses, the worst at -1.696 ns, and inserted 546 hold buffers:

::

   [INFO RSZ-0046] Found 2287 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 546 hold buffers.

Global routing then read ``clk_core`` at -3.916 ns (TNS -589.3 ns) and
``clk_pix`` at -0.440 ns, against -2.654 ns and +4.953 ns in run
pnr-freeze. The worst path starts at ``u_fifo.rd_binary[5]``, the read
pointer's top bit, which is also the Gray pointer's top bit and so
drives the synchronizer into the pixel domain as well as core logic.
The shift repair had put three delay cells on its output:

::

   u_fifo.rd_binary[5]$_DFFE_PN0P_/Q (sdfrtp_2)    0.896    4.978 v
   hold10480/X (dlygate4sd3_1)                     1.260    6.238 v
   hold10058/X (dlygate4sd3_1)                     1.225    7.463 v
   hold10481/X (dlygate4sd3_1)                     1.214    8.677 v
   ...
   u_tracker.queue[158]$_DFFE_PP_/D                        20.501 v
   slack (VIOLATED)                                        -3.916

The skew behind it came from the tree: the tree builder had hung the
mux's test input from the macro branch behind 23 buffers, 13 of them
delay buffers that served the mux alone, so that the pixel tree began
23 buffer delays (0.2 to 0.3 ns each at the slow corner) after the
clock port. Detailed routing of this database was
stopped.

3.2 Mux Input at the Root
-------------------------

The clock-tree stage now joins the mux's test input to the clock
port's net and removes the 13 buffers left without a load. The shift
step gives each first synchronizer stage of the two crossings into the
pixel domain a buffer of its own and keeps the nets from the launching
register to it out of the repair. The trees and repair left
``clk_core`` at -0.155 ns (TNS -1.8 ns) and ``clk_pix`` at +5.086 ns. In
mode ``shift`` 65 endpoints then missed hold, by at most -0.424 ns, now
the other way, from ``u_fifo.pix_up`` into its synchronizer in the core
domain; 206 hold buffers brought the worst to +0.051 ns.

The SRAM read path, read with ``report_checks`` through the macros'
``dout1`` pins on this tree database with placement parasitics, has
+2.593 ns at the slow corner: the falling clock reaches the macro 4.404
ns after the edge, the macro takes 0.451 ns, six wire buffers 1.717 ns
and the rotation 0.602 ns, ahead of the read register at the crossbar.
The figure rests on the typical-only view and is an estimate.

3.3 Buffered Branch to the Mux (Tree Stage Only)
------------------------------------------------

The sign-off run of section 6 found the ``clk_core`` port loaded with
587 fF, since the mux stands 2.9 mm from the port and section 3.2 left
that branch unbuffered. Commit e87f078 drives it by a chain of five
``clkbuf_16`` from the port toward the mux. A trial from the same
placed database, run to the end of the clock-tree stage only, gave:

- ``repair_clock_nets`` at 600 um on every clock net (first try):
  ``Inserted 33 buffers in 15 nets``, which also changed the macro
  branch; ``clk_core`` -0.575 ns (TNS -4.6 ns), setup skew 3.00 ns.
  Not kept.
- The chain of five buffers (kept): ``clk_core`` -0.097 ns (TNS
  -0.45 ns), setup skew 2.45 ns; in mode ``shift`` 24 endpoints miss
  hold before the repair, by at most -0.086 ns (input ports into the
  FIFO write data), and 17 hold buffers mend them.

This database has not been routed; the routed figures of this record
are those of commit ade34d8.

4 Routing
=========

4.1 Global Route
----------------

Global routing took 20 minutes and left 265 routing cells over
capacity (274 tracks), again in the channel between the two stack
macros, against 206 cells in run pnr-freeze. On the global routes
``clk_core`` reads -2.735 ns (TNS -109.0 ns) and ``clk_pix`` +4.937 ns,
where the tree stage had read -0.155 ns on placement estimates. The
worst paths run from the crossbar position registers into the lanes'
horizontal blend (``u_xbar_odd.g_replica[3].position[2]`` to
``g_lane[2].u_resample.h_odd[13]``), as in run pnr-freeze.

4.2 Detailed Route
------------------

The router now runs nine iterations. It took 66 minutes at 14 threads
(pin access 6 minutes, the first four iterations 11 to 12 minutes each,
the last five 2 to 3 minutes each), 7.4 GB at its peak:

=========  ======  ======  ======  ======  =====  ===  ===  ===  ===
Iteration  0       1       2       3       4      5    6    7    8
=========  ======  ======  ======  ======  =====  ===  ===  ===  ===
Left       55,892  28,643  26,156  5,185   682    241  151  132  108
=========  ======  ======  ======  ======  =====  ===  ===  ===  ===

The 108 violations left are 69 shorts (37 on met1, 20 on met2, 24 on
met3, 8 on met4), 18 metal spacing and one mcon cut spacing, against
5,115 after four iterations in run pnr-freeze. ``check_antennas`` finds
1,087 nets and 1,358 pins over the antenna ratio, since the flow still
does no antenna repair. The routed wire is 5.42 m (1.68 m met1, 1.74 m
met2, 1.39 m met3, 0.61 m met4). The fill and GDS step placed 169,492
filler cells and wrote 1,177,289 instances.

``runs/images/tce_route.png`` shows the routed design (layers met1 to
met3 and the cells): the eight macros, the logic in the west and east
gaps and under the stack, and the registers of seven unit groups
highlighted by ``flow/image.tcl``.

5 ECO Round (Failed)
====================

``make eco`` ran on the detailed-route database of section 4 with the
round of commit ade34d8: parasitics extracted from the routed wires at
both corners, then the electrical repair, the setup repair by sizing
and pin swaps only (buffering had stopped it with RSZ-0074 in run
pnr-freeze), the hold repair, legalization of the changed cells with
the rest locked, and an incremental route of the touched nets.

- On the extracted wires ``clk_core`` read -8.338 ns (TNS -1,132 ns)
  before the round, close to sign-off's -8.370 ns.
- The electrical repair found 9,755 slew and 154 capacitance
  violations, resized 8,743 cells and inserted 333 buffers (+1.5%).
- The setup repair resized 862 cells and swapped pins on 207, and
  stopped at -3.265 ns (TNS -672 ns) by its own estimate, with the
  changed nets taken from the wire load model (EST-0027).
- The hold repair inserted 522 buffers for 1,608 endpoints, the worst
  at -0.740 ns on a scan-in pin, and reached +0.002 ns.
- Legalization moved the changed cells by up to 102.2 um, and 25,263
  nets lost their wires.

The detailed route of those nets then stopped, 17 minutes into its
first iteration:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2463.07, 1.02)
       end=(2462.15, 15.13), layer met2 on net m_axis_tdata[107]
   Error: eco.tcl, 142 DRT-1010

In the detailed-route database the wires of these nets are orthogonal
(``m_axis_tdata[107]`` runs from (2462.15, 1.02) to (2463.07, 1.02) and
from (2462.15, 1.02) to (2462.15, 15.13)), so the router rejects wires
that are orthogonal when it reads a routed database back; the OpenROAD
project has open reports of the same message on orthogonal wiring
("Detailled Router complains about 'Non orthogonal Routes' even though
there aren't any"). The remedy to try next is to destroy the wires of
the nets it names as well and route them again. The round had
taken 59 minutes up to that point, 42 of them before the detailed
route. No ECO database exists, and ``make finish`` still reads the
detailed-route database.

6 Sign-off
==========

6.1 Full Run
------------

``signoff run signoff/tce.toml --record`` ran in full on the routed GDS
of section 4 (``make finish`` on the detailed-route database, no ECO
round) in 47 minutes with seven cores; DRC took most of it. Its verdict
was SIGNOFF FAIL: thirteen checks failed only because their pending rows
from before any layout existed had nothing left under them (gatesim,
equiv, rtl, structure, crossings, placement, macros, grid, power, ir,
corners, parasitics, record), and seven are open. ``signoff/pending``
now lists exactly those seven with the figures below, and a second full
run on the same GDS checks the list (section 6.2).

======================  =========  =========  =========
Timing, worst slack     ss         tt         ff
======================  =========  =========  =========
setup, func             -8.370     +1.294     +3.673
hold, func              -0.814     -0.551     -0.347
setup, shift            -0.428     +10.781    +15.593
hold, shift             -0.814     -0.551     -0.347
======================  =========  =========  =========

- Setup, func, slow corner: 772 of 21,077 endpoints miss. The worst
  path runs from ``u_xbar_odd.g_replica[3].position[2]`` to
  ``g_lane[2].u_resample.h_odd[12]``, through one net that the router
  led around the stack macros:

  ::

     wire3893/X (clkbuf_2)   cap 0.180 pF  slew 1.486  delay 1.240
     wire3892/X (clkbuf_2)   cap 0.729 pF  slew 5.964  delay 4.028
     wire3891/X (clkbuf_2)   cap 0.005 pF  slew 0.200  delay 3.085

  The same path read -2.735 ns on the global routes (section 4.1).
- ``clk_pix`` meets setup at the slow corner with +2.741 ns.
- Recovery, func, slow corner: -4.230 ns from ``rst_core_n`` to
  ``u_fifo.core_catch`` (SET_B), 38 endpoints; shift -0.428 ns into
  the divider's reset pins.
- Hold: the worst misses in both modes are scan-in pins (SCD) of lane
  registers, from ``g_lane[0].gradient_y[0]`` to
  ``g_lane[1].gradient_x[2]``. No path into or out of the pixel domain
  misses hold in mode ``shift`` (-5.958 ns in run pnr-freeze).
- Electrical: 39,370 pins over the 0.5 ns transition limit at the slow
  corner (2,612 at typical, 632 at fast), 263 over their capacitance
  limit, the worst at ``wire3892`` (729 fF) and at the ``clk_core``
  port (587 fF, the unbuffered branch to the scan clock mux).
- Clocks: clock latency 7.87 ns, of which 3.16 ns is the port's own
  transition into that load; port skew 1.200 ns in mode func (4 of 166
  port registers over 0.5 ns) and 1.679 ns in mode shift; clock-pin
  slew 1,354 ps at typical on 10 pins.
- Routing: 112 router violations by the check's count, 11 of them
  shorts (``u_tracker.kp_select[8]`` and ``[9]`` among them). Antenna:
  1,087 nets.
- DRC: 50 violations (42 m1.2, 4 m3.2, 2 m4.2, one m1.1, one ct.2), at
  the routing violations; density was not checked by the tool. LVS:
  195 faults where wires touch the stack macros' inner met1 at their
  top edge (y = 1,314 um), and 3 shorts.
- Passing: crossings (first time), power 130.3 mW (macros 41.1 mW,
  clock 19.7 mW, leakage 0.14 mW), static IR drop 0.41% on each rail
  with the supplies ideal on the 124 met5 pin shapes, equivalence,
  gate simulation, placement, grid, macros, corners, parasitics,
  coverage (99.7% of lines, 99.2% of branches), mutants (27 of 30 and
  20 of 20 caught, three survivors as listed in the README).

6.2 Second Run with the New Pending List
----------------------------------------

A second ``signoff run signoff/tce.toml --record`` on the same GDS, with
the rewritten pending list, ended in 50 minutes with six cores:

::

   SIGNOFF OPEN tce (not signed off): 22 passed; open: routing, antenna,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt,
   levels, faults, record

Every figure of section 6.1 repeated, and ``runs/signoff.csv`` was
written again with the same values. The equivalence of RTL and netlist
passed in both runs; the tool rested 826 and 1,154 of its 32,053
compare points on random simulation rather than a proof.

6.3 Causes and Next Steps
-------------------------

- The setup and slew misses come from the routed nets, not from the
  placement: global routing read -2.735 ns and the extracted wires
  -8.370 ns, on nets such as ``wire3892`` whose wire the detailed
  router led around the stack. The channel between the two stack
  macros overflows at global route (265 cells), so nets between the
  west and east gaps take the long way. The worst net, ``net3890``,
  runs from ``wire3892`` at (1,445.8, 1,221.3) um, a repair buffer
  that stands in the stack channel, to ``wire3891`` at (1,000.0,
  1,468.8) um: 693 um apart, it is routed over 3,829 um (1,548 um of
  met1, 673 um of met2, 1,495 um of met3, 113 um of met4, read from
  the detailed-route database with OpenDB's wire decoder), and its
  wire reaches the east and north core edges. The channel's blockage
  is soft, so the repairs after global placement put buffers in it.
  A trial from the flow of commit 3bccb4f added a hard placement
  blockage over the channel between the two stack macros (the soft one
  over the channel and its mouths kept). The placement stopped at the
  first legalization, after the setup repair had reached the same
  -0.863 ns:

  ::

     [INFO DPL-0034] Detailed placement failed on the following 75 instances:
     [INFO DPL-0035]  g_lane\[0\].gradient_y\[7\]$_SDFF_PP0_
     ...
     [ERROR DPL-0036] Detailed placement failed.

  Lane registers and repair buffers found no legal site within the
  legalizer's reach (500 sites, 100 rows); where global placement and
  the repair had put them was not examined. The trial's flow change was
  not kept. A wider channel, a
  hard blockage that the legalizer can satisfy, or a repair on the
  global routes before detailed routing is the next step.
- The clock port's load is a flow fault of this run, fixed at commit
  e87f078 and checked at the tree stage only (section 3.3).
- The recovery miss into ``u_fifo.core_catch`` is a budget: the
  reset's input delay counts from the mean register clock arrival,
  8.266 ns here (3.160 ns of it the port's own transition into the
  mux branch's load), plus the 5.333 ns port budget, so the reset
  reaches the port at 13.766 ns against a bound of 13.631 ns, and the
  4.094 ns of buffered wire from the north-east pin to the catcher
  come on top. With the port's load fixed the arrival at the port
  falls by about 3 ns, and the wire would still miss by about 1.2 ns.
- The hold misses on scan-in pins need the ECO round's hold repair on
  the extracted wires (section 5).
