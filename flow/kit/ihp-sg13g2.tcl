# ----------------------------------------------------------------------------
# ihp-sg13g2.tcl  Flow values of the ihp-sg13g2 kit
# ----------------------------------------------------------------------------

set kit_dir           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_prefix        sg13g2_

# ============================================================================
# Liberty by corner
# ============================================================================

set corners                {slow typical fast}
set corner_name(slow)      slow_1p08V_125C
set corner_name(typical)   typ_1p20V_25C
set corner_name(fast)      fast_1p32V_m40C

foreach corner $corners {
    set liberty($corner) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name($corner).lib
}

# ============================================================================
# SRAM
# ============================================================================

set sram_cell         RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_count        4
set sram_lef          $kit_dir/sg13g2_sram/lef/$sram_cell.lef
set sram_model        $kit_dir/sg13g2_sram/verilog/$sram_cell.v

# The macro's fast view is characterised at -55 C, not at -40 C.
set sram_liberty(slow)     $kit_dir/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib
set sram_liberty(typical)  $kit_dir/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib
set sram_liberty(fast)     $kit_dir/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib

# ============================================================================
# Cells
# ============================================================================

set tie_high_cell     ${kit_prefix}tiehi
set tie_high_port     L_HI
set tie_low_cell      ${kit_prefix}tielo
set tie_low_port      L_LO

set port_driver_cell  ${kit_prefix}buf_2
set port_driver_pin   X
set buffer_cell       ${kit_prefix}buf_2
set buffer_in_pin     A
set buffer_out_pin    X

# Never placed by any stage
set dont_use_cells {
    sg13g2_sighold
}

# Kept out of synthesis only. Clock gates come from the kit wrapper, delay
# cells are for hold repair and scan flops are swapped in by the scan stage.
set synth_dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_dlygate4sd*
    sg13g2_sdf*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
}

# Counted apart from logic in the cell figures
set buffer_cell_patterns {
    sg13g2_buf_*
    sg13g2_dlygate4sd*
}
set tie_cell_patterns {
    sg13g2_tiehi
    sg13g2_tielo
}
