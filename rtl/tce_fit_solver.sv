// ----------------------------------------------------------------------------
// tce_fit_solver.sv  Gain and offset fit at the end of a cell
// ----------------------------------------------------------------------------

module tce_fit_solver
  import tce_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Cell sums, linear sums final while sums_ready is high
  input  logic               sums_ready,
  input  logic [25:0]        sum_t,
  input  logic [21:0]        sum_o,
  input  logic [37:0]        sum_tt,
  input  logic [33:0]        sum_to,
  input  logic               eligible,

  // Fit registers
  output logic [15:0]        fit_gain,
  output logic signed [12:0] fit_offset,
  output logic               fit_done,
  output logic               fit_kept,
  output logic               fit_range
);

  localparam int WIDTH   = 53;
  localparam int LOW     = 27;
  localparam int HIGH    = WIDTH - LOW;
  localparam int DIGIT   = 13;
  localparam int PRODUCT = 44;
  localparam int SPLIT   = 26;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Stages 1 and 2 multiply by the two digits of sum_t, and stages 3 and 4
  // add numerator and denominator in halves. After the divider, the same
  // multiplier forms gain * sum_t, and two stages add the offset in halves.
  logic [3:1] stage;
  logic       divide_done;
  logic [3:1] gain_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage      <= '0;
      gain_stage <= '0;
    end else begin
      stage      <= {stage[2:1], sums_ready};
      gain_stage <= {gain_stage[2:1], divide_done};
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // Each stage adds one 13-bit digit to a carry-save pair, most significant
  // digit first, through a tree of fifteen rows. The square path forms
  // sum_t * sum_t and later gain * sum_t, the mixed path sum_t * sum_o.
  function automatic logic [2*WIDTH-1:0] multiply_step(input logic [WIDTH-1:0] sum,
                                                       input logic [WIDTH-1:0] carry,
                                                       input logic [25:0]      multiplicand,
                                                       input logic [DIGIT-1:0] digit);
    logic [14:0][63:0] level_0;
    logic [9:0][63:0]  level_1;
    logic [6:0][63:0]  level_2;
    logic [4:0][63:0]  level_3;
    logic [3:0][63:0]  level_4;
    logic [2:0][63:0]  level_5;
    for (int i = 0; i < DIGIT; i++) begin
      level_0[i] = digit[i] ? {38'd0, multiplicand} << i : 64'd0;
    end
    level_0[13] = 64'(sum) << DIGIT;
    level_0[14] = 64'(carry) << DIGIT;

    for (int g = 0; g < 5; g++) begin
      level_1[2*g]   = csa_sum(level_0[3*g], level_0[3*g+1], level_0[3*g+2]);
      level_1[2*g+1] = csa_carry(level_0[3*g], level_0[3*g+1], level_0[3*g+2]);
    end

    for (int g = 0; g < 3; g++) begin
      level_2[2*g]   = csa_sum(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
      level_2[2*g+1] = csa_carry(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end
    level_2[6] = level_1[9];

    for (int g = 0; g < 2; g++) begin
      level_3[2*g]   = csa_sum(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
      level_3[2*g+1] = csa_carry(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
    end
    level_3[4] = level_2[6];

    level_4[0] = csa_sum(level_3[0], level_3[1], level_3[2]);
    level_4[1] = csa_carry(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
    level_4[3] = level_3[4];

    level_5[0] = csa_sum(level_4[0], level_4[1], level_4[2]);
    level_5[1] = csa_carry(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];

    return {WIDTH'(csa_carry(level_5[0], level_5[1], level_5[2])),
            WIDTH'(csa_sum(level_5[0], level_5[1], level_5[2]))};
  endfunction

  logic [16:0]      gain_candidate;
  logic             first_digit;
  logic [DIGIT-1:0] digit;

  assign first_digit = sums_ready || divide_done;

  always_comb begin
    if (sums_ready) begin
      digit = sum_t[25:DIGIT];
    end else if (stage[1]) begin
      digit = sum_t[DIGIT-1:0];
    end else if (divide_done) begin
      digit = DIGIT'(gain_candidate[16:DIGIT]);
    end else begin
      digit = gain_candidate[DIGIT-1:0];
    end
  end

  logic [WIDTH-1:0] square_sum;
  logic [WIDTH-1:0] square_carry;
  logic [WIDTH-1:0] mixed_sum;
  logic [WIDTH-1:0] mixed_carry;

  logic square_clock;

  tce_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (sums_ready || stage[1] || divide_done || gain_stage[1]),
    .test_enable (scan_en),
    .gclk        (square_clock)
  );

  always_ff @(posedge square_clock) begin
    {square_carry, square_sum} <= multiply_step(first_digit ? '0 : square_sum,
                                                first_digit ? '0 : square_carry,
                                                sum_t,
                                                digit);
  end

  logic mixed_clock;

  tce_clock_gate u_mixed_gate (
    .clk         (clk),
    .enable      (sums_ready || stage[1]),
    .test_enable (scan_en),
    .gclk        (mixed_clock)
  );

  always_ff @(posedge mixed_clock) begin
    {mixed_carry, mixed_sum} <= multiply_step(first_digit ? '0 : mixed_sum,
                                              first_digit ? '0 : mixed_carry,
                                              {4'd0, sum_o},
                                              digit);
  end

  // --------------------------------------------------------------------------
  // Numerator and denominator
  // --------------------------------------------------------------------------

  // N * S - P is formed as N * S + ~Ps + ~Pc + 2: one carry-save row, one
  // carry inserted into the free carry bit, one taken as carry-in. The add
  // is split after bit 26 over two cycles.
  logic [WIDTH-1:0] numerator_row;
  logic [WIDTH-1:0] numerator_carry;
  logic [WIDTH-1:0] denominator_row;
  logic [WIDTH-1:0] denominator_carry;

  assign numerator_row     = WIDTH'(csa_sum(64'({sum_to, 14'd0}), 64'(~mixed_sum), 64'(~mixed_carry)));
  assign numerator_carry   = WIDTH'(csa_carry(64'({sum_to, 14'd0}), 64'(~mixed_sum), 64'(~mixed_carry))) | WIDTH'(1);
  assign denominator_row   = WIDTH'(csa_sum(64'({sum_tt, 14'd0}), 64'(~square_sum), 64'(~square_carry)));
  assign denominator_carry = WIDTH'(csa_carry(64'({sum_tt, 14'd0}), 64'(~square_sum), 64'(~square_carry))) | WIDTH'(1);

  logic [LOW:0]            numerator_low;
  logic [LOW:0]            denominator_low;
  logic [HIGH-1:0]         numerator_high_row;
  logic [HIGH-1:0]         numerator_high_carry;
  logic [HIGH-1:0]         denominator_high_row;
  logic [HIGH-1:0]         denominator_high_carry;
  logic signed [WIDTH-1:0] numerator;
  logic signed [WIDTH-1:0] denominator;
  logic                    divide_start;

  logic low_clock;

  tce_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (scan_en),
    .gclk        (low_clock)
  );

  always_ff @(posedge low_clock) begin
    numerator_low          <= {1'b0, numerator_row[LOW-1:0]} + {1'b0, numerator_carry[LOW-1:0]} + (LOW+1)'(1);
    denominator_low        <= {1'b0, denominator_row[LOW-1:0]} + {1'b0, denominator_carry[LOW-1:0]} + (LOW+1)'(1);
    numerator_high_row     <= numerator_row[WIDTH-1:LOW];
    numerator_high_carry   <= numerator_carry[WIDTH-1:LOW];
    denominator_high_row   <= denominator_row[WIDTH-1:LOW];
    denominator_high_carry <= denominator_carry[WIDTH-1:LOW];
  end

  logic high_clock;

  tce_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (scan_en),
    .gclk        (high_clock)
  );

  always_ff @(posedge high_clock) begin
    numerator   <= $signed({numerator_high_row + numerator_high_carry + HIGH'(numerator_low[LOW]),
                            numerator_low[LOW-1:0]});
    denominator <= $signed({denominator_high_row + denominator_high_carry + HIGH'(denominator_low[LOW]),
                            denominator_low[LOW-1:0]});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
    end else begin
      divide_start <= stage[3];
    end
  end

  // --------------------------------------------------------------------------
  // Division
  // --------------------------------------------------------------------------

  logic in_range;

  tce_divider #(
    .WIDTH    (WIDTH),
    .QUOTIENT (18),
    .STEPS    (3)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divide_start),
    .dividend (numerator),
    .divisor  (denominator),
    .in_range (in_range),
    .rounded  (gain_candidate),
    .done     (divide_done)
  );

  // --------------------------------------------------------------------------
  // Offset
  // --------------------------------------------------------------------------

  // sum_o * 2^16 + 2^25 - gain * sum_t, with the product negated as
  // ~Ps + ~Pc + 2, and the add split after bit 25 over two cycles.
  logic [PRODUCT-1:0] offset_row;
  logic [PRODUCT-1:0] offset_carry;

  always_comb begin
    logic [63:0] row_a;
    logic [63:0] row_b;
    row_a        = csa_sum(64'({sum_o, 16'd0}), 64'(~square_sum), 64'(~square_carry));
    row_b        = csa_carry(64'({sum_o, 16'd0}), 64'(~square_sum), 64'(~square_carry));
    offset_row   = PRODUCT'(csa_sum(row_a, row_b, 64'((1 << 25) + 2)));
    offset_carry = PRODUCT'(csa_carry(row_a, row_b, 64'((1 << 25) + 2)));
  end

  logic                     split_carry;
  logic [PRODUCT-SPLIT-1:0] offset_high_row;
  logic [PRODUCT-SPLIT-1:0] offset_high_carry;
  logic [PRODUCT-SPLIT-1:0] offset_wide;
  logic [SPLIT:0]           split_sum;

  assign split_sum   = {1'b0, offset_row[SPLIT-1:0]} + {1'b0, offset_carry[SPLIT-1:0]};
  assign offset_wide = offset_high_row + offset_high_carry + (PRODUCT-SPLIT)'(split_carry);

  logic offset_clock;

  tce_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (gain_stage[2]),
    .test_enable (scan_en),
    .gclk        (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    split_carry       <= split_sum[SPLIT];
    offset_high_row   <= offset_row[PRODUCT-1:SPLIT];
    offset_high_carry <= offset_carry[PRODUCT-1:SPLIT];
  end

  // --------------------------------------------------------------------------
  // Range and fit registers
  // --------------------------------------------------------------------------

  logic range_ok;
  logic apply;

  assign range_ok = in_range
                 && !gain_candidate[16]
                 && $signed(offset_wide) >= -18'sd4096
                 && $signed(offset_wide) <= 18'sd4095;
  assign apply    = gain_stage[3] && eligible && range_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_gain   <= GAIN_ONE;
      fit_offset <= 13'sd0;
    end else if (apply) begin
      fit_gain   <= gain_candidate[15:0];
      fit_offset <= offset_wide[12:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_done  <= 1'b0;
      fit_kept  <= 1'b0;
      fit_range <= 1'b0;
    end else begin
      fit_done <= gain_stage[3];
      if (gain_stage[3]) begin
        fit_kept  <= !apply;
        fit_range <= eligible && !range_ok;
      end
    end
  end

endmodule
