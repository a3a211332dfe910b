=========================================
RTL Run: Shorter Loop and Compare Paths
=========================================

1 Result
========

The sky130hd netlist of the changed RTL meets clk_core with 1.25 ns of
slack at the slow corner (ss, 1.60 V, 100 C), with ideal clocks and no
wire load, against 0.65 ns before. The loop filter, the phase register
and the compare lane gained 0.5 to 1.0 ns each, but no group reached the
2.5 ns that was the aim. The bench, which checks the residuals, scores
and responses bit for bit, passes all twelve runs, and no stage was
added to the loop or to the fit wait. Sections 5.5 and 6.4 of the specification
are unchanged, because no stage count in them changed.

Coverage and the mutant run pass. Two mutants survive: bit 3 of a partial
sum of the x gradient in lane 5 (``tce_resample_lane.sv``, line 109),
whose effect on the rounded loop errors the bench does not see, and the
test enable of a kit clock gate, which survived before this run too.

2 Cause
=======

The worst path of the loop filter started at the queue flag, passed the
head multiplexer, then the two one-hot shifters and the incrementers of
``round(e, KP_SHIFT)`` and ``round(e, KI_SHIFT)``, and only then reached
the carry-save trees of the accumulator sums. The shifters and the
incrementers took 1.5 ns of the 12.0 ns:

::

     0.70    2.09 ^ _107110_/Y (sky130_fd_sc_hd__mux2i_1)
     0.35    2.44 v _107111_/Y (sky130_fd_sc_hd__o22ai_1)
     0.39    2.83 ^ _107112_/Y (sky130_fd_sc_hd__a221oi_1)
     0.42    3.25 v _107118_/Y (sky130_fd_sc_hd__nand3_1)
     0.32    3.57 v _107119_/Y (sky130_fd_sc_hd__xnor2_1)
          11.99 v u_tracker.accumulator_y[14]$_DFFE_PN0P_/D
           0.65   slack (MET)

In the compare lane, the gain product ended in a 28-bit carry-propagate
adder (1.16 ns), and the defect flag compared the saturated residual
against the threshold after the residual's own adder (2.00 ns). In the
resample lane, the vertical row selects drove both the vertical sum and
the x gradient of all eight lanes, about 180 loads a bit, and reached the
adders through a chain of eight buffers (5.1 ns). The horizontal path
starts at the read rotation select inside the store wrapper, which drives
256 multiplexers through six buffers before the crossbar.

3 Fix
=====

The changes are listed below by unit.

* ``tce_phase_tracker``: the error register and the queue hold the
  rounded terms of each error, as a floor and a carry bit per shift,
  instead of the raw error. The shifts move into the adder-tree stage,
  in front of the error register. The filter adds the two carry bits as
  carry-ins, and each of its twelve sums is written out from the state
  and the terms, so each maps to its own carry-save tree. A queue entry
  grows from 24 to 52 bits.
* ``tce_compare_lane``: the gain product is registered as a carry-save
  pair, and the residual stage subtracts both halves. The defect limits
  move into two further subtractions of the same pair, from levels that
  hold the observed level less the offset and plus or minus the
  threshold, with the high limit masked for a threshold of 2,047.
* ``tce_resample_lane``: the x gradient is formed one stage after the
  resampled pixel, from the registered row differences and a registered
  copy of the row selects. It is first used by the error products, so
  the compare lane drops one of its two gradient delay registers.

4 Figures
=========

The table below gives the worst setup slack of each path group, from
OpenSTA at the slow corner with ``constraints/tce_func.sdc``, ideal clocks
and no wire load. Before is the RTL at commit 18ee1ed, after is the RTL
of this run, both through the unchanged ``flow/synth.tcl``.

========================================  ===========  ==========
Path group (worst endpoint)               Before (ns)  After (ns)
========================================  ===========  ==========
Loop filter (accumulators)                0.65         1.65
Phase register                            0.71         1.65
Resample lane, horizontal (h_even)        0.77         1.25
Resample lane, vertical (template value)  1.24         1.75
Fit solver (divider)                      0.97         1.88
Compare lane (gain product, residual)     1.16         2.00
Compare lane (error products)             1.51         1.91
Loop errors (edge 4 register)             1.23         1.77
Whole design                              0.65         1.25
========================================  ===========  ==========

The cell counts and the area come from ``cells.txt`` and ``stat.txt``;
area is the standard-cell area without the eight SRAM macros.

================================  ===========  ==========
Figure                            Before       After
================================  ===========  ==========
Logic cells                       86,378       90,558
Buffers                           4,142        4,307
Standard-cell area (um2)          650,515      678,368
ABC delay in its own model (ps)   10,449       9,837
================================  ===========  ==========

The fit solver was not changed. Its gain, like part of the others, comes
from ABC, which relaxes every path up to the slowest one that it maps;
with the slowest path shorter, the others are mapped faster as well. The
same effect works against the RTL: a further run that also recoded the
error-product multipliers by hand and kept the divider's digits in two
shift words mapped at 10,883 ps and left the loop filter at 0.27 ns, so
both changes were taken back.

5 Commands
==========

The figures come from the commands below, run from the project root.

::

    python3 flow/sram_views.py --out build/kit/sky130hd
    KIT=sky130hd OUT=/var/cache/tce/rtl-timing/synth THREADS=4 yosys -c flow/synth.tcl
    signoff run signoff/tce.toml --only design,bench --out /var/cache/tce/rtl-timing/bench
    signoff run signoff/tce.toml --only coverage,mutants --out /var/cache/tce/rtl-timing/mut

    # OpenSTA: slow Liberty, SRAM run-time view, netlist, SDC
    report_checks -path_delay max -path_group clk_core -group_path_count 200000 -endpoint_path_count 1 -format end

6 Open Points
=============

Every group is still short of 2.5 ns. The worst path is now the
horizontal interpolation, whose first 2.7 ns are the buffer tree of the
read rotation select in the sky130hd store wrapper; folding the rotation
into the crossbar's registered positions, or one select register per
32-bit word, would take most of it. The divider's three SRT steps a cycle
and the error-product multipliers are the next paths inside their
groups. Run to run, ABC moves a group by up to 1.4 ns for small changes
elsewhere, so each figure above is one mapping and not a bound.
