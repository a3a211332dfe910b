// ----------------------------------------------------------------------------
// tce_compare_lane.sv  Residual, defect flag and loop error products
// ----------------------------------------------------------------------------

module tce_compare_lane
  import tce_pkg::*;
(
  input  logic               clk,

  // Compare stage
  input  logic [11:0]        template_value,
  input  logic signed [8:0]  gradient_y,
  input  logic [7:0]         observed,

  // Gain stage
  input  logic signed [8:0]  gradient_x,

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

  // The product is registered as a carry-save pair, and the residual stage
  // subtracts both halves. All rows are positive and the product is below
  // 2^28, so the 28-bit halves add up without a carry out.
  logic [5:0][63:0] rows;
  logic [3:0][63:0] tree_1;
  logic [2:0][63:0] tree_2;
  logic [27:0]      product_sum;
  logic [27:0]      product_carry;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      rows[j] = {46'd0, gain_multiple(template_value[2*j +: 2], gain, gain_triple)} << (2 * j);
    end

    tree_1[0] = csa_sum(rows[0], rows[1], rows[2]);
    tree_1[1] = csa_carry(rows[0], rows[1], rows[2]);
    tree_1[2] = csa_sum(rows[3], rows[4], rows[5]);
    tree_1[3] = csa_carry(rows[3], rows[4], rows[5]);

    tree_2[0] = csa_sum(tree_1[0], tree_1[1], tree_1[2]);
    tree_2[1] = csa_carry(tree_1[0], tree_1[1], tree_1[2]);
    tree_2[2] = tree_1[3];

    product_sum   = 28'(csa_sum(tree_2[0], tree_2[1], tree_2[2]));
    product_carry = 28'(csa_carry(tree_2[0], tree_2[1], tree_2[2]));
  end

  // The observed level less the offset is kept in 1/16 gray level, so the
  // residual stage subtracts the product from it. The two threshold levels
  // move the limits of the defect flag into the same subtraction.
  logic [27:0]        scaled_sum;
  logic [27:0]        scaled_carry;
  logic signed [13:0] level;
  logic signed [16:0] level_high;
  logic signed [16:0] level_low;
  logic               threshold_full;
  logic signed [8:0]  gain_gradient_y;

  always_ff @(posedge clk) begin
    scaled_sum      <= product_sum;
    scaled_carry    <= product_carry;
    level           <= $signed({2'b00, observed, 4'd0}) - $signed({offset[12], offset});
    level_high      <= $signed({5'b00000, observed, 4'd0}) - $signed({{4{offset[12]}}, offset})
                     - $signed({2'b00, threshold, 4'd0}) - 17'sd16;
    level_low       <= $signed({5'b00000, observed, 4'd0}) - $signed({{4{offset[12]}}, offset})
                     + $signed({2'b00, threshold, 4'd0});
    threshold_full  <= threshold == 11'd2047;
    gain_gradient_y <= gradient_y;
  end

  // --------------------------------------------------------------------------
  // Residual and defect flag
  // --------------------------------------------------------------------------

  // A residual above 2047 saturates to 2047, which is not above a threshold
  // of 2047, so the high limit is masked for that threshold.
  logic signed [29:0] difference;
  logic signed [13:0] rounded;
  logic signed [11:0] saturated;
  logic signed [31:0] difference_high;
  logic signed [31:0] difference_low;
  logic               outside;

  assign difference      = $signed({{4{level[13]}}, level, 12'd0}) + 30'sd32768
                         - $signed({2'b00, scaled_sum}) - $signed({2'b00, scaled_carry});
  assign difference_high = $signed({{3{level_high[16]}}, level_high, 12'd0}) + 32'sd32768
                         - $signed({4'd0, scaled_sum}) - $signed({4'd0, scaled_carry});
  assign difference_low  = $signed({{3{level_low[16]}}, level_low, 12'd0}) + 32'sd32768
                         - $signed({4'd0, scaled_sum}) - $signed({4'd0, scaled_carry});
  assign rounded         = 14'(difference >>> 16);

  always_comb begin
    if (rounded > 14'sd2047) begin
      saturated = 12'sd2047;
    end else if (rounded < -14'sd2048) begin
      saturated = -12'sd2048;
    end else begin
      saturated = rounded[11:0];
    end
  end

  assign outside = (!difference_high[31] && !threshold_full) || difference_low[31];

  logic signed [8:0] residual_gradient_x;
  logic signed [8:0] residual_gradient_y;

  always_ff @(posedge clk) begin
    residual            <= no_template ? 12'sd0 : saturated;
    defect              <= !no_template && outside;
    residual_gradient_x <= gradient_x;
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
