==============================================
Template Compare Engine: Specification
==============================================

1 Design
========

The template compare engine (``tce``) is one compare channel of a
mask-inspection image processor. It takes the observed pixels of one
sensor tap, resamples a stored 128 x 128 reference cell at the tracked
sub-pixel phase, fits gain and offset per cell, and returns residuals,
defect flags and cell scores. Eight lanes process eight pixels in every
``clk_core`` cycle, 600 Mpx/s at 75 MHz within a cell. With the fit wait
between cells (section 6.4) the sustained capacity is 600 x 2,048 /
2,070 = 593.6 Mpx/s against a 500 Mpx/s tap.

The block is one flat level with top module ``tce``. It is built for
sky130_fd_sc_hd and, from the same RTL, for ihp-sg13g2 as the reference
netlist. Kit code is found only in the wrappers under ``rtl/kit/`` and
in the per-kit constraint values. The ports, packets, beat formats and
registers are given in the Template Compare Engine: Interface document.

2 Data Flow
===========

Input beats are registered in ``clk_pix`` and cross into ``clk_core``
through a 32-entry asynchronous FIFO. The packet parser admits at most
one beat per cycle into the pipeline. A template beat is written to the
template store. A cell beat addresses the store at the current phase,
the two row crossbars align the read window, the eight resample lanes
interpolate, and the compare lanes form the residuals. The residual
beats, score beats and response beats leave through the output packer.

The units are listed below. Each is one module in one file.

===================  ==============================================  ======
Unit                 Function                                        Domain
===================  ==============================================  ======
tce_stream_in        input register slice, link state                pix
tce_async_fifo       32 x 73-bit FIFO, Gray pointers                 both
tce_packet_parser    packet framing, admission                       core
tce_config_regs      shadow and committed registers, responses       core
tce_template_loader  template beats to store writes                  core
tce_template_store   kit wrapper: banks, addressing, read registers  core
tce_addr_gen         position and phase to rows, base and weights    core
tce_align_xbar       16-to-9 alignment with edge clamp, one per row  core
tce_resample_lane    bilinear interpolation and gradients, x8        core
tce_delay_line       observed pixels matched to template latency     core
tce_compare_lane     residual, defect flag, error products, x8       core
tce_fit_accum        cell sums                                       core
tce_fit_solver       gain and offset at cell end                     core
tce_divider          sequential divider                              core
tce_phase_tracker    error queue, loop filter, phase                 core
tce_cell_score       absolute residual sum, defect count             core
tce_output_packer    beat packing, 16-entry output buffer            core
tce_sync             two-flop synchronizer                           both
tce_reset_sync       reset synchronizer with test bypass             both
tce_clock_gate       kit clock gate                                  both
tce_clock_mux        kit scan clock mux                              pix
===================  ==============================================  ======

3 Number Formats
================

Arithmetic follows the multiply-accumulate scheme of Computational
Requirements for Media Signal Processing (Oklobdzija), section 3.2:
products and sums are kept at full width, and each value is rounded and
saturated once, where it is packed to its own width. The cell score uses
the reduction-tree sum of absolute differences of section 3.3 of the
same paper. Rounding is ``round(v, s) = (v + 2^(s-1)) >> s``
with an arithmetic shift, and ``round(v, 0) = v``. ``sat(v, n)`` clamps
``v`` to the signed ``n``-bit range.

The formats are listed below.

===================  =======================  ==================================
Value                Format                   Packed at
===================  =======================  ==================================
template pixel t     unsigned 8               store
observed pixel o     unsigned 8               input
phase px, py         signed 10, 1/64 pixel    tracker, range -511 to 511
resampled tr         unsigned 12, u8.4        resample lane
gradients gx, gy     signed 9                 resample lane
gain g               unsigned 16, Q4.12       fit solver
offset f             signed 13, Q9.4          fit solver
residual r           signed 12                compare lane
loop errors ex, ey   signed 12                compare stage adder trees
integrator I         signed 16, 1/4096 pixel  tracker
phase accumulator A  signed 16, 1/4096 pixel  tracker, range -32704 to 32704
===================  =======================  ==================================

4 Resampling
============

4.1 Sample Position
-------------------

Lane ``k`` of beat ``i`` of a cell observes the pixel at column
``x0 = 8*(i mod 16) + k`` of row ``y0 = i / 16``. It is compared with
the template at ``(x0 + px/64, y0 + py/64)``, where ``(px, py)`` is the
phase that section 5 assigns to beat ``i``. With ``xi = x0 + (px >> 6)``,
``fx = px & 63``, ``yi = y0 + (py >> 6)`` and ``fy = py & 63``, the four
template pixels ``t(r, c)`` at rows ``yi`` and ``yi + 1`` and columns
``xi`` and ``xi + 1`` are used.

4.2 Edge Clamp
--------------

Each column index is clamped to 0 to 127 on its own, so a column left of
the cell reads column 0 and a column right of it reads column 127. Rows
are clamped as a pair. When ``yi < 0`` both rows are row 0 and ``fy`` is
taken as 0. When ``yi > 126`` both rows are row 127 and ``fy`` is taken
as 0. In both cases the y gradient is 0. Otherwise rows ``yi`` and
``yi + 1`` are used with ``fy``.

4.3 Interpolation
-----------------

With ``a0 = t(yi, xi)``, ``b0 = t(yi, xi+1)``, ``a1 = t(yi+1, xi)`` and
``b1 = t(yi+1, xi+1)`` after the clamp:

* ``h0 = (64 - fx) * a0 + fx * b0`` and ``h1 = (64 - fx) * a1 + fx * b1``
* ``v = (64 - fy) * h0 + fy * h1``
* ``tr = round(v, 8)``, in 1/16 gray level, never above 4,080
* ``gx = round((64 - fy) * (b0 - a0) + fy * (b1 - a1), 6)``
* ``gy = round(h1 - h0, 6)``, or 0 under a row clamp

