# Hatiora-TCE template compare engine

The template compare engine (`tce`) is one compare channel of a
mask-inspection image processor. Eight lanes resample a stored 128 x 128
reference cell at the tracked sub-pixel phase, compare it with the
observed pixels, fit gain and offset per cell, and stream out residuals,
defect flags and cell scores. The block is ported from IHP SG13G2 to
sky130_fd_sc_hd at 75 MHz, with eight 512x32 SRAM macros, and the same
RTL commit is synthesized for IHP SG13G2 as the reference netlist.

![Routed tce block of release 1.0 (run U), registers of seven unit groups](runs/images/tce_release_route_small.png)

**Release 1.0. The block is not signed off.** Release 1.0 is the routed
design of run U (run record pnr-release): commit b3c334d built by
`make signoff` from a clean checkout in an empty build folder (the
checkout moved from 0d75db9 to b3c334d, which changes only the ECO
stage, before that stage began), then `make views`. Its sign-off run
gives SIGNOFF OPEN: 22 checks pass, and slack, electrical, clocks,
routing, antenna, drc and lvs are open. `signoff/pending` lists each
with its figure, and `signoff run --release` was not run, since items
are open. The release commit changes no build input of commit b3c334d.
The commits after it change the clock-tree stage (run record
pnr-clock); that flow has been run to global route only, so every
figure below is still run U's. From commit d14848f the lanes' resample
registers are fixed for a second global placement, which took the
global routes from -8.965 to -3.697 ns with 31 routing cells over
capacity in the router's report against 81 (run record pnr-lanes).
From the next change the global router weighs wire resistance in its
layer choice, which took the same tree's global routes to -3.197 ns
(TNS -807.8 ns) and improved all four perturbed starts by 0.30 to
1.55 ns, and the clock trunks carry the plan's rule of double width and
double spacing, at -3.239 ns with no overflow in the router's table
(run record pnr-global-route, runs M and W). About 0.5 ns of that miss
is clock skew and the rest the data paths from the column macros' read
registers into the lanes and the fit accumulator's sums.
That flow too has been run to global route only. An early clock for
the read registers, a mapping that keeps ABC's upsized gates, two
placements of the tracking loop below the stack and the repair on the
global routes with the routing rules taken off were tried on it and not
taken (run record pnr-loop). Neither were a higher placement density,
an input register stage for the fit sums, nor estimates that carry the
global routes' wire loads into the repairs (run record pnr-estimate).
Read again without a new run, run W's global-route estimate holds
243.5 pF of stubs from each pin to the centre of its routing cell, worth
1.0 ns; without them `clk_core` still misses by 2.244 ns with 399
failing endpoints, and on the router's own estimate the worst slacks
of each lane's nine tracking-loop edges sum to -3.7 to -8.7 ns (run
record pnr-budget). Closing the slow corner thus needs 2.2 to 3.2 ns on more
than forty path classes, most of them edges of the tracking loop, whose
stage count the requirements fix.

Each open class has had three or more attempts (run records
pnr-closure, pnr-channel, pnr-rc, pnr-release). Their common cause is
the floorplan: the two centre-stack macros block met1 to met4, so nets
between the west and east gaps run around the stack, the repair buffers
them for the placement estimate, and the gaps beside the stack crowd.
The routing, DRC and LVS faults lie there. A repair on the global
routes' parasitics gains only 0.6 ns once its nets are routed again
(run E3), so the global-route stage does not repair, and the ECO stage
runs an antenna round with every placed cell locked (695 nets over the
ratio before it, 44 after it) but no timing round. Closing the block
needs a floorplan whose stack leaves a signal path across it, or lanes
kept on one side of it.

## Targets and measured results

Each figure names its run; the run records in `runs/` give the commits.
Timing is at the slow corner (ss, 1.60 V, 100 C) with 5% OCV unless a
row says otherwise. Run U is release 1.0 (commit b3c334d).

