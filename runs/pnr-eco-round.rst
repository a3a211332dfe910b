==============================================
Run Record: Repair on the Routed Wires
==============================================

1 Aim and Runs
==============

Run L of run record pnr-relayout, the layout of the input link's mend
(commit ef8934d), signed off worse than run D of run record
pnr-centre-route, the layout of the RTL before the mend, on setup,
recovery, port skew, slew, spacing markers, antenna nets and LVS
shorts, and worse than run H on hold. This record looks for the cause
and mends it in the ECO stage, on the routed wires, and ends with one
full sign-off run of the layout that ``make signoff`` built from a
clean checkout with that mend (run S). Run S signed off far worse than
run L on setup (section 6), so the flow keeps run L's ECO stage, and
the mend stands as patches in ``runs/patches/``.

Runs S1 to S5 start from run L-clean's clock and extraction steps
(``5_3_eco_clock.odb`` and ``reports/5_eco_*.spef`` of run record
pnr-relayout, section 14, which equal run L's), in build folders of
their own, and run the ECO stage's third step (``flow/eco.tcl``) by
``make`` at ``DROUTE_THREADS=14``. Run S is ``make signoff`` from a clean
checkout (section 6).

====  =========================================  ==========================
Run   ECO stage's third step                     Stage reached
====  =========================================  ==========================
S1    timing round on: setup sizing on every     timing round's route; the
      failing endpoint, hold repair, the         session then stopped
      changed nets rerouted                      (below)
S2    S1 with delay buffers at clock gates       antenna round's route
      (useful skew)                              (stopped for the cores)
S3    S2 with every driver of a net over the     timing repair; stopped at
      transition limit sized up                  the start of its route
S4    S3 with port register delay buffers and    timing round's route
      recovery timed                             (stopped, not converging)
S5    S4 with the slew sizing kept to drivers    antenna round's route
      of eight or more pins over the limit       (stopped for the cores)
S     S5 with no diode kept on a port net;       full sign-off
      ``make signoff SIGNOFF_ARGS=--record``
      from a clean checkout (section 6)
====  =========================================  ==========================

2 Cause
=======

The mend's RTL adds a few flops to the FIFO's write side and the link
handshake, but synthesis gives a different netlist around them: 96,656
cells against 96,801 for the RTL before the mend (commit ef8934d~1),
13,289 of them in the FIFO against 13,399, whose read multiplexer ABC
mapped differently (350 ``mux2i`` and 86 ``a221oi`` cells against 195
and 156). Every cell's position follows from the netlist, so the two
placements differ everywhere, not on one path. Where the mended
netlist's figures went is read here on run L-clean's final database
with sign-off's slow-corner parasitics and constraints (an OpenROAD
session of one corner, outside the flow):

* Failing setup endpoints by unit. The FIFO's read path into the
  tracker holds 264 (worst -3.270 ns), the fit solver's divider 123
  (-1.982 ns), the FIFO into the parser 45 (-3.145 ns), the fit
  accumulator's adder tree 37 (-7.156 ns), the delay line into the fit
  accumulator 23 (-4.050 ns), lane 7's resampler into the fit
  accumulator 15 (-4.465 ns), and the rest fewer than 11 each.
* The FIFO's read path runs from ``u_fifo.rd_binary`` through the empty
  compare, the read select logic, the read multiplexer and the parser
  into the tracker. Timed on the synthesized netlists with ideal wires
  at ss, it has +0.109 ns of slack before the mend and -0.041 ns after
  it: its logic fills the clock period in both netlists, so what it
  misses by is the wire that a placement gives it. On run L the medians
  of the units' cells stand at (536, 117) um for the FIFO, whose read
  pointer registers stand at (1,047, 129) um, (1,866, 185) um for the
  parser and (1,460, 933) um for the tracker.
