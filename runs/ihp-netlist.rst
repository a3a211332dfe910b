====================================
Run Record: IHP SG13G2 Netlist Check
====================================

1 Run
=====

Release 1.0 (run U of run record pnr-release) ran the same script at
commit b3c334d, whose RTL is that of 84c18d9: it printed ``ihp: commit
b3c334d, 97884 instances``, ``ihp: 12 runs, 0 failed`` and ``IHP
NETLIST PASS``. The figures below are those of the first run at
84c18d9, which the release run repeats in the instance count.

``scripts/check_ihp_netlist.sh`` synthesized the RTL of commit 84c18d9
for ihp-sg13g2 at 75 MHz with that kit's constraint values and ran all
twelve runs of the top-level testbench on the netlist, with the kit's
Liberty cell functions and the SRAM's Verilog model. This is measured
result 1 of the port. The commit holds the per-macro read registers of
review finding DR-13 and the rotation folded into the crossbar
positions (CR-4).

2 Result
========

The netlist has 97,884 instances: 97,880 standard cells (83,503 logic
cells, 3,721 buffers, 10,656 ties) and 4 macros of
RM_IHPSG13_1P_512x64_c2_bm_bist. Every run passes, as the table below
gives.

==============================  ======  ===================================
Run                             Result  Output beats checked (residual)
==============================  ======  ===================================
workload                        pass    8,198 (8,192)
capacity, case=loop             pass    8,201 (8,192)
gaps, case=workload, seed=1     pass    8,198 (8,192)
backpressure, seed=2            pass    5,174 (4,868)
reset_pix                       pass    7,316 (7,302)
reset_core                      pass    4,561 (4,530)
edges                           pass    9,401 (9,376)
malformed                       pass    4,578 (4,560)
fit                             pass    12,299 (12,288)
registers                       pass    109 (48)
loop                            pass    8,201 (8,192)
template_cell                   pass    4,098 (4,096)
==============================  ======  ===================================

The script ended with ``IHP NETLIST PASS``. The netlist carries no
delays, so the check covers function, not timing.

3 Netlist of the Interface Changes and the Kept Hierarchies
===========================================================

``bash scripts/check_ihp_netlist.sh`` was run again at commit 0e09cd5:
the output handshake of review finding DR-18, the reset notices of
DR-19 and CR-48, and synthesis that keeps each lane, both crossbars,
the tracker and the address generator whole through mapping. The
netlist has 101,650 instances: 101,646 standard cells (87,137 logic
cells, 3,756 buffers, 10,753 ties) and the 4 macros. All twelve runs
pass, with the output beats below, and the script ended with ``IHP
NETLIST PASS``.

==============================  ======  ===================================
Run                             Result  Output beats checked (residual)
==============================  ======  ===================================
workload                        pass    8,198 (8,192)
capacity, case=loop             pass    8,201 (8,192)
gaps, case=workload, seed=1     pass    8,198 (8,192)
backpressure, seed=2            pass    5,174 (4,868)
reset_pix                       pass    7,265 (7,251)
reset_core                      pass    4,531 (4,500)
edges                           pass    9,401 (9,376)
malformed                       pass    4,578 (4,560)
fit                             pass    12,299 (12,288)
registers                       pass    109 (48)
loop                            pass    8,201 (8,192)
template_cell                   pass    4,098 (4,096)
==============================  ======  ===================================

The reset runs check fewer beats than before because their close reset
groups discard the beats taken before each last notice. The 3,634 more
logic cells than in section 2 come from the RTL changes and the kept
hierarchies together; their shares were not measured.
