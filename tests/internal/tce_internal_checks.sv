// ----------------------------------------------------------------------------
// tce_internal_checks.sv  Checks bound into the tce RTL
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Store read data
// ----------------------------------------------------------------------------

// The read data may change only at the edge after a read request. The
// SRAM model drives dout1 unknown in a cycle without a read, so a read
// register that also loads then is seen as a change here, even though
// no beat ever uses that word. With scan_en high the read registers'
// clock gates are open by design, so those edges are exempt.
module tce_store_check (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         rd_en,
  input logic [127:0] rd_data_even,
  input logic [127:0] rd_data_odd
);

  bit           armed          = 1'b0;
  logic         read_requested = 1'b0;
  logic         load_allowed   = 1'b0;
  logic [255:0] data_before    = '0;

  always @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b1;
    load_allowed   <= read_requested || scan_en;
    read_requested <= rd_en;
    data_before    <= {rd_data_even, rd_data_odd};
  end

  always @(negedge clk)
    if (armed && !load_allowed && {rd_data_even, rd_data_odd} !== data_before)
      $error("%m: read data changed without a read at the edge before\n  before %064h\n  after  %064h",
             data_before, {rd_data_even, rd_data_odd});

endmodule

// ----------------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------------

// The gated clock must rise at a clock edge exactly when the enable or the
// test enable was high before that edge.
module tce_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gclk
);

  localparam int SETTLE_EDGES = 2;

  int edges  = 0;
  int pulses = 0;
  bit open_at_edge;

  always @(posedge gclk)
    pulses++;

  always @(posedge clk) begin
    edges++;
    open_at_edge = enable || test_enable;
  end

  always @(negedge clk) begin
    if (edges > SETTLE_EDGES && pulses != int'(open_at_edge))
      $error("%m: %0d gated clock pulses at an edge with enable or test enable %b",
             pulses, open_at_edge);
    pulses = 0;
  end

endmodule

// ----------------------------------------------------------------------------
// Output buffer
// ----------------------------------------------------------------------------

// Every beat written into the output buffer must leave the port exactly
// once and in order, and the port must hold an offered beat until it is
// taken. The skid entry is loaded only when empty and holds a beat only
// behind a full port register. A core reset empties the buffer. None of
// this is promised in test mode or with scan_en high, so either disarms
// the check until the next functional reset.
module tce_output_check
  import tce_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         test_mode,
  input logic         write,
  input logic [135:0] entry,
  input logic         skid_valid,
  input logic         skid_load,
  input logic [127:0] m_axis_tdata,
  input logic [7:0]   m_axis_tuser,
  input logic         m_axis_tlast,
  input logic         m_axis_tvalid,
  input logic         m_axis_tready
);

  logic [135:0] buffered [$];
  bit           armed       = 1'b0;
  bit           held        = 1'b0;
  logic [136:0] held_beat   = '0;
  int unsigned  transfers   = 0;

  // Disarm on the level as well, since a test_mode pulse between two
  // edges can pass a low rst_core_n to the buffer that no edge sees.
  always @(scan_en, test_mode)
    if (scan_en !== 1'b0 || test_mode !== 1'b0)
      armed = 1'b0;

  always @(posedge clk) begin
    if (scan_en !== 1'b0 || test_mode !== 1'b0)
      armed = 1'b0;
    else if (!rst_n) begin
      buffered.delete();
      held  = 1'b0;
      armed = 1'b1;
    end else if (armed) begin
      // Hold rule
      if (held && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat))
        $error("%m: offered beat changed or withdrawn before it was taken");

      // Skid entry
      if (skid_valid && skid_load)
        $error("%m: skid entry loaded while it holds a beat");
      if (skid_valid && !m_axis_tvalid)
        $error("%m: skid entry holds a beat behind an empty port register");

      // Order, loss and repetition
      if (m_axis_tvalid && m_axis_tready) begin
        transfers++;
        if (buffered.size() == 0)
          $error("%m: transfer %0d presents a beat that was already taken", transfers);
        else begin
          if ({m_axis_tuser, m_axis_tdata} !== buffered[0]
              || m_axis_tlast !== (buffered[0][129:128] != BEAT_RESIDUAL))
            $error("%m: transfer %0d is not the oldest beat in the buffer\n  expected %034h\n  offered  %034h",
                   transfers, buffered[0], {m_axis_tuser, m_axis_tdata});
          void'(buffered.pop_front());
        end
      end
      if (write)
        buffered.push_back(entry);
      if (buffered.size() > OUT_DEPTH)
        $error("%m: %0d beats in an output buffer of %0d", buffered.size(), OUT_DEPTH);

      held      = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Reset domain
