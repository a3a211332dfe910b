==================================
Template Compare Engine: Run Table
==================================

1 Runs
======

Every run that reached a stage is listed below, newest last. Slack is
at the slow corner (ss, 1.60 V, 100 C) in mode ``func`` unless a column
says otherwise. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core (ns)
     - TNS core (ns)
     - WNS pix (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-mapping
     - 539d4d6
     - synthesis
     - +1.34 (ideal)
     - --
     - --
     - --
     - --
     - --
     - 645,901
     - synth-mapping.rst
   * - synth-netlists
     - a050209
     - synthesis, both kits
     - +0.65 (ideal)
     - 0.0
     - +6.87 (ideal)
     - --
     - --
     - --
     - 650,515
     - synth-netlists.rst
   * - rtl-timing
     - 8cfa167
     - synthesis
     - +1.25 (ideal)
     - 0.0
     - --
     - --
     - --
     - --
     - 678,368
     - rtl-timing.rst
   * - pnr-first-placement
     - before a050209
     - detailed placement
     - -10.014
     - -2,028.8
     - +5.927
     - --
     - --
     - --
     - 903,413
     - pnr-first-placement.rst
   * - place-buffer-chains
     - 8cfa167
     - global placement
     - -14.323
     - -3,265.7
     - +4.603
     - --
     - --
     - --
     - 772,400
     - place-buffer-chains.rst
   * - place-repair
     - 8cfa167
     - detailed placement
     - -3.114
     - -320.1
     - +5.882
     - not run
     - not run
     - --
     - 881,717
     - place-repair.rst
   * - ci-flow
     - ed793d0
     - detailed placement, placer not timing-driven
     - -3.259
     - -191.5
     - +5.165
     - not run
     - not run
     - --
     - 882,439
     - place-repair.rst (section 4)
   * - pnr-second-pass
     - ed793d0 (placement), 5cb6240 (later stages)
     - clock trees; global route; stopped in antenna repair
     - -1.772 (tree)
     - -50.9 (tree)
     - +5.023 (tree)
     - not run
     - 1,923 cells over the stack (global route)
     - --
     - 924,995
     - pnr-second-pass.rst
   * - pnr-freeze (placement)
     - c5cacde (RTL), 0a422b2 (flow)
     - detailed placement, placer not timing-driven
     - -0.944
     - -16.1
     - +5.341
     - --
     - --
     - --
     - 894,766
     - pnr-freeze.rst
   * - pnr-freeze (tree)
     - c5cacde (RTL), 0a422b2 (flow)
     - clock trees and repair
     - -0.309
     - -2.5
     - +5.086
     - --
     - --
     - --
     - 938,354
     - pnr-freeze.rst
   * - pnr-freeze (global route)
     - c5cacde (RTL), d7cbab8 (flow)
     - global route, estimated parasitics
     - -2.654
     - -102.3
     - +4.953
     - --
     - 206 cells (214 tracks), stack channel
     - --
     - 938,354
     - pnr-freeze.rst
