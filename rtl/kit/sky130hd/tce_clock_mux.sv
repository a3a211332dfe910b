// ----------------------------------------------------------------------------
// tce_clock_mux.sv  Scan clock multiplexer, sky130hd
// ----------------------------------------------------------------------------

module tce_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_1 u_mux (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select),
    .X  (clk_out)
  );

endmodule