The gradients are in gray levels per pixel and lie within -255 to 255.

4.4 Store Read Window
---------------------

One read returns 16 contiguous pixels of one even row and 16 of one odd
row, from column ``B``, a multiple of 8. For a beat with column group
``g = i mod 16`` and ``ix = px >> 6`` (from -8 to 7),
``B = clamp(8*g + 8*floor(ix / 8), 0, 112)``. Lane ``k`` then needs
window positions ``c - B`` for its two clamped columns ``c``, which
always lie in 0 to 15. The even group reads the even row of the pair
and the odd group the odd one. Under a row clamp, both groups read the
row of their parity nearest to the clamped row, and only the clamped
row is used.

5 Compare and Tracking
======================

5.1 Residual and Defect Flag
----------------------------

With the gain ``g`` and offset ``f`` of the cell:

* ``p = g * tr`` (28 bits, in 1/65,536 gray level)
* ``r = sat(round(o * 65536 - p - f * 4096, 16), 12)``
* the defect flag is set when ``r > THRESHOLD`` or ``r < -THRESHOLD``

5.2 Loop Errors
---------------

For each beat, ``ex = sat(round(sum over lanes of r * gx, 8), 12)`` and
``ey = sat(round(sum over lanes of r * gy, 8), 12)``. A positive error
means that the observed pattern lies further along the axis than the
template sample, so the phase grows with it.

5.3 Loop Filter
---------------

Each axis keeps an integrator ``I`` and a phase accumulator ``A``. An
error ``e`` updates them, in this order:

* ``I = sat(I + round(e, KI_SHIFT), 16)``
* ``A = clamp(A + round(e, KP_SHIFT) + I, -32704, 32704)``
* the phase is ``p = round(A, 6)``, which lies within -511 to 511

The sums inside each step are taken at full width.

5.4 Loop in Beats
-----------------

The loop is counted in admitted beats of one cell. Beat ``n`` of a cell
is addressed with the phase after the errors of beats 0 to ``n - 9`` of
the same cell were applied in order, so beats 0 to 8 use the start phase
of the cell. Cycles in which no beat is admitted do not advance the
loop, so the residuals depend only on the input data and the
configuration, never on the timing of ``clk_pix``. When LOOP_EN is 0, no
error is applied.

At the end of a cell that was not aborted, not short and had a valid
template, the errors of its last beats are applied in order, and the
result is the phase and integrator after the cell. Otherwise the phase
and integrator return to the start values of the cell, the ones that
beats 0 to 8 used (after any PHASE_RESET load), and all of that cell's
errors are discarded. UNTERMINATED and MARKER cells are complete and
are treated as normal. Errors never cross into another
cell.

At the first beat of a cell, when PHASE_RESET is 1, ``A`` is loaded with
64 times the PHASE_INIT field of each axis and ``I`` is cleared.
Otherwise the cell starts from the phase after the previous cell. A core
reset clears ``A`` and ``I``.

5.5 Loop Latency
----------------

From an observed pixel entering the compare stage to the first
resampled pixel carrying its correction, the loop takes exactly 9
``clk_core`` cycles when a beat is admitted in every cycle, SRAM read
included. The stages are fixed as follows.

====  =================================================  ================================================================================
Edge  Register written                                   Work in the cycle before it
====  =================================================  ================================================================================
0     observed and resampled pixel at the compare stage
1     gain x template product                            multiply
2     residual, defect flag                              add offset, subtract, round and saturate
3     residual x gradient, x and y                       two multiplies per lane
4     loop errors ex, ey                                 eight-input adder trees, round and saturate
5     x/y phase, admitted beat                           loop filter
6     macro address inside the SRAM, crossbar control    address generation, wires to all eight macros
7     read register of each macro, crossbar positions    SRAM read and the macro's local wire, window positions
8     horizontal interpolation of both rows              wires to the crossbars, crossbar select, horizontal interpolation
9     resampled pixel                                    vertical interpolation
====  =================================================  ================================================================================

A beat admitted at edge 5 reaches the compare stage four cycles later,
at edge 9, and its observed pixels wait for it in four delay registers.
Counted from its admission, its residual and defect flags are registered
after 6 cycles, its residual beat enters the output buffer after 7, and
its loop errors are registered after 8.

An error that is ready before its beat is admitted waits in the edge 4
register and a queue of eight entries behind it, which together hold the
nine errors of beats ``n - 9`` to ``n - 1`` while beat ``n`` waits. The
loop filter reads the head of the queue, or the edge 4 register when the
queue is empty. Because edge 5 of beat ``n`` coincides with the
admission of beat ``n + 9`` at full rate, no stage can be added to this
loop.

5.6 Loop Budget
---------------

Each loop edge must fit its logic, its longest wire and the clock loss
into the ``clk_core`` period less the setup uncertainty, 12.933 ns at
the slow corner. The budget of each edge is given below. The ideal
slack is that of the worst lane on the synthesized netlist with ideal
clocks (run record rtl-budget), so it already carries the register's
clock-to-output and setup. The wire is the longest that the floorplan
of section 10 implies for the edge, driven by a repeater at the slow
corner (``flow/loop_wires.py``). The clock loss is the largest skew of
the edge's worst path over the eight lanes on release 1.0's tree with
5% OCV (run record pnr-calibration, section 5). All figures are in ns.

====  ================================  ===========  =====  ==========  ======
Edge  Work in the cycle before it       Ideal slack  Wire   Clock loss  Margin
====  ================================  ===========  =====  ==========  ======
1     multiply                          4.052        0.084  0.55        3.42
2     offset, residual, saturation      2.642        0.084  0.88        1.68
3     error products                    2.024        0.084  0.93        1.01
4     adder trees across the lanes      2.024        0.194  0.39        1.44
5     loop filter                       1.707        0.101  0.81        0.80
6     address to the macros             7.003        0.339  0.41        6.25
7     SRAM read, crossbar positions     5.402        0.006  1.39        4.01
8     crossbar, horizontal blend        1.847        0.811  3.13        -2.09
9     vertical blend                    2.178        0.084  1.11        0.98
====  ================================  ===========  =====  ==========  ======

