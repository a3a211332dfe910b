=========================================================
Run Record: Global Route, Detailed Route and Release Run
=========================================================

1 Runs
======

Run record pnr-rc left the current RTL with a placement and a clock tree
but no routed database: with fill cells in the read-register bands,
global route ended without overflow, and its antenna round then stopped
on a repair buffer that it could not legalize (DPL-0036, run C). This
record covers the runs that took that design on to detailed routing.
Placement and the tree ran at four threads (``THREADS=4``), seed 42,
the same flow inputs as run pnr-rc C.

==========  ==========================  ==============================================
Run         Commit                      What changed
==========  ==========================  ==============================================
K           2c4af2c                     band fill removed at the start of the
                                        global-route stage; from run C's tree
                                        database (same stage inputs)
R           2c4af2c, 8683cb8            ``make signoff`` from a clean checkout in an
                                        empty build folder; antenna round moved to
                                        the detailed-route stage (8683cb8)
K2          8f4eea6                     as R, no repair on the global routes; from
                                        run K's tree database; detailed router at
                                        10 threads (``DROUTE_THREADS=10``)
K3          a35faf7                     as K2, no antenna round; ``make signoff``
                                        from run K's tree database, detailed
                                        router at 14 threads; lost with its machine
S           7d3d0f9 (flow of a35faf7)   ``make signoff SIGNOFF_ARGS=--record`` from
                                        a clean checkout in an empty build folder,
                                        on a new machine
E3          7d3d0f9 with a repair in    from run S's tree database: repair on the
            the global-route stage      read-back global-route parasitics, unchanged
            (not committed)             cells locked through legalization, then
                                        the global router's incremental reroute
A           0d75db9 (probe script)      antenna round on run S's routed database in
                                        a session of its own, every placed cell
                                        locked; detailed router at 8 threads
T           0d75db9                     run S's build folder through the new ECO
                                        stage (two antenna rounds) to sign-off
U           0d75db9, b3c334d            ``make signoff SIGNOFF_ARGS=--record`` from
                                        a clean checkout of 0d75db9 in an empty
                                        build folder; the checkout moved to b3c334d
                                        (one antenna round) before its ECO stage
                                        began; the release run
==========  ==========================  ==============================================

2 Placement and Tree of Run R
=============================

Run R built the design from an empty build folder. Placement and tree
repeat run pnr-rc C within the last digit:

=================  ===========  ===========
Stage              run C        run R
=================  ===========  ===========
placed, WNS        -4.377 ns    -4.377 ns
placed, TNS        -188.920 ns  -188.869 ns
after the tree     -3.556 ns    -3.556 ns
cells after shift  134,971      134,972
=================  ===========  ===========

The databases differ in bytes but not in these figures, so runs K and
K2 start from run C's tree database, whose stage inputs (stamps) are
those of run R.

3 Antenna Round on the Global Routes (Run K)
============================================

With the band fill removed (2,977 fill cells), the first global route
ended without overflow, and the antenna round legalized its diodes
where run C had stopped:

::

   [INFO GRT-0012] Found 1187 antenna violations.
   [INFO GRT-0302] Inserted 183 jumpers for 179 nets.
   [INFO GRT-0012] Found 1025 antenna violations.
   Total Placement Failures:          0
   [INFO GRT-0015] Inserted 3159 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_110_clk_core

The round's reroute of the changed nets then ran for 45 minutes on one
thread. A stack sample showed it in the maze router:

::

   grt::FastRouteCore::mazeRouteMSMD
   grt::FastRouteCore::run
   grt::GlobalRouter::findRouting
   grt::GlobalRouter::updateDirtyRoutes
   grt::GlobalRouter::repairAntennas

This is the fourth antenna round on the global routes of the last five
that did not end (runs pnr-freeze and pnr-rc A, where congestion was
allowed, and runs pnr-rc D and K, where it was not). Run K was stopped.
From commit 8683cb8 the antenna round runs on the routed wires, as in
the stock flow: after the detailed route, ``repair_antennas`` with the
SRAM pins' antenna area from the run-time LEF, legalization, and an
incremental detailed route, at most two rounds.

4 Repair on the Global Routes (Run R)
=====================================

On the global routes of run R, ``clk_core`` read -9.263 ns (TNS
-1,467.8 ns) before the repair, where the tree had left -3.556 ns. The
electrical repair then ran for 20 minutes without finishing its first
table row. A stack sample showed it rerouting after each net it mended:

::

   grt::FastRouteCore::getOverflow2Dmaze
   grt::FastRouteCore::run
   grt::GlobalRouter::findRouting
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::updateParasitics
   rsz::RepairDesign::repairNet

