==================================================
Run Record: Buffer Trees on Nets of High Fanout
==================================================

1 Cause
=======

Run H of run record pnr-link, the layout of the input link's mend,
signed off worse than run D, the layout of the RTL before the mend, on
setup, recovery, clock-pin slew, slew, open nets, shorts and DRC. Its
placement already read -8.149 ns (TNS -1,397.2 ns) against run C's
-2.704 ns, the placement that run D took on.

Its two worst path groups ran through chains of repair buffers:

* Setup, -8.149 ns: from ``u_fifo.rd_gray[4]`` through the FIFO's read
  select logic, the read multiplexer and the parser into
  ``u_tracker.integrator_y``. Four nets of the read select logic (the
  Gray-to-binary decode, with 62 to 226 loads each, over the FIFO's
  storage of 32 entries of 73 bits, which fills the west band 900 um
  long) were each buffered as a chain of 9 to 17 buffers, about 11 ns
  of the path.
* Recovery, -1.852 ns: from ``u_core_reset_sync.release_n`` through 40
  buffers in series into ``u_tracker.integrator_y[12]``. The core reset
  net (445 loads over the die) was one chain 35 buffers deep.

The electrical repair after placement buffers a net along its Steiner
tree: each buffer takes the loads near it and the next buffer, so a net
whose loads spread over the die becomes a chain. A count over run H's
placed database (every net driven by a logic cell, buffers followed
through to the loads) found 507 nets behind six or more buffers in
series, 28 nets behind 15 or more, and a deepest chain of 35. The open
items already listed the core reset as such a chain (30 buffers, 11.5
ns, on an earlier netlist). Run C's placement, whose worst path was the
same FIFO path at -2.704 ns, was not counted: its database is not at
hand. How deep the repair chains a net depends on the Steiner trees of
each placement, which the mend's few added flops changed along with
every cell's position; that is the reading of these runs, not a
measured comparison with run C.

2 Fix
=====

The flow builds a buffer tree by location on every net with many
loads before the electrical repair (``flow/fanout_tree.tcl``, called by
the placement's detail step). The loads are cut by recursive bisection
along the longer side into groups, each group gets a buffer, and the
buffers are grouped again until the driver has no more loads than a
group. The repair then sizes the trees' buffers and repeats their long
upper wires. Three settings were placed on run H's netlist and global
placement (the same database, bit for bit), and each was judged by the
flow's trial route (``PLACE_STEP=trial``: 30 iterations, clock nets
left out):

====  ==========================  ========  =========  ==========  ==========  ========  ==========
Run   Trees                       Nets      Placed     Placed TNS  Cell area   Trial     Trial
                                  (bufs)    (ns)       (ns)        (um2)       overflow  wirelength
====  ==========================  ========  =========  ==========  ==========  ========  ==========
H     none                        --        -8.149     -1,397.2    1,018,629   0         6.787 m
I     > 32 loads, or > 16 over    848       -3.580     -316.3      1,021,581   229       8.065 m
      300 um; groups of 16;       (3,306)
      buffer at the group's mean
I1    as I, buffer at the member  848       -3.136     -345.5      1,021,426   166       7.959 m
      nearest the mean            (3,306)
I2    as I1, > 64 loads only      227       -6.003     -802.5      1,018,001   0         7.136 m
                                  (1,598)
I3    as I1, > 32 loads only      604       -3.461     -426.0      1,019,001   28        7.551 m
                                  (2,818)
I4    as I1, > 48 loads, or > 32  462       -3.452     -358.1      1,016,754   19        7.381 m
      over 300 um; groups of 32,  (1,353)
      ``buf_8``
====  ==========================  ========  =========  ==========  ==========  ========  ==========

