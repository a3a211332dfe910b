// ----------------------------------------------------------------------------
// tce_stream_in.sv  Input register slice of the pixel stream
// ----------------------------------------------------------------------------

module tce_stream_in (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic        wr_valid,
  output logic [72:0] wr_data,
  input  logic        wr_space,
  input  logic        core_reset_seen
);

  logic ready;
  logic accept;

  // A core reset stops the slice at once through the FIFO's catcher, which
  // it sets asynchronously and which clears only at the clk_pix edge that
  // takes the flop ready low. A beat cut mid-edge is discarded with the
  // FIFO contents, since the core side is down.
  assign accept = s_axis_tvalid && ready && !core_reset_seen;

  // Ready and beat flag
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      ready    <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      ready    <= wr_space;
      wr_valid <= accept;
    end
  end

  assign s_axis_tready = ready && !core_reset_seen;

  // Beat register
  always_ff @(posedge clk_pix) begin
    if (accept) begin
      wr_data <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end
  end

endmodule
