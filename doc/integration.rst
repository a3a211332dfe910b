=============================================
Template Compare Engine: Integration Notes
=============================================

1 Block
=======

The template compare engine is delivered as one hardened macro of top
module ``tce`` for sky130_fd_sc_hd. The die measures 2,736.08 x
1,719.04 um and holds eight sky130_sram_2kbyte_1rw1r_32x512_8 macros.
Signal pins and wires use met1 to met4. The power grid uses met1, met4
and met5, and the met5 straps are fed by the chip's straps at the west
and east edges.

The block is not signed off. The checks that still fail are listed in
section 10.

2 Views
=======

2.1 Files
---------

``make views`` writes the views into ``build/tce/views`` from the final
database (``6_final.odb``), which ``make finish`` writes after the ECO
round. The parasitics and the timing model of each corner are written
in OpenROAD sessions of their own with one corner loaded, because with
several corners loaded the fast model takes the slow corner's delays
and hides hold misses. The files are listed below.

========================  ==========================================================
File                      Contents
========================  ==========================================================
``tce.gds``               routed and filled layout
``tce.lef``               abstract, pins and met1 to met5 blocked over the outline
``tce.v``                 gate netlist, without supply pins
``tce_<corner>.spef``     parasitics of the routed wires, one file a corner
``tce_<corner>.lib``      timing model, one file a corner
``tce_func.sdc``          functional mode constraints as read on the layout
``tce_shift.sdc``         scan shift and capture constraints as read on the layout
``tce_model.sdc``         functional constraints without the port driving cells
========================  ==========================================================

The SDC files are written by OpenSTA after the project's constraints
are read over the parasitics of all three corners, so each port budget
names the register that it counts from (section 4.2). ``make
check-views`` reads each model back in sta and times the same port
paths on the routed block (section 2.4).

2.2 Source of the Figures
-------------------------

The figures in sections 2.4, 4, 7 and 8 come from release 1.0: run U
of run record pnr-release, ``make signoff`` and ``make views`` of
commit b3c334d from a clean checkout in an empty build folder (the
checkout moved from 0d75db9 to b3c334d, which changes only the ECO
stage, before that stage began). Where a figure comes from an earlier
run, the run is named.

=====================  =========================================================
Item                   Source
=====================  =========================================================
database               ``6_final.odb`` of run U, after the ECO stage's antenna
                       round (no timing round)
flow and RTL           commit b3c334d (RTL unchanged since the DR-13 change)
views                  ``make views`` and ``make check-views`` of run U
=====================  =========================================================

2.3 Corners
-----------

Each corner reads the standard-cell Liberty and the extraction rules
below. The SRAM has a typical view only, which every corner reads.

=========  ================  ======================================
Corner     Liberty           Extraction rules
=========  ================  ======================================
slow       ss_100C_1v60      rules.openrcx.sky130A.max.calibre
typical    tt_025C_1v80      rules.openrcx.sky130A.nom.calibre
fast       ff_n40C_1v95      rules.openrcx.sky130A.min.calibre
=========  ================  ======================================

2.4 Timing Model
----------------

Each model holds the setup and hold of every input, the clock to
output of every output and the insertion delay of each clock, all
counted from the block's clock pins. It is
written from ``tce_model.sdc``, the functional constraints without
``set_driving_cell``. OpenROAD's ``write_timing_model`` keeps the port
driving cell in every arc, and the constraints drive each clock pin
with a sky130_fd_sc_hd__buf_2 into the pin capacitance given at the end
of this section. Written with it, the models of run pnr-closure carried
that buffer's delay as below, and the chip would count its own clock
driver on top.

=========  =====================  ================  ================
Corner     clk_core clock to out  s_axis setup      s_axis hold
=========  =====================  ================  ================
slow       +3.970 ns              -2.540 ns         +2.558 ns
typical    +2.073 ns              -1.303 ns         +1.310 ns
fast       +1.247 ns              -0.783 ns         +0.784 ns
=========  =====================  ================  ================

The models also carry no derate, no clock uncertainty and no port load.
The chip applies its own. The port paths read from the models in sta
are given below, together with the same paths on the routed block
(SPEF of the corner). Under ``tce_model.sdc`` without derates the block
gives the model's figures to 1 ps. The last column is the block under
the functional constraints as signed off, with the buf_2 driver and 5%
derates.