Edge 8 cannot close on this budget, with a shortfall of 2.09 ns. Its
clock loss is the late clock of the read registers, which sit behind
their read-word clock gates and rose up to 3.1 ns after the lanes'
clock on release 1.0's tree. With a clock loss of about 0.5 ns, as the
other edges have, edge 8 would keep about 0.5 ns, and an earlier clock on
them would move slack from edge 7, whose half-cycle read holds 4.01 ns
of margin. The macro's own read takes 0.53 ns after the falling edge on
its typical-only view, so any share of edge 7 given away is an estimate
and the main silicon risk of the loop. The ideal slacks of edges 2 to 5,
8 and 9 lie within 1.7 to 2.7 ns because synthesis relaxes every path
toward the netlist's critical delay, so they measure the mapping rather
than each edge's own logic. Placement and its repair take more than the
wire column shows (about 3 ns an edge on the release floorplan), and
the margins above are what remains for that loss.

6 Fit
=====

6.1 Cell Sums
-------------

Over the 16,384 pixels of a cell, using the resampled template ``tr``
and the observed pixel ``o`` of each lane, the fit accumulates
``St = sum tr``, ``So = sum o``, ``Stt = sum tr^2`` and ``Sto = sum tr*o``
at full width (26, 22, 38 and 34 bits).

6.2 Solution
------------

With ``N = 16384``, ``num = N*Sto - St*So`` and ``den = N*Stt - St^2``:

* the fit is out of range unless ``0 < num < den``
* ``q = floor(2^17 * num / den)`` and ``gain = (q + 1) >> 1``, out of range above 65,535
* ``offset = round(So * 65536 - gain * St, 26)``, out of range outside -4,096 to 4,095

6.3 When the Fit Applies
------------------------

The fit registers GAIN and OFFSET are 1.0 and 0 after a core reset. At
the end of a cell, they take the solved values only when the cell was
not aborted, not short, had a valid template and the solution was in
range. Otherwise they keep their values, and FIT_KEPT is set in the
score beat. FIT_RANGE is set only when the fit was solved and its
result was out of range. A cell
uses the fit registers when FIT_EN is 1, and GAIN_SET and OFFSET_SET
otherwise, as committed at its first beat.

6.4 Fit Wait
------------

The next packet's first beat is admitted only after the fit registers
and the phase of the previous cell are final. This fit wait, from
admitting the last beat of a cell to admitting the next first beat, is
exactly 23 ``clk_core`` cycles, within the limit of 24. The FIFO fills
by at most 0.83 x 23 + 8 = 27.1 beats in that time, within its 32
entries, and the backlog drains because a cell takes 2,070 cycles
(2,048 beats and 22 idle cycles) against 2,458 at the tap rate.

The stages of the wait are listed below, counted in cycles after the
admission of the last beat.

======  ===========================================================================
Cycle   Register written
======  ===========================================================================
4       last resampled and observed pixels at the compare stage
5       St and So final, lane products tr x tr and tr x o
6       St x St and St x So from the high 13 bits of St, beat sums of the products
7       products completed with the low 13 bits of St, Stt and Sto final
8       low 27 bits of the numerator and denominator
9       high 26 bits of the numerator and denominator
10      range flags, divisor and numerator shifted by 32, 16 and 8 where possible
11      divisor normalized, carry-save remainder loaded
12-17   three radix-2 SRT quotient digits per cycle, 18 in all
18      gain (q + 2) / 4, chosen by the sign of the last remainder
19-20   gain x St, one 13-bit digit of the gain per cycle
21      carry out of the low 26 bits of the offset sum
22      offset, range check, fit registers, FIT_KEPT and FIT_RANGE
23      next first beat admitted, score beat written to the output buffer
======  ===========================================================================

The loop errors of the last beat are registered in cycle 8. When the
cell keeps its errors, the nine that remain are applied one per cycle in
cycles 10 to 18. Otherwise the phase and integrator return to their
values at the start of the cell in cycle 9.

7 Template Store
================

The store holds one 128 x 128 8-bit cell in two row groups, even rows
and odd rows. With ``w`` the 4-pixel word index of a row (0 to 31), each
kit maps a pixel to a macro as below.

========  ==================================  =====  =================================================
Kit       Macro                               Count  Arrangement
========  ==================================  =====  =================================================
sky130hd  sky130_sram_2kbyte_1rw1r_32x512_8   8      per group 4 banks, bank ``w mod 4``, 4-pixel words
ihp       RM_IHPSG13_1P_512x64_c2_bm_bist     4      per group 2 banks, bank ``(w/2) mod 2``, 8-pixel words
========  ==================================  =====  =================================================

Both kits use address ``(row/2)*8 + w/4``. On sky130 port 1 reads and
port 0 writes, the data leaves the macro after the falling edge, and the
wrapper registers it at the next rising edge. The core sees one read
with a registered result one cycle after the request, and one write of
eight pixels of one row. A write and a read never meet on one macro,
because a template beat is admitted only when no read is in flight, and
a cell beat only when no write is in flight.

Each macro has its own read register, ``read_word_<group>_bank<n>`` for
macro ``u_<group>_bank<n>``, which loads the macro's read data with no
logic in front of it, so that it can stand beside the macro's read edge.
On sky130 the half cycle after the falling edge therefore holds only the
macro and its local wire. The register loads in the cycle after a read,
through a clock gate of its own that opens then, and holds otherwise.
The store's outputs are the read registers in bank order, with no logic
behind them. They carry the words of a read from edge 7 of section 5.5
until the words of the next read arrive, so the loop keeps its 9 cycles.

