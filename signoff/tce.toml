# ----------------------------------------------------------------------------
# tce.toml  Sign-off configuration of the tce block
# ----------------------------------------------------------------------------

include = "signoff/tce.limits.toml"
design  = "design.json"

# About 130,000 placed cells on a 4.7 mm2 die: every tool gets four times
# its usual time.
patience = 4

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

# The run-time LEF adds antenna gate area to every input pin, so the
# router protects the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/sky130hd/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_store.u_*_bank*/addr0", "u_store.u_*_bank*/wmask0", "u_store.u_*_bank*/addr1"]
reason = "the SRAM view limits these pins to 0.04 ns of transition, which no cell meets; the SDC holds them to 0.5 ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after global placement, and scan_en also drives the clock gates' test enable"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The write pointer's flops carry the name of the synchronizer input that
# they drive, and the top bit of the read pointer is one flop for the
# binary and the Gray count, which synthesis merged. The pixel side's
# catcher pix_catch is the flop u_fifo.core_reset_seen in the netlist,
# named after the FIFO output that it drives.
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.u_wr_gray_sync.d", "u_fifo.rd_gray", "u_fifo.rd_binary[5]", "u_fifo.pix_up", "u_fifo.core_up", "u_fifo.core_reset_seen", "u_fifo.core_catch"]
reason = "Gray pointers, link flags and the pulse catchers cross through two-flop synchronizers (tce_sync), as the specification's FIFO and link handshake sections give"

[[crossing]]
scheme = "other"
from   = ["u_fifo.storage"]
to     = ["scan_out[6]", "scan_out[7]"]
reason = "the two pixel-domain scan chains end on FIFO storage flops; their scan outputs are read by the tester in mode shift only"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.storage"]
reason = "a FIFO word is read in clk_core only below the synchronized write pointer, so it has been stable for two clk_core cycles"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_pix_n"]
to     = ["u_fifo.core_catch", "u_fifo.core_reset_seen"]
modes  = ["func"]
reason = "pulse catchers of the link handshake: each catcher is set by the other domain's raw reset, feeds two-flop synchronizers (one in its own clock, one back in the clock of the reset that sets it, held set by that clock's own reset) and is cleared in its own clock after its synchronizer has reported it; pix_catch also gates s_axis_tready and the input slice's accept at once, and a write that it cuts mid-edge is not published, since the write pointer steps one cycle after the write; the bench runs reset_pix and reset_core and scripts/check_link.sh cover short and close pulses, cut writes and late read-backs"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_pix_n"]
modes  = ["func"]
reason = "each raw reset enters only reset synchronizers (tce_reset_sync) apart from the pulse catchers"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_pix_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers pass the port straight through, so the tester drives each reset directly; it is held inactive while shifting"
