// ----------------------------------------------------------------------------
// tce_delay_line.sv  Observed pixels and beat markers matched to template
// ----------------------------------------------------------------------------

module tce_delay_line (
  input  logic        clk,
  input  logic        rst_n,

  // Admitted beat
  input  logic        beat_cell,
  input  logic        beat_first,
  input  logic        cell_end,
  input  logic [10:0] beat_index,
  input  logic [3:0]  beat_tag,
  input  logic [63:0] beat_data,

  // Compare stage
  output logic [63:0] observed,
  output logic        compare_valid,
  output logic        compare_first,
  output logic        compare_end,

  // Residual stage
  output logic        residual_valid,
  output logic        residual_first,
  output logic [10:0] residual_index,
  output logic [3:0]  residual_tag,

  // Error product stage
  output logic        product_valid,
  output logic        product_end
);

  // Stages 1 to 4 carry the admitted beat to the compare stage, 6 holds
  // the residual and 7 the error products.
  localparam int COMPARE  = 4;
  localparam int RESIDUAL = 6;
  localparam int PRODUCT  = 7;

  // --------------------------------------------------------------------------
  // Observed pixels
  // --------------------------------------------------------------------------

  logic [COMPARE:1][63:0] pixel_stage;

  always_ff @(posedge clk) begin
    pixel_stage[1] <= beat_data;
    for (int s = 2; s <= COMPARE; s++) begin
      pixel_stage[s] <= pixel_stage[s-1];
    end
  end

  assign observed = pixel_stage[COMPARE];

  // --------------------------------------------------------------------------
  // Beat markers
  // --------------------------------------------------------------------------

  logic [PRODUCT:1] valid_stage;
  logic [PRODUCT:1] first_stage;
  logic [PRODUCT:1] end_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      first_stage <= '0;
      end_stage   <= '0;
    end else begin
      valid_stage <= {valid_stage[PRODUCT-1:1], beat_cell};
      first_stage <= {first_stage[PRODUCT-1:1], beat_cell && beat_first};
      end_stage   <= {end_stage[PRODUCT-1:1], cell_end};
    end
  end

  assign compare_valid  = valid_stage[COMPARE];
  assign compare_first  = first_stage[COMPARE];
  assign compare_end    = end_stage[COMPARE];
  assign residual_valid = valid_stage[RESIDUAL];
  assign residual_first = first_stage[RESIDUAL];
  assign product_valid  = valid_stage[PRODUCT];
  assign product_end    = end_stage[PRODUCT];

  // --------------------------------------------------------------------------
  // Beat position and tag
  // --------------------------------------------------------------------------

  logic [RESIDUAL:1][10:0] index_stage;
  logic [RESIDUAL:1][3:0]  tag_stage;

  always_ff @(posedge clk) begin
    index_stage[1] <= beat_index;
    tag_stage[1]   <= beat_tag;
    for (int s = 2; s <= RESIDUAL; s++) begin
      index_stage[s] <= index_stage[s-1];
      tag_stage[s]   <= tag_stage[s-1];
    end
  end

  assign residual_index = index_stage[RESIDUAL];
  assign residual_tag   = tag_stage[RESIDUAL];

endmodule
