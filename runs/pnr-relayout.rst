===================================================
Run Record: Layout of the Input Link's Mend, Again
===================================================

1 Aim and Runs
==============

Run H of run record pnr-link, the layout of the input link's mend
(commit ef8934d), signed off worse than run D of run record
pnr-centre-route, the layout of the RTL before the mend, on setup,
recovery, clock-pin slew, slew, capacitance, open nets, shorts and DRC.
Run record pnr-trees found the cause of run H's placement (repair
buffer chains on nets of high fanout) and changed the flow; its run I4
placed and globally routed that flow on run H's netlist and global
placement. This record takes run I4's placement on through the tree,
the routes, the ECO and finish stages to one full sign-off run.

Every run here starts from run I4's placed database (run H's netlist,
run F's synthesis, seed 42, ``THREADS=4``); the detailed route and the
ECO stage run at ``DROUTE_THREADS=14``.

====  =======================================  ==========================
Run   Flow                                     Stage reached
====  =======================================  ==========================
A     run I4's global route with the repair    global route, repair
      on the global routes (``route_repair``   (stopped)
      1)
J     commit 90522a8: the pixel clock port's   see below
      wire repeated
K     J with tree buffers and clock gates      global route
      moved to their loads
K2    J with tree buffers moved to their       tree (global route
      loads, clock gates left                  stopped)
====  =======================================  ==========================

2 Repair on the Global Routes (Run A)
=====================================

Run A routed run I4's tree again with ``route_repair`` 1: the same
route (121 tracks of overflow, -8.519 ns), then ``repair_design`` on
the global-route parasitics inside an incremental route. After 24
minutes the repair had printed no progress line past its first; a stack
sample showed it in ``RepairDesign::repairNet``,
``EstimateParasitics::updateParasitics``,
``GlobalRouter::updateDirtyRoutes`` and ``mazeRouteMSMD``: each repaired
net is routed again at once, through the maze router's congestion
passes. It was stopped. Run records pnr-loop (run R1) and pnr-release
(run E3) found the same; the stage keeps ``route_repair`` 0.

3 The Pixel Clock Port's Wire (Run J)
=====================================

On run I4's global routes the ``clk_pix`` port, on the north edge in
the west gap at (880, 1,718) um, drove the scan clock mux, the pixel
tree's root, at (592, 133) um over one wire: 0.704 pF and a 5.233 ns
transition at the slow corner, 3.993 ns of the pixel clock's 7.163 ns
latency to the FIFO's storage. The port budgets count from the clock
arrival, so ``rst_pix_n``'s path into the core reset logic missed its
13.333 ns bound by 3.210 ns. Run H's largest antenna ratio was on the
same wire (19,885 against 4,513 at the mux's ``A0``) and its
capacitance row named ``clk_pix``. The mux stood at (880, 267) um in
the placed database; the tree stage moved it to its tree's root, and
what moves it was not found.

Commit 90522a8 repeats that wire as the stage already repeated the
``clk_core`` trunk: ``clkbuf_16`` every 600 um, down the gap from the
port and across the south band to the mux (four buffers).

=================  ===========================  ===========================
Figure             Run I4                       Run J
=================  ===========================  ===========================
after the tree     -3.726 ns, TNS -201.3 ns     -3.771 ns, TNS -201.3 ns
cell area          1,056,427 um2                1,056,261 um2
global routes      -8.519 ns, TNS -1,423.9 ns   -7.612 ns, TNS -1,188.3 ns
clk_pix            +4.585 ns                    +3.790 ns
overflow           121 tracks                   3 tracks
wirelength         7.865 m                      7.893 m
``rst_pix_n``      -3.210 ns                    -0.714 ns
pins over the      36,280                       36,436
transition limit
=================  ===========================  ===========================

The port net's repeaters took the ``rst_pix_n`` path within 0.7 ns.
The drop in overflow from 121 to 3 tracks is not explained by the
change, which adds four buffers and shortens one wire: the global
router ends its extra passes near its capacity limit, and run I4 and
run J are two outcomes of it. The worst path on the global routes is
still the fit accumulator's adder tree (``u_fit_accum.mixed[131]`` into
``u_fit_accum.tree_to[21]``), where a ``clkbuf_2`` repair buffer,
``wire7007``, drives 0.502 pF of wire detoured round the centre-bottom
macro (2.798 ns, 4.134 ns transition), and 1.6 ns of clock skew between
the accumulator's linear and tree gates.

4 Tree Buffers at Their Loads (Runs K and K2)
=============================================

On run I4's tree, 58 of 984 clock nets had their driver more than
200 um from the centre of their loads. The worst was a leaf of the
template loader's gated tree: ``clkbuf_3_7__leaf_u_loader.u_write_gate.gclk``
at (829, 718) um drove seven registers at about (1,865, 430) um, 1,130
um away across the centre-bottom macro, whose clock pins read 6.25 ns
of transition on run I4's global routes; the loader's gate itself stood
1,017 um from its tree's first buffer. A procedure after the tree
builder moved each tree buffer (and, in run K, each clock gate) whose
loads' centre lay more than 100 um away to the load nearest that
centre, from the leaves up, before the gate balance. The patch is kept
as ``runs/patches/tree-cells-at-loads.patch`` against commit 90522a8's
flow; it is not in the flow.