* Clock skew between gated branches. Sign-off clocks the free
  registers at 6.48 to 7.34 ns (median 7.065 ns), the fit accumulator's
  linear gate's registers at 7.56 to 7.61 ns and the divider's at 7.51
  to 7.57 ns, but the fit accumulator's tree gate's registers at 6.57 to
  6.60 ns and the odd banks' 1 and 2 read registers at 6.35 ns (latest
  arrivals). The worst path, ``u_fit_accum.mixed[129]`` into
  ``u_fit_accum.tree_to[21]``, loses 1.55 ns to it. The tree stage's
  gate balance had left the tree gate 0.433 ns early on placement
  estimates, and has no means to delay a gate; the routed wires moved
  each branch further.
* Slew. Of sign-off's 19,209 pins over the 0.5 ns limit at ss, 16,227
  are under 0.6 ns; 4,067 sit on 180 nets of the buffer trees' leaves
  (``buf_8`` with 32 to 36 loads), which the flow gained after run D
  (run record pnr-trees). The 553 nets with eight or more pins over the
  limit hold 10,575 of them (19,326 pins in this count, which reads the
  report's pins once each).

The flow repaired timing and slew only on placement estimates: the
repair after placement, the tree stage's repair, and no repair on the
global routes or on the routed wires, since the ECO stage's timing round
was off. So each placement carried to sign-off whatever its routed
wires added: the detours round the centre-bottom macro, the routed
clock's skew between gated branches, and the load of longer wires and
diodes. That is the cause that acts wherever a placement differs, and
the mend tried here is a repair on the extracted wires, in the ECO
stage, on every path (sections 3 to 6). As built, it did not hold at
sign-off: the reroute of the nets it changed drew some of them round
the crowded south band, twenty times their length in run L (section 6).

3 Repair by Sizing on the Routed Wires (Run S1)
===============================================

Run S1 turns the ECO stage's timing round on without its electrical
repair (``repair_design``), whose inserted buffers had moved 4,538 cells
by up to 249 um in legalization and whose reroute of 13,145 nets did
not converge in run L2 of run record pnr-relayout. On the clock step's
extracted parasitics (-7.620 ns, 689 failing endpoints, TNS -941.1 ns
over the endpoints) the setup repair resized 1,145 cells and swapped
pins on 367 on every failing endpoint, to -5.200 ns with 316 endpoints
failing by its own count; the hold repair inserted 48 buffers and left
-0.054 ns at the fast corner against its 0.05 ns margin.
Legalization with the unchanged cells locked moved 1,010 cells, by at
most 71.4 um, and 4,101 nets lost their wires (1,332 of them for
extension points). The detailed route went 18,123, 4,954, 4,391, 1,021,
463, 218, 147, 131 and 122 violations in its nine iterations (13.5
minutes). The session then stopped with a Tcl error at line 86 of its
script, which had been changed in the checkout while it ran, so the run
has no antenna round and no database; its figures stand only as the
repair's count and the route's convergence.

4 Useful Skew at the Clock Gates (Run S2)
=========================================

Run S2 adds delay buffers at the clock gates before the sizing. Each
clock gate is judged on the extracted wires by the worst setup slack at
its registers' data inputs and at their outputs: a gate whose inputs
fail by more than two steps (0.15 ns each) beyond its outputs, while the
outputs keep more than a step of slack, gets a ``clkbuf_2`` beside its
clock pin, and is timed again after each, up to six. Hold at the
delayed registers is left to the hold repair that follows.

==========================================  =======  ================  ================  ===============
Gate                                        Buffers  Clock pin (ns)    Inputs' setup     Inputs' hold
                                                                       (ns)              (ns)
==========================================  =======  ================  ================  ===============
``u_fit_accum.u_tree_gate.u_gate``          6        5.386 to 6.431    -7.629 to -6.750  0.124 to -0.383
``u_fit_accum.u_square_gate.u_gate``        6        5.393 to 6.438    -0.744 to +0.132  0.151 to -0.387
``u_tracker.u_snapshot_gate.u_gate``        6        5.630 to 6.721    -1.106 to -0.240  0.177 to -0.339
``u_fit_solver.u_low_gate.u_gate``          2        5.602 to 5.973    -0.309 to -0.012  -0.167 to -0.495
==========================================  =======  ================  ================  ===============

The clock pin times are the gate's own clock input at the slow corner;
the hold figures are the worst over the corners. The tree gate stopped
at six buffers with its outputs still at +1.093 ns: the bound of six is
the step's, not the slack's. With the gates so delayed the round read
-6.750 ns before the sizing, which then took it to -4.430 ns (297
endpoints failing, 1,088 cells resized, 351 pin swaps), and the hold
repair inserted 295 buffers. 4,216 nets were routed again, in 17,840,
2,713, 2,176, 233, 25, 4 and 0 violations (seven iterations). The
antenna round found 810 nets over the ratio and routed 2,402 nets again;
its route stood at 9,269 violations after its fourth iteration when the
run was stopped to give its cores to run S.

5 Slew Sizing and Port Registers (Runs S3, S4 and S5)
=====================================================

Run S3 adds sizing for the transition limit before the setup sizing:
the driver of each net with a load pin over the limit takes the next
drive of its own function, in up to three passes. On the clock step's
parasitics the flow's own count of pins over the limit fell from 19,150
to 3,388, 2,358 and 1,963 over the passes, with 3,685 drivers sized;
the setup sizing then reached -3.869 ns (295 endpoints) and the hold
repair inserted 308 buffers. Legalization moved 4,419 cells by at most
84.9 um, and 13,000 nets lost their wires. Run S3 was stopped at the
start of its route, for run S4.

Run S4 is run S3 with recovery and removal timed in the repairs, as in
sign-off, with gates that clock port registers left out of the useful
skew, and with delay buffers on port registers. The registers at the
two ends of each port's worst late and early paths are taken as port
registers (150 on ``clk_core``, against sign-off's 291 by a rule of its
own), and each one clocked more than 0.3 ns before their mean gets a
``clkbuf_1`` beside its clock pin, up to three:
``u_store.read_word_odd_bank1[23]`` went from 6.321 to 6.752 ns with
three (mean 6.950 ns) and ``u_packer.array[262]`` from 6.616 to 6.779
ns with one. Five gates kept their clock for their port registers (the
fit solver's mixed gate, the packer's entries 1, 2 and 7, the odd bank
1 read word gate); none of them had qualified for a delay in run S2.
Its route of 13,007 nets went 73,172, 27,923, 24,840, 14,371 and 12,106
violations, where run L2's had gone 72,512, 27,467, 25,285, 14,563 and
11,852 before standing at 10,181, and was stopped.

Run S5, the flow of commit 61e5c66, sizes only the drivers of nets
with eight or more pins over the limit (553 nets held 10,575 of
sign-off's 19,326 pins on run L).

==============================  ==============================================
Step of the round (run S5)      Figures (the round's own count, slow corner)
==============================  ==============================================
before the round                -7.620 ns, TNS -933.2 ns, 1,057,255 um2
delay buffers at clock gates    20 at four gates, as in run S2: -6.750 ns
port register delay buffers     4, as in run S4
slew sizing                     520 drivers (513, 7 and 0 in three passes);
                                19,150 to 9,259 pins over the limit;
                                -6.754 ns, 1,058,963 um2
setup sizing                    1,087 cells resized, 354 pin swaps; -4.434
                                ns, 298 endpoints failing
hold repair                     300 buffers
legalization                    1,632 cells moved, at most 62.1 um
timing round's route            5,326 nets (1,347 for extension points);
                                30,055, 5,078, 4,140, 422, 131, 55, 35, 35
                                and 0 violations
antenna round                   802 nets over the ratio; 822 cells
                                legalized; 2,376 nets routed again;
                                69,127, 25,406, 21,950 and 8,622
                                violations, then stopped for run S's
                                cores (run S ran the same step)
==============================  ==============================================

6 Run S, Full Sign-off
======================

Run S is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone with
an empty build folder, at the defaults (``THREADS=4``,
``DROUTE_THREADS=14``, seed 42). The clone began at a commit of a side
branch whose tree differed from commit 61e5c66 only in
``flow/eco.tcl``, which no stage reads before the ECO stage's third
step; it was moved to the tree of commit 61e5c66 before that step
began. Every stage before that step read the same figures as run
L-clean, to the router's violation counts (global route -7.612 ns with
3 tracks of overflow; detailed route 66 violations; the clock step's
1,432 rerouted nets and its router counts). The third step's timing
round read the figures of run S5, to the router's counts (5,326 nets
routed again, none left after the ninth iteration); its antenna round
then stopped in its route's fourth iteration with DRT-0206
(checkConnectivity, "1 pin not visited") on the output port net
``m_axis_tuser[0]``, as run J's ECO stage had (run record pnr-relayout,
section 6), and wrote no database.