// ----------------------------------------------------------------------------

// A flop of one domain may change only at an edge of its own clock or
// while its own reset is asserted, never at a reset of the other domain.
module tce_domain_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] state
);

  bit      armed     = 1'b0;
  realtime last_edge = 0.0;

  always @(posedge clk) begin
    last_edge = $realtime;
    if (rst_n === 1'b0)
      armed = 1'b1;
  end

  always @(state)
    if (armed && rst_n === 1'b1 && $realtime != last_edge)
      $error("%m: changed to %b between edges of its own clock, outside its own reset", state);

endmodule

// ----------------------------------------------------------------------------
// Link handshake
// ----------------------------------------------------------------------------

// From the fourth clk_core edge after a pixel reset is asserted until it is
// released, the core side must stay in DOWN or QUIET. A pix_up that falls
// while the core side waits for it does not take the core side down, so
// this holds only through the catcher.
module tce_link_check (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       rst_pix_raw_n,
  input logic       test_mode,
  input logic [1:0] core_state
);

  localparam logic [1:0] LINK_DOWN  = 2'd0;
  localparam logic [1:0] LINK_QUIET = 2'd3;
  localparam int         NOTICE_EDGES = 3;

  int edges_in_reset = 0;

  always @(posedge clk_core) begin
    if (rst_pix_raw_n !== 1'b0 || rst_core_n !== 1'b1 || test_mode !== 1'b0)
      edges_in_reset = 0;
    else begin
      if (edges_in_reset >= NOTICE_EDGES && core_state != LINK_DOWN && core_state != LINK_QUIET)
        $error("%m: core link state %0d at clk_core edge %0d of a pixel reset", core_state, edges_in_reset + 1);
      edges_in_reset++;
    end
  end

endmodule

// Once a side is up, the other side must stay up with it until a reset
// arrives. The pixel side may sit in RUN with the core side elsewhere only
// within a core reset's notice, and core_up may be high with the pixel
// side in DOWN only within a pixel reset's notice. A reset asserted a few
// edges before the side went up is counted as well, because that side may
// have read the other's flag just before the reset.
module tce_link_pair_check (
  input logic       clk_pix,
  input logic       clk_core,
  input logic       rst_pix_raw_n,
  input logic       rst_core_raw_n,
  input logic       test_mode,
  input logic [1:0] pix_state,
  input logic [1:0] core_state,
  input logic       core_up
);

  localparam logic [1:0] LINK_DOWN    = 2'd0;
  localparam logic [1:0] LINK_RUN     = 2'd2;
  localparam int         NOTICE_EDGES = 4;

  bit core_was_reset   = 1'b0;
  bit pix_was_reset    = 1'b0;
  bit core_reset_seen  = 1'b0;
  bit pix_reset_seen   = 1'b0;
  int pix_quiet_edges  = 0;
  int pix_run_edges    = 0;
  int core_quiet_edges = 0;
  int core_up_edges    = 0;

  always @(negedge rst_core_raw_n) begin
    core_reset_seen = 1'b1;
    core_was_reset  = 1'b1;
  end

  always @(negedge rst_pix_raw_n) begin
    pix_reset_seen = 1'b1;
    pix_was_reset  = 1'b1;
  end

  // Pixel side in RUN
  always @(posedge clk_pix) begin
    if (core_reset_seen || rst_core_raw_n !== 1'b1 || test_mode !== 1'b0)
      pix_quiet_edges = 0;
    else
      pix_quiet_edges++;
    core_reset_seen = 1'b0;
    if (rst_core_raw_n === 1'b0)
      core_was_reset = 1'b1;
    if (rst_pix_raw_n === 1'b0)
      pix_was_reset = 1'b1;

    if (pix_state == LINK_RUN) begin
      if (core_was_reset && pix_was_reset && core_state != LINK_RUN && pix_quiet_edges > pix_run_edges + NOTICE_EDGES)
        $error("%m: pixel side in RUN for %0d clk_pix edges with the core side in state %0d and no core reset",
               pix_run_edges + 1, core_state);
      pix_run_edges++;
    end else
      pix_run_edges = 0;
  end

  // Core side up
  always @(posedge clk_core) begin
    if (pix_reset_seen || rst_pix_raw_n !== 1'b1 || test_mode !== 1'b0)
      core_quiet_edges = 0;
    else
      core_quiet_edges++;
    pix_reset_seen = 1'b0;

    if (core_up === 1'b1) begin
      if (core_was_reset && pix_was_reset && pix_state == LINK_DOWN && core_quiet_edges > core_up_edges + NOTICE_EDGES)
        $error("%m: core_up high for %0d clk_core edges with the pixel side in DOWN and no pixel reset",
               core_up_edges + 1);
      core_up_edges++;
    end else
      core_up_edges = 0;
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind tce_template_store tce_store_check u_store_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .rd_en        (rd_en),
  .rd_data_even (rd_data_even),
  .rd_data_odd  (rd_data_odd)
);

bind tce_clock_gate tce_gate_check u_gate_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gclk        (gclk)
);

// Checked again against the tracker's own ports, so that a test enable
// wired to anything but scan_en is also caught.
bind tce_phase_tracker tce_gate_check u_error_gate_check (
  .clk         (clk),
  .enable      (product_valid),
  .test_enable (scan_en),
  .gclk        (u_error_gate.gclk)
);

// The packer has no test_mode port, so it is taken from the top by an
// upward reference.
bind tce_output_packer tce_output_check u_output_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .test_mode     (tce.test_mode),
  .write         (write),
  .entry         (entry),
  .skid_valid    (skid_valid),
  .skid_load     (skid_load),
  .m_axis_tdata  (m_axis_tdata),
  .m_axis_tuser  (m_axis_tuser),
  .m_axis_tlast  (m_axis_tlast),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready)
);

bind tce_async_fifo tce_domain_check #(.WIDTH (3)) u_pix_domain_check (
  .clk   (clk_pix),
  .rst_n (rst_pix_n),
  .state ({pix_up, pix_state})
);

bind tce_async_fifo tce_domain_check #(.WIDTH (3)) u_core_domain_check (
  .clk   (clk_core),
  .rst_n (rst_core_n),
  .state ({core_up, core_state})
);

bind tce_stream_in tce_domain_check #(.WIDTH (2)) u_slice_domain_check (
  .clk   (clk_pix),
  .rst_n (rst_pix_n),
  .state ({ready, wr_valid})
);

bind tce_async_fifo tce_link_check u_link_check (
  .clk_core      (clk_core),
  .rst_core_n    (rst_core_n),
  .rst_pix_raw_n (rst_pix_raw_n),
  .test_mode     (test_mode),
  .core_state    (core_state)
);

bind tce_async_fifo tce_link_pair_check u_link_pair_check (
  .clk_pix        (clk_pix),
  .clk_core       (clk_core),
  .rst_pix_raw_n  (rst_pix_raw_n),
  .rst_core_raw_n (rst_core_raw_n),
  .test_mode      (test_mode),
  .pix_state      (pix_state),
  .core_state     (core_state),
  .core_up        (core_up)
);
