# Hatiora-TCE template compare engine

The template compare engine (`tce`) is one compare channel of a
mask-inspection image processor. Eight lanes resample a stored 128 x 128
reference cell at the tracked sub-pixel phase, compare it with the
observed pixels, fit gain and offset per cell, and stream out residuals,
defect flags and cell scores. The block is ported from IHP SG13G2 to
sky130_fd_sc_hd at 75 MHz, with eight 512x32 SRAM macros, and the same
RTL commit is synthesized for IHP SG13G2 as the reference netlist.

![Placed tce block, run place-repair](runs/images/tce_place_small.png)

The block is **not signed off**. It has been taken to a placed database
with eight scan chains, and the placed design still misses the clock by
3.1 ns at the slow corner. Clock tree, routing, GDS and the full
`signoff run` are open work; `signoff/pending` lists every open item.

## Targets and measured results

Each figure below names the run that produced it. Timing is at the slow
corner (ss, 1.60 V, 100 C) with 5% OCV and the specification's clock
uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core | 75 MHz, WNS >= 0 after sign-off | WNS -3.114 ns, TNS -320.1 ns after placement (not met) | runs/place-repair.rst |
| clk_pix | 62.5 MHz | WNS +5.882 ns after placement | runs/place-repair.rst |
| Pixel throughput, tap at 500 Mpx/s | no stall of the tap | 500.000 Mpx/s | bench `test=workload` |
| Engine capacity | 600 Mpx/s (8 px per clk_core cycle) | 595.3 Mpx/s, with fit waits and configuration packets | bench `test=capacity` |
| Size | about 38,000 cells (plan) | 90,558 logic cells at synthesis, 125,791 cells placed | runs/rtl-timing.rst, runs/place-repair.rst |
| Utilization at RTL freeze | 46% | 45.5% (RTL not frozen yet) | runs/place-repair.rst |
| Outline | 1.6:1, long edge south | core 2,707.10 x 1,691.84 um, die 2,727.34 x 1,713.60 um | runs/place-repair.rst |
| Scan | 8 chains | 6 core chains of 1,279 to 1,280 flops, 2 pixel chains of 1,221 to 1,222 | runs/place-repair.rst |
| Static IR drop | 3% per rail | not run yet (no routed database) | |
| IHP netlist under the testbench | passes | all twelve runs pass | scripts/check_ihp_netlist.sh |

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
| `make ci` | the test command: sign-off function checks, flow through global placement with the floorplan and flow checks, early sign-off |
| `make synth` | sky130hd netlist |
| `make place` | placed and scan-stitched database |
| `make finish` | routed GDS |
| `make views` | hand-off views |
| `make signoff` | every level from a clean checkout, `signoff run` and the project's own scripts |

## Test command

```
make ci
```

## Open items and known weaknesses

- Placement misses clk_core by 3.114 ns at the slow corner (run record place-repair); the bound for this stage is -0.67 ns.
- Clock tree, routing, GDS, IR drop, DRC, LVS and the full `signoff run` have not run; `signoff/pending` lists each check.
- RTL freeze has not been declared.
- Two mutants survive. One inverts bit 3 of a 14-bit partial sum of lane 5's x gradient after the last term that can carry into bit 6, so the rounded gradient never changes (an exhaustive check of the adder chain showed no input that reveals it). The other forces a clock gate's test enable; the tool's proof timed out before it could set it aside.
- The scan shift check needs the template store's read-pending flop loaded with 0, because the SRAM outputs are unknown in capture and there is no memory bypass in test mode.
- The SRAM read path rests on a typical-only view, so its figures are estimates.
