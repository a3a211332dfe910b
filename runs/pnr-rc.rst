============================================
Run Record: Fitted Wire Capacitance (pnr-rc)
============================================

1 Runs
======

Run pnr-channel showed that the flow estimated wires with the technology
LEF's capacitance, about half of what extraction finds on the routed
wires, so every repair before extraction timed too light a load. From
commit a2ac5c0 every stage uses the fitted layer capacitances of the
kit file (setting ``layer_rc_fitted``). This record covers the runs on
that commit and the trials that followed it. All ran at four threads
(``THREADS=4``), seed 42, the detailed router at 14 threads, on the RTL
with the per-macro read registers and the rotation folded into the
crossbar positions.

==========  =========================  ==============================================
Run         Commit                     What changed
==========  =========================  ==============================================
A           a2ac5c0, 6cf6f0c           fitted wire capacitance in every stage;
                                       ``make signoff`` from a clean checkout;
                                       congestion allowed at global route (6cf6f0c)
A-td        6a7d10f (flow of a2ac5c0)  as A, placer timing-driven, placement only
B           91240bb, c1cc216           as A, band rows cut to their read registers,
                                       root buffer at the ``clk_core`` port;
                                       through global route
B-td        91240bb                    as B, placer timing-driven, placement only
C           bba4519                    as B, fixed fill cells in the free band
                                       sites instead of cut rows; through global
                                       route
D           a29d4e2                    as C, band fill removed after global
                                       placement, no slots
==========  =========================  ==============================================

Run A's worktree was a fresh checkout with an empty build folder, and
``make signoff THREADS=4 DROUTE_THREADS=14`` built it from synthesis.
Runs B and C ran on a branch, which was merged after run C together
with the return to a global route without congestion (commit c8e3600).
No run of this record reached detailed routing.

2 Placement with the Fitted Capacitance
=======================================

The electrical repair after placement now sees the real loads:

::

   [INFO RSZ-0034] Found 13157 slew violations.
   [INFO RSZ-0036] Found 717 capacitance violations.
   [INFO RSZ-0039] Resized 13048 instances.
   [INFO RSZ-0038] Inserted 16073 buffers in 10902 nets.

It took 28 minutes. The setup repair then began at -11.762 ns and ended
at -5.121 ns, legalization moved cells by up to 519.8 um, the second
repair reached -3.298 ns, and after its legalization (298.2 um) the
placed design reads -3.783 ns (TNS -198.9 ns) with 132,219 cells and
997,699 um2 of cell area. The floorplan check gives 45.3% at freeze
(netlist and taps with the 15% repair allowance) and 50.6% placed.

The worst placed path runs from ``g_lane[1].u_resample.row_select[4]``
through the row select, the vertical blend and the compare stage's
template product into ``g_lane[1].u_compare.template_value[11]``. It
holds 24 logic cells (about 9.7 ns at the slow corner with the clock to
output and setup) and 13 wire buffers. The cells sit at y = 1,130 to
1,175 um, the height of the stack channel, and many of them in the two
read-register band rows of the lower stack macro, which ran through the
channel from x = 753 to 1,983 um:

::

   instance         x (um)   y (um)   hop (um)
   wire5639          1,373    1,167       59
   wire5638          1,744    1,142      396
   wire2967          1,741    1,145       17
   wire2966          1,002    1,142      742

Global placement had put 433 cells into those bands, and legalization
spread them along the 1,229 um strip. Of 16,792 buffers, 183 stand more
than 100 um outside the bounding box of the pins they connect.

The reset distribution shows how the electrical repair buffers a net
with thousands of loads across the die: 30 buffers in series carry the
core reset from ``u_core_reset_sync.release_n`` to the fit solver's
divider in 11.5 ns, which leaves +1.148 ns of recovery with ideal
clocks.

3 Read-Register Bands Kept Free (B, C)
======================================

Commit 91240bb (run B) cuts each band row, within its macro's span and
halo, to the sites of its read registers and taps. Commit bba4519 (run
C) keeps the rows and fixes fill cells in their free sites instead,
after review findings CR-17 and CR-18 (section 5.2). Either way the
legalized global placement holds 39 cells in the stack channel (433
before). The placed designs read:

==========================  =========  =========  =========  =========  =========
Placement, slow corner      A          A-td       B          B-td       C
==========================  =========  =========  =========  =========  =========
first setup repair, end     -5.121     -4.712     -5.642     -5.363     -5.372
legalization, max move      519.8 um   515.4 um   389.0 um   406.3 um   506.8 um
second setup repair, end    -3.298     -2.224     -3.043     -3.623     -3.713
second legalization         298.2 um   311.4 um   20.7 um    28.9 um    362.9 um
placed WNS (ns)             -3.783     -2.441     -3.018     -3.649     -4.377
placed TNS (ns)             -198.9     -188.6     -188.1     -191.7     -188.9
cells                       132,219    132,346    132,162    132,145    132,001
==========================  =========  =========  =========  =========  =========