With about 24,500 pins over the transition limit, that is one
incremental global route per mended net, so the stage would not have
ended within the time of a run. Run R was stopped, and from commit
8f4eea6 the global-route stage does not repair (``route_repair`` 0);
the ECO round repairs on the extracted wires.

5 Global Route without Repair (Run K2)
======================================

Global route ended without overflow, with congestion not allowed. The
figures on the global routes, at the slow corner in mode ``func``:

=========================  ==============
Figure                     run K2
=========================  ==============
``clk_core`` WNS           -11.334 ns
``clk_core`` TNS           -1,762.4 ns
``clk_pix`` WNS            +2.222 ns
slew over 0.5 ns           24,488 pins
capacitance over limit     52 pins
cells                      134,971
=========================  ==============

The worst path runs from the store's read register
``u_store.read_word_even_bank0[17]`` into
``g_lane[4].u_resample.h_even[12]``. Its Q pin drives 0.278 pF (1.56 ns)
and a wire buffer further on drives 1.539 pF, about 7 mm of routed wire
at the fitted capacitance, with a 6.3 ns transition:

::

   u_store.read_word_even_bank0[17]$_DFF_P_/Q   0.278 pF  1.232  1.560
   wire6840/X (buf_4)                           1.539 pF  6.317  2.885
   wire6839/X (buf_6)                           0.014 pF  0.234  4.972

The signals may use met1 to met4, and the SRAM macros block those
layers, so a net between the west and east gaps runs around a macro
where the placement estimate crosses it. The repair after placement
buffers these nets for the estimate, not for the route.

6 Lane Fence Trial (Run F)
==========================

