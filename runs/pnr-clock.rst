=====================================================
Run Record: Clock Gates, SRAM Clock Pins and Repairs
=====================================================

1 Runs
======

Release 1.0 (run pnr-release U) missed setup at the slow corner by
8.99 ns and left 11,781 pins over the transition limit. This record
covers a rebuild of that flow on a new machine and the trials that
followed from its reports. All runs used seed 42, four threads for
placement and the tree, and the frozen RTL. Trials ran in build folders
of their own, side by side.

==========  =========================  ==============================================
Run         Commit                     What changed
==========  =========================  ==============================================
B           a1b375a                    release flow from an empty build folder, to
                                       global route
A           a1b375a, macro placement   read edges of the column and stack macros
            changed (not committed)    turned toward the logic under the stack
C1          a1b375a with the balance   SRAM clock pins on the register tree, clock
            (first version)            gates moved to earlier tree nets, any distance
C2          as C1, reach 400 um        the gates' new nets within 400 um, and a move
                                       only where the estimate gains; the tree and
                                       global route, on run B's placement
D           as C1, repairs             C1 and an electrical repair after each
                                       legalization of placement and the tree
V           1cda553                    C2 and D's repairs; ``make signoff`` from a
                                       clean checkout in an empty build folder,
                                       stopped at global route
F           1cda553 without the        C2 with a tap buffer for each moved gate, the
            repairs, balance changed   buffers left without loads removed, and the
            (not committed)            gates left off the median listed; the tree
                                       and global route, on run B's placement
