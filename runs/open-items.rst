=====================================
Open Items and Known Weaknesses
=====================================

The items below were found by the runs and reviews of release 1.0 and
of the flows that followed it on the release floorplan (centre stack),
each with the run record that holds its figures. They were moved here
from the README, unchanged, when the centre-open floorplan was begun,
so some describe the release floorplan only. ``signoff/pending`` lists
the sign-off checks that fail.

* ``signoff/pending`` lists each check that fails in the full sign-off
  run of run pnr-relayout L, with its figure, and the floorplan check's
  placed utilization, which that check then reports as open.
* The clock gates' scan-enable paths are not timed in mode ``func``
  during the flow, since no flow file sets ``test_inputs_free`` though
  the SDC's comment says so (review finding CR-36).
* Setup at the slow corner. With the fitted wire loads the placement
  repair inserts about 16,000 buffers (cell area +32%), and the placed
  design reads -2.4 to -4.4 ns (TNS about -190 ns). The worst paths run
  through a lane's row select, vertical blend and template product. The
  lanes combine data from the even macros (west column, upper stack) and
  the odd macros (east column, lower stack), and the placer spreads each
  lane to both sides of the centre stack, so those paths cross the stack
  up to three times (run record pnr-rc). Holding each lane's logic
  together is still open: the unit guides of the placement plan did not
  do it, fences on the lane registers stopped the global placer (run
  pnr-release F), and only the registers carry a lane's name after flat
  synthesis. Fixing the lanes' resample registers for a second global
  placement took the placed miss to -1.8 to -2.4 ns in four runs,
  against -4.4 to -6.9 ns without (run record pnr-lanes), but lane 1
  stays split across the stack and the compare stages spread under it
  (review finding CR-38).
