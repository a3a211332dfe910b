# ----------------------------------------------------------------------------
# ihp-sg13g2.sdc  Constraint values of the ihp-sg13g2 kit
# ----------------------------------------------------------------------------

set port_driver_cell     sg13g2_buf_2
set port_driver_pin      X
set port_load            0.010

set sram_cell            RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_derate          0.0

set max_transition       0.0
