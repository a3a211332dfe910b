==============================================
Run Record: First Floorplan and Placement
==============================================

1 Runs
======

These runs took the first full synthesized netlist of ``tce`` through the
floorplan, scan swap, global placement, scan stitching, electrical repair
and detailed placement on sky130hd. They fixed the outline derivation,
the macro and pin arrangement and the power grid, and they set the
placement choices that later runs keep.

The netlist came from the synthesis script as it stood before commit
a050209, written outside the build tree, with 87,084 cells (81,614 logic
cells, 5,410 buffers, 60 ties), 8,979 flip-flops and the eight SRAMs. Its
worst ``clk_core`` path already missed by about 10 ns in logic alone, so
these runs judge the floorplan, the scan structure and the flow, and
their slack figures are superseded by the run records place-buffer-chains
and place-repair on later netlists.

The runs are listed below. All used 8 threads and seed 42.

====  ================================================  =======================
Run   Change against the run before                     Wall time to placed
====  ================================================  =======================
A0    scan enable tree built at the stitch, sizing      32 min, global only
      kept from the first of two timing iterations
A1    sizing virtual, one timing iteration at 30%       42 min
      overflow
A2    as A1 without timing weights                      8 min
B     even stack macro turned to R180, repair           40 min
      allowance 15% in the core derivation
C     as B with a 135 um channel in the stack,          8 min
      without timing weights
====  ================================================  =======================

Run B is the arrangement that the flow keeps. Since these runs the place
step also removes the synthesis buffers before global placement and runs
a bounded setup repair after the electrical one (run records
place-buffer-chains and place-repair). Global placement took 31
to 35 minutes of each timing-driven run, and the trial global routes
came on top: 50 minutes for A1 and 33 for B and C, with 30 rip-up
iterations.

2 Core Size
===========

Utilization counts standard cells and taps, fill and decap excluded, over
the core less each macro with its 20 um halo. The target is 46%. The
floorplan step derives the core from the synthesized netlist, with every
flop counted at the area of its scan twin, an allowance for repair
buffers and a tap share of 1.7% of the placement area, which the tap
distance of 14 um gives (one 0.46 um tap every 27.6 um of row).

The derivation of run B is given in the table below.

================================  ======================  ==================================
Quantity                          Value                   Source
================================  ======================  ==================================
cells, flops as scan twins        750,624 um2             netlist and Liberty
with repair allowance (15%)       863,218 um2             measured in run A1
placement area                    1,948,572 um2           863,218 / (0.46 - 0.017)
macros (8 x 683.1 x 416.54)       2,276,308 um2           SRAM LEF
macros with 20 um halos           2,640,993 um2           8 x 723.1 x 456.54
core area                         4,589,564 um2           placement area plus halos
core height                       1,694.56 um             sqrt(area / 1.6), 623 rows
core width                        2,711.70 um             1.6 x height, on the 0.46 um site
die                               2,731.94 x 1,716.32 um  core plus 10.12 and 10.88 um
================================  ======================  ==================================

Runs A0 to A2 used a repair allowance of 4%. Electrical repair then added
15.5% to the cell area (781,869 to 903,413 um2), and utilization came to
51.2%, outside the 43 to 49% that the floorplan check allows. The plan's
first estimate (0.50 mm2 of cells, a core of about 2,470 x 1,545 um)
assumed 58% of the present cell area. The synthesized logic is 1.5 times
the planned size, so the outline grew by 10% in each direction. The
outline follows the netlist until the RTL is frozen, when
``core_width_fixed`` and ``core_height_fixed`` hold it.

3 Floorplan
===========

3.1 Macros
----------

The three macros of the even row group stand in a column on the west
side, the three of the odd group on the east side, and bank 3 of each
group in a stack at the north of the centre, even above odd. Levels are
counted from the north edge down. Each top edge lies 0.8 um above a
multiple of 6.9 um, which is also the global-route cell, so the channels
between levels are 66.46 um and the clearance to the north core edge is
41.74 um. The columns stand 40.02 um from the west and east core edges.

The positions of run B are given in the table below (lower left corner,
die coordinates).

