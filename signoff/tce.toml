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