* Utilization. The outline was sized for a 15% repair allowance, and the
  repair on the real loads adds about a third, so the placed design is
  at 51.6% (run pnr-relayout J's placement) and run pnr-relayout L's
  final database at 54.1%, against 46% +- 3. The floorplan check reports
  that as a failure in ``make place`` and ``make signoff``, open since
  ``signoff/pending`` lists it.
* Global route. Fill cells keep lane logic out of the read-register
  bands through placement and the tree, and are removed before global
  routing, which then ends without overflow (run pnr-release K2). Nets
  between the west and east gaps still run around the centre stack,
  since the macros block met1 to met4: on the global routes one buffer
  drives 1.5 pF, about 7 mm of wire.
* Repair on the global routes is off. The electrical repair reroutes the
  design incrementally after each net that it mends, and with about
  24,500 pins over the transition limit it did not finish its first
  table row in 20 minutes (run pnr-release R). A probe that repaired on
  the global routes' parasitics read back as SPEF, with mended nets
  estimated from placement, took the estimate from -10.8 to -3.4 ns in
  minutes (run record pnr-release, probe E2), but the mended nets are
  timed by placement estimates and the global route after it had not
  ended in 50 minutes, so the figure is not judged and the method is not
  yet in the flow (review finding CR-23). On the lane-anchored placement
  the incremental repair again printed no row after its first in 45
  minutes (run pnr-lanes K), and the read-back method, put into the
  stage with a new route of the whole design, took the estimate from
  -3.697 to -2.482 ns in three minutes but read -5.660 ns on its own new
  routes (run pnr-lanes K3), so the stage keeps no repair. Each read-
  back also lacked the pin half of every stub's capacitance, about 0.5
  ns of load (run record pnr-budget). With the resistance-aware router
  the same method gained 0.14 ns on its new routes (-3.197 to -3.056
  ns), and the incremental repair stopped after 70 minutes with GRT-0183
  (heap underflow) on a clock-gate net (runs pnr-global-route B and I).
* The ECO stage's timing round is off, so no repair runs on extracted
  wires (CR-24); the stage runs the clock mends and one antenna round
  with every placed cell locked (CR-25). With the round on and the
  whole design routed anew after it, run pnr-relayout M routed to no
  router violation and stopped in its antenna round with ODB-0269
  before writing a database. The routes of earlier rounds
  diverged because the parasitics were extracted in the session that
  then routed (probes pnr-relayout P1 and P3); extraction is now a step
  of its own. Run pnr-relayout L2's round, on 13,145 nets (electrical
  repair, sizing on every failing endpoint, hold repair; -4.720 ns by
  the repair's count), routed to 10,181 violations after seven
  iterations (6.19 m of wire against 5.85 m), and was
  stopped. A smaller round (sizing on the worst paths alone, 3,223 nets,
  14,591 violations after the first iteration in probe P3) was not
  routed to its end.
* Antenna. The ECO stage's round locks every placed cell, so its diodes
  take free sites and no routed cell moves; it took run U from 674 nets
  over the ratio to 44, and run pnr-relayout L from 820 to 58 by the
  flow's check and by sign-off's. From commit f00f03e the nets that gain
  a diode are routed again whole; run J's round, which routed round the
  new diode pins, had stopped with DRT-0206 on ``m_axis_tuser[0]``, and
  run L's did not. A second round (run T) took them to 16 but
  doubled the router's own violation count, so the stage runs one.
* Lane fences stopped the global placer (run pnr-release F): the groups
  settle long before the other cells (GPL-0307), and the placer takes
  every placement blockage off each region's area (GPL-0305).
* Clock tree. A root buffer at the ``clk_core`` port (commit c1cc216)
  drives the port's loads (run pnr-rc B). From commit ab03449 the SRAM
  clock pins join the register tree after it is built, and each clock
  gate moves to an earlier tree net within 400 um, which took the
  register clock pins from 4.94 to 6.62 ns to 4.84 to 5.28 ns (10th to
  90th percentile, slow corner, placement estimate) and the tree stage
  from -3.556 to -3.390 ns (run record pnr-clock, run G). The read-word
  gate of odd bank 1 stays 1.3 ns late, with no earlier net in reach.
  That flow has had no detailed route or sign-off run: release 1.0's
  figures are those of the flow before it.
* Global route on a new machine. Rebuilt from an empty build folder, the
  release flow stopped at global route with three routing cells over
  capacity (run pnr-clock B), where run U had passed. Of the six global
  routes of run record pnr-clock only run G's was let through by the
  router, and its congestion report still lists 62 cells over capacity
  in and beside the gaps, so the margin at global route is a few tracks
  and the stage's result is not reproducible between builds. Earlier
  records judged global routes by the router's stop alone. With the lane
  anchors all four global routes of run record pnr-lanes were let
  through, with 14 to 34 cells over capacity in their reports, while one
  of the four without them stopped with congestion.
* Router margin. Run W's global route ended without overflow only after
  42 extra passes, and small changes to the tree or the netlist stopped
  it with 81 and 105 cells over capacity at the west gap's mouth below
  the stack (runs pnr-loop E1 and N). A read-register clock feed that
  gained 0.72 and 0.18 ns in two other starts was dropped for that
  reason and for a third start without gain (run record pnr-loop).
* Wire estimate. Every stage before global route times about half of the
  wire load that the global routes give (2.1 times the placement
  estimate's wire capacitance on the 82,000 nets under 5 fF, 1.4 times
  on longer ones, in run W), so the placement and tree figures overstate
  the design by about 1.5 ns. Of that, 1.0 ns and 243.5 pF are the
  router's stubs from each pin to the centre of its 6.9 um routing cell,
  which a detailed route draws only to the nearest point of the route
  (run record pnr-budget). Repairs on an estimate with the global
  routes' effective resistance and capacitance added 5,700 buffers and
  ended worse, even on that estimate (run pnr-estimate C1). Whether the
  detailed routes follow the global routes on the short nets is not
  measured (review finding CR-47).
* Placement density. At 0.75 and 0.85 the placer diverged and the global
  routes overflowed (runs pnr-estimate D075 and D085); the setting stays
  at 0.60, which the placer raises to 0.64.
* Nets of high fanout get buffer trees by location before the repair
  after placement (run record pnr-trees); before them the repair chained
  such nets, up to 35 buffers in series on the core reset. The trees add
  wire, and run I's global route carried more demand than run H's.
* The tree builder leaves some tree buffers far from their loads where
  its H-tree meets the macros: on run pnr-trees I4's tree 58 of 984
  clock nets had their driver more than 200 um from their loads' centre,
  up to 1,130 um. Moving them all to their loads before the route (runs
  pnr-relayout K and K2) gained 0.8 to 1.1 ns after the tree but
  lengthened the clock latency, which the port budgets count from, and
  run K's global route kept 122 tracks of overflow. The ECO stage's
  clock mends move only buffers below clock gates, on the routed
  database (run pnr-relayout L); the register tree keeps its far
  buffers. The legalization after the moves displaced a cell by up to
  364.9 um in run L's clock step; which cell, and whether its target
  lay inside a macro, was not checked.
* A timing round without electrical repair (run record pnr-eco-round:
  delay buffers at clock gates and early port registers, sizing for the
  transition limit and for setup, hold repair) took run L's clock step
  from -7.620 to -4.434 ns by its own count, and its layout (run S)
  read better hold and slew at sign-off than run L, but the incremental
  route of the nets it changed drew 29 of them round the south band
  (42.3 mm more wire) and sign-off read -15.213 ns; the round is kept
  as ``runs/patches/eco-round-s.patch``, outside the flow. The route's
  settings for such a round (rip-up iterations, congestion, keeping the
  changed nets' guides) were not tried.
* SRAM outputs drive long wires from pins whose view allows 27.56 fF:
  ``u_store.u_odd_bank3/dout1[24]`` carried 399.3 fF in run
  pnr-relayout J, and no buffer stands at the macro pins. The repair on
  the extracted wires of run pnr-relayout L2 left 20 pins over their
  capacitance limit, these among them.
* Repair buffers sized for a straight wire drive wires that the router
  takes round the centre-bottom macro: on run pnr-relayout J's global
  routes ``wire7007`` (``clkbuf_2``) drives 0.502 pF with a 4.1 ns
  transition on the worst path. No repair on the global routes ends on
  this design (run pnr-relayout A), and the ECO stage's timing round,
  which would size it, is off.
* Shift-mode hold is repaired after the tree only; the repairs at global
  route and in the ECO time mode func (review finding CR-6).
* The gated read-register clocks rise 0.37 ns after the macro clock at
  the fast corner, against the 1 ns that the macro's model holds its
  output; no flow check holds that margin (CR-11, an estimate).
* The unit guides of the placement plan did not hold the units and cost
  timing (run pnr-plan), so they are off.
* Three mutants survive the sign-off mutant check. One inverts bit 3 of
  a 14-bit partial sum of lane 5's x gradient after the last term that
  can carry into bit 6, so the rounded gradient never changes (an
  exhaustive check of the adder chain showed no input that reveals it).
  One holds the template store's read-pending condition at 1, and one
  inverts the test enable of the tracker's error clock gate. Neither
  changes a port of the design, which is all that the sign-off bench may
  observe. ``scripts/check_internal.sh`` catches both: it binds a store
  read check and a clock gate check into the RTL under every bench run
  and adds a test-mode run that holds ``scan_en`` high. The sign-off
  tool cannot count these catches, because it simulates its mutants on a
  flattened copy of the design.
* The scan shift check needs the template store's read-pending flop
  loaded with 0, because the SRAM outputs are unknown in capture and
  there is no memory bypass in test mode.
* The SRAM read path rests on a typical-only view, so its figures are
  estimates.
* The static IR figure treats the 124 met5 supply pins as ideal sources,
  as a block fed from the top's straps; the top's own drop comes on top.
* The placed cell count is far above the plan's 38,000; the
  specification's Size section carries the counted figure. The locked
  limits give 76,000 cells, which the sign-off size check passes.

The items below were added with the interface changes and the
centre-open floorplan.

* A side of the link leaves DOWN on a clear read-back of the other
  side's catcher, which is correct only if the catcher's set reaches the
  read-back within two cycles of that side's clock (specification,
  section 8.3). The reset and crossing constraints bound the two parts of
  that path at one ``clk_core`` period each, 26.7 ns in sum against
  26.7 ns for the core side's read-back, so the margin rests on the
  routed delays and not on the constraints.
* A reset pulse below the flops' minimum pulse width can set a catcher
  without clearing its own domain, or clear the domain without setting
  the catcher. Only the second case is modelled, by the link check; the
  first is not tested.
* Synthesis relaxes every path to the netlist's critical delay (9,566 ps
  in ABC), so an edge's slack on the synthesized netlist does not
  measure its own logic, and seven RTL trials on the tracking loop
  gained nothing that stood out of that spread (run record rtl-budget).
  The one-hot crossbar positions were not measured after placement.
