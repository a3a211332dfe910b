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
     - 40 um channels at the core edge and between macros, 20 um halos,
       clock pins over channels, root below the centre stack.
     - floorplan check in CI, passing 25 of 25 on runs pnr-freeze and
       pnr-closure. The global route of run pnr-closure overflowed in
       265 routing cells, all in the channel between the two stack
       macros (206 in run pnr-freeze, 1,923 in the routing trial of run
       pnr-second-pass, 14,244 over macros in the first placements).
       The nets pushed out of that channel detour around the stack,
       which the sign-off timing on the extracted wires shows, and the
       full sign-off run finds 195 LVS faults where wires touch the
       stack macros' inner met1 at their edges. The finding stays open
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
       (595 Mpx/s), passing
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
     - Still open: the read registers stand at the crossbars, and the
       word rotation now sits in front of them (run record pnr-freeze).
     - run pnr-closure: +2.593 ns after the tree at the slow corner on
       placement parasitics (+2.361 ns in run pnr-freeze), of which
       1.72 ns lie in six wire buffers between the macro edge and the
       register and 0.60 ns in the rotation; the figure rests on the
       typical-only view and is an estimate (open)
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