| Target (requirements) | Measured | Met | Run |
|---|---|---|---|
| clk_core 75 MHz (13.333 ns), setup at ss with OCV | -8.990 ns at ss (577 of 21,080 endpoints; `m_axis_tready` into the packer's output gate, then the read registers into the lanes' blend); -1.271 ns at tt, +3.317 ns at ff | no | U, full sign-off |
| hold at ss and ff | ss -0.696 ns, tt -0.405 ns, ff -0.231 ns, at the scan input of `u_fit_accum.mixed[124]`, in both modes | no | U, full sign-off |
| clk_pix 62.5 MHz, asynchronous | +2.545 ns at ss (worst clk_pix path of sign-off's setup report) | yes | U, full sign-off |
| modes func and scan shift at 25 MHz | both timed in every corner; shift setup +3.444 ns at ss | no (hold) | U, full sign-off |
| full scan in 8 chains, with clock gating | 6 chains of 1,311 flops on clk_core and 2 of 1,221 and 1,222 on clk_pix; clock gates proved by sign-off | yes | U |
| uncertainty 0.4 / 0.5 ns setup, 50 ps hold | in the SDC of both modes | yes | constraints |
| input delay 6.4 ns, output delay 5.3 ns | in the SDC; port skew at the port registers 1.104 ns at ss against 0.5 ns (shift 1.732 ns against 1.2 ns) | no | U, full sign-off |
| recovery of the resets | -0.895 ns from rst_core_n into `u_fifo.core_catch` (21 endpoints) | no | U, full sign-off |
| utilization 46% at RTL freeze | 45.5% on the placed design at freeze (run pnr-freeze); 45.3% for the netlist with the outline's 15% repair allowance, 53.5% placed and routed | at freeze; no since | pnr-freeze, U |
| outline 1.6:1, long edge south | die 2,736.08 x 1,719.04 um (4,703,431 um2, the locked goal) | yes | U |
| static IR drop 3% per rail | 0.44% (7.9 mV) on the worse rail, with ideal sources at the 124 met5 pin shapes | yes | U, full sign-off |
| SRAM power estimate 5 mW a macro | 134.3 mW in the workload at tt (macros 40.6 mW, clock 21.2 mW) | estimate | U, full sign-off |
| about 38,000 placed cells (plan) | 90,076 logic cells at synthesis, 112,947 placed cells by sign-off's count; the locked limit of 76,000 is passed by the size check | counted | U, doc/port_record.rst |
| throughput 8 px per clk_core cycle against a 500 Mpx/s tap | 500.000 Mpx/s on the workload, 594.9 Mpx/s capacity | yes | bench `test=workload`, `test=capacity`, U |
| signals on met1 to met4, grid on met4 and met5 | wires within the layer limits (floorplan check) | yes | U |
| DRC clean | 151 violations (113 m1.2, 27 m2.2), at the routing violations | no | U, full sign-off |
| LVS clean | no macro-edge faults; 53 shorts from the routing violations | no | U, full sign-off |
| antenna clean | 44 nets over the ratio after the ECO antenna round | no | U, full sign-off |
| routing clean | 243 shorts by sign-off's count (926 violations at the router's end) | no | U, full sign-off |
| measured result 1: IHP netlist passes the testbench | 97,884 instances at commit b3c334d, all twelve runs pass | yes | U (`scripts/check_ihp_netlist.sh`), runs/ihp-netlist.rst |
| measured result 2: port record | `doc/port_record.rst` from its generator at commit b3c334d: 94,573 cells on sky130hd, 97,880 on IHP SG13G2 | yes | U (`make port-record`) |

RTL freeze: the RTL was frozen at commit c5cacde (specification, section
11). The two later changes name their review findings.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, port record |
| `rtl/` | SystemVerilog RTL, one module per file; kit wrappers in `rtl/kit/` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | case files, four-state, scan and test-mode benches, checks bound into the RTL |
| `constraints/` | SDC by mode (`func`, `shift`), per-kit values in `constraints/kit/` |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing and finish scripts |
| `scripts/` | the project's own checks and the port record generator |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |

## Required tools

The project needs the machine's `signoff` command (the sign-off tool;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A and
ihp-sg13g2 kits under `$PDK_ROOT`.

## Building

`build/` may be a link to a cache folder. A stage reruns only when the
content of its inputs changes.

| Command | Result |
|---|---|
| `make ci` | the test command: function checks beside the flow through global placement (placer not timing-driven) and its legalization, then the floorplan and flow checks beside the early sign-off |
| `make synth` | sky130hd netlist |
| `make place` | placed and scan-stitched database, with the floorplan and flow checks |
| `make cts` | clock trees and the repair after them in mode `func`, then the hold repair in mode `shift` |
| `make route` | global route (`5_1_global.odb`), then detailed route (`5_route.odb`) |
| `make eco` | the ECO stage (`5_eco.odb`): one antenna round on the routed wires, diodes legalized with every placed cell locked and their nets routed again; the timing round is off (`eco_round` in `flow/eco.tcl`) |
| `make finish` | fill and the routed GDS |
| `make views` | hand-off views in `build/tce/views` from the final database: GDS, abstract LEF, netlist, SDC of both modes, and SPEF and timing model at the slow, typical and fast corners |
| `make check-views` | each corner's timing model read back in sta, with its port paths and the clock arrival at the port registers against the routed block (`reports/views_ports.txt`) |
| `make signoff` | `signoff run` on the final database and GDS, beside the own scripts (floorplan and flow checks, four-state, internal and scan checks, the IHP netlist check and the port record); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make port-record` | the IHP netlist and `doc/port_record.rst` |
| `scripts/report_clocks.tcl` | clock insertion delay by branch at one corner on a routed database and its SPEF (`CHECK_ODB`, `CHECK_SPEF`, `CHECK_CORNER`) |
| `scripts/fit_layer_rc.py` | the wire capacitance per layer fitted to an extracted SPEF, the source of the kit file's values |
| `scripts/report_loop.tcl` | the tracking loop's worst slack edge by edge for each lane, on any stage's database (`CHECK_ODB`, `CHECK_PARASITICS`, `CHECK_SPEF`, `CHECK_LANES`, `CHECK_OUT`) |
| `scripts/spef_pin_stubs.py` | a global-route SPEF with the pin halves of the router's stubs put back, or with the stubs removed |

The runs behind the figures used the defaults `THREADS=4`,
`DROUTE_THREADS=14` (the thread count of the detailed router and of the
ECO stage, an input of both stages) and `SEED=42`. Two builds of the
same commit from empty build folders on one machine (runs S and U of
run record pnr-release) agree to the third decimal of the placed and
tree WNS but not in every digit of TNS and cell count, so a figure names
the run that made it.

## Test command

```
make ci
```

`make ci` runs the model tests, the four-state check, the internal checks and the sign-off function checks beside the flow through global placement and scan stitching. The global placement is legalized without the repair, which judges no structure and took 22 of the 35 minutes that CI took when it ran the full placement stage. On the legalized database CI then runs the floorplan and flow checks beside the early sign-off. A rehearsal of commit 109b717 on a clean clone with an empty `HOME` took 10.3 minutes, on a machine that ran two placements at the same time. The function checks' times below are the sign-off tool's own, and the flow steps' times come from that rehearsal's logs.

| Step | Minutes |
|---|---|
| model tests, four-state check, internal checks | 1 |
| sign-off function checks (design, bench, coverage, mutants) | 4.5 |
| synthesis | 5.2 |
| floorplan and grid | 0.5 |
| global placement and scan stitching | 2.5 |
| legalization | 0.1 |
| floorplan and flow checks | 0.5 |
| early sign-off | 1.7 |

## Open items and known weaknesses

- `signoff/pending` lists each check that fails in the full sign-off run of release 1.0 (run U), with its figure, and the floorplan check's placed utilization.
- The clock gates' scan-enable paths are not timed in mode `func` during the flow, since no flow file sets `test_inputs_free` though the SDC's comment says so (review finding CR-36).
- Setup at the slow corner. With the fitted wire loads the placement repair inserts about 16,000 buffers (cell area +32%), and the placed design reads -2.4 to -4.4 ns (TNS about -190 ns). The worst paths run through a lane's row select, vertical blend and template product. The lanes combine data from the even macros (west column, upper stack) and the odd macros (east column, lower stack), and the placer spreads each lane to both sides of the centre stack, so those paths cross the stack up to three times (run record pnr-rc). Holding each lane's logic together is still open: the unit guides of the placement plan did not do it, fences on the lane registers stopped the global placer (run pnr-release F), and only the registers carry a lane's name after flat synthesis. Fixing the lanes' resample registers for a second global placement took the placed miss to -1.8 to -2.4 ns in four runs, against -4.4 to -6.9 ns without (run record pnr-lanes), but lane 1 stays split across the stack and the compare stages spread under it (review finding CR-38).
- Utilization. The outline was sized for a 15% repair allowance, and the repair on the real loads adds about a third, so the placed design is at 50.7% against 46% +- 3. The floorplan check reports that as a failure in `make place` and `make signoff`.
- Global route. Fill cells keep lane logic out of the read-register bands through placement and the tree, and are removed before global routing, which then ends without overflow (run pnr-release K2). Nets between the west and east gaps still run around the centre stack, since the macros block met1 to met4: on the global routes one buffer drives 1.5 pF, about 7 mm of wire.
- Repair on the global routes is off. The electrical repair reroutes the design incrementally after each net that it mends, and with about 24,500 pins over the transition limit it did not finish its first table row in 20 minutes (run pnr-release R). A probe that repaired on the global routes' parasitics read back as SPEF, with mended nets estimated from placement, took the estimate from -10.8 to -3.4 ns in minutes (run record pnr-release, probe E2), but the mended nets are timed by placement estimates and the global route after it had not ended in 50 minutes, so the figure is not judged and the method is not yet in the flow (review finding CR-23). On the lane-anchored placement the incremental repair again printed no row after its first in 45 minutes (run pnr-lanes K), and the read-back method, put into the stage with a new route of the whole design, took the estimate from -3.697 to -2.482 ns in three minutes but read -5.660 ns on its own new routes (run pnr-lanes K3), so the stage keeps no repair. Each read-back also lacked the pin half of every stub's capacitance, about 0.5 ns of load (run record pnr-budget). With the resistance-aware router the same method gained 0.14 ns on its new routes (-3.197 to -3.056 ns), and the incremental repair stopped after 70 minutes with GRT-0183 (heap underflow) on a clock-gate net (runs pnr-global-route B and I).
- The ECO stage's timing round is off, so no repair runs on extracted wires (CR-24); the stage runs one antenna round with every placed cell locked (CR-25). A fresh-session route of a small change works (50 nets, 494 violations after the first iteration, probe E1); the round of run pnr-channel changed 22,550 nets and its route diverged.
- Antenna. The ECO stage's round locks every placed cell, so its diodes take free sites and no routed cell moves; it took run U from 674 nets over the ratio to 44. A second round (run T) took them to 16 but doubled the router's own violation count, so the stage runs one.
- Lane fences stopped the global placer (run pnr-release F): the groups settle long before the other cells (GPL-0307), and the placer takes every placement blockage off each region's area (GPL-0305).
- Clock tree. A root buffer at the `clk_core` port (commit c1cc216) drives the port's loads (run pnr-rc B). From commit ab03449 the SRAM clock pins join the register tree after it is built, and each clock gate moves to an earlier tree net within 400 um, which took the register clock pins from 4.94 to 6.62 ns to 4.84 to 5.28 ns (10th to 90th percentile, slow corner, placement estimate) and the tree stage from -3.556 to -3.390 ns (run record pnr-clock, run G). The read-word gate of odd bank 1 stays 1.3 ns late, with no earlier net in reach. That flow has had no detailed route or sign-off run: release 1.0's figures are those of the flow before it.
- Global route on a new machine. Rebuilt from an empty build folder, the release flow stopped at global route with three routing cells over capacity (run pnr-clock B), where run U had passed. Of the six global routes of run record pnr-clock only run G's was let through by the router, and its congestion report still lists 62 cells over capacity in and beside the gaps, so the margin at global route is a few tracks and the stage's result is not reproducible between builds. Earlier records judged global routes by the router's stop alone. With the lane anchors all four global routes of run record pnr-lanes were let through, with 14 to 34 cells over capacity in their reports, while one of the four without them stopped with congestion.
- Router margin. Run W's global route ended without overflow only after 42 extra passes, and small changes to the tree or the netlist stopped it with 81 and 105 cells over capacity at the west gap's mouth below the stack (runs pnr-loop E1 and N). A read-register clock feed that gained 0.72 and 0.18 ns in two other starts was dropped for that reason and for a third start without gain (run record pnr-loop).
- Wire estimate. Every stage before global route times about half of the wire load that the global routes give (2.1 times the placement estimate's wire capacitance on the 82,000 nets under 5 fF, 1.4 times on longer ones, in run W), so the placement and tree figures overstate the design by about 1.5 ns. Of that, 1.0 ns and 243.5 pF are the router's stubs from each pin to the centre of its 6.9 um routing cell, which a detailed route draws only to the nearest point of the route (run record pnr-budget). Repairs on an estimate with the global routes' effective resistance and capacitance added 5,700 buffers and ended worse, even on that estimate (run pnr-estimate C1). Whether the detailed routes follow the global routes on the short nets is not measured (review finding CR-47).
- Placement density. At 0.75 and 0.85 the placer diverged and the global routes overflowed (runs pnr-estimate D075 and D085); the setting stays at 0.60, which the placer raises to 0.64.
- The reset distribution is built by the electrical repair as a chain: 30 buffers in series carry the core reset to the fit solver's divider (11.5 ns at the slow corner).
- Shift-mode hold is repaired after the tree only; the repairs at global route and in the ECO time mode func (review finding CR-6).
- The gated read-register clocks rise 0.37 ns after the macro clock at the fast corner, against the 1 ns that the macro's model holds its output; no flow check holds that margin (CR-11, an estimate).
- The unit guides of the placement plan did not hold the units and cost timing (run pnr-plan), so they are off.
- Three mutants survive the sign-off mutant check. One inverts bit 3 of a 14-bit partial sum of lane 5's x gradient after the last term that can carry into bit 6, so the rounded gradient never changes (an exhaustive check of the adder chain showed no input that reveals it). One holds the template store's read-pending condition at 1, and one inverts the test enable of the tracker's error clock gate. Neither changes a port of the design, which is all that the sign-off bench may observe. `scripts/check_internal.sh` catches both: it binds a store read check and a clock gate check into the RTL under every bench run and adds a test-mode run that holds `scan_en` high. The sign-off tool cannot count these catches, because it simulates its mutants on a flattened copy of the design.
- The scan shift check needs the template store's read-pending flop loaded with 0, because the SRAM outputs are unknown in capture and there is no memory bypass in test mode.
- The SRAM read path rests on a typical-only view, so its figures are estimates.
- The static IR figure treats the 124 met5 supply pins as ideal sources, as a block fed from the top's straps; the top's own drop comes on top.
- The placed cell count is far above the plan's 38,000; the specification's Size section carries the counted figure. The locked limits give 76,000 cells, which the sign-off size check passes.