=====================  ================  ================  ================
Figure                 J                 K                 K2
=====================  ================  ================  ================
cells moved            --                152 of 938        (buffers only)
worst gate offset      --                2.369 ns          1.192 ns
after balance
setup before the       --                -3.567 ns         --
stage's repair
after the tree         -3.771 ns,        -2.999 ns,        -2.663 ns,
                       TNS -201.3 ns     TNS -248.4 ns     TNS -277.9 ns
global routes          -7.612 ns,        -6.991 ns,        stopped
                       TNS -1,188.3 ns   TNS -1,674.6 ns
overflow               3                 122               --
=====================  ================  ================  ================

The moves lengthened the clock latency (the gate balance's target, the
median arrival of the free registers, was 6.755 ns in run I4 and 7.569
and 7.586 ns in runs K and K2; run J's tree log was overwritten by a
start that was stopped, so its target is not at hand), and the port paths, whose budgets count from the
clock arrival, lost by it: in run K ``scan_in[7]`` into the FIFO's
storage read -3.311 ns and ``rst_core_n`` -2.859 ns on the global
routes, against -1.210 and -0.829 ns in run J. Run K's global route
kept 122 tracks of overflow and a worse TNS. Run J was taken on to the
detailed route, since only its global route met the route gate's
overflow part; run K2's global route was stopped for the detailed
route's cores.

5 ECO Round by Sizing (Probe on Run H's Routed Database)
========================================================

The ECO stage's timing round had been off since run pnr-channel, where
its electrical repair changed 22,550 nets and the detailed route broke.
A probe ran the round without electrical repair (``eco_electrical`` 0)
on run H's routed database, at six threads: extraction at both corners,
setup repair by sizing and pin swaps on the worst fifth of the violating
endpoints, hold repair, legalization with the unchanged cells locked.

- With the repair's default moves it stopped at once with RSZ-0074 on
  ``wire6282``: removing a buffer joins two nets, whose tree the
  resizer then builds from global routes that the routed database does
  not hold. The round now also skips buffer removal.
- Then: -7.815 ns (TNS -2,073.1 ns, 883 endpoints) to -6.378 ns (TNS
  -1,538.0 ns), 543 cells resized and 125 pin swaps, in a few minutes.
  The hold repair resized two cells and inserted no buffer
  (-0.937 ns to -0.914 ns at the scan input of
  ``u_parser.beat_data[51]``). Legalization moved 642 cells, at most
  51.7 um. 3,289 nets lost their wires, 1,398 of them for extension
  points.

The probe was stopped in the detailed route's first iteration, to give
run J's detailed route the cores; its route was not judged.

The same round then ran on run J's routed database as its ECO stage
(``make`` at ``DROUTE_THREADS=14``, with ``eco_round`` 1 and the round
without electrical repair or buffer removal): extracted -7.825 ns (TNS
-932.9 ns, 700 endpoints) before it, and -5.430 ns by the repair's own
count after 583 cells were resized and 128 pins swapped (endpoint TNS
-557.8 ns against -940.9 ns, 574 endpoints); the hold repair inserted 135 buffers and left
-0.470 ns at the scan input of ``u_loader.wr_data[56]``. Legalization
moved 617 cells, at most 68.2 um. 3,223 nets lost their wires, 1,347
for extension points. The incremental global route warned that it could
not restore some nets from their guides (GRT-0304) and ended with
congestion, and the detailed route's first iteration ended with
1,126,284 violations, where run H's ECO antenna round had ended its
first with 17,253. The stage was stopped in the second iteration. The
round stays off (``eco_round`` 0), and why the route of 3,223 nets
diverges where probe E1's route of 50 ended with 494 violations was not
found.

6 Run J, Detailed Route and ECO Stage
=====================================

Run J's detailed route (``make`` at commit 90522a8, 14 threads, nine
iterations) took 69 minutes. Its violations fell 66,451, 34,107,
32,414, 7,126, 1,614, 623, 260, 149 to 66 (26 metal spacing and 40
shorts, on met1 and met2, most in the south band at x 500 to 600 um and
x 1,800 um), against run H's 162. The routed wirelength is 5.849 m
against run H's 5.462 m; no wire is on met5. 820 nets broke an antenna
rule before the ECO stage.

The ECO stage (``make``, 14 threads, antenna round only) put diodes on
the 820 nets; its detailed route went 28,419, 7,330 and 6,323
violations in three iterations and then stopped with DRT-0206
(``checkConnectivity error``) on the output port net
``m_axis_tuser[0]`` (driven by ``output208``, ``buf_12``, from about
(1,825, 7) um to its pin on the south edge at x 1,656 um), after 29
minutes. The stage wrote no database. The same stage run again outside
``make`` at 12 threads from the same database gave the same three
counts and stopped in the same way on the same net: the stop does not
depend on the thread count. Why the router breaks that net was not
found, and no way round it was tried in the time left.

