=============================================
Template Compare Engine: Design Review
=============================================

1 Findings
==========

The implementation plan was reviewed before design work by working
concrete cases through it. Each finding that held is listed below with
its failing case, severity, the fix taken into the specification, and
the bench run or flow run that covers it. A finding whose covering run
does not pass yet is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Observed row 127 at vertical phase +0.25 reads row 128, whose
       address wraps to row 0. Phase +8.0 at column group 15 gives a
       window base of 128.
     - high
     - Rows clamped as a pair inside the cell, y gradient 0 under the
       clamp, phase saturated at plus or minus (8 - 1/64), window base
       at most 112 (Specification 4.2, 4.4, 5.3).
     - bench ``test=edges``, passing
   * - DR-2
     - A loop counted in cycles lets beat n see the errors of beats n-9,
       n-8 or n-7 depending on where FIFO gaps fall, so one input gives
       different residuals.
     - high
     - The loop runs in admitted beats of one cell (Specification 5.4).
     - bench ``test=gaps`` against the same expected beats as
       ``test=workload``, passing
   * - DR-3
     - Macros flush with the core edge put their write pins against the
       boundary, and the clock pin and tree root land on a macro.
     - high
     - 40 um channels at the core edge and between macros in a column,
       20 um halos, clock pins over channels, root below the centre
       stack. The stack channel is 100 um wide and holds no rows but
       the read-register bands (Specification 10.2).
     - floorplan check in CI, passing. In run pnr-closure the 60 um
       stack channel overflowed at global route in 265 routing cells,
       and nets detoured around the stack. In run pnr-channel global
       route finished with congestion not allowed, which it does only
       with no overflow, and the sign-off run of that record gives the
       routed figures. With the fitted wire loads and the current RTL,
       lane logic in the read-register bands made the stack channel's
       west mouth overflow (run pnr-rc A); with fill cells in the bands
       global route ends without overflow (run pnr-rc C). In run
       pnr-release S, the first routed and signed-off run of the
       current RTL, global route ended without overflow, but the
       router's faults (268 shorts by sign-off's count, 205 DRC
       violations, 62 LVS shorts) lie in the west and east gaps beside
       the centre stack, where the nets that run around the stack meet
       the read-register bands. Open
   * - DR-4
     - A short core reset clears the read pointer while the pixel side
       writes, so stale entries from the previous lap are read.
     - high
     - Pointers are never cleared by a reset of one domain. A link
       handshake with pulse catchers stops both sides and drains the
       FIFO (Specification 8.3).
     - bench ``test=reset_pix`` and ``test=reset_core``, passing
   * - DR-5
     - A reset inside a template packet leaves a half-written template
       marked valid, and one inside a configuration packet leaves
       partial writes.
     - high
     - Template-valid falls at the first template beat and rises only
       on beat 2,047 with TLAST. Writes commit only at TLAST without
       error (Interface 2.2, 2.3).
     - bench ``test=reset_pix`` and ``test=reset_core``, passing
   * - DR-6
     - In capture the pixel domain runs on ``clk_core`` through the
       scan clock mux, and no mode times the FIFO paths for hold.
     - high
     - Mode ``shift`` leaves ``scan_en`` free, so it times capture as
       well, and the mux's test input comes from the ``clk_core`` tree.
     - the project's scan shift simulation with a capture cycle,
       passing on the routed netlist of run pnr-freeze. The full
       sign-off run on that layout timed mode ``shift`` and found hold
       misses of -5.958 ns (slow) from ``u_fifo.core_up`` into its
       synchronizer, since the flow repaired hold in mode ``func``
       alone and the mux's test input hung behind 23 buffers of the
       macro branch. Run pnr-closure joins the test input to the clock
       port's net and repairs hold in mode ``shift`` after the tree;
       in its full sign-off run no path into or out of the pixel
       domain misses hold in mode ``shift``; the worst shift hold miss,
       -0.814 ns at the slow corner, is a scan-in pin (SCD) of a lane
       register, the same path that misses in mode ``func``, since no
       hold repair has run on the routed wires (open)
   * - DR-7
     - After a reset the gain is 0, so every bright pixel is flagged. A
       cell before any template fits random SRAM data.
     - medium
     - Gain 1.0, offset 0 after a core reset. A cell without a valid
       template gives zero residuals and keeps the fit. An aborted or
       short cell keeps the fit and restores the phase (Specification
       5.4, 6.3).
     - bench ``test=fit``, ``test=reset_pix``, ``test=reset_core``,
       passing
   * - DR-8
     - On the IHP single-port macro the last template write meets the
       first read of a cell admitted one cycle later.
     - medium
     - A cell beat is admitted only with no template write in flight
       (Specification 7).
     - bench ``test=template_cell``, passing on the RTL and on the IHP
       netlist (the project's IHP netlist check)
   * - DR-9
     - A workload with idle cycles between cells never fills the FIFO,
       and exclusive counting hides a stall. The figure cannot exceed
       500.
     - medium
     - At least four cells back to back with TVALID high, inclusive
       counting, and a backlogged capacity run.
     - bench ``test=workload`` (500.000 Mpx/s) and ``test=capacity``
       (594.9 Mpx/s over the window from the first to the last residual
       of five cells, against 593.6 Mpx/s sustained), passing
   * - DR-10
     - Unit estimates pick seven lanes, which leave a 1% rate margin and
       overfill the FIFO within four cells.
     - medium
     - LANES fixed at 8, the planned size corrected from the first
       synthesis count.
     - synthesis count in run records synth-netlists and
       rtl-timing, and the specification's Size section
   * - DR-11
     - The macro Liberty already gives 4.1 mW at 75 MHz, so adding
       5 mW counts each macro twice.
     - low
     - The limits add 0.9 mW to each macro.
     - sign-off power check, passing in the full sign-off run of run
       pnr-closure: 130.3 mW in the workload, of which the eight macros
       take 41.1 mW

2 Second Review
===============

A second reading of the plan raised the cases below. Each is entered
with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A reset of one domain asynchronously clears FIFO flops that the
       running parser samples, so it can admit a stale entry or go
       metastable.
     - high
     - No FIFO flop is cleared by a reset of one domain. Each side
       learns of the other's reset through a pulse catcher and a
       synchronizer, stops, and drains (Specification 8.3).
     - bench ``test=reset_pix`` and ``test=reset_core``, passing;
       sign-off crossing check, passing in the full sign-off run of run
       pnr-closure, where the resets into the pulse catchers are
       listed with their reason
   * - DR-13
     - The half-cycle SRAM read signs off on 0.58 ns while the read
       registers at the crossbars put long wires in that half cycle.
     - medium
     - Each macro has its own read register on ``dout1``, placed by the
       flow in the rows beside the macro's read edge, and the word
       rotation follows the registers (Specification 7, 10.2.1).
     - bench, all twelve runs passing; floorplan check of the read
       registers, passing on the read-register placement; run
       pnr-plan: half cycle +4.883 ns at the slow corner after the
       tree, 5.34 ns left for the macro (an estimate on the typical
       view). Open: the full cycle into the lanes' horizontal blend now
       carries the wires from the macros and reads -1.248 ns placed,
       against -0.145 ns without the change (run pnr-channel)
   * - DR-14
     - After a phase reset, the previous cell's last eight errors still
       move the new cell's phase.
     - medium
     - Errors never cross a cell. The last errors of a cell are applied
       at its end, or discarded with the restore (Specification 5.4).
     - bench ``test=loop`` and ``test=edges``, passing
   * - DR-15
     - After a pixel reset in mid-cell, the gain and the phase had two
       conflicting definitions.
     - medium
     - Only a core reset sets gain 1.0 and offset 0. A pixel reset
       keeps the fit, and the phase and integrator return to their
       values at the start of the cut cell (Interface 5.1,
       Specification 5.4).
     - bench ``test=reset_pix``, passing


2 Reviews of Changes
====================

The floorplan change of run pnr-channel and the read-register change of
review finding DR-13 were each read against the requirements, the plan
and the specification before their runs (CR-1 to CR-13). The flow
changes of run pnr-rc were read the same way: the floorplan check's
utilization items, the CI legalization, the cut band rows and the root
buffer at the ``clk_core`` port (CR-14 to CR-20). The clock balance of
run record pnr-clock was read after its first build (CR-26 to CR-31,
CR-36), and the proposed macro edge offset before any run (CR-32 to
CR-35). The lane-side placement change of run record pnr-lanes was
read after its run G (CR-37 to CR-41), and the second global placement
before its run (CR-42 to CR-46). The findings and what was done with
them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Action
     - Status
   * - CR-1
     - Read registers placed fixed without regard to the taps overlap
       them, and legalization stops (DPL-0033).
     - high
     - The placement step skips sites of fixed cells.
     - closed: no overlap on the floorplan of run pnr-plan
   * - CR-2
     - The read-register placement stops the flow on a netlist without
       per-macro read registers.
     - high
     - The flow change and the RTL change landed together.
     - closed
   * - CR-3
     - Unit guides as starting positions do not hold the units in their
       areas, and cost timing.
     - high
     - Guides set off (setting ``place_unit_guides``).
     - closed: -1.35 ns against -0.27 ns (run pnr-plan)
   * - CR-4
     - With the registers at the macros, the cycle into the horizontal
       blend carries the wires from the macros, the rotation, the
       crossbar select and the blend.
     - medium
     - The rotation is folded into bit 3 of each crossbar's registered
       window position (the rotated pixel at position p is the
       unrotated pixel at p XOR 8 in both kits), and the store outputs
       its read registers (Specification 5.5, 7).
     - bench, internal checks, four-state check and IHP netlist
       passing. A formal comparison of the lane inputs with the earlier
       RTL passed on both kits from the fourth edge after the first
       read, with the SRAM outputs cut, the read-register clock gates
       replaced by enables and the asynchronous resets made
       synchronous; its harness is not in the repository. Placed in
       the CI rehearsal of commit e2806b2: -0.781 ns against -1.248 ns
       before the change (run pnr-plan). Open until a routed run
   * - CR-5
     - Global route stops on any overflow and leaves no database.
     - medium
     - The run is judged at global route, as the flow requires.
     - closed: run pnr-channel routed with no overflow
   * - CR-6
     - The repairs at global route and in the ECO round time mode func
       only, so setup and buffering moves can shorten the FIFO crossing
       paths that only mode shift checks for hold.
     - medium
     - Repair hold in mode shift after each repair in mode func.
     - open: the sign-off run gives the shift hold figures
   * - CR-7
     - The finish stage reads the ECO database of a round that has not
       run.
     - medium
     - The round ran in run pnr-channel.
     - open: no DRT-1010, but its incremental detailed route reached
       473,120 violations in the first iteration and was stopped, so
       ``make`` stops at the finish stage on that database
   * - CR-8
     - The stack-channel keep-out edges lie off the row grid, so each
       read-register band keeps two rows, not three.
     - low
     - Two rows carry the 32 registers of a macro alternately.
     - closed: every register within 60 um of its pin
   * - CR-9
     - The specification's floorplan, read path and utilization text
       do not describe the change.
     - medium
     - Specification 7, 10.2 and 10.2.1 updated. Utilization over the
       row area alone is not reported.
     - partly open
   * - CR-10
     - The floorplan check tests the stack gap only against 60 um and
       not the absence of rows in the stack channel.
     - low
     - A check of the read registers was added.
     - open for the gap and the rows
   * - CR-11
     - The gated read-register clocks arrive after the macro clock, and
       the macro's Verilog model takes ``dout1`` unknown 1 ns after the
       rising clock, which no Liberty arc gives.
     - high
     - Measure the lead or lag after the tree at the fast corner.
     - open: 0.37 ns after the macro clock in run pnr-plan, 0.63 ns
       left (an estimate); no flow check holds it
   * - CR-12
     - Only the store's read data between reads shows the hold function
       of the read registers, which no bench run observed.
     - low
     - A bound check of the store's read data in every bench run, and a
       run in test mode for the tracker error gate.
     - see the README's test section
   * - CR-13
     - A scan pattern that loads ``read_pending`` as 1 captures unknown
       SRAM data into 256 read registers.
     - low
     - State the constraint in the integration notes.
     - closed: integration notes, scan section
   * - CR-14
     - A placed-utilization bound at the placer's density target of 60%
       lets the repair grow the cell area by half without a failure.
     - medium
     - The placed design is held to 46% +- 3 again, beside the
       freeze-time figure on the netlist with its repair allowance.
     - closed: the check fails on run pnr-rc's placement (50.7%), and
       the miss is listed in the pending list
   * - CR-15
     - An outline item that compares the core with the settings that
       build it cannot fail through a settings edit.
     - low
     - The die is held to the locked die area and to 1.6:1.
     - closed: seen to fail on a changed core width, aspect and goal
   * - CR-16
     - CI checks a placement without repair, so it cannot see the
       repair's growth.
     - medium
     - CI judges the netlist figure and prints the placed one as not
       judged; ``make place`` and ``make signoff`` judge the placed
       design (Specification 10.1).
     - closed
   * - CR-17
     - Band rows cut to the read registers' and taps' sites leave gaps
       of one to three sites, below the n-well spacing, and 24 of 256
       registers in row pieces whose well reaches no tap. Fill cannot
       close the gaps, since they hold no rows.
     - high
     - Keep the rows and fix fill cells in the free band sites instead.
     - fill cells in the flow from commit bba4519; run C routed globally
       without overflow. Not yet routed in detail, so the wells are not
       checked by DRC
   * - CR-18
     - With the stack bands cut, the nearest free site to a stack read
       register is 160 to 360 um away, so its clock gate, leaf buffers
       and hold buffers land far from it.
     - medium
     - Leave free sites beside each register group.
     - open: with a slot after every four registers, run C's antenna
       round could not legalize a repair buffer in a slot (DPL-0036),
       and the slots drew lane logic. Removing the band fill after
       global placement is the next step
   * - CR-19
     - A read register's reserved width leaves a pocket beside it, where
       a small cell can be legalized and an upsize then collides.
     - low
     - Size the read registers to the reserved cell before placement.
     - open, with CR-17
   * - CR-20
     - ``repair_clock_nets`` was expected to visit only the port net,
       a stub once the root buffer stands at the port.
     - low
     - The tree log of run B was read.
     - closed: the tool inserted 30 repeaters in 14 nets, three of them
       on the root buffer's net to the tree roots
   * - CR-21
     - With the band fill removed at the start of the global-route
       stage, later legalizations can put cells into the stack bands
       again, as in run pnr-rc D.
     - medium
     - No cell is legalized after the removal, since neither the
       global-route stage nor the detailed-route stage repairs.
     - global route of run pnr-release K2 ended without overflow, with
       congestion not allowed; the detailed route of that run gives the
       rest
   * - CR-22
     - The antenna round on the routed wires moves cells that already
       have wires, so their nets need routing again.
     - medium
     - The round legalizes with the router's own incremental route in
       the same session, as the stock flow does, and ``check_antennas``
       runs after the last round.
     - held: the 3,392 diodes moved 1,126 cells, and the router's next
       run became another full route (run pnr-release K2), so the round
       was taken out. From commit 0d75db9 the ECO stage runs the round
       in a session of its own with every placed cell locked (CR-25)
   * - CR-23
     - The detailed route starts from global routes that miss
       ``clk_core`` by 11.3 ns with 24,488 pins over the transition
       limit, against the rule of starting only within about 0.3 ns.
     - high
     - None in this run. The repair on the global routes did not end
       (run pnr-release R), and the ECO round is off. A repair on the
       global-route parasitics read back as SPEF reached -3.390 ns
       (probe E2, not in the flow).
     - open: in run pnr-release E3 the same repair in the stage read
       -3.319 ns by its estimate, its incremental reroute did not end
       in 70 minutes, and a new global route of the repaired design
       read -10.351 ns with 34 over capacity in the gaps beside the
       stack (probe E3c). The nets that cross the stack are the cause,
       so the fix lies in the floorplan. With the resistance-aware
       router the read-back method gained 0.14 ns on its new routes
       (-3.197 to -3.056 ns) and the incremental repair stopped after
       70 minutes with GRT-0183 on a clock-gate net (run record
       pnr-global-route, runs B and I). With every routing rule taken
       off, the repair gained 0.043 ns before the incremental route,
       which had not ended after 67 minutes (run record pnr-loop, run
       R1). The read-back SPEF lacks the pin half of each stub's
       capacitance, so the read-back repairs timed about 0.5 ns too
       light (run record pnr-budget). On run pnr-trees I4's tree the
       repair inside the incremental route printed no progress in 24
       minutes and was stopped (run record pnr-relayout, run A)
   * - CR-24
     - With the ECO round off, the finish stage writes the
       detailed-route database with no repair on extracted wires.
     - high
     - The round's switch is in the ECO stage's script, so turning it
       on reruns no routing. A round of 50 changed nets routed in
       6.5 minutes at four threads (probe E1).
     - open: the timing round is still off; from commit 0d75db9 the
       stage runs the antenna round (CR-25). A round by sizing alone on
       run pnr-relayout J's routed database ended its route's first
       iteration with 1,126,284 violations; the cause was extraction in
       the same session as the route (probes P1 and P3 of run record
       pnr-relayout: 14,591 violations after the first iteration with
       the same parasitics read from files), and from commit f00f03e
       extraction is a step of its own. Run pnr-relayout L2's round
       (electrical repair, sizing on every failing endpoint and hold
       repair, 13,145 nets) read -4.720 ns by the repair's count, but
       its route stood at 10,181 violations after seven iterations and
       was stopped, so the round was off for run L (commit 43eb7a8).
       With the round on and the whole design routed anew after it
       (commit 3df444a), run pnr-relayout M routed to no router
       violation (-7.579 ns on its global routes, -3.576 ns by the
       repair's count) and stopped in its antenna round with ODB-0269;
       the round is off again (commit c1679dc). A round without
       electrical repair (delay buffers at clock gates and port
       registers, sizing, hold repair; commits 61e5c66 to 657aca6) read
       -4.434 ns by its own count on run L's clock step, but its
       reroute drew 29 changed nets round the south band and its full
       sign-off run read -15.213 ns (run record pnr-eco-round, run S),
       so the round is off again (commit 65b1a01) and kept as a patch
   * - CR-25
     - Diodes legalized with every placed cell locked take the nearest
       free site, which may lie far from the gate that they protect,
       and a crowded region may have none.
     - medium
     - ``check_placement`` after each round, ``check_antennas`` before
       each round and after the last, at most two rounds, and the
       sign-off antenna check on the final database.
     - probe A on run pnr-release S's routed database: no cell moved,
       3,458 diodes placed without a failure, nets over the ratio from
       695 to 44 after one round; run pnr-release U gives the flow's
       figure. On run pnr-relayout J's routed database the round's
       detailed route stopped with DRT-0206 on ``m_axis_tuser[0]``, so
       run J has no diodes. From commit f00f03e the nets that gain a
       diode are routed again whole: run pnr-relayout L went from 820
       nets over the ratio to 58 (sign-off's count), with 2,867 diodes
       placed and 19 of them removed beside tie cells (open: 58 nets left)
   * - CR-26
     - Three read-word gates stay late after the balance without any
       message, because no tree net lies within 400 um: odd bank 1 at
       +1.516 ns from the register median in run pnr-clock V, later
       than the +1.160 ns before the change, which takes the worst path
       from its registers from -1.776 to -2.227 ns. The last pass's
       figure is taken before its own move.
     - medium
     - The stage times every gate after the last pass and lists each one
       left off the median by more than the tolerance, with the final
       worst offset.
     - open: run pnr-clock G lists the gates left; those without an
       earlier net in reach stay late
   * - CR-27
     - Moved gates leave clock buffers that drive nothing: 16 in run
       pnr-clock V, 0.20 mW and 383 um2, whose input pins still load the
       branches of the late gates (cut, they bring those gates 0.15 ns
       earlier).
     - medium
     - After each move the buffers left without loads are removed, up the
       tree while a net is left without loads.
     - closed in runs pnr-clock F and G (20 buffers removed in F)
   * - CR-28
     - A gate hung directly on a trunk of the register tree adds its
       wire to the trunk's load: ``u_fit_solver.u_high_gate`` on a
       level-2 trunk delays 609 registers by 0.125 ns, more than the
       tolerance.
     - medium
     - Run pnr-clock F put a tap buffer between the tree net and each moved
       gate; its global route then overflowed in 14 cells against 2
       without it (run C2), so the flow keeps direct connections.
     - open: the load added to trunk nets is not counted in the estimate
   * - CR-29
     - The commit message of 1cda553 quotes -2.977 ns at the tree, which
       is run pnr-clock D with the first balance; the committed flow
       (run V) reads -3.591 ns (TNS -188.5 ns) against -3.556 ns
       (TNS -224.2 ns) before.
     - medium
     - The run record quotes run V's figures and claims no WNS gain for the
       balance.
     - closed in run record pnr-clock
   * - CR-30
     - Nothing checks hold after the electrical repair and legalization
       that follow the hold repair of the tree stage: run pnr-clock D
       ends at -0.012 ns, run V at +0.029 ns, under the 0.05 ns margin.
     - low
     - The electrical repairs after legalization are taken out of the
       flow, since the global routes of runs D and V overflowed.
     - closed by the removal; the pins over the transition limit after
       legalization stay open (CR-31)
   * - CR-31
     - The legalization after each added electrical repair undoes part
       of it: run pnr-clock V keeps 841, 755 and 691 pins over 0.5 ns at
       placement, tree and shift, against 3,990 before.
     - low
     - As CR-30: the repairs are taken out.
     - open: 3,990 pins over the limit at placement, with the flow as
       before
   * - CR-32
     - The evidence for the 4.72 um edge offset does not show its cause:
       neither zero-capacity overflow cell of runs pnr-clock B and C2
       holds a macro pin, and both carry wires that cross the macros.
     - high
     - The offset change was dropped before its run.
     - closed: not run; the offset stays at 0.8 um
   * - CR-33
     - The settings comment says offsets of 2.5 and 3.6 um overflowed,
       but 3.6 um passes the proposal's own pin test, and no run record
       holds either run.
     - medium
     - None; the offset is unchanged.
     - open: the comment rests on no run record
   * - CR-34
     - Raising every macro by 3.92 um takes the north strip above the top
       macros from 44.46 to 40.54 um and removes about 11 horizontal
       tracks through which the nets between the gaps run.
     - medium
     - None needed, since the change was dropped.
     - closed: not run
   * - CR-35
     - Run record pnr-first-placement gives 41.74 um for the north
       clearance of the top macros; on the fixed core it is 44.46 um.
     - low
     - None; that record describes its own run.
     - open
   * - CR-36
     - In mode ``func`` the flow releases ``scan_en`` without an input
       delay, and no flow file sets ``test_inputs_free``, so the clock
       gates' scan-enable paths are not timed in the flow in that mode,
       although the SDC's comment says the flow sets it.
     - medium
     - None yet; found by the reading of the balance, and older than it.
       Mode ``shift`` times those paths.
     - open
   * - CR-37
     - The second global placement of the lane-side change moves the
       other cells a median of 110 um, so its gain cannot be credited to
       the mirrored registers without a control run.
     - high
     - Control runs H (registers fixed, none moved) and J (second pass
       alone) were made. Run H matched run G and run J was worse than
       none, so the mirror was dropped.
     - closed in run record pnr-lanes
   * - CR-38
     - The change does not place each lane's resample and compare stages
       together. The compare stages stay spread under the stack, and the
       resample stages lie in the gaps that the placement plan gives to
       the tracker and the fit units.
     - high
     - Section 10.2.2 of the specification says where the lanes lie and
       that the table is not met.
     - open: unit guides with the lanes below the stack did not hold
       them (run record pnr-loop, run G), and the loop registers fixed
       there by plan for the second pass placed the outer lanes far from
       the far column's read registers, -7.716 ns placed (run G2)
   * - CR-39
     - The mirror moves the stack crossing into the horizontal stage:
       run G's worst path ends at a mirrored register of lane 7, 756 um
       from its input logic, which stayed in the west gap.
     - high
     - The mirror was dropped.
     - closed: not taken
   * - CR-40
     - The mirror's exemption catches registers at the halo's edge
       rather than under the stack, its side test ignores y and works
       against the unit guides, a missing stack passes silently, and it
       assumes a symmetric floorplan.
     - medium
     - The mirror was dropped. The lane check of the committed step
       stops the stage unless exactly lanes 0 to 7 are found.
     - closed: not taken
   * - CR-41
     - Run G read -2.065 ns where run F had read -2.102 ns on the same
       first pass, so either the code differed or the placer does not
       repeat.
     - high
     - A repeat of run G's global step gave a byte-identical database.
       The difference is the five registers that run G left free.
     - closed in run record pnr-lanes
   * - CR-42
     - The second global placement alone (run J) reads -5.282 ns against
       -4.377 ns without it, so the proposal's comment, which credited
       the restart, has no support.
     - high
     - The second pass runs only with the lane registers fixed.
     - closed
   * - CR-43
     - Two runs per arm lie within the known run-to-run swing, and the
       seed does not change the placement, so the gain is not shown.
     - medium
     - Three more starts per arm (runs A18 to H21) through the tree and
       global route, against a criterion stated first.
     - closed: every pair improved at placement, after the tree and
       on the global routes (run record pnr-lanes)
   * - CR-44
     - Scan stitching is not repeatable: flops at equal positions keep
       the order of a Python set, which changes with each process, and
       two stitches of one placement differed in 54 scan connections.
     - medium
     - Flops at equal positions are ordered by name.
     - closed
   * - CR-45
     - The placer raises the target density from 0.60 to 0.64
       (GPL-0302), so the setting ``place_density`` has no effect.
     - low
     - Runs pnr-estimate D075 and D085 set 0.75 and 0.85. The placer
       diverged in both passes of each and kept a snapshot with 22% of
       the cell area overlapping, legalization moved cells by up to
       509 um, and neither global route ended without overflow
       (GRT-0116). The setting stays at 0.60, which the placer raises
       to 0.64.
     - closed in run record pnr-estimate
   * - CR-46
     - Timing-driven placement was not run with the second pass, which
       would reweight the nets once more on the first pass's positions.
     - low
     - Run pnr-global-route T1: the second pass timing-driven. It placed
       at -2.710 ns against -1.775 ns, and its global route had not
       ended after 60 minutes. The flow keeps placing without timing
       weights.
     - closed in run record pnr-global-route
   * - CR-47
     - The stages before global route estimate signal wires with met2's
       resistance and capacitance. On run W's global routes the wire
       capacitance is 2.1 times that estimate on the 82,000 nets under
       5 fF and 1.4 times on longer ones, and the long nets lie 54% on
       met3 and met4, so the repairs size for half the load and buffer
       long wires for 1.8 times their resistance.
     - high
     - Run pnr-estimate C1 gave the repairs the global routes'
       effective resistance and capacitance. They inserted 5,700 more
       buffers and ended at -4.534 ns after the tree, where run W's
       tree reads -2.691 ns on the same estimate, so the change was not
       taken. Run record pnr-budget found that 243.5 pF of the 516.9 pF
       difference, and 1.0 ns of run W's 1.45 ns loss between the tree
       and the global routes, are the router's stubs from each pin to
       the centre of its routing cell. Pacing the repairs to the heavier
       loads, and a comparison with the detailed routes' extraction, are
       not done.
     - open

3 Redesign for Closure
======================

The redesign for closure at the slow corner (a centre-open floorplan,
a loop budget and two interface fixes) was reviewed in one round
against the requirements before its first run. The findings and their
covering tests or runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - The open middle (1,229.6 x 496.5 um) would hold the lanes,
       crossbars, tracker and address generator at about 80% before
       repair, with the template bits and the phase fan-out crossing it.
     - high
     - The loop logic takes the open middle and the gap segments above
       and below it, the fit units move to the south band, and each
       kept hierarchy's synthesized area is set against its region
       before placement (Specification 10).
     - the region area table of the specification's floorplan section;
       the congestion reports of the global routes of the new floorplan
       (run record pnr-centre): run A's overflow lies in the hub (130 of
       203 cells), run M's (54) at the centre-bottom macro's south-west
       corner. Open
   * - DR-17
     - Nine edges at 3.5 ns need 31.5 ns, more than the 30.8 ns that the
       loop holds, and edges 6 and 7 cannot lend their slack.
     - high
     - A per-edge budget that adds up (Specification 5.6), with the
       plan's sources of room tried on the RTL.
     - run record rtl-budget: seven RTL trials, none taken, because
       synthesis relaxes every path to the netlist's critical delay,
       so an edge's ideal slack does not measure its own logic; the
       loop report on the tree and the global routes of the new
       floorplan (run record pnr-centre). Open
   * - DR-18
     - With the port register advanced by a registered ready, ready
       high for two edges then low sends beat A twice and lets beat B
       leave without a handshake.
     - high
     - The port register and one skid entry take ``m_axis_tready``
       directly; the buffer and its clock gates move on a registered
       "skid entry empty" (Interface 3.1).
     - bench ``test=backpressure`` (random stalls, then one-cycle and
       high-high-low ready pulses) and the ready pulses of
       ``test=reset_pix`` and ``test=reset_core``, every beat compared
       once and in order with the model; the bound output check of
       ``scripts/check_internal.sh``; all passing
   * - DR-19
     - A core reset alone cleared ``s_axis_tready`` asynchronously at
       any point of the ``clk_pix`` cycle, and a pixel reset alone
       cleared ``core_up``, which the running parser samples.
     - high
     - Each domain's flags take only its own reset. The other domain's
       reset reaches it through a pulse catcher and a two-flop
       synchronizer and acts at its own clock edge. The pixel side's
       catcher also gates ``s_axis_tready`` and the slice's accept at
       once (finding CR-49), and the write pointer publishes an entry
       one cycle after its write, so a write that either reset cuts
       mid-cycle is never published (Interface 5.2, Specification
       8.3).
     - the reading of the reset paths below; bench ``test=reset_pix``
       and ``test=reset_core`` with each reset asserted 0.1 to 0.5 ns
       before the other clock's edge and pulses shorter than its
       period, checking that no beat is accepted in reset, none is
       lost or repeated, and outputs move only at their own clock's
       edges; the bound domain and link checks; all passing. On run H's
       final database (run record pnr-link), of the RTL of the input
       link's mend, the sign-off crossing check passes in a run of its
       own, with its entries naming the pixel side's catcher by its
       netlist flop ``u_fifo.core_reset_seen``; in the full sign-off run
       of that build it failed on the entries' old name

The paths by which one domain's reset reaches a flop of the other
domain were read in the RTL of commit 02028ec, and those of the input
slice and the pixel side's catcher again once the catcher gated the
port (finding CR-49). They are listed below.
"Both together" is the FIFO pointer reset, asserted only while both
reset ports are low.

==============================================  ==================  ==========================================================  ======
Flop                                            Reset               Path from the other domain's reset                          Domain
==============================================  ==================  ==========================================================  ======
``u_fifo.pix_up``, ``u_fifo.pix_state``         ``rst_pix_n``       ``rst_core_n``, ``pix_catch``, its synchronizer, D input    pix
``u_stream_in.ready``                           ``rst_pix_n``       as above, through ``wr_space``, at a ``clk_pix`` edge       pix
``u_stream_in.wr_valid``, ``wr_data``           ``rst_pix_n``       ``pix_catch`` gates the accept at once                      pix
``u_fifo.pix_catch``                            set by              none other; it feeds its synchronizers and gates            pix
                                                ``rst_core_n``      ``s_axis_tready`` and the accept, cleared at a ``clk_pix``
                                                                    edge
pixel-side synchronizers, ``wr_gray``           both together       none for one reset alone                                    pix
``u_fifo.core_up``, ``u_fifo.core_state``       ``rst_core_n``      ``rst_pix_n``, ``core_catch``, its synchronizer, D input    core
parser, packer and the other core units         ``rst_core_n``      through ``link_up``, at a ``clk_core`` edge                 core
``u_fifo.core_catch``                           set by              none other; a catcher that feeds only its synchronizer      core
                                                ``rst_pix_n``       and is cleared at a ``clk_core`` edge
core-side synchronizers, ``rd_gray``            both together       none for one reset alone                                    core
==============================================  ==================  ==========================================================  ======

No flop of a running domain is cleared by the other domain's reset
except its own catcher. The core reset reaches the port ``s_axis_tready``
and the D inputs of the input slice at once through ``pix_catch``, so a
beat can be cut at a ``clk_pix`` edge. The core side is down then, and
the beat is discarded. In test mode the reset synchronizers are
bypassed and each reset port reaches its own flops directly.

The RTL change for findings DR-18 and DR-19 (commits 29f4693 to
02028ec) was read against the requirements before the first placement
of the new floorplan. Its findings and what was done with them are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Action
     - Status
   * - CR-48
     - Two resets close together (two 5 ns core pulses 70 ns apart, or
       two pixel pulses 105 ns apart) let one side leave DOWN on a flag
       left low by the first notice and go up on a flag raised before
       the second notice was taken. The link went up, down and up
       again, and beats accepted 147 to 227 ns after the last reset
       were lost: 76 of 404 two-pulse cases lost 1 to 7 beats.
     - high
     - Each pulse catcher is also synchronized back into the clock of
       the reset that sets it, and a side leaves DOWN only when it
       reads the other side's catcher clear (Specification 8.3).
     - closed: bench ``test=reset_pix`` and ``test=reset_core`` with
       groups of two and three close pulses and a link watch after the
       last one failed on the RTL before the fix and pass after it;
       the bound link pair check of ``scripts/check_internal.sh``
       passes
   * - CR-49
     - After a core reset alone, the input port accepts beats for up to
       three ``clk_pix`` edges while the core domain is in reset, and
       those beats are discarded. The requirements say that no port
       accepts a transfer while the logic behind it is in reset.
     - high
     - The pixel side's catcher, which a core reset sets at once, gates
       ``s_axis_tready`` and the input slice's accept. A write that a
       reset cuts mid-edge is never published, because the write
       pointer steps one cycle after the write from a flop that the
       pixel reset clears. Each catcher's read-back is held set by its
       own side's reset, and a side enters RUN only on a flag read low
       since it last ran, so a short pulse brings the link up once
       (Interface 5.1 and 5.2, Specification 8.3).
     - closed: bench ``test=reset_core`` offers a beat at every
       ``clk_pix`` edge through each reset and fails on a beat accepted
       while either reset is low; ``scripts/check_link.sh`` runs the
       FIFO with the pointer's enable 0.3 ns late on a pixel reset
       0.15 ns before an edge, and with the catchers' read-back 2 ns
       late on 1 ns pulses of each reset, at 14 ``clk_core`` phases.
       Both failed on the RTL before the change and pass after it
   * - CR-50
     - The file of checks bound into the RTL holds five modules, where
       the RTL keeps one module per file.
     - low
     - Not changed: the rule is kept for the RTL, and the bound checks
       are test code compiled by ``scripts/check_internal.sh``.
     - closed

The centre-open floorplan (commits 3fb3ca9 to 1269ceb) was read
against the requirements and the data flow after its first global
placement (run record pnr-centre, run A), not before it as planned,
because that run had already started. Wire lengths were measured on
run A's legalized global placement and converted with the flow's
repeater model, which assumes a ``buf_16`` driver and so flatters them.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Action
     - Status
   * - CR-51
     - The crossbars do not stand in the hub region but along the side
       columns' upper read channels, so the longest edge-8 path runs
       2,864 um (``u_store.read_word_odd_bank3[1]`` to
       ``g_lane[2].u_resample.h_odd[9]``), about 1.07 ns against the
       0.81 ns of the loop budget, and the budget's margin on that edge
       falls from -2.09 to about -2.35 ns.
     - high
     - Hold the crossbars, tracker and address generator at the hub,
       and the lanes' horizontal-blend registers on the hub side of
       their regions; take edge 8's wire from placed positions.
     - open: run pnr-centre B took the fix and placed worse (-2.404 ns against -1.785 ns), so it was not taken
   * - CR-52
     - The south band is planned at 58.7% before repair (67% with the
       flow's 15% allowance). The configuration, cell score and most of
       the parser land in the lower-east gap, the fit accumulator puts
       30,099 um2 into the lower-west gap, lanes 3 and 4 keep 2.5% and
       1.2% of their area in their regions, and lane-to-fit paths reach
       3,477 um.
     - medium
     - Move the fit accumulator and the cell score into the loop area,
       count the repair allowance in the region density check, and
       report each unit's in-region fraction.
     - open: run pnr-centre B took the fix and placed worse (-2.404 ns against -1.785 ns), so it was not taken
   * - CR-53
     - The lane regions are larger than a lane needs at the placement
       density, so in-lane edges reach 1,359 um (edge 3, lane 5) and
       the tracker's edge 5 reaches 1,531 um, against the 490 and
       578 um of the loop budget.
     - medium
     - Size the lane regions at the placement density and take the
       budget's wires from placed positions.
     - open: run pnr-centre B took the fix and placed worse (-2.404 ns against -1.785 ns), so it was not taken
   * - CR-54
     - The parser feeds the tracker's integrator over 2,849 um, a path
       that the loop budget does not count.
     - low
     - Plan the parser next to the hub if it fits.
     - open
   * - CR-55
     - The band is cut by area and not by pin span, so the packer is
       split between the middle and east parts of the band.
     - low
     - Cut the band at the pin boundaries.
     - open: run pnr-centre B took the fix and placed worse (-2.404 ns against -1.785 ns), so it was not taken

The same reading found no fault in the macro positions and
orientations, the pin order and pitch (214 south pins at 12.6 um), the
clock and reset pins over the gaps, the clock root, the grid's join to
every macro, the taps in the 66.46 um channels, the keep-outs or the
routing layers.
