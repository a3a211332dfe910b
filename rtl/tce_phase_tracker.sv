// ----------------------------------------------------------------------------
// tce_phase_tracker.sv  Loop errors, error queue, loop filter and phase
// ----------------------------------------------------------------------------

module tce_phase_tracker
  import tce_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Admission, before the admission edge
  input  logic       admit_start,
  input  logic       admit_continue,
  input  logic       phase_reset,
  input  logic [9:0] phase_init_x,
  input  logic [9:0] phase_init_y,

  // Active set of the cell
  input  logic       loop_en,
  input  logic [3:0] kp_shift,
  input  logic [3:0] ki_shift,
  input  logic       cell_eligible,

  // Error products
  input  logic [LANES*20-1:0] products_x,
  input  logic [LANES*20-1:0] products_y,
  input  logic                product_valid,
  input  logic                product_end,

  // Phase
  output logic [9:0] phase_x,
  output logic [9:0] phase_y,
  output logic       idle
);

  // --------------------------------------------------------------------------
  // Loop errors and filter terms
  // --------------------------------------------------------------------------

  function automatic logic signed [11:0] loop_error(input logic [LANES*20-1:0] products);
    logic signed [22:0] total;
    logic signed [22:0] rounded;
    total = 23'sd128;
    for (int k = 0; k < LANES; k++) begin
      total = total + $signed({{3{products[20*k+19]}}, products[20*k +: 20]});
    end
    rounded = total >>> 8;
    if (rounded > 23'sd2047) begin
      return 12'sd2047;
    end else if (rounded < -23'sd2048) begin
      return -12'sd2048;
    end else begin
      return rounded[11:0];
    end
  endfunction

  // round(e, k) is floor(e / 2^k) plus bit k-1 of e, with k given one-hot.
  // The floor and the carry bit are kept apart, and the filter adds the
  // carry as a carry-in, so no incrementer sits in the loop.
  function automatic logic [12:0] round_term(input logic signed [11:0] error,
                                             input logic [15:0]        select);
    logic signed [15:0] error_wide;
    logic signed [11:0] floor;
    logic               carry;
    error_wide = 16'(error);
    floor      = '0;
    carry      = 1'b0;
    for (int k = 0; k < 16; k++) begin
      floor = floor | (select[k] ? error >>> k : 12'sd0);
      if (k > 0) begin
        carry = carry | (select[k] && error_wide[k-1]);
      end
    end
    return {carry, floor};
  endfunction

  // Terms of one axis: {ki carry, ki floor, kp carry, kp floor}
  function automatic logic [25:0] filter_terms(input logic [LANES*20-1:0] products,
                                               input logic [15:0]         kp_select,
                                               input logic [15:0]         ki_select);
    logic signed [11:0] error;
    error = loop_error(products);
    return {round_term(error, ki_select), round_term(error, kp_select)};
  endfunction

  // The shifts are held one-hot, so each shifter is a single AND-OR level.
  // They follow the active set one cycle late, eight admissions before the
  // first error of a cell.
  logic [15:0] kp_select;
  logic [15:0] ki_select;

  always_ff @(posedge clk) begin
    kp_select <= 16'd1 << kp_shift;
    ki_select <= 16'd1 << ki_shift;
  end

  // The error register and the queue hold the rounded terms of each error
  // rather than the error, which takes both shifts out of the loop.
  logic [25:0] terms_x;
  logic [25:0] terms_y;
  logic        error_held;
  logic        error_end;

  logic error_clock;

  tce_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (error_clock)
  );

  always_ff @(posedge error_clock) begin
    terms_x <= filter_terms(products_x, kp_select, ki_select);
    terms_y <= filter_terms(products_y, kp_select, ki_select);
  end

  // --------------------------------------------------------------------------
  // Error queue
  // --------------------------------------------------------------------------

  // The error register holds the newest error until the queue takes it, so
  // the register and the eight entries cover the nine errors of beats that
  // can wait for their admission. The queue shifts toward entry 0, which
  // keeps the filter input to one 2:1 multiplexer.
  logic [QUEUE_SIZE-1:0][51:0] queue;
  logic [3:0]                  queue_count;
  logic                        queue_filled;
  logic                        queue_empty;
  logic [3:0]                  pending;
  logic                        pending_full;
  logic                        cell_active;
  logic                        draining;

  logic               head_ready;
  logic [25:0]        head_x;
  logic [25:0]        head_y;
  logic               consume;
  logic               pop;
  logic               take_error;
  logic               push;
  logic [3:0]         push_slot;
  logic               restore;
  logic               finish;
  logic               start;

  assign queue_empty = !queue_filled;
  assign head_ready  = queue_filled || error_held;
  assign head_x      = queue_empty ? terms_x : queue[0][25:0];
  assign head_y      = queue_empty ? terms_y : queue[0][51:26];

  assign start       = admit_start;
  assign consume     = (admit_continue && pending_full)
                    || (draining && pending != 4'd0 && head_ready);
  assign pop         = consume && !queue_empty;
  assign take_error  = consume && queue_empty;
  assign push        = error_held && !take_error && (queue_count != 4'(QUEUE_SIZE) || pop);
  assign push_slot   = pop ? queue_count - 4'd1 : queue_count;
  assign restore     = error_end && !cell_eligible;
  assign finish      = restore || (draining && pending == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count  <= 4'd0;
      queue_filled <= 1'b0;
      error_held   <= 1'b0;
      error_end    <= 1'b0;
      pending      <= 4'd0;
      pending_full <= 1'b0;
      cell_active  <= 1'b0;
      draining     <= 1'b0;
    end else begin
      error_end <= product_end;

      if (restore) begin
        queue_count  <= 4'd0;
        queue_filled <= 1'b0;
        error_held   <= 1'b0;
      end else begin
        queue_count  <= queue_count + {3'd0, push} - {3'd0, pop};
        queue_filled <= queue_count + {3'd0, push} - {3'd0, pop} != 4'd0;
        if (product_valid) begin
          error_held <= 1'b1;
        end else if (push || take_error) begin
          error_held <= 1'b0;
        end
      end

      if (start) begin
        pending      <= 4'd1;
        pending_full <= 1'b0;
      end else if (admit_continue && !pending_full) begin
        pending      <= pending + 4'd1;
        pending_full <= pending == 4'(LOOP_DELAY - 1);
      end else if (restore) begin
        pending      <= 4'd0;
        pending_full <= 1'b0;
      end else if (draining && consume) begin
        pending      <= pending - 4'd1;
        pending_full <= 1'b0;
      end

      if (start) begin
        cell_active <= 1'b1;
      end else if (finish) begin
        cell_active <= 1'b0;
      end

      if (error_end && cell_eligible) begin
        draining <= 1'b1;
      end else if (finish) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_SIZE; i++) begin
      if (push && push_slot == 4'(i)) begin
        queue[i] <= {terms_y, terms_x};
      end else if (pop && i < QUEUE_SIZE - 1) begin
        queue[i] <= queue[i+1];
      end
    end
  end

  assign idle = !cell_active;

  // --------------------------------------------------------------------------
  // Loop filter
  // --------------------------------------------------------------------------

  // The integrator saturates before the accumulator sum, so the sum is
  // formed for the kept, high and low integrator in parallel and picked by
  // the overflow. Each candidate is also formed plus 32 and against both
  // clamp limits, so no compare follows the adders. Every sum is written out
  // from the state and the terms, so each one maps to its own carry-save
  // tree with the carries of the rounding in its free low bits.
  function automatic logic [41:0] loop_filter(input logic [25:0]        terms,
                                              input logic signed [15:0] integrator,
                                              input logic signed [15:0] accumulator);
    logic signed [17:0] proportional;
    logic [17:0]        proportional_carry;
    logic signed [17:0] integral;
    logic [17:0]        integral_carry;
    logic signed [17:0] integrator_sum;
    logic               saturate_high;
    logic               saturate_low;
    logic signed [15:0] integrator_next;
    logic signed [17:0] sum [3];
    logic signed [17:0] rounded [3];
    logic signed [17:0] above [3];
    logic signed [17:0] below [3];
    logic [1:0]         pick;
    logic signed [15:0] accumulator_next;
    logic signed [9:0]  phase_next;

    proportional       = 18'($signed(terms[11:0]));
    proportional_carry = 18'(terms[12]);
    integral           = 18'($signed(terms[24:13]));
    integral_carry     = 18'(terms[25]);

    integrator_sum = 18'(integrator) + integral + integral_carry;
    saturate_high  = integrator_sum > 18'sd32767;
    saturate_low   = integrator_sum < -18'sd32768;
    if (saturate_high) begin
      integrator_next = 16'sh7fff;
    end else if (saturate_low) begin
      integrator_next = 16'sh8000;
    end else begin
      integrator_next = integrator_sum[15:0];
    end

    sum[0]     = 18'(accumulator) + proportional + proportional_carry + 18'(integrator) + integral + integral_carry;
    rounded[0] = 18'(accumulator) + proportional + proportional_carry + 18'(integrator) + integral + integral_carry + 18'sd32;
    above[0]   = 18'(accumulator) + proportional + proportional_carry + 18'(integrator) + integral + integral_carry - 18'(ACCUMULATOR_LIMIT + 1);
    below[0]   = 18'(accumulator) + proportional + proportional_carry + 18'(integrator) + integral + integral_carry + 18'(ACCUMULATOR_LIMIT);

    sum[1]     = 18'(accumulator) + proportional + proportional_carry + 18'sd32767;
    rounded[1] = 18'(accumulator) + proportional + proportional_carry + 18'sd32767 + 18'sd32;
    above[1]   = 18'(accumulator) + proportional + proportional_carry + 18'sd32767 - 18'(ACCUMULATOR_LIMIT + 1);
    below[1]   = 18'(accumulator) + proportional + proportional_carry + 18'sd32767 + 18'(ACCUMULATOR_LIMIT);

    sum[2]     = 18'(accumulator) + proportional + proportional_carry - 18'sd32768;
    rounded[2] = 18'(accumulator) + proportional + proportional_carry - 18'sd32768 + 18'sd32;
    above[2]   = 18'(accumulator) + proportional + proportional_carry - 18'sd32768 - 18'(ACCUMULATOR_LIMIT + 1);
    below[2]   = 18'(accumulator) + proportional + proportional_carry - 18'sd32768 + 18'(ACCUMULATOR_LIMIT);

    pick = saturate_high ? 2'd1 : saturate_low ? 2'd2 : 2'd0;
    if (!above[pick][17]) begin
      accumulator_next = 16'(ACCUMULATOR_LIMIT);
      phase_next       = 10'sd511;
    end else if (below[pick][17]) begin
      accumulator_next = -16'(ACCUMULATOR_LIMIT);
      phase_next       = -10'sd511;
    end else begin
      accumulator_next = sum[pick][15:0];
      phase_next       = 10'(rounded[pick] >>> 6);
    end

    return {phase_next, integrator_next, accumulator_next};
  endfunction

  // --------------------------------------------------------------------------
  // Phase state
  // --------------------------------------------------------------------------

  logic signed [15:0] accumulator_x;
  logic signed [15:0] accumulator_y;
  logic signed [15:0] integrator_x;
  logic signed [15:0] integrator_y;
  logic signed [15:0] start_accumulator_x;
  logic signed [15:0] start_accumulator_y;
  logic signed [15:0] start_integrator_x;
  logic signed [15:0] start_integrator_y;
  logic [9:0]         start_phase_x;
  logic [9:0]         start_phase_y;

  logic [41:0] filtered_x;
  logic [41:0] filtered_y;
  logic [9:0]  init_x;
  logic [9:0]  init_y;
  logic        apply;

  assign filtered_x = loop_filter(head_x, integrator_x, accumulator_x);
  assign filtered_y = loop_filter(head_y, integrator_y, accumulator_y);

  // A field of -512 loads as -511
  assign init_x = phase_init_x == 10'h200 ? 10'h201 : phase_init_x;
  assign init_y = phase_init_y == 10'h200 ? 10'h201 : phase_init_y;

  assign apply = consume && loop_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_x <= 16'sd0;
      accumulator_y <= 16'sd0;
      integrator_x  <= 16'sd0;
      integrator_y  <= 16'sd0;
      phase_x       <= 10'd0;
      phase_y       <= 10'd0;
    end else if (start && phase_reset) begin
      accumulator_x <= $signed({init_x, 6'd0});
      accumulator_y <= $signed({init_y, 6'd0});
      integrator_x  <= 16'sd0;
      integrator_y  <= 16'sd0;
      phase_x       <= init_x;
      phase_y       <= init_y;
    end else if (restore) begin
      accumulator_x <= start_accumulator_x;
      accumulator_y <= start_accumulator_y;
      integrator_x  <= start_integrator_x;
      integrator_y  <= start_integrator_y;
      phase_x       <= start_phase_x;
      phase_y       <= start_phase_y;
    end else if (apply) begin
      accumulator_x <= $signed(filtered_x[15:0]);
      accumulator_y <= $signed(filtered_y[15:0]);
      integrator_x  <= $signed(filtered_x[31:16]);
      integrator_y  <= $signed(filtered_y[31:16]);
      phase_x       <= filtered_x[41:32];
      phase_y       <= filtered_y[41:32];
    end
  end

  logic snapshot_clock;

  tce_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    start_accumulator_x <= phase_reset ? $signed({init_x, 6'd0}) : accumulator_x;
    start_accumulator_y <= phase_reset ? $signed({init_y, 6'd0}) : accumulator_y;
    start_integrator_x  <= phase_reset ? 16'sd0 : integrator_x;
    start_integrator_y  <= phase_reset ? 16'sd0 : integrator_y;
    start_phase_x       <= phase_reset ? init_x : phase_x;
    start_phase_y       <= phase_reset ? init_y : phase_y;
  end

endmodule
