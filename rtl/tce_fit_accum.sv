// ----------------------------------------------------------------------------
// tce_fit_accum.sv  Cell sums of template and observed pixels
// ----------------------------------------------------------------------------

module tce_fit_accum #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Compare stage
  input  logic [LANES*12-1:0] template_values,
  input  logic [LANES*8-1:0]  observed,
  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic                cell_end,

  // Cell sums
  output logic [25:0]         sum_t,
  output logic [21:0]         sum_o,
  output logic [37:0]         sum_tt,
  output logic [33:0]         sum_to,
  output logic                sums_ready
);

  // --------------------------------------------------------------------------
  // Stage 1: linear sums and lane products
  // --------------------------------------------------------------------------

  // Row i of the square holds t[i] once at weight 4^i and, doubled, its
  // products with the higher bits, so the array has 78 terms instead of 144.
  function automatic logic [23:0] square_of(input logic [11:0] value);
    logic [23:0] total;
    logic [23:0] row;
    total = 24'd0;
    for (int i = 0; i < 12; i++) begin
      row   = ({12'd0, value >> (i + 1)} << (2 * i + 2)) | (24'd1 << (2 * i));
      total = total + (value[i] ? row : 24'd0);
    end
    return total;
  endfunction

  logic [14:0] beat_t;
  logic [10:0] beat_o;

  always_comb begin
    beat_t = 15'd0;
    beat_o = 11'd0;
    for (int k = 0; k < LANES; k++) begin
      beat_t = beat_t + {3'd0, template_values[12*k +: 12]};
      beat_o = beat_o + {3'd0, observed[8*k +: 8]};
    end
  end

  logic linear_clock;

  tce_clock_gate u_linear_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (linear_clock)
  );

  logic [LANES-1:0][23:0] square;
  logic [LANES-1:0][19:0] mixed;

  always_ff @(posedge linear_clock) begin
    sum_t <= (beat_first ? 26'd0 : sum_t) + {11'd0, beat_t};
    sum_o <= (beat_first ? 22'd0 : sum_o) + {11'd0, beat_o};
    for (int k = 0; k < LANES; k++) begin
      square[k] <= square_of(template_values[12*k +: 12]);
      mixed[k]  <= {8'd0, template_values[12*k +: 12]} * {12'd0, observed[8*k +: 8]};
    end
  end

  logic product_valid;
  logic product_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      sums_ready    <= 1'b0;
    end else begin
      product_valid <= beat_valid;
      product_first <= beat_valid && beat_first;
      sums_ready    <= cell_end;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: product sums
  // --------------------------------------------------------------------------

  logic [26:0] beat_tt;
  logic [22:0] beat_to;

  always_comb begin
    beat_tt = 27'd0;
    beat_to = 23'd0;
    for (int k = 0; k < LANES; k++) begin
      beat_tt = beat_tt + {3'd0, square[k]};
      beat_to = beat_to + {3'd0, mixed[k]};
    end
  end

  logic tree_clock;

  tce_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (tree_clock)
  );

  logic [26:0] tree_tt;
  logic [22:0] tree_to;

  always_ff @(posedge tree_clock) begin
    tree_tt <= beat_tt;
    tree_to <= beat_to;
  end

  logic tree_valid;
  logic tree_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
      tree_first <= 1'b0;
    end else begin
      tree_valid <= product_valid;
      tree_first <= product_first;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: product accumulators
  // --------------------------------------------------------------------------

  logic square_clock;

  tce_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (tree_valid),
    .test_enable (scan_en),
    .gclk        (square_clock)
  );

  always_ff @(posedge square_clock) begin
    sum_tt <= (tree_first ? 38'd0 : sum_tt) + {11'd0, tree_tt};
    sum_to <= (tree_first ? 34'd0 : sum_to) + {11'd0, tree_to};
  end

endmodule
