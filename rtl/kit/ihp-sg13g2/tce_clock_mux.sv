// ----------------------------------------------------------------------------
// tce_clock_mux.sv  Scan clock multiplexer, ihp-sg13g2
// ----------------------------------------------------------------------------

module tce_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_1 u_mux (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select),
    .X  (clk_out)
  );

endmodule