====================  ==========  ==========  ===========  ==========  ================
Instance              x (um)      y (um)      Orientation  Read edge   Read address side
====================  ==========  ==========  ===========  ==========  ================
u_store.u_even_bank0  50.14       281.16      MX           south       east
u_store.u_even_bank1  50.14       764.16      R0           north       east
u_store.u_even_bank2  50.14       1247.16     MX           south       east
u_store.u_odd_bank0   1998.70     281.16      R180         south       west
u_store.u_odd_bank1   1998.70     764.16      MY           north       west
u_store.u_odd_bank2   1998.70     1247.16     R180         south       west
u_store.u_even_bank3  1024.42     1247.16     R180         south       west
u_store.u_odd_bank3   1024.42     764.16      R0           north       east
====================  ==========  ==========  ===========  ==========  ================

The read ports (``dout1``) of the middle and top macros of each column
face one channel, and the stack's two read ports face the channel between
them, so the three read channels lie at one height and open into the two
gaps beside the stack, where the crossbars and read registers were
placed. The write ports of the bottom and middle macros share the lower
channel, and the write port's clock, select and address pins face the
core edge. The read address and select pins of the column macros face
the centre. In the stack each macro keeps its read address, select and
clock pins on its own group's side. The gaps beside the stack are 291 um
wide, the centre region under the stack is 1,265 x 753 um, and the band
under the columns is 270 um high.

Soft blockages cover each channel between macro levels, reaching 30 um
out of its mouth, and the strips between the macros and the west, east
and north core edges. Global placement keeps logic out of them, and
buffers can still be legalized there.

3.2 Pins
--------

The 214 stream pins are spread evenly along the south edge in the
required order, from ``s_axis_tdata[0]`` at the west end to
``m_axis_tdata[127]`` at the east end, at a pitch of 12.64 um on met2.
The north pins are in two groups over the gaps beside the stack, at a
pitch of 5.52 um, each clock in the middle of its group. The group west
of the stack holds ``scan_in[6:7]``, ``rst_pix_n``, ``clk_pix``,
``test_mode`` and ``scan_out[6:7]``, and the group east of it holds
``scan_in[0:5]``, ``rst_core_n``, ``clk_core``, ``scan_en`` and
``scan_out[0:5]``. No clock or scan pin stands over a macro.

3.3 Power Grid
--------------

The grid has met1 rails under every row, met4 straps of 1.6 um at a
54.4 um pitch over the logic, and met5 straps of 3.2 um at a 54.4 um
pitch over the whole block, which cross the met4 sides of each SRAM's
ring. Every met5 strap runs from the west to the east die edge and
carries a 6 um block pin at each end, so the supply enters only where
the chip's straps continue. The grid passed ``check_power_grid`` on
``VDD`` and ``VSS``. The met5 pitch stands for the chip's, which is not
yet known.

A first estimate of the drop takes 100 mW (60 mW of logic and 5 mW for
each SRAM) fed from both ends of 31 straps per net. That is 1.8 mA per
strap, and a strap of 2,732 um at 0.0285 ohm per square and 3.2 um
width has 24 ohm, so the drop at its middle is 1.8 mA x 24 ohm / 8, or
5.5 mV (0.3% of 1.8 V). The rails and met4 straps add less than 0.1%, so
the grid leaves most of the 3% limit to the chip. This is an estimate,
and the drop analysis of the routed block has not been run.

4 Scan
======

All 8,979 flip-flops are swapped to their scan twins before placement.
After global placement they are split by clock domain, traced from the
clock ports through the gates and the scan clock mux, into six chains on
``clk_core`` and two on the pixel domain. Each domain is cut into
stripes of equal count from west to east, and each stripe is stitched in
a serpentine of 40 um bands from north to south. A chain never ends on a
flop whose D input comes from the other domain, a port or a tie cell, so
no synchronizer's first stage drives a scan output. Each scan port has a
``buf_2`` at its pin.

The chains of run B are given in the table below.

=====  ======  ===============
Chain  Domain  Flops
=====  ======  ===============
0-5    core    1,089 to 1,090
6-7    pix     1,220 to 1,221
=====  ======  ===============

The two pixel chains are longer than the core chains by 12%, because the
pixel domain holds 27% of the flops (mostly the FIFO storage) for a
quarter of the chains.

5 Findings
==========

5.1 Scan Enable Stalled Repair
------------------------------