The worst slack moves by more than a nanosecond between runs that
differ little, mostly with the last legalization's moves, while the
total stays between -188 and -199 ns. Neither timing-driven placement
nor the band change moves the total by more than 6%.

In B the worst path is the same endpoint, but it now crosses the stack
sideways: lane 1's row select and blend cells stand in both gaps beside
the stack at the height of its channel (x about 800 to 1,000 um and
1,730 to 1,830 um), and the path hops between them three times (766,
773 and 749 um). The lanes combine data from the even macros (west
column and upper stack) and the odd macros (east column and lower
stack), and without guides the placer pulls each lane towards both. Run C,
with fill cells in the bands and a ten-site slot after every four
registers, holds 137 other cells in the stack channel after the repair,
and its worst path again crosses the stack three times (793, 697 and
791 um), with one blend cell in a slot of the lower stack band at
x = 1,263 um: the slots in the middle of the channel draw lane logic as
the open rows did.

Counted by their registers, most of each lane stands below the stack,
and the rest in one of the gaps beside it, except lane 1, which is split
between both gaps. Lane 1 holds the worst endpoint in every run, and
run A's placement splits it the same way (32 registers west, 66 east).
Run C reads:

=====  =========  =========  ===========
Lane   West gap   East gap   Below stack
=====  =========  =========  ===========
0      101        1          197
1      34         65         192
2      3          105        183
3      3          122        166
4      2          122        167
5      111        1          179
6      106        8          177
7      5          118        168
=====  =========  =========  ===========

A region or guide that keeps each lane's registers on one side would
remove the crossings; the unit guides of run pnr-plan did not hold the
units, so a fence per lane is the next trial.

The placed picture of run C shows the registers of seven unit groups:
FIFO (light green), delay line (purple), packer (cyan), lanes
(magenta), crossbars and template store (red, here the read-register
bands), fit units (dark green), tracker and address generator (yellow).
The other cells are not drawn. The lanes stand in both gaps beside the
stack, from its top to below it.

.. image:: images/tce_rc_bands_place.png

4 Clock Trees
=============

In run A the tree stage read -4.236 ns before its setup repair and
-2.962 ns after it (TNS -227.1 ns); the hold repair in mode func fixed
1,287 endpoints with 1,267 buffers, and the one in mode shift 32 with
33. ``scripts/report_clocks.tcl`` read the branches at the slow corner
on placement estimates (ns from the clock port edge):

============================  =====  =====  =====  =====  ======
Branch, slow corner, run A    Sinks  Min    Mean   Max    Spread
============================  =====  =====  =====  =====  ======
clk_core register tree        3,638  6.814  7.380  7.655  0.841
clk_core gated branches       4,228  5.312  7.055  8.048  2.736
clk_core macros and gates     56     3.981  6.236  8.301  4.321
clk_pix register tree         2,443  4.535  4.565  4.611  0.076
============================  =====  =====  =====  =====  ======

Every ``clk_core`` branch starts with the port net, which after the
scan clock mux joins it reaches both tree roots and the mux branch:

::

   0.358 pF   2.684 ns slew   1.979 ns   ^ clk_core (in)
              0.966 ns                    ^ delaybuf_99_clk_core/X (clkbuf_16)
   ... six more delay buffers before the register tree's root

Commit c1cc216 (run B) puts a root buffer at the port for the port's
loads and lets ``repair_clock_nets`` place repeaters every 600 um
(RSZ-0048: 30 buffers in 14 nets). The port segment then takes
0.337 ns, and the tree of run B, on its own placement, reads:

============================  =====  =====  =====  =====  ======
Branch, slow corner, run B    Sinks  Min    Mean   Max    Spread
============================  =====  =====  =====  =====  ======
clk_core register tree        3,636  4.662  5.314  5.665  1.003
clk_core gated branches       4,228  4.865  6.076  6.676  1.812
clk_core macros and gates     50     3.547  5.124  6.955  3.407
clk_pix register tree         2,443  4.591  4.629  4.681  0.089
============================  =====  =====  =====  =====  ======

Run B's tree stage reads -2.554 ns (TNS -200.7 ns), and run D, the
best of this record, -2.348 ns (TNS -182.7 ns). Run C, with the
same tree script on its own placement, reads -3.556 ns (TNS -224.2 ns),
with the register tree at 4.492 to 5.451 ns and the gated branches at
4.834 to 7.276 ns. The options
``-balance_levels`` and ``-obstruction_aware`` were tried on run A's
placement first: this OpenROAD reports both as obsolete (CTS-0132,
CTS-0128) and built the same tree, so they are not used. The gated
branches still spread by 1.8 ns, and the tree builder adds delay
buffers to the register tree to meet the slowest gate branch.

5 Global Route
==============

5.1 Run A
---------