=========  ================================  =======  ==================  ====================
Corner     Path                              Model    Block, model SDC    Block, func SDC
=========  ================================  =======  ==================  ====================
slow       s_axis_tdata[0] setup to clk_pix  -2.096   -2.096              -1.992
slow       s_axis_tdata[0] hold to clk_pix   2.820    2.820               3.364
slow       clk_core to m_axis_tdata[0]       6.905    6.906               7.361 (early 6.616)
typical    s_axis_tdata[0] setup to clk_pix  -1.312   -1.312              -1.258
typical    s_axis_tdata[0] hold to clk_pix   1.619    1.619               1.912
typical    clk_core to m_axis_tdata[0]       3.785    3.785               4.035 (early 3.650)
fast       s_axis_tdata[0] setup to clk_pix  -0.878   -0.878              -0.839
fast       s_axis_tdata[0] hold to clk_pix   1.037    1.037               1.226
fast       clk_core to m_axis_tdata[0]       2.475    2.475               2.639 (early 2.378)
=========  ================================  =======  ==================  ====================

Times are in ns, clock to output into 10 fF. In run pnr-closure the
clock pins presented the capacitance below, most of it the wire from
each pin to the scan clock mux near the south-west corner; since commit
c1cc216 a root buffer stands at the ``clk_core`` pin, and the pin
capacitance of release 1.0 was not read.

=========  ==============  ==============
Corner     clk_core        clk_pix
=========  ==============  ==============
slow       0.587 pF        0.388 pF
typical    0.553 pF        0.363 pF
fast       0.508 pF        0.334 pF
=========  ==============  ==============

3 Pins
======

3.1 Signal Pins
---------------

Every signal pin is a met2 rectangle of 0.28 x 1.50 um at the die edge.
The south edge holds the 214 stream pins from west to east in the order
below, on met2 tracks 12.42 to 12.88 um apart (12.66 um on average),
from x = 20.01 um to x = 2,716.07 um.

===================  =====  ==================  ====================
Pins                 Dir    First pin x (um)    Last pin x (um)
===================  =====  ==================  ====================
s_axis_tdata[0:63]   in     20.01               817.65
s_axis_tuser[0:7]    in     830.07              918.85
s_axis_tlast         in     931.27
s_axis_tvalid        in     944.15
s_axis_tready        out    956.57
m_axis_tready        in     969.45
m_axis_tvalid        out    981.87
m_axis_tlast         out    994.75
m_axis_tuser[0:7]    out    1,007.17            1,095.95
m_axis_tdata[0:127]  out    1,108.37            2,716.07
===================  =====  ==================  ====================

The north edge holds two groups at a pitch of 5.52 um, each over the
channel beside the centre macro stack and each with its clock as the
middle pin. They are listed below from west to east.

===================  =====  ==================  ====================
Pins                 Dir    First pin x (um)    Last pin x (um)
===================  =====  ==================  ====================
scan_in[6:7]         in     863.19              868.71
rst_pix_n            in     874.23
clk_pix              in     879.75
test_mode            in     885.27
scan_out[6:7]        out    890.79              896.31
scan_in[0:5]         in     1,817.23            1,844.83
rst_core_n           in     1,850.35
clk_core             in     1,855.87
scan_en              in     1,861.39
scan_out[0:5]        out    1,866.91            1,894.51
===================  =====  ==================  ====================

3.2 Supply Pins
---------------

``VDD`` and ``VSS`` enter only on met5, at both ends of every met5 strap
on the west and east edges. The straps run east to west over the whole
block, 3.20 um wide, and each net repeats at 54.4 um, so the chip's
met5 straps must meet them at the positions below (die coordinates).

=====  ==========  ================================  ================================
Net    Straps      Centre y (um), k = 0 to 30        Pin on each edge
=====  ==========  ================================  ================================
VSS    31          24.48 + 54.4 k                    6.00 um long, 3.20 um wide
VDD    31          51.68 + 54.4 k                    6.00 um long, 3.20 um wide
=====  ==========  ================================  ================================

