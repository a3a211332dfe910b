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
   * - pnr-freeze (detailed route)
     - c5cacde (RTL), df81e0d (flow)
     - detailed route, four iterations, GDS
     - -7.775 (sign-off, extracted)
     - --
     - --
     - -0.732 (sign-off, slow)
     - --
     - 5,115 detailed-route violations
     - 938,354
     - pnr-freeze.rst
   * - pnr-closure (margins)
     - c5cacde (RTL), c21451b (flow, margins of 20%)
     - detailed placement; stopped
     - -2.084
     - -50.6
     - +4.747
     - --
     - --
     - --
     - 975,459
     - pnr-closure.rst
   * - pnr-closure (placement)
     - c5cacde (RTL), c21451b (flow)
     - detailed placement, second setup repair
     - -0.253
     - -2.5
     - +5.341
     - --
     - --
     - --
     - 894,892
     - pnr-closure.rst
   * - pnr-closure (tree, first)
     - c5cacde (RTL), c21451b (flow)
     - clock trees, shift hold repair; stopped in detailed route
     - -3.916 (global route)
     - -589.3 (global route)
     - -0.440 (global route)
     - --
     - 271 routing cells
     - --
     - 943,870
     - pnr-closure.rst
   * - pnr-closure (tree)
     - c5cacde (RTL), ade34d8 (flow)
     - clock trees, mux input at the root, shift hold repair
     - -0.155
     - -1.8
     - +5.086
     - +0.051 (shift, fast)
     - --
     - --
     - 940,484
     - pnr-closure.rst
   * - pnr-closure (global route)
     - c5cacde (RTL), ade34d8 (flow)
     - global route, estimated parasitics
     - -2.735
     - -109.0
     - +4.937
     - --
     - 265 routing cells
     - --
     - 940,484
     - pnr-closure.rst
   * - pnr-closure (detailed route, sign-off)
     - c5cacde (RTL), ade34d8 (flow)
     - detailed route, nine iterations, GDS, full sign-off run
     - -8.370 (sign-off, extracted)
     - -1,161 (sign-off)
     - +2.741 (sign-off)
     - -0.814 (sign-off, slow)
     - 265 routing cells (global route)
     - 108 detailed-route, 50 DRC
     - 940,484
     - pnr-closure.rst
   * - pnr-closure (tree, buffered mux branch)
     - c5cacde (RTL), e87f078 (flow)
     - clock trees and shift hold repair only
     - -0.097
     - -0.45
     - +5.086
     - --
     - --
     - --
     - 938,660
     - pnr-closure.rst
   * - pnr-closure (hard stack blockage)
     - c5cacde (RTL), 3bccb4f (flow, hard blockage over the stack channel)
     - setup repair; stopped in legalization (DPL-0036, 75 cells)
     - -0.863 (repair)
     - -6.1 (repair)
     - --
     - --
     - --
     - --
     - --
     - pnr-closure.rst
   * - pnr-plan (unit guides, trial)
     - c5cacde (RTL), floorplan of pnr-closure, 81047d7 (guides)
     - placement repair, four threads; guides not kept
     - -1.348 (repair)
     - -21.7 (repair)
     - --
     - --
     - --
     - --
     - --
     - pnr-plan.rst
   * - pnr-plan (placement)
     - 15dec90 (RTL, per-macro read registers), d95e25b (flow)
     - placement, read registers beside the macros
     - -1.248
     - -11.1
     - +5.353
     - --
     - --
     - --
     - 888,965
     - pnr-plan.rst
   * - pnr-plan (tree)
     - 15dec90 (RTL), d95e25b (flow)
     - clock trees; global route stopped
     - -0.782
     - -13.2
     - +5.084
     - --
     - --
     - --
     - 929,359
     - pnr-plan.rst
   * - pnr-channel (placement)
     - c5cacde (RTL), 2e9394e (flow)
     - placement, stack channel without rows
     - -0.145
     - -0.48
     - +5.404
     - --
     - --
     - --
     - 892,701
     - pnr-channel.rst
   * - pnr-channel (tree)
     - c5cacde (RTL), 2e9394e (flow)
     - clock trees, buffered mux branch, shift hold repair
     - -0.162
     - -1.15
     - +5.160
     - +0.050 (shift)
     - --
     - --
     - 933,135
     - pnr-channel.rst
   * - pnr-channel (global route)
     - c5cacde (RTL), 2e9394e (flow)
     - global route without congestion, repair, antenna round
     - -2.198 (-0.728 before the antenna round)
     - -61.1
     - +3.786
     - +0.053
     - none
     - --
     - 957,697
     - pnr-channel.rst
   * - pnr-channel (detailed route, sign-off)
     - c5cacde (RTL), 2e9394e (flow)
     - detailed route, nine iterations, GDS of the detailed-route
       database, full sign-off run; ECO round stopped
     - -7.330 (sign-off, extracted)
     - see record
     - see record
     - -0.665 (sign-off, slow)
     - none (global route)
     - 48 detailed-route, 27 DRC
     - 957,697
     - pnr-channel.rst
   * - pnr-channel (CI placement, fitted capacitance)
     - 8627ff3 (RTL and flow, fitted wire capacitance)
     - placement in the CI rehearsal; floorplan check failed (50.7%)
     - -3.783
     - -198.9
     - +2.785
     - --
     - --
     - --
     - 997,714
     - pnr-channel.rst
   * - pnr-plan (rotation in the crossbar positions)
     - e2806b2 (RTL and flow), CI rehearsal
     - placement, read registers in two rows
     - -0.781
     - -7.3
     - +4.714
     - --
     - --
     - --
     - 883,281
     - pnr-plan.rst
   * - pnr-rc A (placement)
     - a2ac5c0
     - placement, fitted wire capacitance
     - -3.783
     - -198.9
     - +2.785
     - --
     - --
     - --
     - 997,699
     - pnr-rc.rst
   * - pnr-rc A-td (placement)
     - 6a7d10f (flow of a2ac5c0)
     - placement, placer timing-driven
     - -2.441
     - -188.6
     - +3.684
     - --
     - --
     - --
     - 998,519
     - pnr-rc.rst
   * - pnr-rc B (placement)
     - 91240bb
     - placement, band rows cut
     - -3.018
     - -188.1
     - +3.602
     - --
     - --
     - --
     - 995,913
     - pnr-rc.rst
   * - pnr-rc A (tree)
     - a2ac5c0
     - clock trees, repair in both modes
     - -2.962
     - -227.1
     - +2.342
     - +0.050 (estimate)
     - --
     - --
     - 1,046,275
     - pnr-rc.rst
   * - pnr-rc B (tree)
     - c1cc216
     - clock trees, root buffer at the port
     - -2.554
     - -200.7
     - +3.193
     - --
     - --
     - --
     - 1,044,180
     - pnr-rc.rst
   * - pnr-rc B-td (placement)
     - 91240bb
     - placement, band rows cut, placer timing-driven
     - -3.649
     - -191.7
     - +3.318
     - --
     - --
     - --
     - 996,291
     - pnr-rc.rst
   * - pnr-rc C (placement)
     - bba4519
     - placement, fill cells in the bands
     - -4.377
     - -188.9
     - +3.242
     - --
     - --
     - --
     - 995,084
     - pnr-rc.rst
   * - pnr-rc A (global route)
     - 6cf6f0c
     - global route with congestion allowed; antenna reroute stopped after 73 minutes
     - --
     - --
     - --
     - --
     - 43 cells (first route)
     - --
     - --
     - pnr-rc.rst
   * - pnr-rc B (global route)
     - c1cc216
     - global route without overflow; antenna diodes not placeable (DPL-0036)
     - --
     - --
     - --
     - --
     - 0
     - --
     - --
     - pnr-rc.rst
   * - pnr-rc C (tree)
     - bba4519
     - clock trees, root buffer at the port
     - -3.556
     - -224.2
     - +2.833
     - --
     - --
     - --
     - 1,043,700
     - pnr-rc.rst
   * - pnr-rc C (global route)
     - bba4519
     - global route without overflow; one repair buffer not placeable in the antenna round (DPL-0036)
     - --
     - --
     - --
     - --
     - 0
     - --
     - --
     - pnr-rc.rst
   * - pnr-rc D (placement)
     - a29d4e2 (branch)
     - placement, band fill removed after global placement
     - -3.113
     - -200.0
     - +3.519
     - --
     - --
     - --
     - 995,193
     - pnr-rc.rst
   * - pnr-rc D (tree)
     - a29d4e2 (branch)
     - clock trees, root buffer at the port
     - -2.348
     - -182.7
     - +3.220
     - --
     - --
     - --
     - 1,044,073
     - pnr-rc.rst
   * - pnr-release R (placement)
     - 2c4af2c
     - placement, clean checkout
     - -4.377
     - -188.9
     - +3.242
     - --
     - --
     - --
     - 995,082
     - pnr-release.rst
   * - pnr-release R (tree)
     - 2c4af2c
     - clock trees, repair in both modes
     - -3.556
     - -223.8
     - +2.833
     - --
     - --
     - --
     - 1,043,714
     - pnr-release.rst
   * - pnr-release K (global route)
     - 2c4af2c
     - band fill removed; antenna round's reroute stopped after 45 minutes
     - --
     - --
     - --
     - --
     - 0
     - --
     - --
     - pnr-release.rst
   * - pnr-release R (global route)
     - 8683cb8
     - before repair; repair stopped after 20 minutes
     - -9.263
     - -1,467.8
     - +2.213
     - --
     - 0
     - --
     - 1,044,230
     - pnr-release.rst
   * - pnr-release K2 (global route)
     - 8f4eea6
     - no repair on the global routes
     - -11.334
     - -1,762.4
     - +2.222
     - --
     - 0
     - --
     - 1,044,216
     - pnr-release.rst
   * - pnr-release K2 (detailed route)
     - 8f4eea6
     - detailed route, nine iterations; stopped in the antenna round's reroute
     - --
     - --
     - --
     - --
     - 0
     - 1,091 (router)
     - --
     - pnr-release.rst
   * - pnr-release F (placement)
     - fe62cd4 and a trial change
     - lane fences; global placement stopped (GPL-0307, GPL-0305)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - pnr-release.rst
   * - pnr-release S (global route)
     - 7d3d0f9
     - clean build, no repair on the global routes
     - -10.986
     - -1,436.0
     - +2.213
     - --
     - 0
     - --
     - 1,044,224
     - pnr-release.rst
   * - pnr-release S (sign-off)
     - 7d3d0f9
     - detailed route, no antenna round, ECO round off; full sign-off
     - -12.301
     - -1,191
     - --
     - -0.685
     - 0
     - 205 (1,046 router)
     - 1,012,570 (sign-off count)
     - pnr-release.rst
   * - pnr-release E3 (global route)
     - 7d3d0f9 and a trial change
     - repair on read-back global-route parasitics; incremental reroute stopped after 70 minutes
     - -3.319 (estimate)
     - -417.3
     - +2.434
     - --
     - --
     - --
     - 1,074,328
     - pnr-release.rst
   * - pnr-release E3c (global route)
     - probe on run E3's database
     - new global route, congestion allowed
     - -10.351
     - -1,600.4
     - +2.199
     - --
     - 34
     - --
     - 1,074,328
     - pnr-release.rst
   * - pnr-release A (antenna round)
     - probe on run S's routed database
     - diodes with every cell locked, detailed route at 8 threads
     - --
     - --
     - --
     - --
     - --
     - 780 (router); 44 antenna nets
     - --
     - pnr-release.rst
   * - pnr-release T (sign-off)
     - 0d75db9
     - run S's routed database, ECO stage with two antenna rounds; full sign-off
     - -10.840
     - -822.4
     - --
     - -0.257
     - 0
     - 97 (1,351 router)
     - --
     - pnr-release.rst
   * - pnr-release U (release 1.0)
     - 0d75db9, b3c334d
     - clean build, ECO stage with one antenna round; full sign-off, views
     - -8.990
     - -692.6
     - +2.545
     - -0.696
     - 0
     - 151 (926 router)
     - 1,020,764 (sign-off count)
     - pnr-release.rst
   * - pnr-clock B
     - a1b375a
     - release flow rebuilt, to global route (GRT-0116)
     - -3.556 (tree)
     - -224.2 (tree)
     - +2.828
     - --
     - 3 cells
     - --
     - 1,044,237
     - pnr-clock.rst
   * - pnr-clock A
     - a1b375a, macros turned
     - read edges toward the centre, to the tree
     - -4.062 (tree)
     - -236.4 (tree)
     - +2.374
     - --
     - --
     - --
     - 1,044,353
     - pnr-clock.rst
   * - pnr-clock C1
     - a1b375a, balance
     - clock gates and SRAM pins on the register tree, to the tree
     - -3.588 (tree)
     - -249.9 (tree)
     - +2.829
     - --
     - --
     - --
     - 1,039,523
     - pnr-clock.rst
   * - pnr-clock C2
     - a1b375a, balance
     - as C1 with a 400 um reach; tree, global route (GRT-0116)
     - -3.441 (tree)
     - -187.8 (tree)
     - +2.829
     - --
     - 2 cells
     - --
     - 1,035,546
     - pnr-clock.rst
   * - pnr-clock D
     - a1b375a, balance, repairs
     - C1 and an electrical repair after each legalization; global route (GRT-0116)
     - -2.977 (tree)
     - -204.4 (tree)
     - +2.830
     - --
     - 1,777 cells
     - --
     - 1,050,072
     - pnr-clock.rst
   * - pnr-clock V
     - 1cda553
     - clean build, stopped at global route (GRT-0116)
     - -3.591 (tree)
     - -188.5 (tree)
     - +2.830
     - --
     - 160 cells
     - --
     - 1,044,566
     - pnr-clock.rst
   * - pnr-clock F
     - 1cda553, balance changed
     - tap buffers; tree, global route (GRT-0116)
     - -3.472 (tree)
     - -176.4 (tree)
     - +2.829
     - --
     - 14 cells
     - --
     - 1,035,793
     - pnr-clock.rst
   * - pnr-clock G
     - ab03449
     - tree, global route (database written)
     - -8.831
     - -1,170.9
     - +2.229
     - +0.085
     - 62 cells in the report
     - --
     - 1,035,738
     - pnr-clock.rst
   * - pnr-lanes A
     - a3bbd35
     - tree, global route (database written)
     - -8.965
     - -1,243.5
     - +2.225
     - -0.098
     - 81 cells in the report
     - --
     - 1,035,712
     - pnr-lanes.rst
   * - pnr-lanes G
     - a3bbd35, lane mirror (not committed)
     - placement, tree, global route (GRT-0116)
     - -2.061 (tree)
     - -109.9 (tree)
     - +3.316 (tree)
     - --
     - 117 cells in the report
     - --
     - 1,021,702 (tree)
     - pnr-lanes.rst
   * - pnr-lanes H
     - a3bbd35, lane registers fixed (not committed)
     - placement, tree, global route (database written)
     - -4.315
     - -763.8
     - +2.837
     - -0.066
     - 15 cells in the report
     - --
     - 1,021,726
     - pnr-lanes.rst
   * - pnr-lanes J
     - a3bbd35, second pass alone (not committed)
     - placement
     - -5.282 (placed)
     - -184.2 (placed)
     - +3.562 (placed)
     - --
     - --
     - --
     - 987,806 (placed)
     - pnr-lanes.rst
   * - pnr-lanes P
     - d14848f
     - tree, global route (database written)
     - -3.697
     - -969.7
     - +2.389
     - -0.350
     - 31 cells in the report
     - --
     - 1,023,713
     - pnr-lanes.rst
   * - pnr-lanes K
     - d14848f, ``route_repair`` 1
     - global route, stopped in the repair
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - pnr-lanes.rst
   * - pnr-lanes K2
     - d14848f, read-back repair (not committed)
     - global route, repair, new global route (GRT-0116)
     - -2.482 (repair estimate)
     - -337.1 (repair estimate)
     - +2.603 (repair estimate)
     - --
     - 2 cells in the report
     - --
     - 1,050,792
     - pnr-lanes.rst
   * - pnr-lanes X1
     - d14848f, every lane register fixed (not committed)
     - placement, tree, global route (stopped after 83 min)
     - -1.926 (tree)
     - -128.1 (tree)
     - --
     - --
     - --
     - --
     - --
     - pnr-lanes.rst
   * - pnr-lanes X2
     - d14848f, every placed register fixed (not committed)
     - global placement (GPL-0305)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - pnr-lanes.rst
   * - pnr-lanes K3
     - as K2, 100 iterations for the new route (not committed)
     - global route, repair, new global route (database written)
     - -5.660
     - -1,035.1
     - +2.304
     - -0.645
     - 33 cells in the report
     - --
     - 1,050,792
     - pnr-lanes.rst
   * - pnr-lanes A18
     - d14848f without anchors, 18 iterations
     - tree, global route (database written)
     - -5.933
     - -1,088.4
     - +1.869
     - -0.382
     - 92 cells in the report
     - --
     - 1,036,135
     - pnr-lanes.rst
   * - pnr-lanes H18
     - d14848f, 18 iterations
     - tree, global route (database written)
     - -4.048
     - -815.2
     - +2.652
     - -0.271
     - 34 cells in the report
     - --
     - 1,020,376
     - pnr-lanes.rst
   * - pnr-lanes A19
     - d14848f without anchors, 19 iterations
     - tree, global route (GRT-0116)
     - -4.864 (tree)
     - -216.8 (tree)
     - --
     - --
     - 1 cell in the report
     - --
     - --
     - pnr-lanes.rst
   * - pnr-lanes H19
     - d14848f, 19 iterations
     - tree, global route (database written)
     - -4.647
     - -991.4
     - +2.673
     - -0.172
     - 14 cells in the report
     - --
     - 1,024,386
     - pnr-lanes.rst
   * - pnr-lanes A21
     - d14848f without anchors, 21 iterations
     - tree, global route (database written)
     - -7.711
     - -1,113.3
     - +2.383
     - -0.143
     - 44 cells in the report
     - --
     - 1,034,380
     - pnr-lanes.rst
   * - pnr-lanes H21
     - d14848f, 21 iterations
     - tree, global route (database written)
     - -5.116
     - -933.9
     - +1.804
     - -0.138
     - 30 cells in the report
     - --
     - 1,023,118
     - pnr-lanes.rst
   * - pnr-global-route C
     - bfedd5d, second routing engine
     - global route (database written)
     - -6.694
     - -1,645.6
     - +1.994
     - -0.122
     - 94,300 (engine's own count), no error
     - --
     - 1,023,713
     - pnr-global-route.rst
   * - pnr-global-route R
     - bfedd5d, resistance-aware router
     - global route (database written)
     - -3.197
     - -807.8
     - +2.397
     - -0.009
     - 110 cells in the report
     - --
     - 1,023,713
     - pnr-global-route.rst
   * - pnr-global-route N
     - bfedd5d, 10% critical nets
     - global route (database written)
     - -3.697
     - -969.7
     - +2.389
     - -0.350
     - 31 cells in the report
     - --
     - 1,023,713
     - pnr-global-route.rst
   * - pnr-global-route B
     - R with read-back repair and a new route
     - global route, repair, global route
     - -3.056
     - -778.8
     - +2.319
     - -0.009
     - 124 cells in the report
     - --
     - 1,048,319
     - pnr-global-route.rst
   * - pnr-global-route I
     - R with incremental repair
     - global route, repair (stopped, GRT-0183)
     - -3.197 (before repair)
     - -807.8
     - +2.397
     - --
     - --
     - --
     - --
     - pnr-global-route.rst
   * - pnr-global-route M
     - this record's router commit, by make
     - global route (database written)
     - -3.197
     - -807.8
     - +2.397
     - -0.009
     - 0 (router's table), 110 cells in the report
     - --
     - 1,023,713
     - pnr-global-route.rst
   * - pnr-global-route RH18
     - M on the tree of run pnr-lanes H18
     - global route (database written)
     - -3.746
     - -731.2
     - +2.654
     - +0.023
     - 0 (router's table), 72 cells in the report
     - --
     - 1,020,376
     - pnr-global-route.rst
   * - pnr-global-route RH19
     - M on the tree of run pnr-lanes H19
     - global route (database written)
     - -4.068
     - -880.4
     - +2.617
     - -0.030
     - 0 (router's table), 68 cells in the report
     - --
     - 1,024,386
     - pnr-global-route.rst
   * - pnr-global-route RH21
     - M on the tree of run pnr-lanes H21
     - global route (database written)
     - -3.562
     - -813.7
     - +1.931
     - -0.035
     - 0 (router's table), 94 cells in the report
     - --
     - 1,023,118
     - pnr-global-route.rst
   * - pnr-global-route L1
     - M with leaf balancing (not committed), placement of run P
     - tree, global route (database written)
     - -3.223
     - -755.6
     - +2.395
     - -0.020
     - 0 (router's table), 127 cells in the report
     - --
     - 1,025,438
     - pnr-global-route.rst
   * - pnr-global-route LH18
     - M with leaf balancing (not committed), placement of run H18
     - tree, global route (database written)
     - -3.861
     - -726.8
     - +2.611
     - +0.007
     - 0 (router's table), 89 cells in the report
     - --
     - 1,023,184
     - pnr-global-route.rst
   * - pnr-global-route LH19
     - M with leaf balancing (not committed), placement of run H19
     - tree, global route (database written)
     - -3.873
     - -812.2
     - +2.626
     - +0.020
     - 0 (router's table), 93 cells in the report
     - --
     - 1,027,350
     - pnr-global-route.rst
   * - pnr-global-route LH21
     - M with leaf balancing (not committed), placement of run H21
     - tree, global route (database written)
     - -3.864
     - -846.9
     - +2.702
     - +0.029
     - 0 (router's table), 85 cells in the report
     - --
     - 1,028,703
     - pnr-global-route.rst
   * - pnr-global-route W
     - trunk rule commit, by make
     - global route (database written)
     - -3.239
     - -816.8
     - +2.396
     - -0.107
     - 0 (router's table), no report file
     - --
     - 1,023,713
     - pnr-global-route.rst
   * - pnr-global-route WH18
     - W on the tree of run pnr-lanes H18
     - global route (database written)
     - -3.751
     - -735.5
     - +2.643
     - +0.029
     - 0 (router's table), no report file
     - --
     - 1,020,376
     - pnr-global-route.rst
   * - pnr-global-route WH19
     - W on the tree of run pnr-lanes H19
     - global route (database written)
     - -4.001
     - -876.5
     - +2.628
     - -0.032
     - 0 (router's table), no report file
     - --
     - 1,024,386
     - pnr-global-route.rst
   * - pnr-global-route WH21
     - W on the tree of run pnr-lanes H21
     - global route (database written)
     - -3.587
     - -808.8
     - +1.931
     - -0.009
     - 0 (router's table), no report file
     - --
     - 1,023,118
     - pnr-global-route.rst
   * - pnr-global-route S1
     - W with read gates planned early, reach 400 um (not committed)
     - tree, global route (database written)
     - -3.480
     - -819.4
     - +2.400
     - -0.200
     - 0 (router's table), no report file
     - --
     - 1,023,806
     - pnr-global-route.rst
   * - pnr-global-route S2
     - W with read gates planned early, reach 1,200 um (not committed)
     - tree, global route (database written)
     - -3.061
     - -763.7
     - +2.391
     - -0.105
     - 0 (router's table), no report file
     - --
     - 1,023,340
     - pnr-global-route.rst
   * - pnr-global-route SH18
     - S2 on the placement of run pnr-lanes H18
     - tree, global route (stopped after 29 minutes)
     - -1.903 (tree)
     - -108.5 (tree)
     - --
     - --
     - --
     - --
     - 1,019,788 (tree)
     - pnr-global-route.rst
   * - pnr-global-route SH19
     - S2 on the placement of run pnr-lanes H19
     - tree, global route (stopped, GRT-0116)
     - -2.412 (tree)
     - -153.7 (tree)
     - --
     - --
     - 6 (router's table)
     - --
     - 1,023,050 (tree)
     - pnr-global-route.rst
   * - pnr-global-route SH21
     - S2 on the placement of run pnr-lanes H21
     - tree, global route (database written)
     - -3.544
     - -748.8
     - +2.695
     - -0.012
     - 0 (router's table), no report file
     - --
     - 1,023,356
     - pnr-global-route.rst
   * - pnr-global-route T1
     - R with a timing-driven second pass
     - placement, tree, global route (stopped after 60 minutes)
     - -1.987 (tree)
     - -131.0 (tree)
     - +3.716 (tree)
     - --
     - --
     - --
     - 1,025,964 (tree)
     - pnr-global-route.rst
   * - pnr-loop E1
     - W with a clock feed for the read-word gates
     - tree, global route (GRT-0116)
     - -1.782 (tree)
     - -142.8 (tree)
     - --
     - --
     - 81 (router's table)
     - --
     - --
     - pnr-loop.rst
   * - pnr-loop EH18
     - E1 on the placement of run pnr-lanes H18
     - global route (database written)
     - -3.033
     - -643.5
     - +2.649
     - --
     - 0 (router's table)
     - --
     - 1,020,895
     - pnr-loop.rst
   * - pnr-loop EH19
     - E1 on the placement of run pnr-lanes H19
     - global route (database written)
     - -3.820
     - -836.3
     - +2.608
     - --
     - 0 (router's table)
     - --
     - 1,025,530
     - pnr-loop.rst
   * - pnr-loop EH21
     - E1 on the placement of run pnr-lanes H21
     - global route (database written)
     - -3.602
     - -768.5
     - +2.721
     - --
     - 0 (router's table)
     - --
     - 1,024,554
     - pnr-loop.rst
   * - pnr-loop N
     - W synthesized without ABC's downsizing
     - synthesis to global route (GRT-0116)
     - -2.787 (tree)
     - -135.5 (tree)
     - --
     - --
     - 105 (router's table)
     - --
     - 1,037,063 (tree)
     - pnr-loop.rst
   * - pnr-loop G
     - W with unit guides, lanes in the upper centre
     - global placement (stopped)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - pnr-loop.rst
   * - pnr-loop G2
     - W with the loop registers fixed by plan
     - placement (stopped)
     - -7.716 (placed)
     - --
     - --
     - --
     - --
     - --
     - --
     - pnr-loop.rst
   * - pnr-loop R1
     - W with rules taken off and repair on
     - global route, repair (stopped at 90 min)
     - -3.132 (repair)
     - --
     - --
     - --
     - --
     - --
     - --
     - pnr-loop.rst
   * - pnr-loop Q7
     - W with the router's seed 7
     - global route (database written)
     - -3.267
     - -810.1
     - --
     - --
     - 0 (router's table)
     - --
     - --
     - pnr-loop.rst
   * - pnr-loop Q13
     - W with the router's seed 13
     - global route (database written)
     - -3.337
     - -818.5
     - --
     - --
     - 0 (router's table)
     - --
     - --
     - pnr-loop.rst
   * - pnr-loop Q99
     - W with the router's seed 99
     - global route (database written)
     - -3.215
     - -805.1
     - --
     - --
     - 0 (router's table)
     - --
     - --
     - pnr-loop.rst
   * - pnr-estimate D075
     - W with placement density 0.75
     - global route (stopped, GRT-0116)
     - -4.614 (tree)
     - -206.2 (tree)
     - --
     - --
     - 22 (router's table)
     - --
     - --
     - pnr-estimate.rst
   * - pnr-estimate D085
     - W with placement density 0.85
     - global route (stopped, GRT-0116)
     - -3.977 (tree)
     - -172.2 (tree)
     - --
     - --
     - 1,794 (router's table)
     - --
     - --
     - pnr-estimate.rst
   * - pnr-estimate F
     - W with a fit input stage (RTL, not committed)
     - global route (database written)
     - -5.717
     - -1,621.7
     - --
     - --
     - 0 (router's table)
     - --
     - 1,025,567
     - pnr-estimate.rst
   * - pnr-estimate C1
     - W with the global routes' wire RC in the estimates
     - global route (stopped at the 90-minute limit)
     - -4.534 (tree)
     - -659.4 (tree)
     - --
     - --
     - not reported (fifth round of extra passes)
     - --
     - 1,107,563 (tree)
     - pnr-estimate.rst
   * - pnr-budget W-SPEF
     - run W's global-route database, router's estimate read back as SPEF
     - global route, analysis only
     - -2.690
     - -509.1
     - --
     - --
     - --
     - --
     - --
     - pnr-budget.rst
   * - pnr-budget W-PINS
     - run W's global-route database, as W-SPEF, pin halves of the stubs put back
     - global route, analysis only
     - -3.239
     - -823.7
     - --
     - --
     - --
     - --
     - --
     - pnr-budget.rst
   * - pnr-budget W-NOSTUB
     - run W's global-route database, as W-SPEF, pin stubs removed
     - global route, analysis only
     - -2.244
     - -292.1
     - --
     - --
     - --
     - --
     - --
     - pnr-budget.rst
   * - rtl-budget
     - 261844d and seven uncommitted RTL trials
     - synthesis and floorplan, ideal clocks
     - +1.707 (ideal, before); trials +0.70 to +1.80
     - 0.0
     - --
     - --
     - --
     - --
     - --
     - rtl-budget.rst
   * - pnr-calibration U2
     - a1b375a (release 1.0), rebuilt
     - clock trees
     - -3.556
     - -223.3
     - +2.833
     - --
     - --
     - --
     - 1,043,697
     - pnr-calibration.rst
   * - pnr-calibration C
     - 261844d (flow of 746a61d)
     - detailed route, no repair, extracted at ss
     - -2.439 (extracted); -3.239 (global routes)
     - -386.2 (extracted); -816.8 (global routes)
     - +2.396 (global routes)
     - --
     - none at global route
     - 645 router violations, 711 antenna nets
     - 1,023,713
     - pnr-calibration.rst
   * - pnr-centre A
     - 1269ceb (RTL of 261844d)
     - global route, stopped with overflow; diagnostic route with congestion allowed
     - -1.962 (tree); -12.770 (diagnostic global routes)
     - -327.2 (tree); -5,780.2 (diagnostic global routes)
     - +1.270 (diagnostic global routes)
     - --
     - 278 (diagnostic), 130 of 203 cells in the hub
     - --
     - 1,053,682
     - pnr-centre.rst
   * - pnr-centre M
     - 39b57b9 (build inputs of 0e09cd5)
     - global route, ended with overflow (GRT-0116)
     - -1.866 (tree); -6.856 after the shift hold repair; -7.922 (diagnostic global routes); placed -1.648
     - -136.2 (tree); -1,210.3 after the shift hold repair; -1,804.7 (diagnostic global routes); placed -122.6
     - +3.694 (tree)
     - --
     - 54, at the centre-bottom macro's south-west corner
     - --
     - 1,063,760 (tree)
     - pnr-centre.rst
   * - pnr-centre B
     - 7512d29 (branch, not merged)
     - detailed placement
     - -2.404
     - -468.0
     - +4.776
     - --
     - not run
     - --
     - --
     - pnr-centre.rst
   * - pnr-centre C1
     - 2f800e5 tree and routing stages on run M's placed database
     - global route (no overflow); stage stopped by an edit of its script during the run, not timed
     - -2.035 (tree)
     - -137.1 (tree)
     - --
     - --
     - 0
     - --
     - 1,062,212 (tree)
     - pnr-centre.rst
   * - pnr-centre C
     - 2f800e5
     - global route; capacity test did not end in 75 minutes (stopped); detailed route stopped after 15 minutes for run D
     - -3.831 (global routes); -2.516 (tree); placed -2.704
     - -883.9 (global routes); -250.3 (tree); placed -187.9
     - +0.545 (global routes)
     - --
     - 0
     - --
     - 1,055,637 (global routes)
     - pnr-centre.rst
   * - pnr-centre D
     - 2ce53fe (run C's placed database)
     - global route; capacity test did not end in 60 minutes (stopped)
     - -3.488 (global routes); -2.291 (tree)
     - -776.8 (global routes); -241.2 (tree)
     - +2.862 (global routes)
     - --
     - 0
     - --
     - 1,054,257 (global routes)
     - pnr-centre.rst
   * - pnr-centre-route D
     - 2ce53fe (run D's global route)
     - full sign-off run after the ECO stage (one antenna round) and finish: SIGNOFF OPEN
     - -5.248 (sign-off); -3.278 (flow's extraction of the detailed route)
     - -479.9 (flow's extraction of the detailed route)
     - +2.939 (sign-off)
     - -0.510 (sign-off, ss)
     - --
     - 108 (sign-off); 28 router violations after the detailed route
     - 1,027,947 (sign-off)
     - pnr-centre-route.rst
   * - pnr-link F
     - ef8934d
     - global route, stopped after 100 minutes with overflow left
     - -4.431 (tree); -6.025 (placed)
     - -778.8 (tree)
     - +3.211 (tree)
     - --
     - not converged
     - --
     - 1,061,664 (tree)
     - pnr-link.rst
   * - pnr-link G
     - ef8934d with soft blockages at the centre-top macro's lower corners
     - global route, stopped after 85 minutes with overflow left
     - -3.433 (tree); -4.462 (placed)
     - -519.0 (tree)
     - +3.039 (tree)
     - --
     - not converged
     - --
     - 1,059,147 (tree)
     - pnr-link.rst
   * - pnr-link H
     - fd0d51d and the ECO stage's diode removal of the next commit (run F's netlist)
     - full sign-off run after the detailed route, the ECO stage (one antenna round) and finish: SIGNOFF FAIL (crossings, on the entries' names; passes alone once renamed)
     - -7.478 (sign-off); -7.934 (global routes); -5.660 (tree); -8.149 (placed)
     - -1,562 (sign-off); -2,004.4 (global routes); -1,002.1 (tree)
     - +3.620 (sign-off)
     - -0.201 (sign-off, ss)
     - 13
     - 155 (sign-off); 162 router violations after the detailed route, 142 after the ECO stage
     - 1,056,555 (global routes)
     - pnr-link.rst
   * - pnr-trees I
     - 3947d50, global route at 6e0d900 (run F's netlist and global placement)
     - global route with 326 tracks of overflow; detailed route stopped at its start
     - -8.548 (global routes); -3.596 (tree); -3.580 (placed)
     - -1,578.5 (global routes); -109.0 (tree); -316.3 (placed)
     - +4.502 (global routes)
     - --
     - 326 (229 in the trial route)
     - --
     - 1,060,259 (global routes)
     - pnr-trees.rst
   * - pnr-trees I1
     - 8ce4bda (run F's netlist and global placement)
     - detailed placement and trial route
     - -3.136 (placed)
     - -345.5 (placed)
     - +5.931 (placed)
     - --
     - 166 (trial route)
     - --
     - 1,021,426 (placed)
     - pnr-trees.rst
   * - pnr-trees I2
     - 8ce4bda with trees on nets of more than 64 loads only (not committed)
     - detailed placement and trial route
     - -6.003 (placed)
     - -802.5 (placed)
     - +5.914 (placed)
     - --
     - 0 (trial route)
     - --
     - 1,018,001 (placed)
     - pnr-trees.rst
   * - pnr-trees I3
     - 8ce4bda with trees on nets of more than 32 loads only (not committed)
     - detailed placement and trial route
     - -3.461 (placed)
     - -426.0 (placed)
     - --
     - --
     - 28 (trial route)
     - --
     - 1,019,001 (placed)
     - pnr-trees.rst
   * - pnr-trees I4
     - 7ead4e1 (run F's netlist and global placement)
     - global route with 121 tracks of overflow; not routed in detail
     - -8.519 (global routes); -3.726 (tree); -3.452 (placed)
     - -1,423.9 (global routes); -201.3 (tree); -358.1 (placed)
     - +4.585 (global routes)
     - --
     - 121 (19 in the trial route)
     - --
     - 1,056,653 (global routes)
     - pnr-trees.rst
   * - pnr-relayout A
     - 58ac949 with ``route_repair`` 1 (run I4's tree)
     - global route, repair on the global routes stopped after 24 minutes
     - -8.519 (global routes, before the repair)
     - -1,423.9 (global routes)
     - +4.585
     - --
     - 121
     - --
     - 1,056,653
     - pnr-relayout.rst
   * - pnr-relayout K
     - 90522a8 with runs/patches/tree-cells-at-loads.patch (run I4's placement)
     - global route with 122 tracks of overflow; not routed in detail
     - -6.991 (global routes); -2.999 (tree)
     - -1,674.6 (global routes); -248.4 (tree)
     - +4.912 (global routes)
     - --
     - 122
     - --
     - 1,054,007 (global routes)
     - pnr-relayout.rst
   * - pnr-relayout K2
     - as K, clock gates not moved
     - tree; global route stopped
     - -2.663 (tree)
     - -277.9 (tree)
     - +5.537 (tree)
     - --
     - --
     - --
     - 1,053,784 (tree)
     - pnr-relayout.rst
   * - pnr-relayout J
     - 90522a8 (run I4's placement)
     - final database without the ECO stage (it stopped with DRT-0206); full sign-off
     - -7.963 (sign-off); -7.825 (extracted, detailed route); -7.612 (global routes); -3.771 (tree)
     - -957.9 (sign-off); -932.9 (extracted); -1,188.3 (global routes); -201.3 (tree)
     - +3.892 (sign-off)
     - -1.167 (sign-off, ss)
     - 3
     - 17 (sign-off); 66 router violations after the detailed route
     - 1,025,220 (sign-off)
     - pnr-relayout.rst
   * - pnr-relayout L1
     - f00f03e (run J's routed database)
     - ECO clock step; timing round's route stopped in its first iteration
     - -8.090 (extracted after the clock step); -4.984 (timing repair's count)
     - -931.1 (extracted after the clock step)
     - +3.918 (extracted)
     - -0.967 (extracted, flow corners)
     - --
     - 15 router violations after the clock step
     - 1,057,180 (after the clock step)
     - pnr-relayout.rst
   * - pnr-relayout L2
     - 6f593b2 (run J's routed database)
     - ECO clock step; timing round's route stopped after seven iterations
     - -7.620 (extracted after the clock step); -4.720 (timing repair's count)
     - -933.2 (extracted after the clock step)
     - +3.918 (extracted)
     - -0.574 (extracted, flow corners)
     - --
     - 0 router violations after the clock step; 10,181 in the timing round's route
     - 1,057,255 (after the clock step); 1,080,399 (after the timing repair)
     - pnr-relayout.rst
   * - pnr-relayout L
     - 43eb7a8 (run J's routed database, run L2's clock step)
     - final database after the ECO stage (clock mends, antenna round; timing round off); full sign-off
     - -7.157 (sign-off); -7.620 (extracted after the clock step)
     - -852 (sign-off); -933.2 (extracted after the clock step)
     - +3.974 (sign-off)
     - -0.290 (sign-off, ss)
     - 3 (run J's global route)
     - 24 (sign-off); 111 router violations after the antenna round
     - 1,032,674 (sign-off)
     - pnr-relayout.rst
   * - pnr-relayout M1
     - 3df444a's ECO stage with the extracted parasitics alone (run L's clock and extraction steps)
     - ECO timing round and the global route anew; stopped before the detailed route
     - -10.598 (global routes); -4.720 (timing repair's count)
     - --
     - --
     - --
     - 18
     - --
     - 1,080,424 (after the timing repair)
     - pnr-relayout.rst
   * - pnr-relayout M
     - 3df444a (run L's clock and extraction steps)
     - ECO timing round, global and detailed route anew (0 router violations); antenna round stopped with ODB-0269
     - -7.579 (global routes); -3.576 (timing repair's count); -7.620 (extracted before the round)
     - -974.9 (global routes)
     - +3.714 (global routes)
     - +0.021 (hold repair's count, flow corners)
     - 17
     - 0 router violations after the detailed route
     - 1,081,375 (after the timing repair)
     - pnr-relayout.rst
   * - pnr-relayout L-clean
     - c1679dc (clean checkout, empty build folder; run L's flow)
     - ``make signoff`` from synthesis to a full sign-off; the same figures as run L
     - -7.157 (sign-off)
     - -852 (sign-off)
     - +3.974 (sign-off)
     - -0.290 (sign-off, ss)
     - 3
     - 24 (sign-off); 111 router violations after the antenna round
     - 1,032,674 (sign-off)
     - pnr-relayout.rst
   * - pnr-eco-round S1
     - 61e5c66 with runs/patches/eco-round-s1.patch (run L-clean's clock and extraction steps)
     - timing round by sizing and hold repair; its route (122 router violations after nine iterations); stopped before the antenna round
     - -5.200 (timing repair's count); -7.620 (extracted before the round)
     - -447.8 (timing repair's count)
     - --
     - -0.054 (hold repair's count, flow corners)
     - --
     - 122 router violations
     - 1,063,252 (after the timing repair)
     - pnr-eco-round.rst
   * - pnr-eco-round S2
     - 61e5c66 with runs/patches/eco-round-s2.patch
     - timing round with delay buffers at clock gates; its route (0 router violations); antenna round's route stopped
     - -4.430 (timing repair's count)
     - -413.3 (timing repair's count)
     - --
     - +0.035 (hold repair's count, flow corners)
     - --
     - 0 router violations after the timing round; 9,269 in the antenna round's fourth iteration
     - 1,064,440 (after the timing repair)
     - pnr-eco-round.rst
   * - pnr-eco-round S3
     - 61e5c66 with runs/patches/eco-round-s3.patch
     - timing repair (every driver over the transition limit sized); stopped at the start of its route
     - -3.869 (timing repair's count)
     - --
     - --
     - --
     - --
     - --
     - --
     - pnr-eco-round.rst
   * - pnr-eco-round S4
     - 61e5c66 with runs/patches/eco-round-s4.patch
     - timing round with port register delays and recovery timed; its route stopped (12,106 router violations after its fifth iteration)
     - -3.869 (timing repair's count)
     - -401.6 (timing repair's count)
     - --
     - +0.036 (hold repair's count, flow corners)
     - --
     - 12,106 router violations
     - 1,080,793 (after the timing repair)
     - pnr-eco-round.rst
   * - pnr-eco-round S5
     - 61e5c66 (run L-clean's clock and extraction steps)
     - timing round's route (0 router violations); antenna round's route stopped
     - -4.434 (timing repair's count)
     - -411.8 (timing repair's count)
     - --
     - +0.035 (hold repair's count, flow corners)
     - --
     - 0 router violations after the timing round; 8,622 in the antenna round's fourth iteration
     - 1,066,082 (after the timing repair)
     - pnr-eco-round.rst
   * - pnr-eco-round S
     - 69f44a1 (clean checkout, empty build folder)
     - ``make signoff SIGNOFF_ARGS=--record`` to a full sign-off; not taken (the flow keeps run L's ECO stage)
     - -15.213 (sign-off); -4.434 (timing repair's count)
     - -1,165 (sign-off, endpoints)
     - --
     - -0.116 (sign-off, ss)
     - 3
     - 132 (sign-off); 711 router violations after the antenna round
     - 1,041,491 (sign-off)
     - pnr-eco-round.rst

2 Sign-off Figures
==================

``runs/signoff.csv`` is generated: ``signoff run signoff/tce.toml
--record`` writes it in a full sign-off run, and a later full run
without ``--record`` compares against it. The committed file is that of
run pnr-relayout L, recorded by its full sign-off run (``signoff run
signoff/tce.toml -j 14 --record``); run pnr-relayout J's file is in
the history at commit 032584c, run pnr-link H's at commit 5a82e2a, run pnr-centre-route D's at commit 8280692,
and release 1.0's (run pnr-release U) at commit b3c334d.