With congestion not allowed, run A's global route stopped the flow
after 31 minutes. Its log holds no message past the opening lines, and
its congestion report lists 43 routing cells one or two tracks over
capacity, most at the stack channel's west mouth (x = 1,028 to
1,035 um, y = 1,159 to 1,207 um) and along the north edge near the
``clk_core`` pin group (x = 1,704 um):

::

   violation type: Horizontal congestion
   comment: capacity:20 usage:21 overflow:1
   bbox = (1028.1000, 1200.6000) - (1035.0000, 1207.5000) on Layer -

Commit 6cf6f0c then allowed congestion for run A, and the route ended with the same warning that had been fatal:

::

   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO GRT-0012] Found 1389 antenna violations.
   [INFO GRT-0302] Inserted 242 jumpers for 228 nets.
   [INFO GRT-0012] Found 1191 antenna violations.
   [INFO GRT-0015] Inserted 3495 diodes.

The antenna round's reroute of the changed nets then ran on with the
congestion still in the design, as in run pnr-freeze, where it had not
ended after 50 minutes; a stack sample showed the router in its maze
routing under ``repairAntennas``. The reroute had not ended after 73 minutes (the stage after 114
minutes) and was stopped. Run A has therefore no global-route timing
and no routed database, and the chain of ``make signoff`` ended there.
A global route that overflows is not usable in this flow while its
antenna round reroutes with congestion left in the design.

5.2 Run B
---------

Run B's global route, with congestion not allowed, went on to the
antenna round without the message that ended run A's first route
(``GRT-0115 Global routing finished with congestion``, fatal there).
Its congestion report lists 44 routing cells one track
over capacity, in the south strip and beside the west column, and none
at the stack channel's mouths, where run A's report had most of its 43
(section 5.1). The first antenna round then stopped the stage, since
six diodes found no free site within the legalizer's reach:

::

   [INFO GRT-0012] Found 1162 antenna violations.
   [INFO GRT-0302] Inserted 206 jumpers for 202 nets.
   [INFO GRT-0012] Found 982 antenna violations.
   [INFO DPL-0034] Detailed placement failed on the following 6 instances:
   [INFO DPL-0035]  ANTENNA_549
   [ERROR DPL-0036] Detailed placement failed.

This is review finding CR-18: with the stack bands cut, the nearest free
site to a stack read register lies 160 to 360 um away. Together with
the well gaps of CR-17 it makes the cut unusable as it stands. Fixed
fill cells in the free band sites, with a few sites left free beside
each register group, keep the logic out without either fault. That
change was not run.

5.3 Run C
---------

Run C keeps the band rows and fixes fill cells in their free sites,
with a ten-site slot after every four registers. Its global route, with
congestion not allowed, also ended without overflow, and the antenna
round found fewer violations than in run A (1,187 against 1,389). Its
legalization then failed on one cell, a repair buffer that stood in a
slot of the upper stack band (x = 1,459.58 um, y = 1,221.28 um) and
found no site within the round's reach once the diodes were placed:

::

   [INFO GRT-0012] Found 1187 antenna violations.
   [INFO GRT-0302] Inserted 183 jumpers for 179 nets.
   [INFO GRT-0012] Found 1025 antenna violations.
   [INFO DPL-0035]  rebuffer16293
   [ERROR DPL-0036] Detailed placement failed.

The fill cells serve their purpose during global placement, but after
it they keep the repair and the antenna round out of the only sites
near the stack registers, and the slots draw lane logic (section 3).
Run D (commit a29d4e2, on a branch) removes the band fill after global
placement, so that later cells may use those sites, and drops the
slots. It placed at -3.113 ns (TNS -200.0 ns, legalization moves of
560.2 and 282.9 um), and the repair's legalization took 416 cells back
into the stack channel's bands, so the keep-out holds for global
placement only. Lane 1 stays split (35 registers west, 64 east).
Its global route was stopped 31 minutes in, before its end, to close
this record. By then the router had taken the non-default rules off
three clock nets to relieve congestion (GRT-0273), which run C's route
never did, so the bands' cells may have brought the overflow back. It
is not judged.

6 Detailed Route and ECO
========================

No run of this record reached detailed routing, so the ECO stage was
not run either.

7 Sign-off
==========

No sign-off run was made on this flow. ``signoff/pending`` keeps the
figures of the full sign-off run of run pnr-channel, and adds the
floorplan check's placed utilization of run A (50.7% against
46% +- 3), which the check now judges (review finding CR-14).

8 Not Done
==========

- Detailed routing, the ECO round, sign-off and the hand-off views of
  the current RTL with the fitted wire loads.
- A fast-corner reading of the trees of this record.
- The lane-crossing paths of section 3 need each lane's logic held on
  one side of the stack, or fed from both sides at the same distance;
  neither was tried here.
- The reset distribution of section 2 was left to the electrical
  repair.