These are the flow settings' met5 pitch of 54.4 um and offset of 13.6
um, counted from the core's lower edge at y = 10.88 um, with VDD half a
pitch above VSS. Inside the block met1 rails join met4 straps (1.60 um
at 54.4 um) and the met5 straps, and each SRAM ring is joined to the
met5 straps on its met4 sides.

4 Clocks
========

4.1 Clocks and Insertion
------------------------

The clocks are given in the Specification's Clocks section. The
arrival at the port registers (the flip-flops on the stream ports, 75
on ``clk_pix`` and 154 on ``clk_core``) is given below, measured in
OpenSTA from the edge at the clock pin, without a driving cell or
derate. Each register counts midway between its early and late arrival,
and the skew is the spread from the earliest to the latest register.

=========  ========  =======================  ========  ============
Clock      Corner    Min / mean / max (ns)    Skew      Mean of all
=========  ========  =======================  ========  ============
clk_pix    slow      4.434 / 4.485 / 4.531    0.097     4.486
clk_pix    typical   2.428 / 2.456 / 2.483    0.055     2.456
clk_pix    fast      1.583 / 1.599 / 1.618    0.035     1.600
clk_core   slow      4.936 / 5.339 / 5.495    0.559     5.581
clk_core   typical   2.768 / 2.972 / 3.061    0.293     3.109
clk_core   fast      1.846 / 1.956 / 2.012    0.166     2.053
=========  ========  =======================  ========  ============

The last column is the mean over every flip-flop of the clock (2,443 on
``clk_pix``, 7,866 on ``clk_core``). The chip's own driver adds its
delay into the pin capacitance of section 2.4.

4.2 Budget Reference
--------------------

Each port budget of section 6 counts from the mean clock arrival over
all flip-flops of its clock. The written SDC names the register
nearest that mean at every corner as
``-reference_pin`` of each ``set_input_delay`` and
``set_output_delay``. The chip must therefore clock its registers on
the block's stream ports at that mean, so that each budget is the time
the chip has from its own clock edge. With the constraints' buf_2
driver and derates the mean reads 5.686, 3.166 and 2.091 ns on
``clk_core`` and 4.762, 2.604 and 1.692 ns on ``clk_pix`` at the slow,
typical and fast corners.

5 Resets
========

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer in that domain, as the
Specification's Resets section gives. The conditions below must hold.

========================================================================  ==================================================
Condition                                                                 Reason
========================================================================  ==================================================
both clocks run while either reset is asserted                            the link handshake needs both clocks
both resets asserted together at power-up, for four cycles of each clock  only both resets together reset the FIFO pointers
each clock period less than twice the other's                             the link handshake's flag widths
``test_mode`` held at 0 in functional operation                           it selects the scan clock mux and the reset bypass
========================================================================  ==================================================

At power-up both clocks are started, both resets are asserted together
for at least four cycles of each clock and then released in either
order. ``s_axis_tready`` rises once both domains are out of reset and
the FIFO is empty. Later, either reset may be asserted alone at any
time and for any length, with the outcome given in the Interface
document's Resets and Ordering section.

6 Port Budgets
==============

The functional mode budgets are listed below, each counted from the
mean clock arrival of section 4.2. ``test_mode`` and ``scan_en`` are
held at 0.

=========================  ========  ===============  ================
Ports                      Clock     Input max / min  Output max / min
=========================  ========  ===============  ================
``s_axis_*`` inputs        clk_pix   6.4 / 0.0 ns
``s_axis_tready``          clk_pix                    6.4 / 0.0 ns
``m_axis_tready``          clk_core  5.3 / 0.0 ns
``m_axis_*`` outputs       clk_core                   5.3 / 0.0 ns
``scan_in``, ``scan_out``  clk_core  5.333 / 0.0 ns   5.333 / 0.0 ns
``rst_core_n``             clk_core  5.333 ns
``rst_pix_n``              clk_pix   6.4 ns
=========================  ========  ===============  ================

The shift and capture budgets are listed below. A single 40 ns clock
(25 MHz) on ``clk_core`` reaches every register. ``test_mode`` is held
at 1 and ``clk_pix`` at 0.

