// ----------------------------------------------------------------------------
// tce_clock_gate.sv  Integrated clock gate with test enable, sky130hd
// ----------------------------------------------------------------------------

module tce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_2 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
