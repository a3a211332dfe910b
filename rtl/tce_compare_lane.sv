// ----------------------------------------------------------------------------
// tce_compare_lane.sv  Residual, defect flag and loop error products
// ----------------------------------------------------------------------------

module tce_compare_lane (
  input  logic               clk,

  // Compare stage
  input  logic [11:0]        template_value,
  input  logic signed [8:0]  gradient_x,
  input  logic signed [8:0]  gradient_y,
  input  logic [7:0]         observed,

  // Active set of the cell
  input  logic [15:0]        gain,
  input  logic [17:0]        gain_triple,
  input  logic signed [12:0] offset,
  input  logic [10:0]        threshold,
  input  logic               no_template,

  // Residual stage
  output logic signed [11:0] residual,
  output logic               defect,

  // Error product stage
  output logic signed [19:0] product_x,
  output logic signed [19:0] product_y
);

  // --------------------------------------------------------------------------
  // Gain product
  // --------------------------------------------------------------------------

  function automatic logic [17:0] gain_multiple(input logic [1:0]  factor,
                                                input logic [15:0] single,
                                                input logic [17:0] triple);
    case (factor)
      2'd1:    return {2'd0, single};
      2'd2:    return {1'b0, single, 1'b0};
      2'd3:    return triple;
      default: return 18'd0;
    endcase
  endfunction

  logic [27:0] product;

  always_comb begin
    product = 28'd0;
    for (int j = 0; j < 6; j++) begin
      product = product + ({10'd0, gain_multiple(template_value[2*j +: 2], gain, gain_triple)} << (2 * j));
    end
  end

  // The observed level less the offset is kept in 1/16 gray level, so the
  // residual stage subtracts a single product from it.
  logic [27:0]        scaled;
  logic signed [13:0] level;
  logic signed [8:0]  gain_gradient_x;
  logic signed [8:0]  gain_gradient_y;

  always_ff @(posedge clk) begin
    scaled          <= product;
    level           <= $signed({2'b00, observed, 4'd0}) - $signed({offset[12], offset});
    gain_gradient_x <= gradient_x;
    gain_gradient_y <= gradient_y;
  end

  // --------------------------------------------------------------------------
  // Residual and defect flag
  // --------------------------------------------------------------------------

  logic signed [29:0] difference;
  logic signed [13:0] rounded;
  logic signed [11:0] saturated;
  logic               outside;

  assign difference = $signed({{4{level[13]}}, level, 12'd0}) + 30'sd32768 - $signed({2'b00, scaled});
  assign rounded    = 14'(difference >>> 16);

  always_comb begin
    if (rounded > 14'sd2047) begin
      saturated = 12'sd2047;
    end else if (rounded < -14'sd2048) begin
      saturated = -12'sd2048;
    end else begin
      saturated = rounded[11:0];
    end
  end

  assign outside = saturated > $signed({1'b0, threshold})
                || saturated < -$signed({1'b0, threshold});

  logic signed [8:0] residual_gradient_x;
  logic signed [8:0] residual_gradient_y;

  always_ff @(posedge clk) begin
    residual            <= no_template ? 12'sd0 : saturated;
    defect              <= !no_template && outside;
    residual_gradient_x <= gain_gradient_x;
    residual_gradient_y <= gain_gradient_y;
  end

  // --------------------------------------------------------------------------
  // Error products
  // --------------------------------------------------------------------------

  logic signed [19:0] residual_wide;

  assign residual_wide = 20'(residual);

  always_ff @(posedge clk) begin
    product_x <= residual_wide * 20'(residual_gradient_x);
    product_y <= residual_wide * 20'(residual_gradient_y);
  end

endmodule
