// ----------------------------------------------------------------------------
// tce_divider.sv  Carry-save SRT divider for the fit gain
// ----------------------------------------------------------------------------

module tce_divider
  import tce_pkg::*;
#(
  parameter int WIDTH    = 53,
  parameter int QUOTIENT = 18,
  parameter int STEPS    = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Operands, held from start until done
  input  logic                    start,
  input  logic signed [WIDTH-1:0] dividend,
  input  logic signed [WIDTH-1:0] divisor,

  // Results, held after done
  output logic                in_range,
  output logic [QUOTIENT-2:0] rounded,
  output logic                done
);

  // The quotient q is floor(2^QUOTIENT * dividend / divisor), exact for
  // 0 < dividend < divisor, which in_range reports. The result is q rounded
  // to QUOTIENT - 2 bits, (q + 2) / 4, in QUOTIENT - 1 bits.
  localparam int CYCLES    = (QUOTIENT + STEPS - 1) / STEPS;
  localparam int REMAINDER = WIDTH + 4;
  localparam int ESTIMATE  = 5;
  localparam int TALLY     = QUOTIENT + 2;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic       load;
  logic       iterate;
  logic       finish;
  logic [2:0] count;
  logic       last_cycle;

  assign last_cycle = iterate && count == 3'(CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load    <= 1'b0;
      iterate <= 1'b0;
      finish  <= 1'b0;
      done    <= 1'b0;
      count   <= 3'd0;
    end else begin
      load    <= start;
      finish  <= last_cycle;
      done    <= finish;
      if (load) begin
        iterate <= 1'b1;
        count   <= 3'd0;
      end else if (last_cycle) begin
        iterate <= 1'b0;
      end else if (iterate) begin
        count <= count + 3'd1;
      end
    end
  end

  logic divide_clock;

  tce_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (start || load || iterate || finish),
    .test_enable (scan_en),
    .gclk        (divide_clock)
  );

  // --------------------------------------------------------------------------
  // Normalization
  // --------------------------------------------------------------------------

  // The divisor is shifted until its top bit is set, and the dividend with
  // it, in six conditional steps split over two cycles.
  function automatic logic [2*WIDTH-1:0] normalize(input logic [WIDTH-1:0] top,
                                                   input logic [WIDTH-1:0] bottom,
                                                   input int              first,
                                                   input int              last);
    logic [WIDTH-1:0] shifted_top;
    logic [WIDTH-1:0] shifted_bottom;
    shifted_top    = top;
    shifted_bottom = bottom;
    for (int k = first; k >= last; k--) begin
      if ((shifted_top >> (WIDTH - (1 << k))) == '0) begin
        shifted_top    = shifted_top << (1 << k);
        shifted_bottom = shifted_bottom << (1 << k);
      end
    end
    return {shifted_top, shifted_bottom};
  endfunction

  logic [WIDTH-1:0] coarse_divisor;
  logic [WIDTH-1:0] coarse_dividend;
  logic [WIDTH-1:0] fine_divisor;
  logic [WIDTH-1:0] fine_dividend;

  assign {fine_divisor, fine_dividend} = normalize(coarse_divisor, coarse_dividend, 2, 0);

  always_ff @(posedge divide_clock) begin
    if (start) begin
      {coarse_divisor, coarse_dividend} <= normalize(divisor, dividend, 5, 3);
      in_range                          <= dividend > WIDTH'(0) && dividend < divisor;
    end
  end

  // --------------------------------------------------------------------------
  // Iteration
  // --------------------------------------------------------------------------

  // Radix-2 SRT on a carry-save remainder in [-d, d). Digit +1, 0 or -1 is
  // chosen from a five-bit estimate of twice the remainder, so no step waits
  // for a full-width carry. Q and Q - 1 are both kept for on-the-fly
  // conversion, and the sign of the last remainder picks one.
  logic [REMAINDER-1:0] norm_divisor;
  logic [REMAINDER-1:0] rem_sum;
  logic [REMAINDER-1:0] rem_carry;
  logic [TALLY-1:0]     tally;
  logic [TALLY-1:0]     tally_less;

  logic [REMAINDER-1:0] next_rem_sum;
  logic [REMAINDER-1:0] next_rem_carry;
  logic [TALLY-1:0]     next_tally;
  logic [TALLY-1:0]     next_tally_less;

  always_comb begin
    logic [REMAINDER-1:0] doubled_sum;
    logic [REMAINDER-1:0] doubled_carry;
    logic [ESTIMATE-1:0]  estimate;
    logic [REMAINDER-1:0] subtrahend;
    logic                 digit_up;
    logic                 digit_down;

    next_rem_sum    = rem_sum;
    next_rem_carry  = rem_carry;
    next_tally      = tally;
    next_tally_less = tally_less;

    for (int step = 0; step < STEPS; step++) begin
      doubled_sum   = next_rem_sum << 1;
      doubled_carry = next_rem_carry << 1;
      estimate      = doubled_sum[REMAINDER-1 -: ESTIMATE] + doubled_carry[REMAINDER-1 -: ESTIMATE];
      digit_up      = !estimate[ESTIMATE-1];
      digit_down    = estimate[ESTIMATE-1] && estimate != '1;

      if (digit_up) begin
        subtrahend = ~norm_divisor;
      end else if (digit_down) begin
        subtrahend = norm_divisor;
      end else begin
        subtrahend = '0;
      end

      next_rem_sum   = REMAINDER'(csa_sum(64'(doubled_sum), 64'(doubled_carry), 64'(subtrahend)));
      next_rem_carry = REMAINDER'(csa_carry(64'(doubled_sum), 64'(doubled_carry), 64'(subtrahend)))
                     | {{(REMAINDER-1){1'b0}}, digit_up};

      if (digit_up) begin
        next_tally_less = {next_tally[TALLY-2:0], 1'b0};
        next_tally      = {next_tally[TALLY-2:0], 1'b1};
      end else if (digit_down) begin
        next_tally      = {next_tally_less[TALLY-2:0], 1'b1};
        next_tally_less = {next_tally_less[TALLY-2:0], 1'b0};
      end else begin
        next_tally      = {next_tally[TALLY-2:0], 1'b0};
        next_tally_less = {next_tally_less[TALLY-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge divide_clock) begin
    if (load) begin
      norm_divisor <= REMAINDER'(fine_divisor);
      rem_sum      <= REMAINDER'(fine_dividend);
      rem_carry    <= '0;
      tally        <= '0;
      tally_less   <= '1;
    end else if (iterate) begin
      rem_sum    <= next_rem_sum;
      rem_carry  <= next_rem_carry;
      tally      <= next_tally;
      tally_less <= next_tally_less;
    end
  end

  // --------------------------------------------------------------------------
  // Final remainder sign
  // --------------------------------------------------------------------------

  logic                 negative;
  logic [REMAINDER-1:0] remainder;
  logic [QUOTIENT-2:0]  rounded_more;
  logic [QUOTIENT-2:0]  rounded_less;

  assign remainder    = rem_sum + rem_carry;
  assign negative     = remainder[REMAINDER-1];
  assign rounded_more = (QUOTIENT-1)'((tally + TALLY'(2)) >> 2);
  assign rounded_less = (QUOTIENT-1)'((tally_less + TALLY'(2)) >> 2);

  always_ff @(posedge divide_clock) begin
    if (finish) begin
      rounded <= negative ? rounded_less : rounded_more;
    end
  end

endmodule