In the runs before A0, with ``scan_en`` connected straight to all 9,011
scan enable pins, repair stopped advancing at 82,000 of 88,000 nets for
over 30 minutes. A stack trace showed it in the Steiner tree builder
under ``repair_design``, rebuilding the parasitics of one net after each
buffer::

    #1 pdr::primDijkstra(...)
    #4 est::EstimateParasitics::makeSteinerTree(sta::Pin const*)
    #7 rsz::RepairDesign::repairNet(...)

The same repair with the scan enable pins disconnected finished in under
four minutes. The scan stitch now builds the enable tree itself, by
location, from ``buf_4`` cells with a fanout of 24 (two levels), and the
swap leaves the pins open until then, so no stage sees the wide net.

5.2 Timing-Driven Placement
---------------------------

Run A0 kept the resizer's changes from its first timing iteration on. It
reported::

    [INFO GPL-1011] Original area (um^2): 1048508.46
    [INFO GPL-1013] Total timing-driven delta area: 300930.37 (+28.70%)

and the worst ``clk_core`` path still missed by 9.8 ns. That path runs
from ``u_tracker.queue_head[0]`` through 56 cells to ``phase_x[6]``, with
about 21 ns of cell delay and short wires, so no placement repairs it.
The placer now sizes only virtually (``-keep_resize_below_overflow 0``)
with one reweighting at 30% overflow, since each reweighting spends about
30 minutes rebuffering (global placement alone takes 2 minutes). Run A2
shows that the weights gain little while the logic misses by 10 ns, so
CI places without them.

The placements are compared in the table below, after electrical repair
and legalization, at the slow corner with placement parasitics and ideal
clocks.

=================================  ============  ==============  ============  ==============
Figure                             A1 (timing)   A2 (no timing)  B (timing)    C (no timing)
=================================  ============  ==============  ============  ==============
cells, taps included               119,350       119,246         122,299       122,223
cell area, taps included           903,413 um2   901,892 um2     912,896 um2   913,022 um2
utilization                        51.2%         51.1%           46.7%         46.7%
``clk_core`` WNS                   -10.01 ns     -9.63 ns        -9.96 ns      -10.50 ns
``clk_core`` TNS                   -2,029 ns     -2,120 ns       -2,201 ns     -2,014 ns
``clk_pix`` WNS                    +5.93 ns      +5.98 ns        +5.90 ns      +5.91 ns
=================================  ============  ==============  ============  ==============

5.3 Nets Across the Stack
-------------------------

Run A2's trial global route, with 10 rip-up iterations, listed 20,000
congested routing cells, 65% of them over the two stack macros and 75%
over all macros, where met1 to met4 have no capacity. Among the 427 nets
with pins in both gaps beside the stack, the largest groups carry the
horizontal weight ``fx`` of ``g_lane[0].u_resample``, which synthesis
shares among all eight lanes, and the logic of the horizontal
interpolation, which the placer splits between the even crossbar (west
gap) and the odd one (east gap). The
even stack macro in orientation MX also had its read address pins on its
east edge, in the odd group's gap, so the even read address crossed the
stack as well. Run B turns that macro to R180, which keeps its read
port on the same south edge and moves its read address, select and clock
pins to the west gap.

The trial global routes are compared below, each with 30 rip-up
iterations and the adjustments 0.45, 0.35, 0.10 and 0.10 on met1 to
met4. The router lists at most 20,000 congested routing cells, which the
place step sorts into channels (the soft blockages), macros and the rest.

================================  ============  ============  ============
Figure                            A1            B             C
================================  ============  ============  ============
nets with pins in both gaps       427 (A2)      381           418
total overflow                    80,063        70,212        61,186
met2 usage                        98.3%         95.0%         94.4%
listed cells in channels          1,069         1,241         1,396
listed cells over macros          14,244        14,547        14,726
listed cells elsewhere            4,687         4,212         3,878
wire length                       11.58 m       11.84 m       11.74 m
================================  ============  ============  ============

Run B, with the turned stack macro and a core 4% larger, lowered the
overflow by 12%, and the wider stack channel of run C by 13% more. Run C
was placed without timing weights, so its gain is not separated from
that change, and the flow keeps the 60 um setting until a timing-driven
run repeats it. None of the three
placements is routable: met1 and met2 are used to 87 to 98%, and most
listed cells lie over the stack.

Run B's first trial route stopped in the router::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
    (7, 235) usage=65535 limit=2200

