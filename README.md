# Hatiora-TCE template compare engine

The template compare engine (`tce`) is one compare channel of a
mask-inspection image processor. Eight lanes resample a stored 128 x 128
reference cell at the tracked sub-pixel phase, compare it with the
observed pixels, fit gain and offset per cell, and stream out residuals,
defect flags and cell scores. The block is ported from IHP SG13G2 to
sky130_fd_sc_hd at 75 MHz, with eight 512x32 SRAM macros, and the same
RTL commit is synthesized for IHP SG13G2 as the reference netlist.

![Routed tce block of release 1.0 (run U), registers of seven unit groups](runs/images/tce_release_route_small.png)

## Status

**The block is not signed off.** The RTL at this commit, with the input
link mended (commit ef8934d), is laid out as run L of run record
pnr-relayout: run J's routed database (run H's netlist and global
placement, buffer trees by location on the nets of high fanout, the
pixel clock port's wire repeated to the scan clock mux, clock trunks
without their rule, a global route with 3 tracks of overflow, the
detailed route), then the ECO stage of commit 43eb7a8 and the finish
stage, by `make`. The ECO stage mends the routed clock tree (SRAM clock
pins on buffers of their own, gated tree buffers moved toward their
loads, the loader gate's long output repeated), extracts in a session
of its own, and runs one antenna round; its timing round is off, since
its incremental route did not converge (run L2) and, with the whole
design routed anew after it, the stage stopped in its antenna round
(run M of that record, section 12), so **no timing repair runs on the
routed wires**. `make` at this commit runs these same stages: the
flow, constraints and RTL are those of commit 6b8bfa7, which built run
L, and `make signoff` from a clean checkout of commit c1679dc rebuilt
it with every figure of `runs/signoff.csv` the same (run L-clean of
that record, section 14). Its full sign-off run (`signoff run signoff/tce.toml -j 14
--record`, 53 minutes, which wrote `runs/signoff.csv`) gave
`SIGNOFF OPEN tce (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record`. The crossing check passed in that same run. Equivalence,
gate-level simulation, parasitics, power and IR pass. The checks that
fail are listed with their figures in `signoff/pending`, and the target
table below is run L's where its run column says L. It is not a
release. Release 1.0 (run U of run record pnr-release, commit b3c334d)
is the last release, also not signed off (setup at ss -8.990 ns).

Run record pnr-relayout, section 10, sets these figures beside those of
run D (the RTL before the mend), run H (the mend's first layout) and
run J (run L's database before the ECO stage). Run L is better than run
D on hold, clock-pin slew, capacitance, open nets, shorts, extracted
nets and DRC, and worse on setup, recovery and port skew in mode func,
slew, spacing markers, antenna and LVS shorts; it is worse than run H
on hold at ss and tt, antenna and LVS shorts. So the layout does not
yet meet the aim of being no worse than run D on every figure.

A timing round on the routed wires was tried in the ECO stage (run
record pnr-eco-round): delay buffers at clock gates by slack and at
early port registers, sizing for the transition limit and for setup,
and hold repair. On run L's clock step it took setup from -7.620 to
-4.434 ns by the repair's own count, but the reroute of the nets that it
changed drew 29 of them round the crowded south band (42.3 mm more
wire than in run L), and the full sign-off run of that layout (run S, `make
signoff` from a clean checkout) read -15.213 ns at ss. So `flow/eco.tcl`
is run L's again, and the round stands as patches in `runs/patches/`.

Since release 1.0 main has changed in four ways:

- Interface. The output port register and one skid entry take
  `m_axis_tready` directly, and the packer and its clock gates a
  registered ready (review finding DR-18). A reset of one domain reaches
  the other only through a pulse catcher and a synchronizer, so no flop
  of the running domain changes between its own clock edges (DR-19,
  CR-48). All twelve bench runs, coverage, mutants, the four-state and
  internal checks pass at commit 0e09cd5, and on run D's final database
  sign-off's equivalence, crossings and gate-level simulation pass, as
  does the project's scan check.
- Input link. The pixel side's catcher gates `s_axis_tready` and the
  input slice's accept, so no beat is accepted while either reset is
  low; the write pointer publishes an entry one cycle after its write, so
  a write cut by a reset is never published; each catcher's read-back is
  held set by its own side's reset, and each side enters RUN only on a
  flag read low since it last ran, so the link comes up once after a
  short pulse (review finding CR-49, Specification 8.3). The bench,
  coverage, mutants, the four-state, internal and input-link checks pass
  at commit ef8934d, and on run H's final database (run record
  pnr-link) so do sign-off's equivalence, gate-level simulation and
  crossing checks.
- Floorplan. The centre column's middle slot is free, so the lanes,
  crossbars, tracker and address generator take the open middle and the
  gaps beside it, and synthesis keeps each lane's hierarchy so that
  placement holds a lane by its name (specification, section 10). Its
  best global route so far is run D of run record pnr-centre (commit
  2ce53fe): no overflow, `clk_core` -3.488 ns (TNS -776.8 ns) on the
  global routes. The clock root, the scan mux's tap and soft blockages
  at the centre-bottom macro's corners removed run M's overflow and
  its shift hold damage (636 hold buffers, now 19). What limits it: the
  fit accumulator's wires, the parser about 1,000 um from the FIFO, and
  0.8 to 1.0 ns of clock skew on loop edges 4, 5 and 8.
- Calibration. Run W's flow, routed in detail with no repair and
  extracted at the slow corner, misses `clk_core` by 2.439 ns against
  -3.239 ns on its global routes, so the global-route estimate is
  0.800 ns pessimistic (run record pnr-calibration, run C). That routed
  design times better than release 1.0 (-8.990 ns in sign-off) on the
  flow's own extraction, but it holds 645 router violations and has had
  no ECO stage or sign-off run, so it is not a release.

RTL changes to the tracking loop were tried and not taken (run record
rtl-budget). The route gate of the specification's floorplan section (no
global-route overflow, also with 10% less capacity, and `clk_core`
setup on the global routes plus the estimate's measured pessimism at
least -0.3 ns) is not passed: run D's capacity test did not end in an
hour, and run D, routed in detail at commit 2ce53fe (40 minutes, 28
router violations, 599 antenna nets), reads -3.278 ns extracted at the
slow corner before its ECO stage against -3.488 ns on its global
routes, a pessimism of 0.210 ns on this floorplan, and misses the gate
by 2.978 ns (run record pnr-centre-route).
Open items and known weaknesses are listed in
`runs/open-items.rst`.

## Targets and measured results

The table is that of the last full sign-off run: run L of run record
pnr-relayout, the RTL of the input link's mend (commit ef8934d) on the
centre-open floorplan, routed by the flow of commit 90522a8 (run J) and
taken through the ECO stage of commit 43eb7a8 and the finish stage (see
the status above), judged by `signoff run signoff/tce.toml`. The rows measured by the bench are of the present
RTL. It is not a release; release 1.0's figures (run U, commit b3c334d)
are in run record pnr-release. Timing is at the slow corner (ss,
1.60 V, 100 C) with 5% OCV unless a row says otherwise.

| Target (requirements) | Measured | Met | Run |
|---|---|---|---|
| clk_core 75 MHz (13.333 ns), setup at ss with OCV | -7.157 ns at ss (652 of 21,290 endpoints; worst `u_fit_accum.mixed[129]` into `u_fit_accum.tree_to[21]`); setup passes at tt and ff | no | L, full sign-off |
| hold at ss and ff | ss -0.290 ns, tt -0.194 ns (scan input of `u_parser.beat_data[51]`), ff -0.118 ns (scan input of `u_fit_solver.denominator_high_carry[17]`), in both modes | no | L, full sign-off |
| clk_pix 62.5 MHz, asynchronous | +3.974 ns at ss (worst clk_pix path of sign-off's setup report) | yes | L, full sign-off |
| modes func and scan shift at 25 MHz | both timed in every corner; hold fails in both, recovery in func only | no (hold, recovery) | L, full sign-off |
| full scan in 8 chains, with clock gating | 6 chains of 1,327 or 1,328 flops on clk_core and 2 of 1,226 on clk_pix (the project's floorplan check on run L's final database); clock gates proved by sign-off | yes | L, full sign-off |
| uncertainty 0.4 / 0.5 ns setup, 50 ps hold | in the SDC of both modes | yes | constraints |
| input delay 6.4 ns, output delay 5.3 ns | in the SDC; port skew at the port registers 0.658 ns against sign-off's 0.5 ns bound in func (2 of 291 registers), passing in shift; max-delay port paths -1.038 ns (`rst_core_n`) and -1.037 ns (`scan_in[6]`) | no | L, full sign-off |
| recovery of the resets | -0.907 ns from `rst_core_n` into `u_fifo.core_reset_seen` (7 of 515 endpoints) in func; passes in shift | no | L, full sign-off |
| utilization 46% at RTL freeze | 45.5% on the placed design at freeze (run pnr-freeze); 47.1% for the present netlist in the frozen outline; 51.6% placed (run J's placement, which run L keeps), 54.1% on run L's final database (the project's floorplan check, listed as open in `signoff/pending`) | at freeze; no since | pnr-freeze, J, L |
| outline 1.6:1, long edge south | die 2,736.08 x 1,719.04 um (4,703,431 um2, the locked goal) | yes | L |
| static IR drop 3% per rail | 0.40% (7.15 mV) on the worse rail (VSS) | yes | L, full sign-off |
| SRAM power estimate 5 mW a macro | 132.5 mW in the workload at tt (sign-off's total), of which 40.6 mW in the macros and 19.1 mW in the clock network | estimate | L, full sign-off |
| about 38,000 placed cells (plan) | 96,656 cells in the synthesized netlist by sign-off's count (`synth_cells`); 1,032,674 um2 of cells on the final database; the locked limit is passed by the size check | counted | L, full sign-off |
| throughput 8 px per clk_core cycle against a 500 Mpx/s tap | 500.000 Mpx/s on the workload; capacity 593.6 Mpx/s sustained (600 Mpx/s within a cell), 594.9 Mpx/s measured over the window from the first to the last residual of five cells | yes | bench `test=workload`, `test=capacity` at ef8934d |
| no port accepts a transfer while the logic behind it is in reset | no beat accepted at a `clk_pix` edge while `rst_core_n` or `rst_pix_n` is low, with a beat offered at every edge of each reset | yes | bench `test=reset_pix`, `test=reset_core` at ef8934d |
| signals on met1 to met4, grid on met4 and met5 | no wire on met5 in the detailed route and in the ECO stage's routes; the project's floorplan check passes its layer rows on run L's final database | yes | J, L |
| DRC clean | 24 violations in the final GDS: 1 m1.1, 18 m1.2 and 5 m2.2 (width and spacing, at the routing check's markers) | no | L, full sign-off |
| LVS clean | 15 shorts (one with VDD), at the routing check's markers; no open and no macro-edge fault | no | L, full sign-off |
| antenna clean | 58 nets over the ratio after one antenna round (820 before it) | no | L, full sign-off |
| routing clean | no open net; 26 shorts and 26 spacing markers by sign-off's count | no | L, full sign-off |
| measured result 1: IHP netlist passes the testbench | 101,595 instances at commit c1679dc, all twelve runs pass (the IHP netlist check of `make signoff`); 101,650 at commit 0e09cd5 | yes | L-clean (run record pnr-relayout, section 14); runs/ihp-netlist.rst, section 3 |
| measured result 2: port record | `doc/port_record.rst` from its generator on the present RTL (commit 63a06c2): 96,656 sky130hd and 101,591 ihp-sg13g2 standard cells | yes | L-clean (`make port-record` in `make signoff`) |

RTL freeze: the RTL was frozen at commit c5cacde (specification, section
11). The three later changes name their reasons: review findings DR-18 and
DR-19, and the input link's faults at resets (commit ef8934d).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, port record |
| `rtl/` | SystemVerilog RTL, one module per file; kit wrappers in `rtl/kit/` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | case files, four-state, scan, test-mode and input-link benches, checks bound into the RTL |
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
| `make place` | placed and scan-stitched database (buffer trees on the nets of high fanout, then the repair), with the floorplan and flow checks |
| `make cts` | clock trees and the repair after them in mode `func`, then the hold repair in mode `shift` |
| `make route` | global route (`5_1_global.odb`), then detailed route (`5_route.odb`) |
| `make eco` | the ECO stage in three steps: the clock mends on the routed tree and their reroute (`5_3_eco_clock.odb`; SRAM clock pins on buffers of their own, gated tree buffers moved toward their loads, long clock gate outputs repeated), the extraction of that database at both corners in a session of its own (`reports/5_eco_*.spef`), and one antenna round on the clock step's database, timed on those parasitics (`5_eco.odb`: diodes with every placed cell locked, and the nets that gained one routed again); the step's timing round (electrical repair, sizing on every failing setup endpoint, hold repair, reroute of the changed nets) is off |
| `make finish` | fill and the routed GDS |
| `make views` | hand-off views in `build/tce/views` from the final database: GDS, abstract LEF, netlist, SDC of both modes, and SPEF and timing model at the slow, typical and fast corners |
| `make check-views` | each corner's timing model read back in sta, with its port paths and the clock arrival at the port registers against the routed block (`reports/views_ports.txt`) |
| `make signoff` | `signoff run` on the final database and GDS, beside the own scripts (floorplan and flow checks, four-state, internal, input-link and scan checks, the IHP netlist check and the port record), each run to its end; the target fails on a sign-off verdict of FAIL or ERROR and on a failing own check, except the floorplan check's misses that the project's rows of `signoff/pending` list with their figures, which it reports as open; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make port-record` | the IHP netlist and `doc/port_record.rst` |

The runs behind the figures used the defaults `THREADS=4`,
`DROUTE_THREADS=14` (the thread count of the detailed router and of the
ECO stage's routing steps, an input of those stages) and `SEED=42`. Builds of one commit
at these settings repeat to the last digit through global route (run
record pnr-calibration, section 6).

| Script | Result |
|---|---|
| `scripts/report_clocks.tcl` | clock insertion delay by branch at one corner on a routed database and its SPEF (`CHECK_ODB`, `CHECK_SPEF`, `CHECK_CORNER`) |
| `scripts/report_loop.tcl` | the tracking loop's worst slack and clock skew edge by edge for each lane, on any stage's database (`CHECK_ODB`, `CHECK_PARASITICS`, `CHECK_SPEF`, `CHECK_LANES`, `CHECK_OUT`) |
| `scripts/report_wire_caps.tcl` | each signal net's wire capacitance and pin half-perimeter at the slow corner, on the global routes, a SPEF or a fresh extraction (`CHECK_ODB`, `CHECK_PARASITICS`, `CHECK_SPEF`, `CHECK_OUT`) |
| `scripts/compare_wire_caps.py` | two such files compared by net length, with a sample of nets |
| `scripts/fit_layer_rc.py` | the wire capacitance per layer fitted to an extracted SPEF, the source of the kit file's values |
| `scripts/spef_pin_stubs.py` | a global-route SPEF with the pin halves of the router's stubs put back, or with the stubs removed |
| `scripts/spef_pieces.py` | the nets of a SPEF whose resistors do not join all their pins, that is, nets in pieces |

The patches in `runs/patches/` are flow variants that the present layout
does not use; neither the build nor CI reads them, and each applies with
`git apply` at the commit named here. `tree-cells-at-loads.patch` (runs
K and K2 of run record pnr-relayout) applies at commit 90522a8;
`eco-round-s1.patch` to `eco-round-s4.patch` (the ECO stage's third
step in runs S1 to S4 of run record pnr-eco-round) apply at commit
61e5c66, and `eco-round-s.patch` (that step in run S) applies at this
commit, whose `flow/eco.tcl` is run L's again.

## Test command

```
make ci
```

`make ci` runs the model tests, the four-state check, the internal checks, the input-link check and the sign-off function checks (design, bench, coverage, mutants) beside the flow through global placement, scan stitching and a legalization without the repair. On the legalized database it then runs the floorplan and flow checks beside the early sign-off. At commit ef8934d it took 7.6 minutes at `THREADS=8` on this project's build machine, beside a layout run.
