// ----------------------------------------------------------------------------
// tce_clock_gate.sv  Integrated clock gate with test enable, ihp-sg13g2
// ----------------------------------------------------------------------------

module tce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