A buffer at the group's mean position could land inside a macro or the
strip without rows, where legalization moved it away from its loads,
so the buffer stands at the member nearest the mean (run I1 on). The
trees add wire: each upper level spans its net's box again. Run I2,
with the fewest trees, left the FIFO's read select nets (62 and 67
loads) chained, and its worst path was the FIFO's read path again.
Run I4's setting is the flow's (commit 7ead4e1): it places within
0.32 ns of the best, at the smallest cell area of all, with a placed
utilization of 51.6% (the project's floorplan check) against run H's
51.7%, and its trial route has 19 tracks of overflow. A variant with
``buf_2`` at the leaves and ``buf_4`` above the settings of run I placed
at -3.722 ns, 1,031,083 um2 and 52.4%, and was not taken.

3 Run I
=======

Run I is ``make finish THREADS=4 DROUTE_THREADS=14`` at commit 3947d50
(848 nets with trees; 3,306 buffers, the core reset net 30 in two levels),
seed 42, from run H's netlist (run F's synthesis, 96,379 cells) and
its global placement, which the flow built again unchanged. It was
stopped in global routing, routed globally again at commit 6e0d900,
and stopped at the start of the detailed route (section 4).

=================  ============================  ============================
Stage              Run I                         Run H
=================  ============================  ============================
placed, clk_core   -3.580 ns, TNS -316.3 ns      -8.149 ns, TNS -1,397.2 ns
placed, recovery   +8.770 ns                     -1.852 ns
placed cell area   1,021,581 um2 (133,644        1,018,629 um2 (133,879
                   cells)                        cells)
placed             51.9%                         51.7%
utilization
after the tree     -3.596 ns, TNS -109.0 ns      -5.660 ns, TNS -1,002.1 ns
=================  ============================  ============================

The repair after placement inserted 12,284 buffers in 11,128 nets
against 15,803 in 10,473 nets in run H. The worst placed path is now
the fit accumulator's adder tree, ``u_fit_accum.mixed[81]`` into
``u_fit_accum.tree_to[21]`` (-3.580 ns), a carry chain of about 25
gates with 1.7 ns of wire buffers; the FIFO's read path into the
tracker follows at -2.922 ns. After it the deepest chain of buffers in
series on the placed database is 23, on a net of four loads from the
store's read address to the macros, and 357 nets lie behind six or more
buffers (507 in run H).

.. figure:: images/tce_trees_i_place_rudy.png

   Run I placed: estimated routing demand (RUDY).

4 Run I, Global Route
=====================

The global route of commit 3947d50 (with the clock trunk rule) ended
its 50 extra iterations with overflow on a trunk net, turned the rule
off on that net alone (``GRT-0273``, ``clknet_0_clock_root_net12992``)
and began 50 more; after the second round it turned it off on a second
net and began a third. It was stopped after 80 minutes. Run H's route
had ended after one round, with 13 tracks of overflow.

A diagnostic global route of the same tree with every rule taken off and
10 extra iterations ended in 6 minutes at 1,307 tracks of overflow, 799
of them in routing cells of capacity zero over the centre-bottom macro,
on repair nets that run straight across it from the open middle to the
band (for instance ``wire244`` at (1,461, 740) um driving
``u_fit_accum.tree_tt[26]`` at (1,461, 182) um), in a wirelength of
8.01 m. The same diagnostic on run H's tree ended at 59 tracks in
7.08 m.

Commit 6e0d900 routes the trunks without the rule, and the global route
of run I then ended after one round of 50 extra iterations, in 36
minutes:

==================  =====================  ========================
Figure              Run I, no trunk rule   Run H, trunk rule
==================  =====================  ========================
overflow (tracks)   326 (met1 59, met2     13
                    107, met3 76, met4 84)
wirelength          8.572 m                --
clk_core            -8.548 ns, TNS         -7.934 ns, TNS -2,004.4
                    -1,578.5 ns            ns
==================  =====================  ========================

Its worst path, ``u_fit_accum.mixed[143]`` into
``u_fit_accum.tree_to[21]``, holds one repair buffer, ``wire6953``
(``clkbuf_4``), driving 0.79 pF of detoured wire with a transition of
3.49 ns, 4.6 ns of the path; the flow runs no repair on the global
routes. The detailed route was started and stopped after a few
minutes: the route gate asks for no overflow and timing near the goal
before it, and this route had neither.

The flow's trial route measures the trees' cost on the placed database
alone:

==================  ===============  ===============
Figure              Run I            Run H
==================  ===============  ===============
overflow (tracks)   229              0
demand              860,382          714,080
wirelength          8.065 m          6.787 m
==================  ===============  ===============

The trees took the placed design's wirelength up by 19% and its
routing demand by 20%, while their own nets hold 0.63 m of the placed
design's half-perimeter wirelength (4.815 m against run H's 4.388 m).

5 ECO Stage and the Trunk Rule
==============================