A window that starts on an odd 8-pixel group takes its first half from
banks 2 and 3 (bank 1 on IHP), which sit in the upper 64 bits of the
read data, so the two halves of the window arrive swapped. On sky130 the
swap exchanges 4-pixel word ``w`` with word ``w XOR 2``, and on IHP
8-pixel word ``w`` with word ``w XOR 1``. On both kits the pixel at
window position ``p`` is therefore found at position ``p XOR 8`` of the
read data. Each crossbar (``tce_align_xbar``) registers the positions of
its nine outputs at edge 7, from the shift and clamps registered at edge
6, and inverts bit 3 of every position when the rotation select is set.
A read under a left or right clamp has ``B`` = 0 or 112, a multiple of
16, so its clamped positions 0 and 15 are not inverted. The rotation
select is bit 3 of ``B`` (section 4.4), and its registers are listed
below.

=============================  ====  ========================================================
Register                       Edge  Content
=============================  ====  ========================================================
``u_addr_gen.rotate_request``  6     bit 3 of ``B``, loaded on every cycle
``u_store.read_pending``       6     read request, cleared by a core reset
``u_addr_gen.rotate_loaded``   7     ``rotate_request``, loaded when ``read_pending`` is set
=============================  ====  ========================================================

The crossbars take ``rotate_request`` when ``read_pending`` is set and
``rotate_loaded`` otherwise, so the select belongs to the words that the
read registers hold after edge 7. This also holds when a core reset
clears ``read_pending`` between a read and its data, because the read
registers then keep the previous words. The store gives
``read_pending`` to the address generator as ``rd_pending``.

The read times in the table below are estimates. They rest on the
macro's typical-only timing view and on placement parasitics after the
clock tree (run record pnr-plan). The time that the half cycle leaves
for the macro itself at the slow corner is the half period less the
clock uncertainty, the setup time and the register clock's lead over
the macro clock, with the reconvergence credit added. The macro's own
read time in the typical view is 0.45 ns.

=====================================  ==========
Half cycle at the slow corner          ns
=====================================  ==========
half period                            6.667
clock uncertainty                      -0.400
reconvergence credit                   +0.239
register setup (sdfxtp_4)              -0.432
register clock ahead of macro clock    -0.738
wire from ``dout1`` to the register    0.000
time left for the macro's read         5.336
=====================================  ==========

The macro's Verilog model takes ``dout1`` unknown 1 ns after each rising
edge of its clock, which its Liberty view does not give as a hold arc. At
the fast corner the read register's clock rises 0.37 ns after the
macro's, which leaves 0.63 ns of that 1 ns, also an estimate.

8 Clocks and Resets
===================

8.1 Clocks
----------

The clocks are listed below with the specification's limits.

=========  ==============  =========  ============  ===========
Clock      Source          Period     Setup unc.    Hold unc.
=========  ==============  =========  ============  ===========
clk_core   port clk_core   13.333 ns  0.4 ns        0.05 ns
clk_pix    port clk_pix    16.0 ns    0.5 ns        0.05 ns
shift      port clk_core   40.0 ns    0.4 ns        0.05 ns
=========  ==============  =========  ============  ===========

``clk_core`` and ``clk_pix`` are asynchronous. In test mode the scan
clock mux gives the pixel domain ``clk_core``.

8.2 Resets
----------

Each domain has its own reset, asserted asynchronously and released
through a two-flop reset synchronizer (``tce_reset_sync``) in that
domain. In test mode the synchronizer is bypassed, so the reset pin
controls the flops directly.

8.3 Link Handshake
------------------

The FIFO is never cleared by a reset. Its write pointer moves only on a
write and its read pointer only on a read, both in Gray code, so each
synchronized pointer changes one bit at a time. The two sides agree on
when the FIFO is in use through a handshake of two flags, ``pix_up`` in
the pixel domain and ``core_up`` in the core domain, each read through
``tce_sync`` on the other side. Each side also sees a reset of either
domain through a pulse catcher: a flop set asynchronously by the reset,
followed by two synchronizing flops. A reset of any length is caught.

A reset of one domain clears only that domain's flags and states. The
other domain learns of it through its pulse catcher, whose synchronizer
output acts at that domain's own clock edge, two to three of its cycles
after the reset is asserted. No core flop therefore changes between
``clk_core`` edges after a pixel reset alone. The pixel side's catcher
also gates ``s_axis_tready`` and the input slice's accept, so the port
stops as soon as a core reset is asserted. A beat that this cuts at a
``clk_pix`` edge is discarded, because the core side is down.

Each catcher is also read back through ``tce_sync`` in the domain whose
reset sets it (``pix_catch`` in the core domain, ``core_catch`` in the
pixel domain), and a side leaves DOWN only when the other side's catcher
reads clear there. This is correct for any pulse widths and spacings. A
catcher is held set through every reset and clears only at the edge at
which the other side is forced DOWN with its flag low. The read-back
synchronizer is held set by its own side's reset, so its first sample is
taken at the third edge after the reset pin rises, and a clear reading
shows that the notice of the latest reset has been taken. A flag read
high after that was raised after the other side went down. A flag seen
low is not such proof, because it may still be low from the notice of an
earlier reset. The read-back needs the catcher's set to reach it within
two cycles of the side's own clock, against a path bounded by the reset
and crossing constraints at one ``clk_core`` period each.

A pulse that clears a side without setting its catcher gives the other
side no notice, and that side goes DOWN only when it reads the flag
low. Each side therefore enters RUN only on a flag that it has read low
since it last ran, so that the two sides do not take each other down in
turn.

The pixel side steps through three states:

* DOWN, with TREADY low. It is entered on a pixel reset, on a caught reset, and when ``core_up`` falls while running. It is left when no reset is caught and ``core_catch`` reads clear.
* WAIT, with ``pix_up`` high and TREADY low, left when ``core_up`` reads high, once it has read low since the side last ran.
* RUN, with ``pix_up`` high and TREADY high unless the FIFO holds more than 29 entries.

The core side steps through four states:

