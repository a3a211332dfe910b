// ----------------------------------------------------------------------------
// tce_async_fifo.sv  Input FIFO and link handshake across clock domains
// ----------------------------------------------------------------------------

module tce_async_fifo (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_pix_raw_n,
  input  logic        rst_core_raw_n,
  input  logic        test_mode,
  input  logic        wr_valid,
  input  logic [72:0] wr_data,
  output logic        wr_space,
  output logic        core_reset_seen,
  output logic        rd_valid,
  output logic [72:0] rd_data,
  input  logic        rd_pop,
  output logic        link_up
);

  localparam int DEPTH         = 32;
  localparam int ADDRESS_WIDTH = 5;
  localparam int POINTER_WIDTH = 6;

  // Ready is decided two edges before the beat it admits reaches storage, so
  // up to three beats (slice, accepting, admitted) land after the decision.
  localparam logic [POINTER_WIDTH-1:0] FILL_LIMIT = POINTER_WIDTH'(DEPTH - 3);

  typedef enum logic [1:0] {
    LINK_DOWN  = 2'd0,
    LINK_WAIT  = 2'd1,
    LINK_RUN   = 2'd2,
    LINK_QUIET = 2'd3
  } link_state_t;

  function automatic logic [POINTER_WIDTH-1:0] gray_to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    for (int i = 0; i < POINTER_WIDTH; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] binary_to_gray(input logic [POINTER_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Pointers and link flags
  // --------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] wr_gray;
  logic [POINTER_WIDTH-1:0] wr_binary;
  logic [POINTER_WIDTH-1:0] wr_address;
  logic [POINTER_WIDTH-1:0] wr_gray_at_core;
  logic [POINTER_WIDTH-1:0] rd_gray;
  logic [POINTER_WIDTH-1:0] rd_binary;
  logic [POINTER_WIDTH-1:0] rd_gray_at_pix;
  logic [POINTER_WIDTH-1:0] pix_fill;
  logic                     pix_up;
  logic                     pix_settled;
  logic                     pix_saw_core_down;
  logic                     core_saw_pix_down;
  logic                     core_up;
  logic                     pix_up_at_core;
  logic                     core_up_at_pix;
  logic                     write;
  logic                     write_done;
  logic                     core_run;
  logic                     fifo_empty;
  logic                     read_advance;
  link_state_t              pix_state;
  link_state_t              pix_state_next;
  link_state_t              core_state;
  link_state_t              core_state_next;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic reset_both_n;
  logic pix_pointer_rst_n;
  logic core_pointer_rst_n;

  assign reset_both_n = rst_pix_raw_n | rst_core_raw_n;

  // Pointers, their synchronizers and the catchers' synchronizers keep running
  // through a reset of one domain. Only both resets together clear them.
  tce_reset_sync u_pix_pointer_reset (
    .clk       (clk_pix),
    .rst_n_in  (reset_both_n),
    .test_mode (test_mode),
    .rst_n_out (pix_pointer_rst_n)
  );

  tce_reset_sync u_core_pointer_reset (
    .clk       (clk_core),
    .rst_n_in  (reset_both_n),
    .test_mode (test_mode),
    .rst_n_out (core_pointer_rst_n)
  );

  // --------------------------------------------------------------------------
  // Reset catchers
  // --------------------------------------------------------------------------

  logic pix_catch;
  logic pix_caught;
  logic core_catch;
  logic core_caught;
  logic pix_catch_at_core;
  logic core_catch_at_pix;

  // Each side learns of the other side's reset only through its catcher, a
  // flop set by the other raw reset, so the notice acts at this side's own
  // clock edge. The catcher holds until the synchronizer has reported it, so
  // a pulse far shorter than a clock period is still seen. The pixel side's
  // catcher also stops the input slice at once.
  always_ff @(posedge clk_pix or negedge rst_core_raw_n) begin
    if (!rst_core_raw_n) begin
      pix_catch <= 1'b1;
    end else if (pix_caught) begin
      pix_catch <= 1'b0;
    end
  end

  tce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_pix_catch_sync (
    .clk   (clk_pix),
    .rst_n (pix_pointer_rst_n),
    .d     (pix_catch),
    .q     (pix_caught)
  );

  always_ff @(posedge clk_core or negedge rst_pix_raw_n) begin
    if (!rst_pix_raw_n) begin
      core_catch <= 1'b1;
    end else if (core_caught) begin
      core_catch <= 1'b0;
    end
  end

  tce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_catch_sync (
    .clk   (clk_core),
    .rst_n (core_pointer_rst_n),
    .d     (core_catch),
    .q     (core_caught)
  );

  // Each catcher is also read back in the domain whose reset sets it. Read
  // clear after that reset, it shows that the other side has taken the
  // notice and gone DOWN, which leaving DOWN waits for. The read-back is
  // held set by that domain's own reset, so its first sample after the
  // release is taken two clock edges after the reset pin rises, when the
  // catcher's set has long reached it.
  tce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_pix_catch_return_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (pix_catch),
    .q     (pix_catch_at_core)
  );

  tce_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_catch_return_sync (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .d     (core_catch),
    .q     (core_catch_at_pix)
  );

  // --------------------------------------------------------------------------
  // Pixel side
  // --------------------------------------------------------------------------

  tce_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_rd_gray_sync (
    .clk   (clk_pix),
    .rst_n (pix_pointer_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_pix)
  );

  tce_sync u_core_up_sync (
    .clk   (clk_pix),
    .rst_n (pix_pointer_rst_n),
    .d     (core_up),
    .q     (core_up_at_pix)
  );

  // Link state
  always_comb begin
    pix_state_next = pix_state;
    case (pix_state)
      LINK_DOWN: begin
        if (!core_catch_at_pix) begin
          pix_state_next = LINK_WAIT;
        end
      end
      LINK_WAIT: begin
        if (core_up_at_pix && pix_saw_core_down) begin
          pix_state_next = LINK_RUN;
        end
      end
      LINK_RUN: begin
        if (!core_up_at_pix) begin
          pix_state_next = LINK_DOWN;
        end
      end
      default: begin
        pix_state_next = LINK_DOWN;
      end
    endcase
    if (pix_caught) begin
      pix_state_next = LINK_DOWN;
    end
  end

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pix_state <= LINK_DOWN;
    end else begin
      pix_state <= pix_state_next;
    end
  end

  // A reset whose catcher was never set leaves the other side running with
  // its flag high until it sees this side's flag low. Each side therefore
  // enters RUN only on a flag that it has read low since it last ran, or
  // the two sides take each other down in turn.
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pix_saw_core_down <= 1'b0;
    end else if (!core_up_at_pix) begin
      pix_saw_core_down <= 1'b1;
    end else if (pix_state == LINK_RUN) begin
      pix_saw_core_down <= 1'b0;
    end
  end

  // The flag falls at a pixel reset and at the edge that takes a core reset's
  // notice, and rises again only once the state has been out of DOWN for a
  // cycle. It trails the state by two cycles, which keeps it two cycles
  // behind the last pointer step, itself one cycle after the last write. A
  // one-cycle gap in the notice, from a second reset near the end of a
  // first, cannot raise it, since the state needs that cycle to leave DOWN.
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pix_settled <= 1'b0;
      pix_up      <= 1'b0;
    end else begin
      pix_settled <= (pix_state != LINK_DOWN) && !pix_caught;
      pix_up      <= pix_settled && (pix_state != LINK_DOWN) && !pix_caught;
    end
  end

  // Write pointer
  assign wr_binary = gray_to_binary(wr_gray);
  assign write     = wr_valid && (pix_state == LINK_RUN);

  // A pixel reset clears write's terms at once, so it can cut a write
  // mid-edge and leave the addressed entry part written. The pointer
  // therefore publishes an entry one cycle after its write, from a flop that
  // the pixel reset clears: an entry is published only if its write edge
  // came before the reset. Only the Gray register holds the pointer, so a
  // reset that cuts the step can disturb one bit at most.
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      write_done <= 1'b0;
    end else begin
      write_done <= write;
    end
  end

  always_ff @(posedge clk_pix or negedge pix_pointer_rst_n) begin
    if (!pix_pointer_rst_n) begin
      wr_gray <= '0;
    end else if (write_done) begin
      wr_gray <= binary_to_gray(wr_binary + 1'b1);
    end
  end

  // The storage address steps at each write and is loaded from the pointer
  // in every cycle outside RUN, at least two cycles after the last pointer
  // step, so a write that a reset cuts mid-edge can disturb it only until
  // the link is up again. It is a flop, so a cut write can reach only the
  // entry that it addresses, which is not yet published.
  always_ff @(posedge clk_pix or negedge pix_pointer_rst_n) begin
    if (!pix_pointer_rst_n) begin
      wr_address <= '0;
    end else if (write) begin
      wr_address <= wr_address + 1'b1;
    end else if (pix_state != LINK_RUN) begin
      wr_address <= wr_binary;
    end
  end

  // Space for the slice, counting the entry written but not yet published
  assign pix_fill = wr_address - gray_to_binary(rd_gray_at_pix);
  assign wr_space = (pix_state == LINK_RUN) && !pix_caught && (pix_fill <= FILL_LIMIT);

  // The catcher is set at once by a core reset and clears only at the edge
  // at which this side goes DOWN, so the slice stops accepting as soon as
  // rst_core_n is asserted.
  assign core_reset_seen = pix_catch;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  tce_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_wr_gray_sync (
    .clk   (clk_core),
    .rst_n (core_pointer_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_core)
  );

  tce_sync u_pix_up_sync (
    .clk   (clk_core),
    .rst_n (core_pointer_rst_n),
    .d     (pix_up),
    .q     (pix_up_at_core)
  );

  // Link state
  assign fifo_empty = rd_gray == wr_gray_at_core;

  // DOWN is left only once pix_catch reads clear, so every pix_up sampled
  // later was raised after the pixel side took the latest core reset. A
  // low pix_up alone is no such proof, since it may still be low from an
  // earlier notice. QUIET holds while a pixel reset is still being caught.
  always_comb begin
    core_state_next = core_state;
    case (core_state)
      LINK_DOWN: begin
        if (!pix_catch_at_core) begin
          core_state_next = LINK_QUIET;
        end
      end
      LINK_QUIET: begin
        if (!core_caught) begin
          core_state_next = LINK_WAIT;
        end
      end
      LINK_WAIT: begin
        if (core_caught) begin
          core_state_next = LINK_DOWN;
        end else if (pix_up_at_core && core_saw_pix_down && fifo_empty) begin
          core_state_next = LINK_RUN;
        end
      end
      default: begin
        if (core_caught || !pix_up_at_core) begin
          core_state_next = LINK_DOWN;
        end
      end
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= LINK_DOWN;
    end else begin
      core_state <= core_state_next;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_saw_pix_down <= 1'b0;
    end else if (!pix_up_at_core) begin
      core_saw_pix_down <= 1'b1;
    end else if (core_state == LINK_RUN) begin
      core_saw_pix_down <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= (core_state == LINK_RUN) && !core_caught;
    end
  end

  // Read pointer, discarding outside RUN
  assign core_run     = core_state == LINK_RUN;
  assign rd_binary    = gray_to_binary(rd_gray);
  assign read_advance = !fifo_empty && (rd_pop || !core_run);

  always_ff @(posedge clk_core or negedge core_pointer_rst_n) begin
    if (!core_pointer_rst_n) begin
      rd_gray <= '0;
    end else if (read_advance) begin
      rd_gray <= binary_to_gray(rd_binary + 1'b1);
    end
  end

  assign rd_valid = core_run && !fifo_empty;
  assign link_up  = core_run;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [72:0] storage [DEPTH];

  always_ff @(posedge clk_pix) begin
    if (write) begin
      storage[wr_address[ADDRESS_WIDTH-1:0]] <= wr_data;
    end
  end

  // Read in clk_core, qualified by the synchronized write pointer
  assign rd_data = storage[rd_binary[ADDRESS_WIDTH-1:0]];

endmodule
