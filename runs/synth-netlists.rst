=============================================
Synthesis Run: First Netlists of Both Kits
=============================================

1 Result
========

The RTL at commit a050209 synthesizes for sky130hd and for ihp-sg13g2
from one source list, with kit code only in ``rtl/kit/``. Both netlists
meet 75 MHz at their slow corner with ideal clocks and no wire load, and
both read the same mode SDCs without a warning from ``check_setup``. The
IHP netlist is the reference netlist of the port. Its gate simulation
under the top-level testbench has not been run yet.

2 Cell Counts and Area
======================

The counts below come from ``cells.txt`` and ``stat.txt`` in
``build/<kit>/synth/``. Logic cells exclude buffers, tie cells and
macros. Every IHP flop has a reset pin, so each flop without a reset in
the RTL brings its own tie cell, which explains most of the IHP tie
count.

==========================  ====================  ====================
Figure                      sky130hd              ihp-sg13g2
==========================  ====================  ====================
Slow corner Liberty         ss_100C_1v60          slow_1p08V_125C
SRAM macros                 8 x 32x512            4 x 64x512
Logic cells                 86,378                79,541
Buffers                     4,142                 3,448
Tie cells                   54                    9,738
All cells, macros aside     90,574                92,727
Flip-flops                  9,391                 9,391
Clock gates                 32                    32
Standard-cell area (um2)    650,515               1,314,430
Macro area (um2)            2,276,308             600,410
==========================  ====================  ====================

The sky130hd logic count is within the 114,000 that sign-off allows for
the planned 76,000 cells, and its cell area is 0.65 mm2 against the
0.50 mm2 of the first floorplan estimate.

3 Timing at Synthesis
=====================

The worst slack of each group is listed below, from OpenSTA at the slow
corner with ideal clocks and no wire load.

========================  ==============  ==========  ===============================
Mode and group            sky130hd (ns)   IHP (ns)    Worst endpoint (sky130hd, IHP)
========================  ==============  ==========  ===============================
func, clk_core setup      +0.65           +3.29       loop filter, lane gradient
func, clk_pix setup       +6.87           +7.35       FIFO write data
func, bounded paths       +5.13           +6.29       phase register, reset catcher
shift, clk_shift setup    +18.66          +21.77      template read register, parser
========================  ==============  ==========  ===============================

Two groups fail at this stage and are left to the placement stage's
repair. The recovery checks of the core reset fail because the reset
net after its bypass multiplexer drives 432 register pins from one gate
(sky130hd -71.77 ns, IHP -0.74 ns). At the IHP slow corner the SRAM's
``A_DIN`` hold requirement of 0.98 ns is 0.70 ns above the flops'
clock-to-output, which hold buffers must cover in any layout of that kit.

The sky130hd margin of 0.65 ns is well short of the 2 ns that wires and
placement are expected to take. The worst paths by unit are listed
below. The loop filter and the horizontal interpolation belong to the
tracking loop, whose stages are fixed.

=====================================  ===========
Unit                                   Slack (ns)
=====================================  ===========
tce_phase_tracker (accumulators)       0.65
phase register                         0.71
tce_resample_lane                      0.77
tce_fit_solver                         0.97
tce_compare_lane                       1.16
tce_fit_accum (template sum)           1.29
tce_addr_gen                           1.32
=====================================  ===========

4 Constraint Checks
===================

``signoff run signoff/tce.toml --early`` on the sky130hd netlist passed
its lock, constrained, exceptions and sdc checks in both modes, with the
verdict ``SIGNOFF PARTIAL``. Its notes were as follows.

::

    note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_pix_n
    note: paths through the arcs disabled at constraints/tce_func.sdc:38 are not timed
    figures: timed_endpoints=20971 exceptions=13 excepted_endpoints=1492

The early run reads the netlist without scan, so the scan ports, the
shift paths and the chains are not yet judged. Crossings, equivalence
and the gate simulation of either netlist were not run.
