// ----------------------------------------------------------------------------
// tce_template_loader.sv  Template beats to template store writes
// ----------------------------------------------------------------------------

module tce_template_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Admitted beat
  input  logic        beat_template,
  input  logic [10:0] beat_index,
  input  logic [63:0] beat_data,

  // Store write
  output logic        wr_en,
  output logic [6:0]  wr_row,
  output logic [3:0]  wr_group,
  output logic [63:0] wr_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= beat_template;
    end
  end

  logic write_clock;

  tce_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_template),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    wr_row   <= beat_index[10:4];
    wr_group <= beat_index[3:0];
    wr_data  <= beat_data;
  end

endmodule