* Three mutants survive the sign-off mutant check within its bars at
  commit ef8934d: bit 3 of a partial sum of lane 5's x gradient
  (known since release 1.0, revealed by no input), the test enable of
  a clock gate inverted at the tracker's error clock gate, which
  ``scripts/check_internal.sh`` catches in its test-mode run, a catch
  that the sign-off tool cannot count, and ``u_fifo.core_catch`` stuck
  at 0. The last is revealed neither by the bench nor by
  ``scripts/check_link.sh`` (tried on a copy of the RTL): since each
  side enters RUN only on a flag read low since it last ran, the core
  side takes a pixel reset from ``pix_up``, which the reset clears at
  once and which crosses through a synchronizer as the catcher does, so
  in zero-delay simulation the catcher adds nothing that a test sees.
* The integration notes describe release 1.0. The clock and reset pins
  moved with the centre-open floorplan, so their pin table is out of
  date until the next release.
* Closed by runs C1, C and D of run record pnr-centre: the ``clk_core``
  root buffer put about 7.6 ns of insertion delay on the register tree
  while the scan mux's test input stayed on the port net, and the shift
  hold repair of run M inserted 636 delay buffers. The test input is now
  tapped from the built tree at a balanced arrival (19 hold buffers in
  run D), and the trunk is 1.2 ns long.