* DOWN. It is entered on a core reset, on a caught reset, and when ``pix_up`` falls while running. It is left when ``pix_catch`` reads clear.
* QUIET, left when no reset is caught. A pixel reset that is still being caught holds the core side here, so the ``pix_up`` that it next reads was raised after that reset.
* WAIT, left for DOWN on a caught reset, or for RUN when ``pix_up`` reads high, once it has read low since the side last ran, and the FIFO is empty.
* RUN, with ``core_up`` high, in which the parser may admit beats.

A pixel reset clears the write enable's terms at once, so it can cut a
write at a ``clk_pix`` edge and leave the addressed entry part written.
The write pointer therefore steps one cycle after the write, from a flop
that the pixel reset clears, and an entry is published only if its
write edge came before the reset. The storage address is a register of
its own, which steps at each write and is loaded from the pointer in
every cycle outside RUN, so a cut write reaches only the entry that it
addresses.

In DOWN, QUIET and WAIT the core side reads and discards one entry per cycle
until the FIFO is empty. Because the pixel side writes only in RUN and
raises ``pix_up`` at least two ``clk_pix`` cycles after its last pointer
step, every entry written before a reset is discarded, and no entry
written after it is. The parser treats ``core_up`` falling as the end of the
link: the packet in progress is cut. The handshake requires each clock
period to be less than twice the other's, which holds for the block's
clocks.

The FIFO pointers have an asynchronous reset only from a reset
synchronizer that is asserted when both resets are asserted together,
so that they start from a known value at power-up. Both resets must be
asserted together at power-up for at least four cycles of each clock.

9 Size
======

The sizing parameter ``LANES`` is fixed at 8. Nine lanes would need ten
pixels at offsets up to 7, which the IHP store's 8-pixel words cannot
give in one read, and seven lanes leave a rate margin of 1% against the
tap. The first synthesis at eight lanes counted far more cells than the
plan's estimate of 38,000, so the planned size is corrected to the
counted figure below, taken from the netlists of the frozen RTL (section
11 and the port record). The design is neither padded nor cut to reach a
size.

=======================================  ===========  ============
Figure                                   sky130hd     ihp-sg13g2
=======================================  ===========  ============
logic cells at synthesis                 91,230       84,875
flip-flops                               10,315       10,311
clock gates                              32           32
standard-cell area at synthesis (um2)    689,929      1,405,142
=======================================  ===========  ============

In the frozen RTL the sky130hd store has one rotation-select register
per 32-bit word and the IHP store one per 64-bit word, which makes the
four flip-flops of difference. Two changes came after the frozen RTL.
The per-macro read registers of section 7 add one clock gate per macro,
which gives 40 clock gates on sky130hd and 36 on IHP. The rotation then
moved into the crossbar positions, and two registers in the address
generator replace the store's rotation-select registers on both kits.

The netlists of commit 0e09cd5 keep the lanes, crossbars, tracker and
address generator whole through mapping (section 10.2.2) and carry the
output skid entry and the reset notices of Interface 3.1 and 5.2. They
count as given below.

=======================================  ===========  ============
Figure                                   sky130hd     ihp-sg13g2
=======================================  ===========  ============
logic cells at synthesis                 92,036       87,137
flip-flops                               10,407       10,407
clock gates                              38           34
standard-cell area at synthesis (um2)    712,566      1,446,111
=======================================  ===========  ============

Most of the area is in the datapath: the compare lanes, the resample
lanes, the fit sums and the fit solver take about two thirds of the
cells. The FIFO holds 2,336 storage flops and the output buffer 2,176.

10 Floorplan
============

10.1 Outline
------------

Utilization is the standard-cell area, taps included and fill and decap
excluded, over the placement area, which is the core less each macro
with its 20 um halo. The target is 46%. The outline is derived from the
synthesized netlist of the frozen RTL as shown below, and from RTL
freeze on it is held by the flow settings ``core_width_fixed`` and
``core_height_fixed`` (section 11). The floorplan check holds each later
netlist to the same derivation (cells, scan flops and taps with the 15%
repair allowance, 46% +- 3), the placed design with every repair and
clock buffer to 46% +- 3, and the die to the frozen area at 1.6:1. CI
checks a global placement without the repair, so it judges only the
netlist figure. Once the flow timed wires with the extracted
capacitance, the repair after placement grew the cell area by about a
third, so the placed design exceeds the target (run record pnr-rc).

==========================  ======================  =======================================
Quantity                    Value                   Derivation
==========================  ======================  =======================================
cells, flops as scan flops  754,491 um2             synthesized netlist and Liberty
with repair allowance       867,665 um2             15%, measured after electrical repair
placement area              1,958,611 um2           867,665 / (0.46 - 0.017 for taps)
macros with 20 um halos     2,640,993 um2           8 x 723.1 x 456.54 um
core area                   4,599,604 um2           placement area plus macros and halos
core height                 1,697.28 um             sqrt(area / 1.6) = 1,695.51, up to 624 rows
core width                  2,715.84 um             1.6 x height, up to 5,904 sites of 0.46 um
die                         2,736.08 x 1,719.04 um  core plus 10.12 um (x) and 10.88 um (y)
die area                    4,703,431 um2           aspect 1.59, long edge south
==========================  ======================  =======================================

The placed design of the frozen RTL (run record pnr-freeze) measures
45.5%: 894,766 um2 of cells and taps over 1,968,548 um2. Rounding the
core up to whole rows and sites gives 0.4 points of that shortfall.
After the clock tree and its repair the same measure reads 47.7%.

The netlist of commit 0e09cd5, with its units kept whole through
mapping (section 10.2.2), has 712,566 um2 of standard cells. With its
scan flops, taps and the 15% repair allowance it fills 47.1% of the
frozen outline, as the floorplan check in CI reports.

10.2 Macros and Channels
------------------------

