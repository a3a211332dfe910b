==============================================
Run Record: Clock Tree and Routing Trial
==============================================

1 Run
=====

This run took the CI placement of commit ed793d0 (netlist of commit
8cfa167, placer not timing-driven, clk_core WNS -3.259 ns) through the
clock-tree stage and into routing, with eight threads and seed 42, to
learn the time and the behaviour of the stages after placement before
the next netlist. It ran the stage scripts by hand on a copy of that
placed database, with 10 global-route iterations and at most 6 detailed
route iterations. It was stopped in antenna repair, before detailed
routing, to free the cores for the next netlist, so it made no GDS.

2 Figures
=========

The figures of each step are listed below. Slack is at the slow corner
(ss, 1.60 V, 100 C) with propagated clocks after the tree.

=================================  ==========================================
Step                               Result
=================================  ==========================================
clock tree and repair (cts.tcl)    4.5 minutes, 1.4 GB
clk_core after the tree            WNS -1.772 ns, TNS -50.9 ns
clk_pix after the tree             WNS +5.023 ns
cells after the tree               128,327 (924,995 um2)
trial global route, 3 iterations   overflow 6,415, 54 s
global route, 10 iterations        overflow 1,923 in the congestion report, 7 min
setup repair on global routes      first pass unfinished after 20 minutes
antenna repair, first round        5,622 diodes
=================================  ==========================================

The trial global route used met1 to 53.5%, met2 to 52.8%, met3 to 41.3%
and met4 to 31.4% of the capacity left after the adjustments, with 6.52 m
of wire. The first placements of run record pnr-first-placement, on an
older netlist, had used met2 to 95%.

3 Findings
==========

3.1 Overflow Over the Stack
---------------------------

Every overflowing routing cell of both global routes lay over the two
stack macros or in the 39 um strip between the stack and the north core
edge. The nets listed there were traced back through buffers and
inverters to their drivers. The largest group were the crossbar position
registers ``u_xbar_even.position``: both crossbars compute equal
positions, so synthesis merged the two sets of registers, and one set
drove the multiplexers of both gaps across the stack. The lane weight
``fx`` of lane 0, shared by all lanes, and read data of the odd group
were among the rest.

The RTL now keeps one set of position registers per crossbar, one
rotation select per word and one set of lane controls per lane, in
blocks named ``g_replica`` that synthesis keeps apart (commits 45f673f
and c5cacde).

3.2 Cells Above the Stack
-------------------------

After global placement one cell stood in the strip between the stack and
the north core edge; after electrical repair and legalization there were
205, mostly inverters and buffers on read data, although the strip is
covered by a soft blockage. The nets between the two gaps need that
strip for routing, so the rows under the three north strips are now
removed (flow/macros.py). A first attempt with hard placement blockages
failed the row check on 778 tap cells.

3.3 Stages After Global Routing
-------------------------------

The setup repair on global-route parasitics rebuilds the routes after
every move. On this design its first pass had not ended after 20
minutes, so the route stage no longer repairs there: the repair after
the clock tree and the ECO round on extracted parasitics take its
place. Antenna repair at a ratio margin of 30% inserted 5,622 diodes in
its first round, and each round reran global routing for about ten
minutes; the route stage now runs two rounds.

4 Not Run
=========

Detailed routing, the ECO round, fill, GDS and sign-off did not run in
this trial. Their first run is in run record pnr-freeze.
