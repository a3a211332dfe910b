// ----------------------------------------------------------------------------
// tce_cell_score.sv  Absolute residual sum and defect count per cell
// ----------------------------------------------------------------------------

module tce_cell_score #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Residual stage
  input  logic [LANES*12-1:0] residuals,
  input  logic [LANES-1:0]    defects,
  input  logic                beat_valid,
  input  logic                beat_first,

  // Cell score
  output logic [31:0] abs_sum,
  output logic [15:0] defect_count,
  output logic [11:0] beat_count
);

  // --------------------------------------------------------------------------
  // Beat sums
  // --------------------------------------------------------------------------

  // A negative residual adds its inverted bits here and its missing one
  // through the count of negative lanes.
  logic [14:0] beat_abs;
  logic [3:0]  beat_defects;

  always_comb begin
    beat_abs     = 15'd0;
    beat_defects = 4'd0;
    for (int k = 0; k < LANES; k++) begin
      beat_abs     = beat_abs + {3'd0, residuals[12*k +: 12] ^ {12{residuals[12*k+11]}}};
      beat_abs     = beat_abs + {14'd0, residuals[12*k+11]};
      beat_defects = beat_defects + {3'd0, defects[k]};
    end
  end

  logic        tree_valid;
  logic        tree_first;
  logic [14:0] tree_abs;
  logic [3:0]  tree_defects;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
      tree_first <= 1'b0;
    end else begin
      tree_valid <= beat_valid;
      tree_first <= beat_valid && beat_first;
    end
  end

  always_ff @(posedge clk) begin
    tree_abs     <= beat_abs;
    tree_defects <= beat_defects;
  end

  // --------------------------------------------------------------------------
  // Cell accumulators
  // --------------------------------------------------------------------------

  logic score_clock;

  tce_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (tree_valid),
    .test_enable (scan_en),
    .gclk        (score_clock)
  );

  always_ff @(posedge score_clock) begin
    abs_sum      <= (tree_first ? 32'd0 : abs_sum) + {17'd0, tree_abs};
    defect_count <= (tree_first ? 16'd0 : defect_count) + {12'd0, tree_defects};
    beat_count   <= (tree_first ? 12'd0 : beat_count) + 12'd1;
  end

endmodule