``make finish`` at commit 90522a8 therefore stops in the ECO stage on
this placement. Run J's final database was made without the ECO stage:
the detailed-route database copied as ``5_eco.odb`` into a build folder
of its own, and the finish stage run on it (``FINISH_STEP=final``,
``flow/finish.tcl``, three threads, 151,171 fill cells), so the 820
antenna nets keep no diode.

.. figure:: images/tce_relayout_j_route.png

   Run J's final database: cells by unit (fill in grey), macros, no ECO
   stage.

7 Run J, Full Sign-off
======================

``signoff run signoff/tce.toml -j 12 --record`` on run J's final
database and GDS (50 minutes, which wrote ``runs/signoff.csv``) gave
``SIGNOFF FAIL tce (not signed off): 21 passed; failed: parasitics; open: routing, antenna, drc, lvs, slack, clocks, electrical``. The crossing check passed in the same run. Runs D and H
are the full sign-off runs of run records pnr-centre-route and pnr-link.

==========================  =====================  =====================  ==========================
Figure                      Run D                  Run H                  Run J
==========================  =====================  =====================  ==========================
setup, func, ss             -5.248 ns, 465         -7.478 ns, 806         -7.963 ns, 685 endpoints,
                            endpoints              endpoints              TNS -957.9 ns
max-delay port paths, ss    not read               not read               -1.326 ns (``scan_in[6]``),
                                                                          -1.117 ns (``rst_core_n``)
recovery, func, ss          -0.371 ns, 14          -2.755 ns, 47          -0.992 ns, 10 endpoints
                            endpoints              endpoints              (``rst_core_n``)
recovery, shift, ss         passing                -1.098 ns              passing
hold, ss / tt / ff          -0.510 / -0.359 /      -0.201 / -0.190 /      -1.167 / -0.707 /
                            -0.238 ns              -0.149 ns              -0.394 ns
clk_pix setup, ss           not read               +3.620 ns              +3.892 ns
clock-pin slew, tt          275.8 ps at 119 pins   727.9 ps at 144 pins   1,208.6 ps at 148 pins
clock port skew             passing                passing                func 0.718 ns (2 port
                                                                          registers), shift 1.738 ns
                                                                          (11)
slew, ss, pins over 0.5 ns  12,050                 13,663                 19,275
capacitance, ss / tt / ff   6 / 1 / 0 pins         16 / 2 / 1 pins        30 / 15 / 14 pins
open nets                   45                     56                     0
shorts / spacing markers    28 / 20                42 / 47                15 / 26
extracted nets in pieces    45                     56                     0
antenna nets                40 (one round)         38 (one round)         820 (no round)
LVS                         45 opens, 14 shorts    56 opens, 10 shorts    no open, 9 shorts
DRC violations              108                    155                    17
placed utilization          53.8%                  51.7%                  51.6%
static IR drop, worse rail  not read               0.40%                  0.41% (VSS)
==========================  =====================  =====================  ==========================

Run J is better than run D on open nets, shorts, extracted nets, LVS
and DRC, and better than run H on recovery in both modes, open nets,
shorts, spacing markers, LVS, DRC and utilization. It is worse than run D on setup, recovery in
mode func, hold, clock-pin slew, port skew, slew, capacitance, spacing
markers and antenna, and worse than run H on setup, hold, clock-pin
slew, port skew, slew, capacitance and antenna. The max-delay port
paths, clk_pix setup and IR drop of runs D and H were not read for this
table.

The worst setup path is the one of the global routes (section 3):
``u_fit_accum.mixed[131]`` into ``u_fit_accum.tree_to[21]``, through
``wire7007`` (``clkbuf_2``), which drives 538.2 fF against its 181.3 fF
limit on a wire round the centre-bottom macro. The worst hold paths
and the clock-pin slew are on the template loader's registers, whose
gated tree has the leaf buffer 1,130 um from its registers that section
4 describes: ``u_loader.wr_group[0]``'s clock pin reads 1,208.6 ps at
tt, and the shift port skew names the same register. The antenna
figure is that of the detailed route alone, since the ECO stage did
not end.

8 What Failed or Went Unchecked
===============================

- The issue's aim, a layout no worse than run D on every figure and no
  worse than run H on hold, antenna, LVS shorts and utilization, is not
  met: setup, hold, clock-pin slew, slew, capacitance and antenna are
  worse than both (section 7).
- The ECO stage stops with DRT-0206 on ``m_axis_tuser[0]`` on run J's
  routed database, at 14 and 12 threads; its cause was not found and no
  way round it was tried. ``make finish`` does not end on this
  placement, and run J's final database was made by hand from the
  detailed-route database (section 6).
- The timing round by sizing diverged in its route (section 5); why
  was not found.
- Runs K and K2 were not routed in detail; K2's global route was
  stopped. Whether moving only the loader's far leaf, without the other
  moves, keeps the latency and mends the loader's hold and clock slew
  was not tried.
- Run J's tree stage log was overwritten by a start that was stopped;
  its figures come from the stage's summary report, and its gate
  balance's figures are not at hand.
- ``make signoff-scripts``, ``make views`` and the IHP netlist run were
  not run on run J.