=======================================  =========  ===============  ================
Ports                                    Clock      Input max / min  Output max / min
=======================================  =========  ===============  ================
``s_axis_*`` inputs, ``m_axis_tready``   clk_shift  16.0 / 0.0 ns
``scan_en``, ``scan_in``                 clk_shift  16.0 / 0.0 ns
``s_axis_tready``, ``m_axis_*`` outputs  clk_shift                   16.0 / 0.0 ns
``scan_out``                             clk_shift                   16.0 / 0.0 ns
``rst_core_n``, ``rst_pix_n``            clk_shift  16.0 ns
=======================================  =========  ===============  ================

In both modes each input is driven by a sky130_fd_sc_hd__buf_2 and
each output is loaded with 10 fF. From the port to the registers that
they reach, the resets are bounded by 13.333 ns in the functional mode
and by 40 ns in shift, and their release is not hold-checked.

7 Power
=======

7.1 Static Drop
---------------

The block's own static drop is 0.44% of 1.8 V (7.9 mV), the worse
rail, with ideal sources at its 124 met5 pin shapes (full sign-off run
of run U). The limit is 3% per rail. The drop of the chip's grid up
to these pins adds to the block's own.

7.2 Power at the Workload
-------------------------

The power in the workload bench at the typical corner is given below
(full sign-off run of run U).

====================  ===========
Part                  Power
====================  ===========
total                 134.3 mW
SRAM macros           40.6 mW
clock network         21.2 mW
leakage               0.14 mW
====================  ===========

8 Test
======

Full scan has eight chains, listed below.

=======  ========  ===========================  ===========  =========
Chain    Domain    Pins                         Length       Shifts on
=======  ========  ===========================  ===========  =========
0 to 5   core      scan_in[k] to scan_out[k]    1,311 each   clk_core
6        pixel     scan_in[6] to scan_out[6]    1,222        clk_core
7        pixel     scan_in[7] to scan_out[7]    1,221        clk_core
=======  ========  ===========================  ===========  =========

A test runs as below.

1. Hold ``test_mode`` at 1 for the whole test and ``clk_pix`` at 0. The
   scan clock mux then gives the pixel domain ``clk_core``, and the
   reset synchronizers are bypassed.
2. Hold ``rst_core_n`` and ``rst_pix_n`` high while shifting, since in
   test mode they reach the flops' reset pins directly.
3. Set ``scan_en`` to 1 and shift 1,311 cycles of ``clk_core`` at 25 MHz
   at most. ``scan_en`` also enables every clock gate.
4. Set ``scan_en`` to 0 for one capture edge, then back to 1 and shift
   the result out while the next pattern shifts in.

Each pattern must load 0 into the template store's read-pending flop
(``u_store.read_pending``), because the SRAM outputs are unknown in
capture and there is no memory bypass in test mode.

9 Estimates
===========

The SRAM has only a typical view, read at every corner with a 10%
derate in the constraints, so the figures below are estimates.

- The timing of the SRAM read path (the half-cycle read) at the slow
  and fast corners.
- The SRAM macros' 40.6 mW, which counts each macro at the
  specification's 5 mW, since the view gives about 4.1 mW at 75 MHz.
- The macros' share of the static drop of section 7.1.

The port paths of section 2.4 do not pass through an SRAM.

10 Limitations and Open Items
=============================

- The block is not signed off. The full sign-off run of release 1.0
  (run U) fails seven checks, and the sign-off pending list holds each
  with its figure: slack (setup -8.990 ns at the slow corner, hold
  -0.696 ns at a scan input, recovery -0.895 ns from ``rst_core_n``),
  electrical (11,781 pins over the slew limit at the slow corner),
  clocks (port skew 1.104 ns at the slow corner), routing (243
  shorts), antenna (44 nets), LVS (53 shorts) and DRC (151
  violations). The faults lie in the gaps beside the centre stack,
  whose macros block every signal layer.
- The models describe the ports only, so the block's internal setup
  misses do not show in them.
- The abstract carries no antenna values, so a chip check does not see
  the antenna ratio of nets into the block's pins. The chip must
  protect those nets itself, for example with a diode beside each input
  pin.
- The clock pin capacitance of section 2.4 is that of run pnr-closure;
  release 1.0 has a root buffer at the ``clk_core`` pin, whose
  capacitance was not read from its views.
