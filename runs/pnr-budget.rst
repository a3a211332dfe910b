==================================================
Run Record: Loop Budget and Global-Route Pin Stubs
==================================================

1 Views
=======

Run W of run record pnr-global-route (commit 746a61d) misses
``clk_core`` by 3.239 ns on its global routes, and every edge of the
tracking loop but one fails there (run record pnr-estimate). This record
reads run W's databases again, without running a stage of the flow: the
tracking loop edge by edge from the synthesized netlist to the global
routes, and the share of the global routes' wire load that the router's
estimate adds at each pin. The views are listed below. Every figure is
``clk_core`` at the slow corner in mode ``func``, from
``scripts/report_loop.tcl`` at four threads, and the SPEF variants come
from ``scripts/spef_pin_stubs.py``.

==========  ====================  ===============================================
View        Database              Parasitics
==========  ====================  ===============================================
W-IDEAL     floorplan             none, ideal clocks (the synthesized netlist)
W-TREE      tree                  placement estimate
W           global route          the router's estimate
W-SPEF      global route          the router's estimate written as SPEF, read back
W-PINS      global route          as W-SPEF, with the pin halves of the stubs
W-NOSTUB    global route          as W-SPEF, with every pin stub removed
==========  ====================  ===============================================

2 Pin Stubs in the Router's Estimate
====================================

The router's estimate joins each pin to the centre of its routing cell
(6.9 um square) by a wire on the pin's layer, met1 for standard cells,
and charges that wire's resistance and capacitance on top of the routes
between cell centres. In run W these stubs number 368,912 and measure
1.307 m against 7.384 m of routes (``GRT-0018``). They carry 243.5 pF of
the 1,274.9 pF of wire capacitance, where the placement estimate gives
758.0 pF for the whole design. On a detailed route the wire from a pin
to its route is drawn too, but to the nearest point of the route rather
than to the cell's centre, so the stubs overstate it by an amount that
was not measured.

The estimate puts half of each stub's capacitance on the pin node.
OpenROAD's SPEF writer lists only the internal nodes under ``*CAP``, so
a SPEF that is read back loses those halves. This is the cause of the
0.47 to 0.52 ns by which the read-back SPEF read better than the router's
estimate in run record pnr-global-route, and the read-back repairs of
run records pnr-release, pnr-lanes and pnr-global-route timed that
lighter load. With the halves put back (W-PINS) the read-back repeats
the router's figure:

==========  ==========  ==========  =================
View        WNS (ns)    TNS (ns)    Failing endpoints
==========  ==========  ==========  =================
W-TREE      -1.793      -161.3      --
W           -3.239      -823.5      775
W-SPEF      -2.690      -509.1      591
W-PINS      -3.239      -823.7      775
W-NOSTUB    -2.244      -292.1      399
==========  ==========  ==========  =================

The W-TREE figures are those of the tree stage's report. The stage's
report of the global route gives run W a TNS of -816.8 ns, where the
script reads -823.5 ns in a fresh session by the same sum. So the stubs
account for 1.0 ns of the 1.45 ns that run W loses between the tree and
the global routes, and the routes themselves for about 0.45 ns. Of the
516.9 pF by which the router's estimate exceeds the placement estimate
(review finding CR-47), the stubs make 243.5 pF.

3 Tracking Loop by Edge
=======================

Each row below is the worst path from the registers of one edge of the
loop latency table in the specification to those of the next, for lane
3, whose sum is the lowest. The address edge includes the macros'
``addr1`` pins and the read edge starts at the macros' ``clk1``.

====  ===============================  ========  ========  ========  ========
Edge  Work before the edge             W-IDEAL   W-TREE    W         W-NOSTUB
====  ===============================  ========  ========  ========  ========
1     gain product                     4.530     3.577     2.089     2.656
2     offset, residual, saturation     3.013     -0.207    -1.277    -0.272
3     error products                   2.320     -0.725    -2.594    -1.428
4     adder trees                      2.024     -1.079    -2.620    -1.598
5     loop filter                      1.707     -1.266    -2.223    -1.455
6     address to the macros            7.003     0.579     -0.508    0.126
7     SRAM read, crossbar positions    5.402     4.185     3.020     3.313
8     crossbar, horizontal blend       2.141     -1.148    -2.353    -1.462
9     vertical blend                   2.634     -1.111    -2.230    -1.304
sum                                    30.775    2.805     -8.697    -1.424
====  ===============================  ========  ========  ========  ========

The rows of one lane can come from different bits, so a sum is a lower
bound on the slack around any single register cycle. The sums of all
eight lanes (ns):

==========  ======  ======  ======  ======  ======  ======  ======  ======
View        0       1       2       3       4       5       6       7
==========  ======  ======  ======  ======  ======  ======  ======  ======
W-IDEAL     30.98   31.06   30.60   30.78   31.84   30.92   31.74   30.17
W-TREE      6.86    7.67    5.62    2.81    5.05    7.35    6.37    7.10
W           -4.11   -3.84   -5.53   -8.70   -7.23   -5.68   -5.62   -3.66
W-NOSTUB    3.18    3.30    1.88    -1.42   -0.14   2.22    2.10    3.36
==========  ======  ======  ======  ======  ======  ======  ======  ======

On the router's estimate every lane's bound is negative, so that view
shows no room for clock skew either, though a negative bound alone does
not prove a failing cycle. On the placement estimate, and on the global
routes without the stubs in six lanes of eight, the bound is positive,
so every register cycle of those lanes has slack to share. Placement, its repair and
the clock tree take 23 to 28 ns from each lane's loop between the ideal
netlist and the tree, about 3 ns an edge, while the six tightest edges
hold 1.7 to 3.0 ns in the ideal netlist.

4 Result
========

The stub charge makes the router's estimate about 1 ns more pessimistic
than its routes alone, and detailed routes and extraction would lie
between W and W-NOSTUB by this reading; no detailed route of run W's
design exists to place them. Even without the stubs ``clk_core`` misses
by 2.244 ns with 399 failing endpoints, so run W stays far from the
0.3 ns that a detailed route is started at, and the stubs do not change
that decision. The flow's stages and gate are unchanged.

What was not checked: a register cycle's exact slack sum (the sums above
are bounds), the stub layer of ports (met3 assumed) and macro pins (met4)
in W-NOSTUB, and the fast corner.

5 Commands
==========

The commands were run from the project root, with ``BUILD_DIR`` at run
W's build folder, ``SDC_FILE=constraints/tce_func.sdc``, ``KIT=sky130hd``
and ``THREADS=4``.

::

    CHECK_ODB=$BUILD_DIR/2_floorplan.odb CHECK_PARASITICS=ideal \
        CHECK_LANES="0 1 2 3 4 5 6 7" CHECK_OUT=ideal.txt openroad -exit scripts/report_loop.tcl
    CHECK_ODB=$BUILD_DIR/4_cts.odb CHECK_PARASITICS=placement ...
    CHECK_ODB=$BUILD_DIR/5_1_global.odb CHECK_PARASITICS=global_routing ...

    # estimate_parasitics -global_routing -spef_file w.spef in a session on 5_1_global.odb
    python3 scripts/spef_pin_stubs.py pins w_slow.spef pins.spef
    python3 scripts/spef_pin_stubs.py none w_slow.spef nostub.spef
    CHECK_ODB=$BUILD_DIR/5_1_global.odb CHECK_PARASITICS=spef CHECK_SPEF=nostub.spef ...

With a lane that has no registers (``CHECK_LANES=9``) the script stops
with "lane 9, edge 0 matches no register", and the SPEF script stops on
a file with no complete net.
