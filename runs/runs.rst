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
