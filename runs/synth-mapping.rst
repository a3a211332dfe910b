==========================================
Synthesis Run: Delay Mapping for sky130hd
==========================================

1 Result
========

The sky130hd netlist of the RTL at commit 539d4d6 meets clk_core with
1.34 ns of slack at the slow corner (ss, 1.60 V, 100 C), with ideal
clocks and no wire load. The first synthesis of the same RTL missed by
0.82 ns. Three changes in ``flow/synth.tcl`` and ``flow/kit/sky130hd.tcl``
closed the gap: a prefix final adder behind the carry-save trees, a
depth-balancing ABC script, and a list of slow complex cells that ABC may
not choose. They cost 24% more logic cells and 2.6% more standard-cell
area.

2 Cause
=======

The first run used ``synth -booth -arith_tree`` and the default ABC
script with a 10.9 ns target. ABC reported ``Delay = 11881.09 ps`` and
OpenSTA found 142 failing endpoints in clk_core. Reading the worst path
of each unit showed three patterns.

* Ripple tails. The final adders of the Booth products and of the lane
  sums ended in chains of ``maj3_1`` cells, each 0.85 to 0.93 ns:

  ::

       0.921  10.648 v _112087_/X (sky130_fd_sc_hd__maj3_1)
       0.898  12.435 v _112094_/X (sky130_fd_sc_hd__maj3_1)
       0.867  13.302 v _112095_/X (sky130_fd_sc_hd__maj3_1)

* Buffer chains. ABC builds each fanout tree by criticality, measured
  against the slowest path it sees, so a select register that feeds 130
  multiplexers got a chain of eight to twelve buffers of 0.5 ns each.

* Slow complex cells. At the slow corner ``mux4`` takes 1.1 to 1.3 ns,
  ``xor3`` and ``xnor3`` about 0.9 ns, and ``or4`` 1.1 ns, well above the
  delays that ABC's model gives them, so ABC kept them on paths that it
  believed were fast enough.

Because ABC relaxes every path to its own critical delay, one deep stage
slows the whole netlist, and the three patterns show up in almost every
unit at once.

3 Fix
=====

``arith_tree -final prefix`` now builds every final adder of a carry-save
tree as a prefix adder, and the remaining carry chains map to Kogge-Stone
trees. The ABC script balances the logic for depth (``&syn2``,
``&if -g``, ``&synch2``) before delay-oriented mapping (``&nf -p``) and
buffers with up to 16 sinks a buffer. The cells ``maj3``, ``xor3``,
``xnor3``, ``mux4``, ``mux2``, the four-input AND, NAND, OR and NOR
cells, and ``a2111o``, ``o2111a`` and their inverting forms are kept out
of synthesis only. The placement and repair stages may still use them.
The ABC target of 9.5 ns is the period less the setup uncertainty, 2 ns
for wires and placement, clock-to-output and setup, and 5% for the model.
ABC reaches 10.0 ns in its own model, so the target does not bind yet.

4 Figures
=========

The table below compares the runs on the RTL at commit 539d4d6. Area is
the standard-cell area without the eight SRAM macros. Slack is the worst
clk_core setup slack from OpenSTA at the slow corner with
``constraints/tce_func.sdc``.

========================================  ===========  =========  ============  ===========  =========
Settings                                  Logic cells  All cells  Area (um2)    Slack (ns)   Failing
========================================  ===========  =========  ============  ===========  =========
First run                                 69,374       74,272     629,635       -0.82        142
Prefix adders, balancing script           73,502       77,351     644,157       -0.07        2
Also without the slow complex cells       85,757       89,892     645,901       +1.34        0
========================================  ===========  =========  ============  ===========  =========

The worst endpoints of the chosen netlist are listed below by unit.

=====================================  ===========
Unit                                   Slack (ns)
=====================================  ===========
tce_divider (remainder)                1.34
phase register (loop filter)           1.47
tce_resample_lane                      1.54
tce_phase_tracker                      1.54
tce_addr_gen                           1.58
tce_compare_lane                       1.71
tce_fit_accum                          1.92
=====================================  ===========

An earlier, deeper RTL showed the same effect on a larger scale. Its
worst slack went from -7.61 ns with the first settings to -4.33 ns with
the prefix adders and the balancing script.

5 Commands
==========

The netlist and the timing figures come from the commands below, run
from the project root.

::

    python3 flow/sram_views.py --out build/kit/sky130hd
    KIT=sky130hd OUT=build/sky130hd/synth THREADS=4 yosys -c flow/synth.tcl

    # OpenSTA: slow Liberty, SRAM run-time view, netlist, SDC
    read_liberty sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty build/kit/sky130hd/sky130_sram_2kbyte_1rw1r_32x512_8.lib
    read_verilog build/sky130hd/synth/tce.v
    link_design tce
    read_sdc constraints/tce_func.sdc
    report_checks -path_group clk_core -group_path_count 200000 -endpoint_path_count 1 -format end

Synthesis takes 3 minutes 20 seconds and 540 MB on two threads.

6 Open Points
=============

The 1.34 ns of slack at ideal wires is short of the 2 ns that wires and
placement are expected to take, so the loop filter, the horizontal
interpolation and the divider remainder stay the first paths to watch
after placement. All figures use ideal clocks and no wire load, and the
read path of the SRAM rests on its typical-only view. The nets that feed
only register pins, such as the core reset after its bypass multiplexer
(432 loads on one ``o21ai_0``), are outside ABC and are buffered first by
the placement stage's repair. IHP was not changed by this run.
