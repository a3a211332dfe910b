# ----------------------------------------------------------------------------
# tce_func.sdc  Functional mode constraints of tce
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set core_period  13.333
set pix_period   16.000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pix  -period $pix_period  [get_ports clk_pix]

set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.50 [get_clocks clk_pix]
set_clock_uncertainty -hold  0.05 [get_clocks clk_pix]

# ============================================================================
# Mode
# ============================================================================

set test_inputs_free [expr {[info exists ::test_inputs_free] && $::test_inputs_free}]

if {!$test_inputs_free} {
    # test_mode low selects clk_pix at the scan clock mux and the
    # synchronized resets at the reset bypass muxes, which is the only
    # functional setting.
    set_case_analysis 0 [get_ports test_mode]

    # scan_en low makes every scan flop take its functional input and every
    # clock gate follow its own enable.
    set_case_analysis 0 [get_ports scan_en]

    # Case analysis alone leaves clk_core in the clock network of the pixel
    # registers, so the mux's test arc is cut as well.
    set_disable_timing -from A1 -to X [get_cells u_pixel_clock_mux.u_mux]
}

source [file join [file dirname [info script]] tce_common.sdc]

# ============================================================================
# clk_pix interface
# ============================================================================

set pix_inputs   [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set pix_outputs  [get_ports s_axis_tready]
set pix_outside  [at_mean_arrival clk_pix]

set_input_delay  {*}$pix_outside -max 6.4 $pix_inputs
set_input_delay  {*}$pix_outside -min 0.0 $pix_inputs
set_output_delay {*}$pix_outside -max 6.4 $pix_outputs
set_output_delay {*}$pix_outside -min 0.0 $pix_outputs

# ============================================================================
# clk_core interface
# ============================================================================

set core_inputs   [get_ports m_axis_tready]
set core_outputs  [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set core_outside  [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 5.3 $core_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 5.3 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ============================================================================
# Scan interface
# ============================================================================

set scan_budget  [expr {0.40 * $core_period}]

set_input_delay  {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0.0          [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0          [get_ports {scan_out[*]}]

# The flow sets test_inputs_free, so that placement and the tree stages
# also repair the shift paths and the pixel registers on clk_core.
if {$test_inputs_free} {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports {test_mode scan_en}]
    set_input_delay {*}$core_outside -min 0.0          [get_ports {test_mode scan_en}]
}

# ============================================================================
# Resets
# ============================================================================

set reset_ports [get_ports {rst_core_n rst_pix_n}]

set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports rst_core_n]
set_input_delay  {*}$core_outside -min 0.0                          [get_ports rst_core_n]
set_input_delay  {*}$pix_outside  -max [expr {0.40 * $pix_period}]  [get_ports rst_pix_n]
set_input_delay  {*}$pix_outside  -min 0.0                          [get_ports rst_pix_n]

# Both resets are asserted asynchronously and reach only reset synchronizers
# and pulse catchers, which release in their own clock. Outside delay and
# wire together are bounded by the shorter period, and the release is not
# hold-checked.
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports

# ============================================================================
# Crossings
# ============================================================================

# clk_pix and clk_core are asynchronous. Every path between them ends on a
# tce_sync first stage, or starts at a FIFO entry that is read only after
# the synchronized Gray pointer has shown it written. Each is bounded by the
# shorter period, so that the bits of one pointer arrive within one cycle of
# either clock, and none is hold-checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_pix]  -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]