Each macro has signal pins on all four edges and blocks met1 to met4,
so every macro stands at least 40 um from the core edge and 60 um from
its neighbours in a column. No macro is turned by 90 degrees. The
macros stand in three columns and three levels. The even group takes
the west column and the north level of the centre column, and the odd
group the east column and the south level of the centre column. The
middle of the centre column is left free, so the middle of the die is
open between the columns and the two centre macros. Each top edge lies
0.8 um above a multiple of 6.9 um, where the router reaches the met4
pins along it, so the channels in a column are 66.46 um high and the top
macros stand 44.46 um below the core edge.

The macros are placed as listed below (setting ``macro_plan``, lower
left corners in die coordinates). ``dout1``, ``clk1`` and
``addr1[0:1]`` lie on the read edge, ``addr1[2:6]`` and ``csb1`` on the
read address edge, and ``addr1[7:8]`` on the write edge.

======  ======  ==========  ==========  ======  ======================  ==================
Bank    Column  x (um)      y (um)      Orient  Read edge faces         Address edge faces
======  ======  ==========  ==========  ======  ======================  ==================
even 2  west    50.14       1,247.16    MX      upper west channel      west gap
even 1  west    50.14       764.16      R0      upper west channel      west gap
even 0  west    50.14       281.16      R0      lower west channel      west gap
even 3  centre  1,026.26    1,247.16    R180    open middle             west gap
odd 3   centre  1,026.26    281.16      R0      open middle             east gap
odd 2   east    2,002.84    1,247.16    R180    upper east channel      east gap
odd 1   east    2,002.84    764.16      MY      upper east channel      east gap
odd 0   east    2,002.84    281.16      MY      lower east channel      east gap
======  ======  ==========  ==========  ======  ======================  ==================

The upper channel of each side column carries the read edges of two
macros and the lower channel that of one. Every channel mouth opens onto
a gap beside the open middle, and every read address edge faces a gap.
The free regions between the halos are given below.

===========================  ======================  ====================  ==========
Region                       x (um)                  y (um)                Area (um2)
===========================  ======================  ====================  ==========
open middle                  753.24 to 1,982.84      717.70 to 1,227.16    626,432
west gap, above and below    753.24 to 1,006.26      1,227.16 to 1,708.16  237,217
                                                     and 261.16 to 717.70
east gap, above and below    1,729.36 to 1,982.84    as the west gap       237,648
band under the macros        10.12 to 2,725.96       10.88 to 261.16       679,720
===========================  ======================  ====================  ==========

The channels with their 30 um mouths and the 40 um strips between the
side columns and the core edge have soft blockages, so the halos and
channels carry only routing, buffers and the read registers. So do the
two lower corners of the centre-bottom macro, where the lower gaps open
onto the band, in squares reaching 60 um beyond the halo on both sides
of the macro's lower edge (setting ``gap_corner``): run M's global
route overflowed at the south-west one, where the nets of the fit units
in the lower west gap turn under the macro beside its write pins (run
record pnr-centre). The strips
between the top macros and the north core edge hold no rows, so the
nets between the two gaps keep the strip above the centre-top macro for
routing. Legalization once moved 205 cells into such a strip (run record
pnr-second-pass).

10.2.1 Read Registers
~~~~~~~~~~~~~~~~~~~~~

Each macro's 32 read registers (``u_store.read_word_GROUP_bankN``) are
placed before global placement in the two rows just outside the halo on
the macro's read edge, alternately, in the order of the ``dout1`` pins,
and fixed there. The read edge is the macro's own top edge, which a
mirrored macro (MX, R180) has at the bottom of its placed box. An upper
channel thus holds four register rows, two beside each halo, with
13.6 um of free rows between them, and the registers of the centre
macros stand at the north and south edges of the open middle. The flow
finds the registers by the ``dout1`` nets, and the floorplan check
requires every ``dout1`` pin to drive exactly one register within
60 um. Within each macro's span and halo, the free sites of these two
rows hold fixed fill cells, with a free slot of ten sites after every
four registers, so that global placement puts no other logic into the
bands. Without them the bands of the former stack channel took 433 lane
cells, which legalization spread along the channel (run record pnr-rc).
The fill stays through placement and the tree and is removed at the
start of the global-route stage, so that a cell legalized later, such
as an antenna diode or a repair buffer, can use the band sites beside
the registers (run record pnr-release).

10.2.2 Placement Plan
~~~~~~~~~~~~~~~~~~~~~

Synthesis keeps each unit below whole through mapping and flattens the
netlist afterwards, so every cell of a unit carries its instance name
(``g_lane[3].u_compare._1234_``) and the flow finds a unit by name. The
template store stays flat, because kept whole its read registers would
take its output port names; they are placed by their ``dout1`` nets
(section 10.2.1). The units of the netlist of commit 0e09cd5 are listed
below, as ``flow/unit_area.py`` counts them in the netlist of ``make
synth``.

=============================  ========  =======  ==========
Unit                           Cells     Flops    Area (um2)
=============================  ========  =======  ==========
resample lane, each of 8       2,094     101      14,776.7
compare lane, each of 8        3,081     175      20,487.1
crossbar, each of 2            1,574     36       11,549.8
tracker                        6,494     684      47,174.0
address generator              255       149      3,606.0
stream input                   310       75       2,578.7
FIFO                           13,399    2,398    96,581.4
parser                         325       123      3,767.4
configuration                  1,501     333      14,101.0
loader                         77        77       1,546.5
delay line                     367       366      7,433.4
fit accumulators               12,602    522      79,944.2
fit solver                     9,432     881      65,409.0
cell score                     1,474     82       10,518.8
packer                         5,675     2,206    68,971.1
store, reset and clock cells   342       269      5,724.2
total                          96,801    10,445   712,565.9
=============================  ========  =======  ==========

