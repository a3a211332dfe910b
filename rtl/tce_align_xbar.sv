// ----------------------------------------------------------------------------
// tce_align_xbar.sv  Sixteen-to-nine pixel alignment with edge clamp
// ----------------------------------------------------------------------------

module tce_align_xbar #(
  parameter int OUTPUTS = 9
) (
  input  logic                 clk,

  // Control, macro address stage
  input  logic [2:0]           shift,
  input  logic                 clamp_left,
  input  logic                 clamp_right,

  // Window, read stage
  input  logic [127:0]         window,
  output logic [8*OUTPUTS-1:0] pixels
);

  // --------------------------------------------------------------------------
  // Window positions
  // --------------------------------------------------------------------------

  // Output j takes window position shift + j. Under a left clamp the window
  // starts eight columns later than the phase asks (at column 0), so the
  // position is shift + j - 8 and columns left of the cell take position 0.
  // Under a right clamp it starts eight columns earlier (at column 112), so
  // the position is shift + j + 8 and columns past 127 take position 15.
  logic [OUTPUTS-1:0][3:0] position;

  always_ff @(posedge clk) begin
    for (int j = 0; j < OUTPUTS; j++) begin
      logic [4:0] sum;
      sum = {2'd0, shift} + 5'(j);
      if (clamp_left) begin
        position[j] <= sum >= 5'd8 ? 4'(sum - 5'd8) : 4'd0;
      end else if (clamp_right) begin
        position[j] <= sum >= 5'd8 ? 4'd15 : 4'(sum + 5'd8);
      end else begin
        position[j] <= sum[3:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < OUTPUTS; j++) begin
      pixels[8*j +: 8] = window[8*position[j] +: 8];
    end
  end

endmodule
