# ----------------------------------------------------------------------------
# tce.toml  Sign-off configuration of the tce block
# ----------------------------------------------------------------------------

include = "signoff/tce.limits.toml"
design  = "design.json"

[files]
synth = "build/tce/1_synth.v"
odb   = "build/tce/6_final.odb"
gds   = "build/tce/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tce_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after global placement, and scan_en also drives the clock gates' test enable"