Commit 69f44a1 removes the diodes that the antenna round puts on nets
that reach a port, on the reading that the net's route, drawn along the
die's south edge from x 1,007 to 2,322 um while its buffer and port
stand 170 um apart, ran to diodes of its own. ``make signoff`` in the
same clone, moved to that commit's tree, ran the ECO stage's third step
again and went on. The removal took the diodes off ``test_mode`` and
``scan_en`` and none off ``m_axis_tuser[0]``, so that reading was
wrong; the route passed its fourth iteration and ended, and whether the
removal is what let it end is not known.

==============================  ==============================================
Step (run S, second start)      Figures
==============================  ==============================================
timing round                    as run S5: -4.434 ns by the repair's count;
                                5,326 nets routed again, 0 violations after
                                the ninth iteration
antenna round                   802 nets over the ratio; 2,852 diodes, 6
                                removed beside tie cells and 2 on port
                                nets; 2,374 nets routed again (1,059 for
                                extension points); 70,150, 25,475, 22,406,
                                8,296, 3,211, 1,637, 1,203, 1,039 and 711
                                violations (32.5 minutes); 100 nets over the
                                ratio after it (the flow's check)
finish                          149,753 fill cells
==============================  ==============================================

The sign-off run of the same ``make signoff`` (``signoff run
signoff/tce.toml --record``, 28 minutes) gave ``SIGNOFF OPEN tce (not
signed off): 22 passed; open: routing, antenna, drc, lvs, slack,
clocks, electrical; not applicable: frozen, rebuilt, levels, faults,
record``. The crossing check passed in the same run. Its own scripts
passed, and the target exited without an error: the floorplan check
with placed utilization open (54.5% on the final database, 28 of 29
checks passing), the flow checks in both modes (6 of 6 each), the four-state,
internal, input-link and scan checks, the IHP netlist check (twelve
runs) and the port record. The ``runs/signoff.csv`` that it wrote stays
in its build folder: the committed one is still run L's.

==========================  ==================  ==================  ==================  ====================
Figure                      Run D               Run H               Run L               Run S
==========================  ==================  ==================  ==================  ====================
setup, func, ss             -5.248 ns, 465      -7.478 ns, 806      -7.157 ns, 652      -15.213 ns, 518
                            endpoints           endpoints           endpoints           endpoints
setup, func, tt             +3.044 ns           not read            passing             -1.742 ns, 13
                                                                                        endpoints
recovery, func, ss          -0.371 ns           -2.755 ns           -0.907 ns           -1.101 ns, 7
                                                                                        endpoints
hold, ss / tt / ff          -0.510 / -0.359 /   -0.201 / -0.190 /   -0.290 / -0.194 /   -0.116 / -0.088 /
(func)                      -0.238 ns           -0.149 ns           -0.118 ns           -0.086 ns
clock-pin slew, tt          275.8 ps at 119     727.9 ps at 144     232.2 ps at 54      235.5 ps at 106 pins
                            pins                pins                pins
clock port skew, func       passing             passing             0.658 ns (2)        0.617 ns (1,
                                                                                        ``u_packer.skid[14]``)
slew, ss, pins over 0.5 ns  12,050              13,663              19,209              10,824
capacitance, ss             6 pins              16 pins             5 pins              11 pins
routing shorts / spacing    28 / 20             42 / 47             26 / 26             201 shorts; 173
                                                                                        spacing and 2 cut
                                                                                        markers
antenna nets                40                  38                  58                  100
LVS                         45 opens, 14        56 opens, 10        no open, 15         38 shorts (VDD with
                            shorts              shorts              shorts              VSS among them)
DRC violations              108                 155                 24                  132
IR drop, worse rail         0.41%               0.40%               0.40%               0.40%
==========================  ==================  ==================  ==================  ====================

Run S is better than run L on hold at every corner, slew (10,824 pins,
fewer than run D's 12,050) and port skew, and worse on everything else
in the table. The worst setup path is run L's, ``u_fit_accum.mixed[8]``
into ``u_fit_accum.tree_to[21]``, but its nets in the fit accumulator's
adder tree, at about (1,210 to 1,270, 160 to 195) um in the south band,
are routed 737 to 840 um long where run L's were 19 to 42 um, and
drive 145 to 185 fF through a 4.47 ns transition. Over the whole final
database 29 nets are more than three times and 200 um longer than in
run L, 42.3 mm of wire in all (``net10044`` 632 to 7,798 um,
``net6422`` 1,250 to 8,164 um), while the total wire is 5.813 m against
5.721 m. These are nets that the timing round changed: its
incremental global route allows congestion and stops after five rip-up
iterations, and the detailed route follows its guides. The antenna
round's route stopped at its end iteration (8) with 711 violations,
against 111 in run L, and the routing, DRC and LVS markers lie mostly
at the centre-bottom macro's upper edge (x 1,300 to 1,650 um, y 740 to
770 um).

Run S is therefore not taken: ``flow/eco.tcl`` is run L's again
(commit 65b1a01), so ``make`` builds run L, and the round's script is
``runs/patches/eco-round-s.patch``.

7 What Failed or Went Unchecked
===============================

* The aim of section 1 is not met. The layout is still run L's, which
  misses run D's setup, recovery, port skew, slew, spacing markers,
  antenna nets and LVS shorts, and run H's hold at ss and tt (run
  record pnr-relayout, section 10).
* The timing round's reroute: why the incremental global route drew 29
  nets far longer (``net10044`` 7,798 um against 632) was not examined, and no
  variant of its settings (more rip-up iterations, no congestion
  allowed, the changed nets' guides kept) was run. The repair's own
  count (-4.434 ns) and sign-off (-15.213 ns) differ by those nets, so
  the round's gain without them is not known.
* The round's delays at clock gates stop at six buffers (the fit
  accumulator's tree gate stopped there with +1.093 ns left at its
  outputs), and the late gates (the fit accumulator's linear gate, the
  divider's) can't be made earlier by a delay.
* Runs S1, S2, S3, S4 and S5 have no sign-off run: S1 stopped when its
  script changed under it, S2, S3 and S5 were stopped to give their
  cores to later runs, and S4's route did not converge.
* The antenna round's removal of diodes on port nets was added for a
  DRT-0206 stop on ``m_axis_tuser[0]``, which had no diode; what makes
  the router break that net was not found.
* The cause of section 2 rests on one database of the mended RTL (run
  L) and on the synthesized netlists of both commits timed with ideal
  wires; no database of the RTL before the mend was at hand, so its
  failing paths were not counted the same way.