Lane 1's registers fall on both sides of the centre stack in run C
(131 west and 160 east of the stack's centre line), so its paths cross
the stack, and the macros block every signal layer. Run F fenced the
lanes by side in ``flow/guides.py`` before global placement, lanes 0,
1, 5 and 6 west and lanes 2, 3, 4 and 7 east. Lane 1 went west because
533 of its register pairs reach the fit accumulator and 600 of 1,040
reach the tracker's west part. Only the registers carry a lane's name
(291 a lane), since synthesis flattens the lane logic.

Both attempts stopped in global placement, and nothing after it ran:

- Regions of every eighth row on each side: the lane groups filled under
  2% of their boxes and settled long before the other cells, whose
  wirelength then grew by more than 20% (GPL-0307, divergence).
- One solid column along each side of the stack, sized for the
  registers at half density: this OpenROAD takes every placement
  blockage of the core (386,763 um2 of channel blockage) off each
  region's area, so the column's usable area was negative (utilization
  -9.362%) and the placer stopped with GPL-0305.

::

   [INFO GPL-0015] Region area:            61679.155 um^2
   [INFO GPL-0017] Fixed instances area:  386763.437 um^2
   [INFO GPL-0019] Utilization:              -9.362 %
   [ERROR GPL-0305] RePlAce diverged ... invalid step length (Inf or NaN)

The placer also keeps every ungrouped cell out of every region, whatever
its type, so a full-height region per side cannot hold the other logic.
A fence that works here needs the channel blockages kept out of global
placement, or fences applied only at legalization. The change was not
committed.

7 Detailed Route of Run K2
==========================

The router ran at ten threads. Its nine iterations took 128 minutes,
the first four at 19 to 20 minutes each; from the sixth on, the few
regions left kept under three threads busy. The violation count by
iteration is given below, against run pnr-channel (frozen RTL, LEF wire
capacitances, 14 threads).

=========  ==========  ============
Iteration  run K2      pnr-channel
=========  ==========  ============
0          66,726      64,074
1          37,735      37,571
2          34,965      34,495
3          9,739       6,976
4          3,865       1,071
5          2,345       292
6          1,821       183
7          1,367       61
8          1,091       48
=========  ==========  ============

``check_antennas`` then found 726 nets and 849 pins over the ratio. The
first antenna round on the routed wires inserted 3,392 diodes, which
legalization placed without a failure, and its reroute ended, unlike
the rounds on the global routes:

::

   [INFO ANT-0002] Found 726 net violations.
   [INFO ANT-0001] Found 849 pin violations.
   Total Placement Failures:          0
   [INFO GRT-0015] Inserted 3392 diodes.

The diodes moved 1,126 cells, whose routed wires then no longer met
their pins. The router's next run in the same session did not work
incrementally: its first iteration started from the 1,091 violations
and reached 44,092 at 80%, the start of another full route of about two
hours, and a second round would have followed. Run K2 was stopped there
without a database. From commit a35faf7 the detailed-route stage has no
antenna round, and its ``check_antennas`` report counts the nets over
the ratio. An antenna repair that moves no routed cell, such as diodes
placed only in free sites beside the gate, or one made before detailed
routing with a global router that finishes, is still to be found.

8 Run K3
========

Run K3 repeated run K2 without the antenna round, as ``make signoff
SIGNOFF_ARGS=--record`` from run K's tree database at commit a35faf7.
Its machine was replaced while it was in detailed routing, and its
build folder went with it, so it has no figures. Run S repeats it from
an empty build folder (section 10).

9 Repair on Read-Back Global-Route Parasitics (Probe E2)
========================================================

Probe E2 tested a repair on the global routes that never reroutes
incrementally. From run K's tree database it routed globally, wrote the
global-route parasitics of each corner as SPEF, estimated every net
from placement and then read the SPEF over them. A net that the repair
changes is then estimated from placement again, with the fitted
capacitances, and no incremental route runs. The electrical repair and
four setup passes followed, then legalization and a new global route.
The probe is a script outside the flow, run at four threads.

=========================  ===========  ==============  ===========
Step                       WNS (ns)     TNS (ns)        Cell area
=========================  ===========  ==============  ===========
global routes              -11.334      -1,762.4        1,044,216
SPEF read back             -10.834      -1,417.8        1,044,216
electrical repair          -4.252       -604.1          1,069,776
setup repair, 4 passes     -3.390       -425.3          1,071,221
=========================  ===========  ==============  ===========

The electrical repair found 4,695 slew and 6 capacitance violations,
resized 4,273 cells and inserted 431 buffers in a few minutes, and left
434 pins over the transition limit by the estimate. Each mended net is
timed by its placement estimate, which is optimistic for a net that the
router takes around a macro.

Legalization placed every cell (``Total Placement Failures: 0``). The
new global route, which would give the repaired design's figures on its
own routes, was still in the maze router's congestion passes 50 minutes
later, where the first global route of the same design had taken about
20, and had not ended when this record was last written. The probe's
figures therefore rest on placement estimates for the mended nets and
are not judged. A slower global route after the repair suggests that
the upsized cells and new buffers crowd routing cells that were full
before.

Run E3 and its probes (section 11) took the method on to new global routes.

10 Run S: the Flow of Commit a35faf7 from an Empty Build Folder
===============================================================

Run S is ``make signoff SIGNOFF_ARGS=--record`` of commit 7d3d0f9
(flow of a35faf7: no repair on the global routes, no antenna round, ECO
round off) from a clean checkout in an empty build folder, with
``THREADS=4``, ``DROUTE_THREADS=14`` and seed 42, on the machine that
replaced run K3's. Synthesis took 2 minutes, placement 15, the trees 5,
global route 11 and detailed route 55.

=========================  ===========  ===========  ===========
Stage, ``clk_core`` at ss  run R        run K2       run S
=========================  ===========  ===========  ===========
placed, WNS                -4.377 ns                 -4.377 ns
placed, TNS                -188.869 ns               -188.939 ns
after the tree             -3.556 ns                 -3.556 ns
global routes, WNS                      -11.334 ns   -10.986 ns
global routes, TNS                      -1,762.4 ns  -1,436.0 ns
slew over 0.5 ns (GR)                   24,488       24,548
=========================  ===========  ===========  ===========

The placement and tree repeat run R; the global routes differ from run
K2's, which started from run C's tree database on the earlier machine.
Global route ended without overflow, with congestion not allowed. The
detailed router's violations by iteration were 66,657, 37,859, 35,246,
9,407, 3,889, 2,263, 1,605, 1,320 and 1,046, and ``check_antennas``
found 695 nets (822 pins) over the ratio.

The full sign-off run read the routed database (ECO round off) and gave
SIGNOFF OPEN, with routing, antenna, drc, lvs, slack, clocks and
electrical open and 22 checks passed. Its figures:

=============================  ===================================================
Check                          run S
=============================  ===================================================
setup ``func`` ss              -12.301 ns, 614 of 21,073 endpoints; worst path
                               ``u_store.read_word_odd_bank0[6]`` to
                               ``g_lane[5].u_resample.h_odd[13]``
setup ``func`` tt, ff          -2.028 ns, +3.225 ns
hold ss, tt, ff (both modes)   -0.685, -0.403, -0.229 ns, at the scan input (SCD)
                               of ``u_fit_accum.mixed[124]``
recovery ``func`` ss           -1.053 ns, ``rst_core_n`` into ``u_fifo.core_catch``
slew over 0.5 ns               ss 11,440 pins, tt 650, ff 259
capacitance                    ss 53 pins (wire5504/X 1,669 fF)
port skew                      ``func`` ss 1.092 ns, tt 0.595 ns; ``shift`` ss 1.775 ns
clock-pin slew at tt           168.6 ps at 58 pins
routing                        268 shorts by the check's count (router: 972 at
                               the end by sign-off's reading, 1,046 by its own)
antenna                        695 nets
DRC                            205 violations (141 m1.2, 49 m2.2)
LVS                            62 shorts
IR drop, power                 0.44% (7.9 mV); 135.2 mW in the workload at tt
=============================  ===================================================

The routing, DRC and LVS faults lie in two places: the west gap beside
the centre stack (x = 936 to 954 um, y = 1,156 to 1,304 um) and the east
gap (x = 1,766 to 1,794 um, y = 1,214 to 1,358 um), where the nets that
run around the stack meet the read-register bands.

11 Repair on the Global Routes, Judged on New Routes (Run E3)
=============================================================

Run E3 put the method of probe E2 into the global-route stage (the
change is not committed). From run S's tree database it routed
globally, wrote and read back the global-route parasitics, repaired,
locked every cell that the repair left unchanged (104,863) through
legalization, and handed the changed nets to the global router's
incremental reroute.

=========================  ===========  ==============  ===========
Step                       WNS (ns)     TNS (ns)        Cell area
=========================  ===========  ==============  ===========
global routes              -10.986      -1,436.0        1,044,224
electrical repair          -4.259       -601.1          1,070,126
setup and hold repair      -3.319       -417.3          1,074,328
=========================  ===========  ==============  ===========

The electrical repair found 4,746 slew violations, resized 4,313 cells
and inserted 446 buffers; the setup repair inserted 95 buffers and
resized 227 cells; the hold repair inserted 281 buffers. Legalization
placed every cell, with a mean displacement of 0.3 um and a largest
of 201.3 um. The incremental reroute was still in the maze router 70
minutes later (``endIncremental``, ``updateDirtyRoutes``,
``mazeRouteMSMD`` in a stack sample) and was stopped.

Two probes routed the legalized database again from scratch, at four
threads:

- E3b, the stage's own settings: after 44 minutes global route stopped
  with GRT-0116 (finished with congestion), 78 over capacity in 21
  routing cells.
- E3c, with congestion allowed and no critical-net ordering
  (``-critical_nets_percentage 0``): 14 minutes, 34 over capacity in 21
  routing cells, all in the west and east gaps beside the centre stack
  and at the north edge. On its own routes ``clk_core`` reads -10.351 ns
  (TNS -1,600.4 ns), with 11,611 pins over the transition limit.

The repair on the global routes thus gained 0.6 ns once the mended nets
were routed, because the buffered nets again run around the stack, and
its cells overfilled the gaps where the routing faults of run S lie.
The global-route stage keeps no repair (``route_repair`` 0). The cause
is the floorplan: nets between the two sides of the centre stack.

12 Antenna Round on the Routed Wires with Every Cell Locked (Probe A)
=====================================================================

Probe A loaded run S's routed database in an OpenROAD session of its
own, locked every placed cell (109,415), inserted diodes only
(``repair_antennas -diode_only``, ratio margin 30), set the cells back
to placed, and ran the detailed router at eight threads:

::

   [INFO GRT-0012] Found 1118 antenna violations.
   Total Placement Failures:          0
   [INFO GRT-0015] Inserted 3458 diodes.
   [INFO ANT-0002] Found 44 net violations.
   [INFO ANT-0001] Found 48 pin violations.

A comparison of the two databases found no cell of run S moved or with
its placement status changed. The router's first iteration had 22,362
violations, against 66,657 in a full route, and its ninth 780, against
run S's 1,046; it took 36 minutes. From commit 0d75db9 the ECO stage
runs this round at the detailed router's thread count, twice at most
until run T (section 13) and once from commit b3c334d; the timing
round stays off.

13 Run T: Two Antenna Rounds in the ECO Stage
=============================================

Run T took run S's build folder on through the ECO stage of commit
0d75db9 (stages up to detailed routing unchanged by content), at 14
threads. Its first round repeated probe A to the digit: 3,458 diodes,
the router's violations by iteration 22,362, 6,027, 5,320, 2,152,
1,615, 1,199, 1,040, 891 and 780, and 44 nets over the ratio. The
second round then inserted 528 diodes on those 44 nets:

=========================  ==============  ==============
After                      router viol.    antenna nets
=========================  ==============  ==============
detailed route (run S)     1,046           695
first round                780             44
second round               1,351           16
=========================  ==============  ==============

The second round's first iteration had 9,354 violations; the diodes
that find no site near their gate are wired across crowded regions.
It removed 28 antenna nets and added 571 routing faults, so from commit
b3c334d the stage runs one round. The ECO stage took 66 minutes, about
half of them in each round.

The change to one round was made on the router's own count, before run
T's sign-off run ended. That run (SIGNOFF OPEN, same seven classes
open as run S) reads run T's final database more kindly than the
router's last iteration did:

