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
ECO stage run at ``DROUTE_THREADS=14``. Runs L1 and L start from run
J's routed database, runs M1 and M from run L's clock and extraction
steps. Run L-clean starts from nothing: synthesis and every stage after
it (section 14).

========  =======================================  ==========================
Run       Flow                                     Stage reached
========  =======================================  ==========================
A         run I4's global route with the repair    global route, repair
          on the global routes (``route_repair``   (stopped)
          1)
J         commit 90522a8: the pixel clock port's   see below
          wire repeated
K         J with tree buffers and clock gates      global route
          moved to their loads
K2        J with tree buffers moved to their       tree (global route
          loads, clock gates left                  stopped)
P1 to P4  ECO timing round on J's routed database  detailed route (stopped)
          (probes, section 8)
L1        J's routed database, ECO stage of        ECO timing round's route
          commit f00f03e (three steps, first       (stopped)
          clock mends)
L2        J's routed database, ECO stage of        ECO timing round's route
          commit 6f593b2 (clock mends as now,      (stopped)
          timing round on)
L         L2's clock and extraction steps, ECO     see below
          stage of commit 43eb7a8 (timing round
          off)
M1        L's clock and extraction steps, timing   global route (stopped)
          round on the extracted parasitics only,
          the design routed anew (section 12)
M         M1 with the changed nets estimated from  detailed route; antenna
          placement (commit 3df444a, section 12)   round stopped (ODB-0269)
