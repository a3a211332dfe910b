// ----------------------------------------------------------------------------
// tce_reset_sync.sv  Reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------------

module tce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic release_n;

  tce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (release_n)
  );

  // Scan drives the reset pin straight through to the flops
  assign rst_n_out = test_mode ? rst_n_in : release_n;

endmodule