=============================  ==================  ==================
Sign-off figure                run S               run T
=============================  ==================  ==================
router violations (sign-off)   972                 533
shorts (routing check)         268                 155
DRC                            205                 97
LVS shorts                     62                  45
antenna nets                   695                 16
setup ``func`` ss              -12.301 ns          -10.840 ns
hold, worst corner             -0.685 ns           -0.257 ns
recovery ``func`` ss           -1.053 ns           -1.420 ns
slew over 0.5 ns at ss         11,440 pins         11,994 pins
=============================  ==================  ==================

The setup and hold figures moved because the rerouted nets changed;
the worst setup path is the same (``u_store.read_word_odd_bank0[6]``
into ``g_lane[5].u_resample.h_odd[13]``). Run U, with one round, gives
the other side of the comparison (section 14). Why the router's figure
(1,351) and sign-off's (533) differ so much was not examined.

14 Run U: Release 1.0
=====================

Run U is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 0d75db9 in an empty build folder, at ``THREADS=4`` and
``DROUTE_THREADS=14``; the checkout moved to commit b3c334d (one antenna
round) after its detailed route and before its ECO stage began, so the
ECO stage ran with one round. ``make views check-views`` followed.
Placement read -4.377 ns (TNS -188.836 ns) and the tree -3.556 ns (TNS
-223.258 ns, 134,914 cells), against -188.939 ns and -224.218 ns in run
S: two builds of the same inputs on one machine agree in WNS but not in
every digit. Global route took 9 minutes and ended without overflow;
the detailed route ended at 1,085 violations, the antenna round found
674 nets, inserted 3,276 diodes and left 44 nets, with 926 router
violations at its end.

