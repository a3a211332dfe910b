# Hatiora-TCE template compare engine

The template compare engine (`tce`) is one compare channel of a
mask-inspection image processor. Eight lanes resample a stored 128 x 128
reference cell at the tracked sub-pixel phase, compare it with the
observed pixels, fit gain and offset per cell, and stream out residuals,
defect flags and cell scores. The block is ported from IHP SG13G2 to
sky130_fd_sc_hd at 75 MHz, with eight 512x32 SRAM macros, and the same
RTL commit is synthesized for IHP SG13G2 as the reference netlist.

![Routed tce block, run pnr-freeze](runs/images/tce_route_small.png)

The block is **not signed off**. The frozen RTL (commit c5cacde) has been
taken through placement, clock trees and routing to a GDS, and `signoff
run` has run in full on it (run record pnr-freeze). The routed design is
dirty: detailed routing stopped after four iterations with 5,115
violations, no antenna repair ran, the scripted ECO round stops in its
setup repair, and clk_core misses by 7.8 ns at the slow corner on the
extracted wires. `signoff/pending` lists every check that fails, with
its figure.

## Targets and measured results

Each figure below names the run that produced it. Timing is at the slow
corner (ss, 1.60 V, 100 C) with 5% OCV and the specification's clock
uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core after placement | WNS no worse than -0.67 ns (5% of 13.333 ns) | WNS -0.944 ns, TNS -16.1 ns (not met) | runs/pnr-freeze.rst |
| clk_core after the tree | | WNS -0.309 ns, TNS -2.5 ns | runs/pnr-freeze.rst |
| clk_core at sign-off | WNS >= 0 in every mode and corner | setup -7.775 ns on the routed wires (739 endpoints), hold -0.732 ns (not met) | full sign-off run, runs/pnr-freeze.rst |
| clk_pix | 62.5 MHz | WNS +5.341 ns after placement, +5.086 ns after the tree | runs/pnr-freeze.rst |
| Pixel throughput, tap at 500 Mpx/s | no stall of the tap | 500.000 Mpx/s | bench `test=workload` |
| Engine capacity | 600 Mpx/s (8 px per clk_core cycle) | 594.9 Mpx/s, with fit waits and configuration packets | bench `test=capacity` |
| Size | about 38,000 cells (plan) | 91,230 logic cells at synthesis, 126,278 cells placed | runs/pnr-freeze.rst, doc/port_record.rst |
| Utilization at RTL freeze | 46% | 45.5% placed, 47.7% after the tree | runs/pnr-freeze.rst |
| Outline | 1.6:1, long edge south | core 2,715.84 x 1,697.28 um, die 2,736.08 x 1,719.04 um (4,703,431 um2) | runs/pnr-freeze.rst |
| Scan | 8 chains | 6 core chains of 1,312 flops, 2 pixel chains of 1,221 and 1,222; shift simulation passes on the routed netlist | runs/pnr-freeze.rst |
| Routing | clean on met1 to met4 | 5,115 detailed-route violations, 1,105 antenna nets | runs/pnr-freeze.rst |
| Static IR drop | 3% per rail | IR_FIGURE | full sign-off run |
| IHP netlist under the testbench | passes | all twelve runs pass on the netlist of the frozen RTL | scripts/check_ihp_netlist.sh |

RTL freeze: the RTL is frozen at commit c5cacde (specification, section
11). Later RTL changes need a reason from a report, a review finding or
a failing test.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, port record |
| `rtl/` | SystemVerilog RTL, one module per file; kit wrappers in `rtl/kit/` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | case files, four-state and scan benches |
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
| `make ci` | the test command: sign-off function checks, flow through placement (placer not timing-driven) with the floorplan and flow checks, early sign-off |
| `make synth` | sky130hd netlist |
| `make place` | placed and scan-stitched database, with the floorplan and flow checks |
| `make cts` | clock trees and the repair after them |
| `make route` | global route (`5_1_global.odb`), then detailed route (`5_route.odb`) |
| `make eco` | one scripted ECO round on the routed database (`5_eco.odb`) |
| `make finish` | fill and the routed GDS |
| `make views` | hand-off views, one corner per session |
| `make signoff` | the own scripts and `signoff run` on the final database and GDS |
| `make port-record` | the IHP netlist and `doc/port_record.rst` |

The runs behind the figures used `THREADS=8` (detailed routing 14) and
`SEED=42`; results repeat at a fixed thread count.

## Test command

```
make ci
```

## Open items and known weaknesses

- `signoff/pending` lists each check that fails in the full sign-off run of run pnr-freeze, with its figure.
- Placement misses clk_core by 0.944 ns against the bound of 0.67 ns. The worst paths run from the crossbar position registers through the lane's horizontal blend, whose final adder resolves its carry in a chain of eight cells, and through the tracker's error stage.
- On the extracted wires clk_core misses by 7.8 ns: the crossbar-to-lane nets took long detours in routing, and no repair has run after routing. 39,539 pins break the slew limit at the slow corner.
- The scripted ECO round (`make eco`) stops in its setup repair with RSZ-0074, because the routed database holds no global routes to rebuffer along; `make finish` reads the routed database until it works.
- Detailed routing stops after four iterations (5,115 violations, mostly met1 shorts and spacing spread over the logic), and antenna repair is off, because its first round's reroute had not ended after 50 minutes.
- The global route still overflows in 206 routing cells of the channel between the two stack macros (DR-3).
- The SRAM clock pins have a branch of their own, balanced to the register tree with delay buffers, not a place on the register tree; the clock-gate branches leave 2.44 ns of setup skew.
- The read registers stand at the crossbars, so 1.72 ns of wire buffers and the word rotation lie in the SRAM's half-cycle read (DR-13).
- The outline holds 45.5%, not 46%: the derivation rounds the core up to whole rows and sites.
- Three mutants survive. One inverts bit 3 of a 14-bit partial sum of lane 5's x gradient after the last term that can carry into bit 6, so the rounded gradient never changes (an exhaustive check of the adder chain showed no input that reveals it). One holds the template store's read-pending condition at 1, so a read register also loads in cycles without a read; every beat uses its word in the cycle after its own read, so no output can change and no test can tell, but this rests on reasoning, not on a proof. The third forces a clock gate's test enable; the tool's proof timed out before it could set it aside.
- The scan shift check needs the template store's read-pending flop loaded with 0, because the SRAM outputs are unknown in capture and there is no memory bypass in test mode.
- The SRAM read path rests on a typical-only view, so its figures are estimates.
- The wire-layer item of the floorplan check first read routed wires in run pnr-freeze, where it passed; it has not been seen to fail on a bad input.
