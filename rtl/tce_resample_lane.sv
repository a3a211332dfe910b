// ----------------------------------------------------------------------------
// tce_resample_lane.sv  Bilinear resampling and template gradients
// ----------------------------------------------------------------------------

module tce_resample_lane (
  input  logic              clk,

  // Aligned pixels and horizontal weight, read stage
  input  logic [7:0]        even_left,
  input  logic [7:0]        even_right,
  input  logic [7:0]        odd_left,
  input  logic [7:0]        odd_right,
  input  logic [5:0]        fx,

  // Row selects and orientation, horizontal stage
  input  logic [6:0]        row_select,
  input  logic              top_odd,
  input  logic              row_clamp,

  // Compare stage
  output logic [11:0]       template_value,
  output logic signed [8:0] gradient_y,

  // Gain stage
  output logic signed [8:0] gradient_x
);

  // (64 - f) a + f b equals a plus, for each bit i of f, 2^i times b where
  // the bit is set and a where it is clear. Every weighted pair is therefore
  // a sum of seven selected rows, with no multiplier and no subtraction in
  // front of the adder tree.

  // --------------------------------------------------------------------------
  // Horizontal interpolation
  // --------------------------------------------------------------------------

  function automatic logic [13:0] blend(input logic [7:0] left,
                                        input logic [7:0] right,
                                        input logic [5:0] weight);
    logic [13:0] total;
    total = {6'd0, left};
    for (int i = 0; i < 6; i++) begin
      total = total + ({6'd0, weight[i] ? right : left} << i);
    end
    return total;
  endfunction

  logic [13:0]       h_even;
  logic [13:0]       h_odd;
  logic signed [8:0] d_even;
  logic signed [8:0] d_odd;

  always_ff @(posedge clk) begin
    h_even <= blend(even_left, even_right, fx);
    h_odd  <= blend(odd_left, odd_right, fx);
    d_even <= $signed({1'b0, even_right}) - $signed({1'b0, even_left});
    d_odd  <= $signed({1'b0, odd_right}) - $signed({1'b0, odd_left});
  end

  // --------------------------------------------------------------------------
  // Vertical interpolation and y gradient
  // --------------------------------------------------------------------------

  // Row select bit 6 picks the top row and bits 5 to 0 the row taken for
  // each bit of the vertical weight, each set bit meaning the odd group.
  logic [19:0]        vertical_sum;
  logic signed [14:0] down_step;
  logic signed [14:0] up_step;

  always_comb begin
    vertical_sum = {6'd0, row_select[6] ? h_odd : h_even} + 20'd128;
    for (int i = 0; i < 6; i++) begin
      vertical_sum = vertical_sum + ({6'd0, row_select[i] ? h_odd : h_even} << i);
    end
  end

  assign down_step = $signed({1'b0, h_odd}) - $signed({1'b0, h_even}) + 15'sd32;
  assign up_step   = $signed({1'b0, h_even}) - $signed({1'b0, h_odd}) + 15'sd32;

  logic signed [8:0] compare_d_even;
  logic signed [8:0] compare_d_odd;
  logic [6:0]        compare_row_select;

  always_ff @(posedge clk) begin
    template_value     <= 12'(vertical_sum >> 8);
    compare_d_even     <= d_even;
    compare_d_odd      <= d_odd;
    compare_row_select <= row_select;
    if (row_clamp) begin
      gradient_y <= 9'sd0;
    end else if (top_odd) begin
      gradient_y <= 9'(up_step >>> 6);
    end else begin
      gradient_y <= 9'(down_step >>> 6);
    end
  end

  // --------------------------------------------------------------------------
  // X gradient
  // --------------------------------------------------------------------------

  // The x gradient is first used by the error products, so it is formed one
  // stage after the resampled pixel, away from the vertical row selects.
  logic signed [15:0] gradient_x_sum;

  always_comb begin
    gradient_x_sum = 16'(compare_row_select[6] ? compare_d_odd : compare_d_even) + 16'sd32;
    for (int i = 0; i < 6; i++) begin
      gradient_x_sum = gradient_x_sum + (16'(compare_row_select[i] ? compare_d_odd : compare_d_even) <<< i);
    end
  end

  always_ff @(posedge clk) begin
    gradient_x <= 9'(gradient_x_sum >>> 6);
  end

endmodule