G           ab03449 (run by hand on    F without tap buffers, and each moved gate's
            run B's placement)         estimate corrected by its last error; the
                                       tree and global route
==========  =========================  ==============================================

2 Release Flow Rebuilt (Run B)
==============================

Run B repeated run U's placement and tree to the last digit of WNS
(-4.377 ns placed, -3.556 ns after the tree), but its global route
ended with congestion, so the release flow does not reach detailed
routing on this machine:

::

   [ERROR GRT-0116] Global routing finished with congestion.

Three routing cells were over capacity by one track: two in the west
gap at the level of the stack channel (x = 938 to 952 um, y = 1,145 to
1,152 um, capacity 17, usage 18), and one at the north-east corner of
the even stack macro (x = 1,697 to 1,704 um, y = 1,663 to 1,670 um,
capacity 0, usage 1). Run U had ended without overflow on the same
inputs, so the margin at global route is one track in a few cells.

The reports of run B's tree stage gave the causes taken up below.

- Of the 7,866 register clock pins of ``clk_core``, the tenth
  percentile arrived at 4.940 ns, the median at 5.311 ns and the
  ninetieth percentile at 6.620 ns (slow corner, placement estimate).
  The late tail is the registers behind the 40 clock gates: the tree
  builder hangs each gate's clock pin among the register sinks, and the
  gate and its own branch add 1.0 to 2.5 ns. The read registers of
  ``u_store.u_read_word_odd_bank3_gate`` arrived at 7.255 ns, and the
  path from them into lane 0's horizontal blend missed by 2.934 ns.
- The 16 SRAM clock pins formed a branch of their own, spread from
  4.921 to 6.869 ns.
- At placement 3,990 pins were over the 0.5 ns transition limit,
  though the electrical repair had ended with none: the setup repair
  then removed 107 buffers, and legalization moved cells by up to
  506.8 um. The clock gates' enable nets were the worst, with 3.53 ns
  at ``u_packer.u_out_gate``.

3 Read Edges toward the Centre (Run A)
======================================

In run B the even crossbar sat in the west gap and the odd crossbar in
the east gap, next to the read registers of the upper macros, and the
lanes lay on both sides of the stack: 386 nets had pins in both gaps
above the stack's lower edge. Run A turned the middle and bottom column
macros and the odd stack macro so that five of the eight read edges
face the logic under the stack. The crossbars stayed in the gaps, and
389 nets still had pins in both gaps. Placement read -3.970 ns against
-4.377 ns, the tree -4.062 ns against -3.556 ns (TNS -236.4 ns against
-224.2 ns). Its global route was still in the maze router
(``FastRouteCore::mazeRouteMSMD`` in a stack sample) after 90 minutes,
against 19 for run B, and was stopped. The change is not taken.

4 Clock Gates and SRAM Clock Pins (Runs C1 and C2)
===================================================

The SRAM clock pins leave the clock net before the tree is built and
join the nearest register leaf net after it. Each gate is then sized
to ``sdlclkp_4``, and its clock pin moves to the tree net whose
arrival, plus 0.4 ps per um of new wire, brings its registers to the
median of the free registers, in up to three passes with the long new
wires buffered after each.

In run C1 the candidate nets lay anywhere. Gates of the packer in the
south-east went to a net 1,460 um away, and the buffered wires missed
the estimate, so the passes moved 31, 25 and 29 gates without
settling. Run C2 limits the candidates to 400 um and moves a gate only
where the estimate gains at least half the tolerance (0.05 ns). Its
first pass moved 27 gates, and the next two moved one each.

The table below gives the register clock arrivals of ``clk_core`` at
the slow corner after the tree stage, on placement estimates.

==============================  ===========  ===========  ===========
Figure                          run B        run C1       run C2
==============================  ===========  ===========  ===========
register pins, 10th percentile  4.940 ns     4.896 ns     4.840 ns
median                          5.311 ns     5.164 ns     5.078 ns
90th percentile                 6.620 ns     5.808 ns     5.292 ns
latest                          7.276 ns     6.611 ns     6.601 ns
SRAM clock pins                 4.921 to     3.689 to     4.709 to
                                6.869 ns     5.944 ns     5.735 ns
``clk_core`` WNS after tree     -3.556 ns    -3.588 ns    -3.441 ns
``clk_core`` TNS after tree     -224.2 ns    -249.9 ns    -187.8 ns
==============================  ===========  ===========  ===========

Three gates of run C2 still leave their registers late, because no
earlier net lies within reach: the read-word gates of banks 1 and 3 of
the odd group (6.590 and 6.093 ns) and bank 3 of the even group
(5.843 ns). Their gates stand far from their registers in the stack
channel and the gaps.

5 Electrical Repair after Legalization (Run D)
==============================================

Run D added an electrical repair after the last legalization of the
placement stage, of the tree stage and of the shift hold repair, with
one more legalization each. It used the balance of run C1.

==============================  ===========  ===========
Figure                          run B        run D
==============================  ===========  ===========
pins over 0.5 ns, placed        3,990        841
pins over 0.5 ns, after shift   4,415        659
``clk_core`` WNS placed         -4.377 ns    -4.610 ns
``clk_core`` TNS placed         -188.9 ns    -200.4 ns
``clk_core`` WNS after tree     -3.556 ns    -2.977 ns
``clk_core`` TNS after tree     -224.2 ns    -204.4 ns
cell area after shift           1,044,237    1,050,072
==============================  ===========  ===========

6 Global Routes of Runs C2 and D
================================

Run C2's tree database went through the shift hold repair and global
route with the release flow's settings. Global route ended with
GRT-0116, with two routing cells over capacity by one track:

::

   capacity:0 usage:1 overflow:1    (1048.8, 1145.4) - (1055.7, 1152.3)
                                    net u_store.dout_odd[18]
   capacity:15 usage:16 overflow:1  (1007.4, 1131.6) - (1014.3, 1138.5)

Run D's global route ended with GRT-0116 after 39 minutes, with 1,777
routing cells over capacity, 1,306 of them cells without capacity over
the macros, through which the router had left read-register nets such
as ``u_store.read_word_even_bank0[17]``. The cell area in the gaps
beside the stack and under it differs from run B's by under 2%, so
the count does not come from crowding. Run D moved gates to nets up to
1,460 um away, whose buffered clock wires run on met3 and met4 across
the gaps.

7 Macro Edge Offset (Not Run)
=============================

Each macro's signal pins on its top and bottom edges are met4
rectangles 1.06 um tall, and the global router's cell is 6.9 um,
counted from the die origin. With the placed top edge 0.8 um above a
cell boundary, the top-edge pins reach 0.26 um into the cell below it.
The zero-capacity overflow cells of runs B and C2 lie on placed top
edges, at (1697.4, 1662.9) on the even stack macro and at
(1048.8, 1145.4) on the odd stack macro, so an offset of 4.72 um, which
keeps the pins of both edges 2.18 um or more inside one cell, was
proposed and read against the plan before any run (review findings
CR-32 to CR-35).

The reading showed that neither cell holds a macro pin. In run B the
cell lies 69 um from the first pin of that edge, and its one net
(``net6861``) joins two buffers on either side of the stack. In run C2
the cell lies 338 um from the pin of ``u_store.dout_odd[18]``, outside
the net's own extent. Both cells straddle the top edge, 0.8 um inside
the macro and 6.1 um outside it, and carry wires that cross the
macros. The proposal was dropped and the offset stays at 0.8 um.

8 Balance after the Review (Runs F and G)
=========================================

The reading of run V's balance (review findings CR-26 to CR-31) found
three gates left late without a message, 16 clock buffers left without
loads by the moves, and moved gates that load trunks of the register
tree. Runs F and G took the tree stage of run B's placement through the
shift hold repair and global route, without the electrical repairs of
run D. Both remove the buffers that a move leaves without loads (20 in
run F, 16 in run G; no buffer of run G's tree drives nothing but the
tree builder's own dummy loads) and list each gate left off the median
by more than 0.1 ns after the last pass. Run F put a clock buffer
between the tree net and each moved gate, so that the new wire does
not load the tree net. Its 32 buffers took the packer's gates 0.5 ns
later than estimated, and its global route overflowed in 14 cells,
all but three in the west gap beside the stack channel. Run G connects
the gates directly, as run C2 did, and corrects each gate's estimate by
its last error; a variable clash kept that correction from acting in an
intermediate run, which is not listed.

The table below compares the tree stages at the slow corner on
placement estimates.

==============================  ===========  ===========  ===========
Figure                          run C2       run F        run G
==============================  ===========  ===========  ===========
register pins, 10th percentile  4.840 ns     4.795 ns     4.838 ns
median                          5.078 ns     5.078 ns     5.131 ns
90th percentile                 5.292 ns     5.573 ns     5.277 ns
latest                          6.601 ns     6.324 ns     6.450 ns
gates left over 0.1 ns          not listed   29           21
worst gate offset               1.412 ns     1.250 ns     1.315 ns
``clk_core`` WNS after tree     -3.441 ns    -3.472 ns    -3.390 ns
``clk_core`` TNS after tree     -187.8 ns    -176.4 ns    -177.4 ns
==============================  ===========  ===========  ===========

In run G the read-word gate of odd bank 1 stays 1.315 ns late, since no
earlier tree net lies within 400 um of it, and the read-word gates of
even banks 0 to 2 end 0.69 ns early. The packer's entry gates end
0.10 to 0.12 ns late.

9 Global Routes
===============

Every run used the release flow's global-route stage: congestion not
allowed, 50 congestion iterations, adjustments of 0.45, 0.35, 0.10 and
0.10 on met1 to met4. The table below lists how each ended.

======  ===========================  =========  ====================  ==========
Run     End                          Time       Cells over capacity   WNS (ns)
                                                in the report
======  ===========================  =========  ====================  ==========
B       GRT-0116                     19 min     3                     --
A       stopped in the maze router   90 min     --                    --
C2      GRT-0116                     11 min     2                     --
D       GRT-0116                     39 min     1,777                 --
V       GRT-0116                     89 min     160                   --
F       GRT-0116                     11 min     14                    --
G       database written             18 min     62                    -8.831
======  ===========================  =========  ====================  ==========

Run G is the only one that the router let through, and its global-route
parasitics read ``clk_core`` at -8.831 ns (TNS -1,170.9 ns), against
-10.986 ns (TNS -1,436.0 ns) for the release flow's run S; the worst
path runs from ``u_store.read_word_even_bank0[3]`` into
``g_lane[3].u_resample.h_even[12]``. Hold at the fast corner reads
+0.085 ns, and 24,445 pins are over the transition limit. Its
congestion report, written at the end of the same route, still lists 62
routing cells over capacity, 55 by one track and 7 by two, all of them
vertical, 42 in the east gap beside the stack and 19 under it. Why the
router stopped on two or three such cells in runs B and C2 and not on
62 in run G was not examined, so run G's global route is not counted as
free of overflow. The earlier run records judged global routes by the
router's stop alone; their congestion reports were not kept.

Run G ran the stage scripts by hand on run B's placement. A later
``make build/tce/4_cts.odb`` from a clean clone, whose build inputs are
those of commit ab03449, repeated its tree stage at -3.390 ns (TNS
-177.299 ns against -177.353 ns, same final gate offsets); its global
route was not run.

No run went on to detailed routing. The flow's rule is to start it only
with no overflow and ``clk_core`` within about 0.3 ns at the slow
corner, and run G misses by 8.8 ns. Commit ab03449 holds run G's flow:
the balance of run G and no electrical repair after legalization. Run
V was stopped with its global route, and no full sign-off run was made
on either commit, so ``runs/signoff.csv`` and ``signoff/pending`` keep
release 1.0's figures.

10 What Is Open
===============

- Setup. The lanes' read-register paths and the vertical blend miss by
  3.4 ns on placement estimates after the tree and by 8.8 ns on the
  global routes. On the routes the electrical repair of placement is
  undone: 24,445 pins are over the transition limit. A repair on the
  global routes is still off (review finding CR-23).
- The west and east gaps beside the stack remain the congested places
  of every global route; the cause, nets between the two gaps, is
  unchanged.
- The electrical repair after legalization cut the pins over the limit
  at placement from 3,990 to 841, but both global routes with it
  overflowed (runs D and V); which part of it causes that was not
  separated.
- Three read-word gates stay off the register median (CR-26), and the
  scan-enable paths of the clock gates are not timed in mode ``func``
  in the flow (CR-36).