The sign-off run gave SIGNOFF OPEN (22 passed; routing, antenna, drc,
lvs, slack, clocks and electrical open), and ``runs/signoff.csv`` is
its record:

=============================  ============  ============  ============
Sign-off figure                run S         run T         run U
=============================  ============  ============  ============
antenna rounds                 none          two           one
router violations (sign-off)   972           533           867
shorts (routing check)         268           155           243
DRC                            205           97            151
LVS shorts                     62            45            53
antenna nets                   695           16            44
setup ``func`` ss              -12.301 ns    -10.840 ns    -8.990 ns
setup ``func`` tt              -2.028 ns     -1.048 ns     -1.271 ns
hold, worst corner             -0.685 ns     -0.257 ns     -0.696 ns
recovery ``func`` ss           -1.053 ns     -1.420 ns     -0.895 ns
slew over 0.5 ns at ss         11,440        11,994        11,781
port skew ``func`` ss          1.092 ns      1.091 ns      1.104 ns
power at tt, IR drop           135.2 mW      134.3 mW      134.3 mW, 0.44%
=============================  ============  ============  ============

By sign-off's count run T's two rounds left fewer routing, DRC and LVS
faults than run U's one, against the router's own count that decided
the change to one round (section 13); with three runs of different
placements this is not judged, and the number of rounds stays open.
The worst setup path of run U starts at ``m_axis_tready`` and ends at
the packer's output clock gate; the read-register paths into the
lanes' blend follow it. The hold misses are at scan inputs behind the
clock-gate branches' skew (2.77 ns across the ``clk_core`` tree).

``runs/images/tce_release_route.png`` (small copy
``tce_release_route_small.png``) shows run U's final database with
met1 to met3 and the cells, drawn by ``make image
IMAGE_ODB=build/tce/6_final.odb``. The macros are orange; the
highlighted registers are, as drawn: bright green in the south-west
the input FIFO, purple south of the centre the delay line, cyan in the
south-east the packer, magenta in the gaps and under the stack the
lanes, red along the macros' read edges the store's read registers and
the crossbars, dark green in the east gap and under the stack the fit
accumulator and solver, yellow the tracker and address generator.
