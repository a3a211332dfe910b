# ----------------------------------------------------------------------------
# tce_shift.sdc  Scan shift and capture constraints of tce
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set shift_period  40.000

# The scan clock mux gives the pixel domain clk_core, so this one clock
# reaches every register.
create_clock -name clk_shift -period $shift_period [get_ports clk_core]

set_clock_uncertainty -setup 0.40 [get_clocks clk_shift]
set_clock_uncertainty -hold  0.05 [get_clocks clk_shift]

# ============================================================================
# Mode
# ============================================================================

# test_mode high selects clk_core at the scan clock mux and bypasses the
# reset synchronizers. scan_en stays free, so one pass times shift and
# capture.
set_case_analysis 1 [get_ports test_mode]

# The pixel clock is not used in test mode and is held low by the tester.
set_case_analysis 0 [get_ports clk_pix]

source [file join [file dirname [info script]] tce_common.sdc]

# ============================================================================
# Data and scan ports
# ============================================================================

set shift_budget  [expr {0.40 * $shift_period}]
set shift_outside [at_mean_arrival clk_shift]

set shift_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid
                             m_axis_tready scan_en scan_in[*]}]
set shift_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast
                              m_axis_tvalid scan_out[*]}]

set_input_delay  {*}$shift_outside -max $shift_budget $shift_inputs
set_input_delay  {*}$shift_outside -min 0.0           $shift_inputs
set_output_delay {*}$shift_outside -max $shift_budget $shift_outputs
set_output_delay {*}$shift_outside -min 0.0           $shift_outputs

# ============================================================================
# Resets
# ============================================================================

set reset_ports [get_ports {rst_core_n rst_pix_n}]

set_input_delay  {*}$shift_outside -max $shift_budget $reset_ports
set_input_delay  {*}$shift_outside -min 0.0           $reset_ports

# With the synchronizers bypassed the reset ports drive the flops' reset
# pins directly. The tester changes them only between shift clocks, so
# outside delay and wire are bounded by one shift period and the release
# is not hold-checked.
set_max_delay -ignore_clock_latency $shift_period -from $reset_ports
set_false_path -hold -from $reset_ports