Sign-off's 56 open nets in run H are all nets with the clock trunk rule.
A connectivity count of the wires against the pins (a diagnostic script
outside the repository, run on the 102 nets with the rule) found none of
them in pieces on run H's detailed-route database (``5_route.odb``) and
56 in pieces on its ECO database (``5_eco.odb``), the same 56 as
sign-off; the finish stage changed none. The ECO stage's antenna round,
in a session of its own, reroutes after its diodes, and that reroute
left them open; only 6 of the 56 had a diode.

The same ECO stage run on run H's ``5_route.odb`` with the rule taken
off all 102 nets first (six threads, against the flow's 14) left 12 of
them in pieces, ended with 87 router violations against 142, and with
30 nets over the antenna ratio against 38 (31 minutes). Commit 34726bc
takes the rule off in the ECO stage; since commit 6e0d900 no net has
the rule by then, so that step changes nothing in the present flow.

6 Run I4
========

Run I4 is run I4's placement of section 2 taken on through the tree and
the global route (``make build/tce/5_1_global.odb THREADS=4`` at commit
7ead4e1, seed 42). The commit after it moved the loop that takes the
rules off into ``flow/trunk_rule.tcl``, an input of the global route, so
``make`` routes it again at that commit.

=====================  ==============================  ==============================
Figure                 Run I4                          Run H
=====================  ==============================  ==============================
placed, clk_core       -3.452 ns, TNS -358.1 ns        -8.149 ns, TNS -1,397.2 ns
after the tree         -3.726 ns, TNS -201.3 ns        -5.660 ns, TNS -1,002.1 ns
cell area (tree)       1,056,427 um2                   1,056,288 um2
global route overflow  121 tracks (met1 20, met2 68,   13 tracks (met2 7, met3 3,
                       met3 18, met4 15), 22 minutes   met4 3), 15.6 minutes
global route length    7.865 m                         --
global routes,         -8.519 ns, TNS -1,423.9 ns      -7.934 ns, TNS -2,004.4 ns
clk_core
=====================  ==============================  ==============================

Its worst path on the global routes, ``u_fit_accum.mixed[11]`` into
``u_fit_accum.tree_to[21]``, holds a repair buffer, ``wire7007``
(``clkbuf_2``), driving 0.625 pF of routed wire with a transition of
5.16 ns, 3.3 ns of delay in that stage alone, as in run I. The repair
placed such buffers for straight wires, and the global route draws
those wires round the centre-bottom macro, whose area carries no
signal layer. The flow runs no repair on the global routes
(``route_repair`` 0), so the trees' gain after the tree (2 ns of WNS,
800 ns of TNS against run H) does not reach the global routes' worst
path, while their TNS stays 580 ns better.

Run I4 was not routed in detail: its global route has overflow and its
worst slack is 8.5 ns short, and the route gate asks for neither before
the detailed route.

.. figure:: images/tce_trees_i4_place_units.png

   Run I4 placed, units coloured.

.. figure:: images/tce_trees_i4_place_rudy.png

   Run I4 placed: estimated routing demand (RUDY).

7 What Failed or Went Unchecked
===============================

* No layout of the present flow has been routed in detail, put through
  the ECO stage or judged by sign-off. The sign-off figures of
  ``signoff/pending`` and the README's target table are run H's.
* The trees' cost in routing: every setting that mends the FIFO's read
  select chains left overflow in the trial route (19 to 229 tracks),
  and run I4's global route kept 121 tracks. Nets of the repair that run
  straight across the centre-bottom macro, between the open middle and
  the band, hold most of the overflow over the macro (run I's
  diagnostic route).
* On the global routes, detoured wires driven by small repair buffers
  bind the worst paths; a repair on the global routes
  (``route_repair``) was not tried with the trees.
* The ECO stage with the rule taken off left 12 trunk nets open on run
  H's database; why the reroute breaks them was not found. With no rule
  on any net, the present flow's ECO stage has not been run.
* The clock trunks now have the default width and spacing, which the
  plan did not intend; their effect on the clock's slew and skew was not
  measured on a routed database.
* The flow's trial-route script still stops after the route when the
  router writes no congestion report (run I2); its table and wirelength
  are printed first.
* The variants of section 2 were judged on one global placement (run
  H's, seed 42) only.
