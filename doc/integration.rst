=============================================
Template Compare Engine: Integration Notes
=============================================

1 Block View
============

The block is delivered as one hardened macro of top module ``tce`` for
sky130_fd_sc_hd, with its GDS, LEF, a timing model for the slow, typical
and fast corners, the netlist, the SPEF and the SDC of both modes. It
holds eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. Signal pins and
wires use met1 to met4. The power grid uses met4 and met5, and met5 is
shared with the chip's straps. The views are built by ``make views``.

2 Clocks and Resets
===================

The clocks and their sources are given in the specification's Clocks
and Resets section. The chip must meet the conditions below.

===============================================  ===========================================
Condition                                        Reason
===============================================  ===========================================
both clocks run while either reset is asserted   the link handshake needs both clocks
both resets asserted together at power-up,       the FIFO pointers are reset only by both
for at least four cycles of each clock           resets together
each clock period less than twice the other's    the link handshake's flag widths
``test_mode`` static in functional operation     it selects the scan clock mux
===============================================  ===========================================

Either reset may be asserted alone at any time and for any length. The
outcome of each reset alone is fixed in the interface document's reset
table.

3 Port Timing
=============

Port budgets count from the mean clock arrival at the block's port
registers, so the chip times the block's pins against its own clock
tree with no correction. The budgets are listed below.

======================  ==========  ====================  ====================
Ports                   Clock       Input delay (max)     Output delay (max)
======================  ==========  ====================  ====================
``s_axis_*``            clk_pix     6.4 ns                6.4 ns
``m_axis_*``            clk_core    5.3 ns                5.3 ns
scan and test ports     clk_core    40% of the period     40% of the period
======================  ==========  ====================  ====================

The ports are driven by a sky130_fd_sc_hd__buf_2 and loaded with 10 fF
in the block's constraints. The reset ports are asynchronous and are
bounded by one ``clk_core`` period to the first synchronizer stage.

4 Test
======

Full scan has eight chains, six on ``clk_core`` registers and two on
``clk_pix`` registers. In test mode (``test_mode`` = 1) the scan clock
mux gives the pixel domain ``clk_core`` and the reset synchronizers are
bypassed, so every chain shifts on ``clk_core`` and the reset ports
control the flops directly. ``scan_en`` selects shift and also enables
every clock gate. The shift clock is 25 MHz.

5 Power
=======

The supply nets are fed from the chip's met5 straps at both ends of
every block strap, on the west and east edges. The static drop limit of
the block is 3% of 1.8 V per rail. Each SRAM macro is counted at 5 mW,
an estimate, because the macro's Liberty is typical only.

6 Known Limits
==============

The SRAM's Liberty exists only at the typical corner. Its read path is
timed with that view and a 10% derate, so the half-cycle read is an
estimate, and an older view of the same macro gives several nanoseconds
at 100 C. This is the main silicon risk of the block.