L-clean   ``make signoff`` from a clean checkout   full sign-off (section 14)
          of commit c1679dc (run L's flow), empty
          build folder
========  =======================================  ==========================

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
round stayed off (``eco_round`` 0); section 8 found why the route of
3,223 nets diverged where probe E1's route of 50 ended with 494
violations.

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

8 Why the ECO Route Diverged (Probes P1 to P4)
==============================================

Four probes on run J's routed database found why the timing round's
detailed route diverged in section 5. Each ran the round of section 5
(sizing and pin swaps on the worst fifth of the violating endpoints,
with buffer removal skipped, then legalization with the unchanged cells
locked and the changed nets' wires destroyed) outside ``make``, with
the detailed route stopped after its second iteration.

=====  ================================================  ======================================
Probe  Round                                             Detailed route, first iteration
=====  ================================================  ======================================
P1     as section 5: parasitics extracted in the         302,486 violations at 30%, 586,276
       session, hold repair, incremental global route    at 60%; stopped (7 threads)
P2     as P1 without hold repair and without the         first start: segmentation fault in
       incremental global route's end                    ``GlobalRouter::addDirtyNet`` from the
                                                         first resize, since no incremental
                                                         route had started; second start (the
                                                         route started, not ended): 304,340 at
                                                         30%; stopped
P3     as P1 with the parasitics read from P1's SPEF     14,591 at its end, 8,680 at 60% of
       files instead of extracted in the session         the second; stopped (14 threads)
P4     P3's round with the electrical repair first and   not routed (report only)
       no route
=====  ================================================  ======================================

The three routes of P1 and P3 changed the same 3,223 nets (1,347 of
them for extension points) after the same repair (348 cells resized, 91
pin swaps, -7.825 to -5.446 ns by the repair's count). Only P1 had run
``extract_parasitics`` in its session, and only P1 diverged: the
extractor leaves the database in a state that the detailed router of
the same session misreads. That explains section 5's route of run J and
probably run pnr-channel's, which extracted in the same session; it was
not the size of the change. The ECO stage now extracts in a step of its
own and reads the SPEF files in the next (commit f00f03e).

P4 found what the round gains with the electrical repair: 3,708 pins
over the transition limit and 20 over the capacitance limit on the
extracted wires; ``repair_design`` resized 3,277 cells and inserted 352
buffers on 3,210 nets, which took the worst setup path from -7.825 to
-6.278 ns; sizing on the worst fifth of the endpoints then took it to
-5.016 ns with 462 endpoints failing, and the hold repair inserted 214
buffers (-1.081 ns to +0.050 ns at the fast corner). On the worst
path the launch register of the fit accumulator's linear clock gate was
clocked 1.7 ns after the capture register of its tree gate.

9 The ECO Stage in Three Steps (Runs L1 and L)
==============================================

From commit f00f03e the ECO stage runs three steps, each an OpenROAD
session of its own: the clock mends of ``flow/clock_mends.tcl`` with
their reroute (``5_3_eco_clock.odb``), the extraction of that database
at both corners, and the timing and antenna rounds on those parasitics
(``5_eco.odb``). The timing round repaired the electrical limits,
sized cells on every violating endpoint and repaired hold until its
route failed in run L2 (below), and is off from commit 43eb7a8; the
antenna round destroys the wires of the nets that gain a diode, so that
they are routed anew.

The clock mends answer section 7's clock-pin slew on the tree's
registers:

- SRAM clock pins. Each joined its nearest register leaf after the tree
  was built, and seven of the sixteen stood 155 to 795 um from their
  leaf buffer, on the far side of their macro: the leaf's registers read
  up to 416 ps at tt.
- Gated tree buffers. Below the template loader's gate the tree builder
  stood its leaves 595 to 1,133 um from their registers, and the gate
  drove 1,009 um to its tree's first buffer: up to 1,208.6 ps at tt.

Run L1 (commit f00f03e) gave the seven pins a buffer beside the pin
fed from the net above their leaf, moved 21 gated tree buffers to the
centre of their loads, and repeated two gate outputs. Its clock step
rerouted 1,402 nets (1,357 for extension points) and ended with 15
router violations. Extracted at the slow corner (flow's own view), the
loader's clock pins fell to 0.36 ns, but a register on the net above
even bank 2's leaf read 0.473 ns, and the linear clock reached
``u_fit_accum.mixed[131]`` 0.24 ns later than in run J (7.875 against
7.636 ns), since its upper buffers went to their loads' centre away
from their driver: -8.090 ns against run J's -7.825 ns. Its timing
round (sizing on every endpoint) reached -4.984 ns with 301 endpoints
by the repair's count, and its detailed route had 46,705 violations at
80% of the first iteration when it was stopped for run L's cores.

Run L2 (commit 6f593b2) feeds each such SRAM pin from its own leaf net
through buffers that start beside the leaf buffer and repeat every
600 um toward the pin, and moves a gated tree buffer only when the point
of the shortest wires to its loads and its driver (the median of their
pins) lies more than 150 um away. On run J it moved 42 buffers (23 of
the packer's entry trees, 9 of the parser's, 7 of the loader's, 3 of
the linear clock's), gave the seven SRAM clock pins eleven buffers, and
repeated the loader gate's output by two. Its clock step rerouted 1,432
nets (1,357 for extension points) in 34 minutes, sharing the machine
with run L1; the detailed route went from 6,253 violations after its
first iteration to none after its seventh. Extracted at the slow
corner in the flow's own view, the worst setup path read -7.620 ns
(run J -7.825 ns, run L1 -8.090 ns) and the worst hold path -0.574 ns,
and the loader's clock pins 0.367 ns of transition.

Run L2's timing round then repaired the electrical limits (3,695 pins
over the transition limit, 20 over the capacitance limit: 3,271 cells
resized and 349 buffers on 3,203 nets), sized 1,010 cells and swapped
380 pins on all 649 failing setup endpoints (-7.620 to -4.720 ns, 297
endpoints left, by the repair's count), and inserted 174 hold buffers
(-0.574 ns to +0.050 ns at the fast corner). Legalization moved 4,538
cells, at most 248.6 um. 13,145 nets lost their wires (1,347 for
extension points), and their incremental global route took 22 minutes
and ended with congestion. The detailed route's violations went
72,512, 27,467, 25,285, 14,563, 11,852, 10,772 to 10,181 in seven
iterations, with 6.19 m of wire against 5.85 m (met1 1.91 m against
1.77 m), shorts on met1 to met4; it was stopped. Why the route did not
converge was not examined. The round is off again (commit 43eb7a8).

Run L is the ECO stage of commit 43eb7a8 on run J's routed database:
``make`` kept run L2's clock and extraction steps, whose inputs had not
changed, and ran the third step with the timing round off, then the
finish stage.

Run L's third step read the same extracted figures as run L2 after the
clock step (-7.620 ns; its ``5_eco_before`` report), found 820 nets over
the antenna ratio, put 2,867 diodes on them with every placed cell
locked, removed 19 that stood beside a tie cell, and rerouted 2,564 nets
(1,216 of them for extension points). It took 40 minutes. The route
had no DRT-0206 stop this time:

=========================  ==================================================
Figure                     Run L, ECO stage
=========================  ==================================================
clock step                 1,432 nets rerouted; router violations 6,253
                           after the first iteration, none after the seventh
antenna round's route      31,033, 7,476, 6,454, 1,981, 744, 370, 199, 164,
                           111 violations (met1: 20 spacing, 55 shorts; met2:
                           7 spacing, 29 shorts)
nets over the antenna      820 before, 58 after (the flow's check)
ratio
routed wirelength          5.719 m (met1 1.804 m), against run J's 5.849 m
                           (met1 1.765 m)
=========================  ==================================================

The finish stage then placed 150,333
fill cells and wrote the GDS (``make finish``, one minute).

.. figure:: images/tce_relayout_l_route.png

   Run L's final database: cells by unit (fill in grey), macros.

10 Run L, Full Sign-off
=======================

``signoff run signoff/tce.toml -j 14 --record`` on run L's final
database and GDS (53 minutes, which wrote ``runs/signoff.csv``)
gave ``SIGNOFF OPEN tce (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record``. The crossing check passed in the same run.

==========================  ==================  ==================  ==================  ====================
Figure                      Run D               Run H               Run J               Run L
==========================  ==================  ==================  ==================  ====================
setup, func, ss             -5.248 ns, 465      -7.478 ns, 806      -7.963 ns, 685      -7.157 ns, 652
                            endpoints           endpoints           endpoints           endpoints, TNS
                                                                                        -852 ns
max-delay port paths, ss    not read            not read            -1.326 ns,          -1.038 ns
                                                                    -1.117 ns           (``rst_core_n``),
                                                                                        -1.037 ns
                                                                                        (``scan_in[6]``)
recovery, func, ss          -0.371 ns, 14       -2.755 ns, 47       -0.992 ns, 10       -0.907 ns, 7
                            endpoints           endpoints           endpoints           endpoints
recovery, shift, ss         passing             -1.098 ns           passing             passing
hold, ss / tt / ff          -0.510 / -0.359 /   -0.201 / -0.190 /   -1.167 / -0.707 /   -0.290 / -0.194 /
                            -0.238 ns           -0.149 ns           -0.394 ns           -0.118 ns
clk_pix setup, ss           not read            +3.620 ns           +3.892 ns           +3.974 ns
clock-pin slew, tt          275.8 ps at 119     727.9 ps at 144     1,208.6 ps at 148   232.2 ps at 54 pins
                            pins                pins                pins
clock port skew             passing             passing             func 0.718 ns (2),  func 0.658 ns (2 port
                                                                    shift 1.738 ns      registers), shift
                                                                    (11)                passing
slew, ss, pins over 0.5 ns  12,050              13,663              19,275              19,209 (tt 614,
                                                                                        ff 242)
capacitance, ss / tt / ff   6 / 1 / 0 pins      16 / 2 / 1 pins     30 / 15 / 14 pins   5 / 0 / 0 pins
open nets                   45                  56                  0                   0
shorts / spacing markers    28 / 20             42 / 47             15 / 26             26 / 26
extracted nets in pieces    45                  56                  0                   0
antenna nets                40 (one round)      38 (one round)      820 (no round)      58 (one round)
LVS                         45 opens, 14        56 opens, 10        no open, 9 shorts   no open, 15 shorts
                            shorts              shorts
DRC violations              108                 155                 17                  24
placed utilization          53.8%               51.7%               51.6%               51.6% (run J's
                                                                                        placement)
static IR drop, worse rail  not read            0.40%               0.41% (VSS)         0.40% (VSS)
==========================  ==================  ==================  ==================  ====================

Run L is better than run D on hold at every corner, clock-pin slew,
capacitance, open nets, shorts, extracted nets and DRC, and no worse
than run J on any figure of the table but shorts, LVS and DRC. It is worse
than run D on setup (-7.157 against -5.248 ns), recovery in mode func,
port skew in mode func, slew (19,209 against 12,050 pins), spacing
markers (26 against 20), antenna (58 against 40) and LVS shorts (15
against 14), and worse than run H on hold at ss and tt (-0.290 and
-0.194 against -0.201 and -0.190 ns), antenna (58 against 38) and LVS
shorts (15 against 10). Its placed utilization is run J's, 51.6%.

The clock mends took the clock-pin slew from 1,208.6 ps at 148 pins to
232.2 ps at 54 (worst ``u_loader.wr_group[2]``) and the shift mode's
port skew within its bound, and the worst hold path is no longer on the
loader. No SRAM output is over its capacitance limit in run L, against
twelve or more at each corner in run J; which change of the ECO stage
did that was not examined. The DRC violations (one m1.1, 18 m1.2 and
five m2.2) and the LVS shorts (one with VDD) lie among the routing
check's markers, for instance at (962.5, 112.9) and (1,632.9, 744.2)
um. The cell area is 1,032,674 um2, the
wirelength 5.719 m, the power 132.5 mW at tt in the workload, and the
static IR drop 0.40% (7.15 mV) on VSS.

11 What Failed or Went Unchecked
================================

- The aim of section 1, a layout no worse than run D on every figure
  and no worse than run H on hold, antenna, LVS shorts and utilization,
  is not met by run L: setup, recovery in mode func, port skew in mode
  func, slew, spacing markers and antenna miss it, and hold at ss and
  tt is a few picoseconds to 89 ps worse than run H's (section 10).
- No timing repair runs on the routed wires: run L2's timing round did
  not converge in its route (section 9), and why was not examined. The
  worst setup path is still the fit accumulator's adder tree, from the
  linear clock's register ``u_fit_accum.mixed[129]``, clocked at
  7.515 ns, into the tree clock's ``u_fit_accum.tree_to[21]``, clocked
  at 5.962 ns: 1.55 ns of the miss is that skew.
- Run L1's timing round and probes P1 to P3 were stopped before their
  routes ended; P3's route was not run to its end, so whether a smaller
  round (sizing on the worst paths alone) routes clean is not known.
- The clock mends were judged by the extracted figures after the clock
  step and by sign-off; the latency change of each moved tree was not
  measured, and the legalization displaced a cell by up to 364.9 um in
  the clock step, which cell was not checked.
- Runs K and K2 were not routed in detail; K2's global route was
  stopped.
- Run J's tree stage log was overwritten by a start that was stopped;
  its figures come from the stage's summary report, and its gate
  balance's figures are not at hand.
- ``make signoff-scripts``, ``make views`` and the IHP netlist run were
  not run on runs J and L.

12 Timing Round and the Design Routed Anew (Runs M1 and M)
==========================================================

Runs M1 and M are the ECO stage's third step on run L's clock and
extraction steps, whose inputs did not change: ``make`` ran the third
step only, at 14 threads, then the finish stage. The step now runs the
timing round again, and routes the whole design anew after it in place
of an incremental reroute of the changed nets: every signal wire is
destroyed, the cells are legalized with none locked, and the global and
detailed routes run with the route stages' settings. Run L2's
incremental reroute of 13,145 nets had not converged (section 9), while
run J's full route of the same placement had. The step also gives port
registers clocked more than 0.3 ns before the mean arrival of their
clock's port registers up to three ``clkbuf_1`` delay buffers on their
clock pin, runs up to two antenna rounds, and lets its reroutes run to
router iteration 24 instead of 8.

Run M1 read the extracted parasitics alone, so the nets that the round
added had no wire in the repair's view ("no estimated parasitics",
EST-0027). Its electrical repair left a ``clkbuf_1`` (``wire14385``) on
a net of 0.52 pF, and the new global route read -10.598 ns on it
(9.562 ns of transition, 6.822 ns of delay), with 18 tracks of
overflow. It was stopped at the start of the detailed route. Run M
estimates every net from placement first and then reads the extracted
parasitics over that estimate (commit 3df444a), so the nets that the
round adds or changes are estimated from placement and every other net
keeps its extracted figures; the figures before the round were the same
as run L's (-7.620 ns).

==============================  ==============================================
Figure                          Run M, ECO stage
==============================  ==============================================
electrical repair               3,623 pins over the transition limit, 19 over
                                the capacitance limit; 3,117 cells resized,
                                397 buffers on 3,192 nets; -7.620 to -5.537 ns
                                by the repair's count
port register delay buffers     4: three on
                                ``u_store.read_word_odd_bank1[23]`` (6.321 to
                                6.771 ns against a mean of 6.949 ns over 150
                                port registers of ``clk_core``), one on
                                ``u_packer.array[262]``
setup repair (sizing)           834 cells resized, 337 pin swaps; -5.537 to
                                -3.576 ns, 624 to 243 failing endpoints, by
                                the repair's count
hold repair                     185 buffers, 3 cells resized; -0.574 to
                                +0.021 ns at the fast corner
legalization                    every cell free; 109,303 cells, at most
                                220.2 um, 2% more wire by half-perimeter
global route                    23.7 minutes; 17 tracks over capacity (met2
                                13, met3 1, met4 3; run J 3); -7.579 ns, TNS
                                -974.9 ns on its estimate (run J -7.612,
                                -1,188.3)
detailed route                  99 minutes, 17 iterations: 79,533, 43,009,
                                40,255, 10,012, 2,494, 948, 555, 355, 291,
                                239, 118, 50, 31, 31, 1, 1, 0 violations
routed wirelength               6.036 m (met1 1.848 m), against run L's
                                5.719 m and run J's 5.849 m; none on met5
antenna round                   831 nets over the ratio after the route;
                                2,908 diodes with every placed cell locked,
                                2,583 nets to route again; stopped (below)
==============================  ==============================================

The repair's count and the global routes disagree by 4 ns: on the
global routes the worst path starts at ``u_fit_accum.mixed[126]``,
whose output net reads 0.411 pF there and 0.052 pF in the extraction of
run L, and the launch clock of the fit accumulator's linear gate again
arrives 1.4 ns after the capture clock of its tree gate. Which of the
global router's detours or the estimate's own pessimism makes up the
difference was not measured net by net.

Run M then stopped in its antenna round, before the round's reroute,
with ``[ERROR ODB-0269] Unable to open`` followed by a garbled file name
``to write markers``, raised by the incremental global route. The likely
cause, not proven: in the session whose full global route had been given
a congestion report file, the incremental route tried to write its
markers under that file's name, which was no longer valid. The step wrote
no database, so the route of 99 minutes was lost. The timing round and
the route anew were then made a step of their own (commit 8125fbc,
``5_5_eco_timing.odb``), with the antenna rounds in the next step, in a
session of their own, as run L's round had been. ``make signoff`` from a
clean checkout of that flow (commit 213e097) stopped in the antenna
step (``flow/eco.tcl``, exit 1) before any sign-off; its log was not
read here, and a rerun of the same two steps from run L's clock and
extraction steps was lost with its build folder before it ended. The
ECO stage is again run L's, with the timing round off (commit
c1679dc).

13 What Failed or Went Unchecked in Runs M1 and M
=================================================

- No run of the timing round has reached the finish stage or a
  sign-off run: run M stopped in its antenna round (section 12), so the
  aim of section 1 is still not met, and the layout is still run L's.
- The global routes after the round read -7.579 ns where the repair
  counted -3.576 ns. Whether the global route's estimate or its detours
  make up the difference, and what the extracted figure of run M's
  detailed route is, was not measured.
- The port-register delay mend counts 150 port registers of
  ``clk_core``, where sign-off counts 291 by a rule of its own; whether
  sign-off's port skew passes after it is not known.
- The worst path on the global routes still launches from the fit
  accumulator's linear clock 1.4 ns after its capture clock; the round
  does not touch the tree. On run L's final database, read with
  sign-off's slow-corner parasitics in an OpenROAD session of one corner,
  the tree gate clocks its 50 registers at 6.571 to 6.602 ns and the
  linear gate its 392 at 7.480 to 7.607 ns (latest arrival). Paths
  launched from the tree gate's registers have 0.827 ns of setup slack,
  and their data inputs 0.542 ns of hold slack; paths launched from the
  linear gate's registers have -7.156 ns, and its registers' data inputs
  -4.465 ns of setup and -0.072 ns of hold slack. A later tree clock
  could thus give the worst paths about 0.5 ns before hold at the tree
  registers binds; the rest of the miss lies in the paths themselves.
  This was measured, not tried.
- Legalization with every cell free moved a cell 220.2 um; which cell
  was not checked.

14 Run L Rebuilt by make signoff from a Clean Checkout (Run L-clean)
====================================================================

``make signoff`` from a clean checkout of commit 213e097 stopped in the
ECO stage's antenna step (``flow/eco.tcl``, exit 1) before any sign-off.
Commit c1679dc gives the ECO stage back the three steps that built run
L, so that its Makefile, flow, constraints and RTL equal those of
commit 6b8bfa7. Run L-clean is ``make signoff`` on a clean clone of
commit c1679dc with an empty build folder, at the defaults
(``THREADS=4``, ``DROUTE_THREADS=14``, seed 42), alone on a machine of
15 cores.

The flow took 2 hours 3 minutes from the kit views to the final GDS
(detailed route 44 minutes, clock step 12, antenna round 25), and every
stage read the figures of runs J and L:

=========================  ==================================================
Stage                      Run L-clean (the same as runs J and L)
=========================  ==================================================
synthesis                  96,656 cells (sign-off's ``synth_cells``)
global route               -7.612 ns, TNS -1,188.3 ns, clk_pix +3.790 ns;
                           3 tracks over capacity; 7.893 m
detailed route             66,451, 34,107, 32,414, ... 260, 149, 66
                           violations; 820 nets over the antenna ratio
ECO clock step             1,432 nets rerouted (1,357 for extension
                           points); 6,253 violations after the first
                           iteration, none after the seventh
ECO antenna round          820 nets over the ratio; 19 diodes beside tie
                           cells removed; 2,564 nets rerouted (1,216 for
                           extension points); 31,033, 7,476, 6,454, 1,981,
                           744, 370, 199, 164, 111 violations
finish                     150,333 fill cells
=========================  ==================================================

Its sign-off run (27 minutes, without ``--record``) gave ``SIGNOFF OPEN
tce (not signed off): 23 passed; open: routing, antenna, drc, lvs,
slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
faults``. Each of the 15 figures of ``runs/signoff.csv`` read the same
in its report (setup -7.1565 ns, hold -0.2901 ns, 5,719,231 um of wire,
1,032,674 um2 of cells, 132.46 mW), and each open item carried run L's
figures. Run L's recorded run had 22 passed and ``record`` not
applicable; this run, without ``--record``, compares against the
record, and that check passed.

The own scripts of the same ``make signoff``: the flow checks passed in
both modes (6 of 6), the IHP netlist check passed (101,595 instances,
all twelve runs), and the port record was regenerated, with 96,656
sky130hd and 101,591 ihp-sg13g2 standard cells, where the committed
record still gave the RTL of an older commit; commit 63a06c2 commits
the new one. The floorplan check failed on placed utilization (54.1%
against 46% +- 3, 28 of 29 checks passing), a miss that
``signoff/pending`` listed with run J's figure (51.6% placed, 53.7% on
run J's final database), and the recipe of ``signoff-scripts`` then
stopped, so the four-state, internal, input-link and scan checks did not
run, and ``make signoff`` exited 2.

Commit 8531df6 runs each own script to its end and fails the target if
any failed, and the floorplan check now reports a failing check that a
project row of ``signoff/pending`` names as open (``FAIL`` and
``OPEN``), while a failing check that no row names (``MISS``), a row
whose check passes (``STALE``) and a pending list that can't be read
fail it. On run L-clean's final database it exited 0 with the list as
committed (the row now gives 54.1%), 1 with the floorplan row removed,
1 with a row added for the passing macro count check, and 1 with no
pending list. The scan check, run by hand on the same database, passed
(four starts, no capture bit differing).

``make signoff`` then ran again at commit 8531df6 in the same
checkout and build folder; no stage ran again, since no stage's input
had changed. It took 35 minutes and exited 0: the floorplan check gave
28 passed and placed utilization open, the flow checks passed in both
modes, the four-state, internal, input-link, scan and IHP netlist checks
passed, the port record came out as committed, and the sign-off run
gave ``SIGNOFF OPEN tce (not signed off)`` with the same 23 passed and
the same open groups as above.

Not done here: ``make views``, ``make check-views`` and the capacity
test were not run on run L-clean, and no run of the timing round (runs
M1 and M) has reached sign-off.