* The register tree of run D still spreads by 0.8 to 1.0 ns between the
  leaves of the tracking loop's edges 3 to 6 and 8 on the global routes,
  while every lane's nine edges sum to 2.8 to 8.8 ns of slack (run
  record pnr-centre, section 6). No useful skew is scheduled.
* The fit accumulator spreads from the south band into the lower west
  gap, and the paths from the lanes and the delay line into its sums
  carry about 4 ns of repeated wire (-3.488 ns in run D). The parser
  stands about 1,000 um from the FIFO in runs M and C, so the FIFO's
  read-pointer loop through the parser's admission crosses that
  distance twice.
* The capacity test of the route gate did not end in 75 minutes on run
  C's tree (stopped), and run C1's global route was not timed (its
  stage stopped on an edit of its script during the run).
* The crossbars stand by the side columns' upper channels and not in the
  hub (review finding CR-51), and the lanes spread over several hundred
  micrometres each, so placement does not hold a lane together by its
  name yet.
* The ECO stage's reroute after the antenna diodes left 45 of the 96
  nets with the clock trunk rule (double width on met3 and met4) in two
  pieces in run D, and 56 of 102 in run H; the detailed-route database
  before it had none. The trunks are now routed without the rule, and
  the ECO stage also takes the rule off any net that still has one
  before its reroute (run record pnr-trees).
* No repair follows the ECO stage's antenna round, so diodes on long
  nets leave 12,050 pins over the 0.5 ns slew limit at the slow corner,
  and sign-off's setup (-5.248 ns) reads 2 ns worse than the flow's own
  extraction before the ECO stage (-3.278 ns, run D).