The loop logic takes the open middle and the gaps above and below it.
The tracker, the address generator and both crossbars stand in a hub
360 um wide at the centre of the open middle, and the eight lanes in a
ring round the hub, each lane's resample and compare stages together.
The open middle alone would hold the loop units at 60% before any
repair, taps and register bands included, which leaves no room for the
repair. The other units take the band under the lowest macros, cut west
to east in proportion to their area: the stream input, FIFO, parser,
configuration and loader under the input pins, the delay line and the
fit units in the middle, and the packer under the output pins.

Each cell of a unit starts global placement at a random point of its
unit's region, or of its part of the band, which is cut west to east in
proportion to the area of its units (setting ``place_unit_guides``). The few cells without a unit name start at the
mean of their nets' centres. The placer of the
flow has no soft regions, since a region closes its area to every other
cell, so the regions act only as starting positions. Each region is
planned before placement against the area of its units as they enter
global placement (scan flops, synthesis buffers removed) and of the
fixed cells in it (taps, read registers and band fill). No region may
be planned above 60% (setting ``region_density_limit``). The plan is
given below, from the report of ``flow/guides.py``.

=================================  =================  ==========  ===========  ===========  =======
Region                             Size (um)          Area (um2)  Units        Units (um2)  Planned
=================================  =================  ==========  ===========  ===========  =======
west gap above the open middle     253.0 x 481.0      121,703     lane 0       35,595       30.9%
west of the hub, north half        434.8 x 254.7      110,757     lane 1       35,595       34.7%
west of the hub, south half        434.8 x 254.7      110,757     lane 2       35,595       34.7%
west gap below the open middle     253.0 x 456.5      115,514     lane 3       35,595       32.4%
east gap below the open middle     253.5 x 456.5      115,724     lane 4       35,595       32.4%
east of the hub, south half        434.8 x 254.7      110,757     lane 5       35,595       34.5%
east of the hub, north half        434.8 x 254.7      110,757     lane 6       35,595       34.5%
east gap above the open middle     253.5 x 481.0      121,924     lane 7       35,595       30.8%
hub                                360.0 x 509.5      183,406     crossbars,   76,497       45.3%
                                                                  tracker,
                                                                  address
                                                                  generator
band, west                         954.0 x 250.3      238,769     stream       133,300      57.5%
                                                                  input to
                                                                  loader
band, middle                       1,225.9 x 250.3    306,822     delay line,  171,293      57.5%
                                                                  fit units
band, east                         536.0 x 250.3      134,129     packer       74,882       57.5%
=================================  =================  ==========  ===========  ===========  =======

After the first global placement the lanes' resample registers are
fixed where it put them, and a second pass places every other cell
again from its position (setting ``lane_anchor``). A second pass with
nothing fixed placed worse than one pass (run record pnr-lanes).

Before the electrical repair after placement, each net with more than 48
loads, or more than 32 loads over a box of more than 300 um half
perimeter, gets a buffer tree by location (``flow/fanout_tree.tcl``):
its loads are cut into groups of at most 32 by recursive bisection, each
group gets a buffer at the member nearest its centre, and the buffers
are grouped again until the driver has at most 32 loads. The repair
buffers a net along its Steiner tree, so without the trees a net whose
loads spread over the die became a chain: the core reset ran through 35
buffers in series and the FIFO's read select nets through up to 28, and
the placement read -8.149 ns (run record pnr-trees). With them the same
global placement read -3.452 ns (run I4). The trees add wire: the global
route of run I4 ended with 121 tracks of overflow, against 13 for run H
(run record pnr-trees).

The figure below shows where the placer puts the units.

.. figure:: ../runs/images/tce_centre_m_place_units.png
   :width: 100%

   Cells of the units after placement on this floorplan (run
   pnr-centre M), coloured by their instance names. The placer keeps the
   plan's sides, but not each lane as one block: every lane spreads over
   several hundred micrometres of its side, and the crossbars stand by
   the side columns' upper channels instead of in the hub.

10.2.3 Loop Wires
~~~~~~~~~~~~~~~~~

The loop edges of section 5.5 imply the longest wires below, estimated
from the plan before the first placement (``flow/loop_wires.py``). A
wire inside one unit is taken from corner to corner of the unit packed
into a square at the placement density of 0.60. A wire between units
runs from centre to centre of their regions, and a wire to a macro from
the hub centre to the pin, whose position the database gives for the
macro's orientation. All lengths are Manhattan, and each has a route
through the gaps, channels or the strips beyond the macros without a
detour. The delay is what the wire adds at the slow corner to a
repeater that drives a local load. It takes the wire values of the
placement estimate (met2, 0.893 ohm/um and 0.1665 fF/um) and the best of
``buf_4``, ``buf_8`` and ``buf_16`` at the best spacing, with 0.3 ns
into the first, so it is a lower bound. Every wire below came out
fastest as one segment on a ``buf_16``.

====  =================================  ===============================================  ===========  ==========
Edge  Work before the edge               Longest wire                                     Length (um)  Delay (ns)
====  =================================  ===============================================  ===========  ==========
1     gain product                       within a lane                                    487          0.084
2     residual                           within a lane                                    487          0.084
3     error products                     within a lane                                    487          0.084
4     lane products to the adder trees   lane 0 or 7 to the hub                           984          0.194
5     loop filter                        within the tracker                               578          0.101
6     address to the macros              hub to ``addr1[7]`` of a top or bottom macro     1,392        0.339
7     SRAM read                          ``dout1`` to its read register                   37           0.006
8     crossbar, horizontal blend         farthest read register to the hub, then to       2,410        0.811
                                         lane 0 or 7
9     vertical blend                     within a lane                                    487          0.084
====  =================================  ===============================================  ===========  ==========

Edge 8 carries the longest wire, because every lane takes the window of
all eight macros through the crossbars. The lane weights of edge 6 come
from the hub as well, over at most 984 um. The address wire depends on
the edge that holds the pin, as shown below. ``addr1[7:8]`` lie on the
write edge, so for the six macros of the top and bottom levels, whose
write edges face the core edge or the band, the wire runs round the
macro.