at the clock pin of the north-west SRAM, on the unbuffered ``clk_core``
net of 2,858 pins. The trial now leaves nets of more than 1,000 pins to
the tree builder (``-skip_large_fanout_nets``), and it runs as the make
target ``trial-route`` apart from ``place``, so a router failure no
longer deletes the placed database.

6 Placement of the Units
========================

The placed design of run B is shown in ``runs/images/tce_place.png``,
with the flops of each unit highlighted. The placer arranged the units
along the data flow without any placement guidance, as the median flop
positions below show (die coordinates).

================  =====  ===========  ===========  =================================
Unit              Flops  x (um)       y (um)       Region
================  =====  ===========  ===========  =================================
u_fifo            2,392  447          131          band under the west column
u_packer          2,157  2,433        101          band under the east column
g_lane            1,706  1,525        310          centre region, spread to 1,180
u_fit_solver      468    1,795        479          centre region, east
u_fit_accum       405    1,267        476          centre region
u_tracker         382    1,143        76           south of the centre region
u_delay_line      277    968          269          between FIFO and lanes
u_store           259    975          1,224        read channel mouths in both gaps
u_xbar_even       36     933          1,344        west gap
================  =====  ===========  ===========  =================================

The tracker sits at the south edge beside the parser, not in the middle.
Its phase must then climb 700 to 1,600 um to the read address pins, which
matters once the loop's logic fits its cycle. A region for the tracker
and the address generation under the stack is the first guidance to try
then.

7 Open Problems and Unchecked Items
===================================

The following problems are open, and the following parts of the flow
were not run on these netlists:

* Routability. Run B's placement leaves an overflow of 70,212 at the
  trial route. The nets across the stack carry the shared lane weights
  ``fx`` and ``fy`` and the horizontal interpolation that the placer
  splits between the two crossbars. Per-lane weight registers, the lanes
  kept next to their crossbar or under the stack, and the wider stack
  channel are to be judged together at global placement.
* Timing. The netlist of these runs missed ``clk_core`` by 10 ns in the
  tracker's loop filter, so the slack figures above judge nothing but
  the flow. Later netlists are in the run records place-buffer-chains
  and place-repair.
* Clock tree. ``cts.tcl`` ran on run B's placement in 13 minutes. The
  trees were built, the SRAM clock pins got a tree of their own (49
  sinks), and the ``clk_core`` insertion delay spread from 1.93 ns at a
  clock gate to 3.80 ns at a flop. The bounded setup repair left
  ``clk_core`` at -8.41 ns, and hold repair met hold at +0.05 ns with
  339 buffers. Balancing the macro tree with the register tree and
  shortening the insertion delay are open.
* ``route.tcl`` ran on that clock-tree database and was stopped after
  66 minutes in the rip-up iterations of its global route, which fails
  on overflow by design. The hand-off views have not been run. The fill
  and GDS step of ``finish.tcl`` ran once on the clock-tree database of
  run B in place of a routed one (174,552 fill cells, 38 s). The GDS first
  held the SRAM's LEF abstract, because the SRAM LEF has no FOREIGN
  statement, and lost the macro when the LEF path was relative, so
  ``stream.py`` now takes every cell from the GDS files, by absolute
  path, and fails on any cell left without a layout. No DRC or LVS deck
  has read that GDS.
* The electrical report of run B still lists 885 slew and capacitance
  violations after repair, the worst a transition of 0.96 ns against
  the limit of 0.5 ns.
* The SRAM Liberty is one file for both corners, and the timer reports
  ``STA-1140`` (library already exists) when the fast corner reads it.
  Both corners still time the macro's arcs: the read path from
  ``u_store.u_even_bank0/clk1`` to ``u_store.read_even[118]`` arrives at
  8.77 ns at the slow corner and 7.58 ns at the fast one, from the same
  typical view.
* The flow repairs in mode ``func`` alone, with ``scan_en`` free. Hold
  in mode ``shift``, where the pixel domain runs on ``clk_core``, gets no
  repair of its own.
* The drop figure of section 3.3 is a hand estimate. Neither the drop
  analysis nor a check of the current density in the vias next to the
  feed points has been run, and the met5 pitch stands in for the chip's.
* OpenROAD reads its command file while it runs. A checkout of the
  flow files during run B's trial route ended it with ``STA-0341``
  (incomplete command), so flow files must not change under a run.
