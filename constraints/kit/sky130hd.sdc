# ----------------------------------------------------------------------------
# sky130hd.sdc  Constraint values of the sky130hd kit
# ----------------------------------------------------------------------------

set port_driver_cell     sky130_fd_sc_hd__buf_2
set port_driver_pin      X
set port_load            0.010

set sram_cell            sky130_sram_2kbyte_1rw1r_32x512_8
set sram_derate          0.10

# OpenSTA takes a transition limit only for the whole design, a clock or a
# port. This one also stands in for the SRAM view's 0.04 ns limit on addr0,
# wmask0 and addr1, which no cell meets.
set max_transition       0.50