============================  ==============  ==============  ===============
Macros                        Read edge (um)  Side edge (um)  Write edge (um)
============================  ==============  ==============  ===============
side columns, top and bottom  1,001           1,258           1,392
side columns, middle          933             775             909
centre                        532             964             966
============================  ==============  ==============  ===============

10.3 Pins, Grid and Clocks
--------------------------

The south edge holds the 214 stream pins in the neighbour's bit order,
from ``s_axis_tdata[0]`` at the west end to ``m_axis_tdata[127]`` at the
east end. The clocks, resets and scan ports are on the north edge over
the two gaps beside the centre-top macro, so that no clock starts above
a macro. Signals use met1 to met4. The grid has met1 rails, met4 straps
over the logic and met5 straps at 54.4 um over the whole block, joined
to each macro's met4 ring and fed at both ends of every met5 strap on
the west and east edges.

The ``clk_core`` tree starts from a root buffer at the north of the
open middle, at x = 1,368.0 um and 20 um below the centre-top macro's
halo (y = 1,207.2 um), which takes every load of the clock port. The
scan clock mux's test input leaves the port net before the tree is
built, so the port net reaches the root buffer alone; a buffer at the
port drives it down the east gap, with repeaters on long wires. With
the test input still on the port net, the tree builder made a tree of
two sinks whose detour put 2.9 ns between the port and the root buffer
(run record pnr-centre, run M).

After the tree is built and the gates are balanced (below), the test
input joins the ``clk_core`` tree net whose arrival, plus a branch of
clock buffers every 600 um to the mux, brings it to the median arrival
of the free core registers less the pixel tree's own depth behind the
mux, so that in mode ``shift`` the pixel registers are clocked about
when the core registers are. Each of up to three passes measures the
input's arrival and carries the estimate's error into the next choice.
Left on the port net, the input put the pixel registers 2.8 ns before
the core registers in run M, and the shift hold repair inserted 636
delay cells on paths that mode ``func`` shares; hung behind 23 buffers
of the macro branch, it put them several nanoseconds after (run record
pnr-closure).

The 16 SRAM clock pins leave the clock net before the tree is built and
join the nearest leaf net of the register tree after it. The tree
builder balances each clock gate's clock pin with the register sinks,
so the registers behind a gate come later by the gate's own delay and
its branch, up to 2.5 ns at the slow corner. After the tree is built,
each gate is sized to ``sdlclkp_4`` and its clock pin moves to the tree
net within 400 um whose arrival brings the gate's registers nearest to
the median arrival of the free registers, in up to three passes, with
long new wires buffered after each. Buffers that a move leaves without
loads are removed, and the stage lists every gate left more than 0.1 ns
off the median. In run pnr-clock G the register clock pins of
``clk_core`` arrived between 4.84 and 5.28 ns (10th and 90th
percentile, slow corner, placement estimate), against 4.94 and
6.62 ns before. The read-word gate of odd bank 1 stays 1.3 ns late,
because no earlier tree net lies within reach, and the read-word gates
of even banks 0 to 2 end 0.7 ns early (run record pnr-clock).

The clock trunks, the 102 nets that the tree builder marks as such,
are routed with the default width and spacing, like every other net
(setting ``route_trunk_rule``). The plan's rule of double width and
double spacing on met3 and met4 is not used: with it, the global route
of run I turned the rule off one trunk at a time, each after a round of
50 extra iterations, and had not ended after 80 minutes, and the ECO
stage's reroute left up to 56 trunk nets in pieces (runs D and H; run
record pnr-trees). The global router weighs each net's wire resistance
in its layer choice (run record pnr-global-route, run W).

After the detailed route the ECO stage mends the built tree where the
tree builder left long wires (``flow/clock_mends.tcl``; run record
pnr-relayout, section 9). An SRAM clock pin more than 150 um from its
leaf buffer gets buffers of its own, from beside the leaf buffer toward
the pin every 600 um. A buffer below a clock gate moves to the point of
the shortest wires to its loads and its driver (the median of their
pins) when that point lies more than 150 um away, from the leaves up.
A clock gate whose output runs more than 400 um to its tree's first
buffer is repeated every 600 um. The tree builder's register tree above
the gates is left as built, so that the port budgets, which count from
its arrival, keep their reference.

After the mends and their extraction, the ECO stage's last step
(``flow/eco.tcl``) times the clock step's database on the extracted
parasitics and runs one antenna round: diodes legalized with every
placed cell locked, and the nets that gained one routed again. Its
timing round (electrical repair, sizing on every failing setup
endpoint, hold repair) is off, so no repair runs on the routed wires:
with only the changed nets rerouted its route did not converge (run
record pnr-relayout, section 9), and with the whole design routed anew
after it the stage stopped in its antenna round (section 12).

10.4 Route Gate
---------------

A detailed route starts only from a global route that passes three
tests. The router must end with no overflow with congestion not allowed,
and again with every routing layer's capacity reduced by a further 10%.
``make capacity-test`` runs the second test on the tree stage's
database, with each layer's remaining capacity multiplied by 0.9.
``clk_core`` setup at the slow corner on the global-route estimate, plus
the estimate's pessimism against extraction, must be at least -0.3 ns.
That pessimism was 0.800 ns on run W's flow on the release floorplan,
routed in detail and extracted at the slow corner (run record
pnr-calibration); nearly all of it sits on nets under 50 um, where the
estimate joins each pin to the centre of its routing cell. On the
centre-open floorplan's first detailed route (run record
pnr-centre-route, run D) it is 0.210 ns, since the worst paths there
are made of long repeated wires, where the estimate is within 2%. The
gate takes the figure of the floorplan in use, so the global routes
must now read -0.510 ns or better.

11 RTL Freeze
=============

The RTL is frozen at commit c5cacde, whose crossbar position registers
were the last RTL change. From that commit on, an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit. The outline of section 10.1 was derived from the netlist of
that commit and measured on its placed database (run record
pnr-freeze).
