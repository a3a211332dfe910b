// ----------------------------------------------------------------------------
// tce_output_packer.sv  Output beat packing and output buffer
// ----------------------------------------------------------------------------

module tce_output_packer
  import tce_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Residual beat
  input  logic                residual_valid,
  input  logic [LANES*12-1:0] residuals,
  input  logic [LANES-1:0]    defects,
  input  logic [10:0]         residual_index,
  input  logic [3:0]          residual_tag,

  // Score beat
  input  logic         score_valid,
  input  logic [127:0] score_data,
  input  logic [3:0]   score_tag,

  // Response beat
  input  logic        response_valid,
  input  logic [63:0] response_data,
  input  logic [3:0]  response_tag,

  // Output stream
  output logic [127:0] m_axis_tdata,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         taken
);

  localparam int ENTRY = 136;

  // --------------------------------------------------------------------------
  // Beat packing
  // --------------------------------------------------------------------------

  logic             write;
  logic [ENTRY-1:0] entry;
  logic [127:0]     residual_data;
  logic [7:0]       residual_user;

  assign residual_data = {4'd0,
                          residual_index[3:0],
                          1'b0,
                          residual_index[10:4],
                          8'd0,
                          defects,
                          residuals};
  assign residual_user = {residual_tag,
                          residual_index[3:0] == 4'd0,
                          residual_index == 11'd0,
                          BEAT_RESIDUAL};

  assign write = residual_valid || score_valid || response_valid;

  always_comb begin
    if (score_valid) begin
      entry = {score_tag, 2'b00, BEAT_SCORE, score_data};
    end else if (response_valid) begin
      entry = {response_tag, 2'b00, BEAT_RESPONSE, 64'd0, response_data};
    end else begin
      entry = {residual_user, residual_data};
    end
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  // The buffer holds OUT_DEPTH beats: the port register, one skid entry and
  // an array behind them. Only the port register and the skid entry load on
  // the live m_axis_tready. The array, its clock gates and the head select
  // move on the registered skid state alone, so that the port's ready with
  // its external delay reaches no clock gate enable.
  localparam int ARRAY = OUT_DEPTH - 2;

  logic             out_valid;
  logic             skid_valid;
  logic             array_filled;
  logic [3:0]       array_count;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic             array_write;
  logic             array_read;
  logic [ENTRY-1:0] array_head;
  logic             head_valid;
  logic [ENTRY-1:0] head;
  logic             advance;

  // Head of the buffer, a new beat when the array is empty
  assign head_valid  = array_filled || write;
  assign head        = array_filled ? array_head : entry;
  assign advance     = head_valid && !skid_valid;
  assign array_read  = array_filled && !skid_valid;
  assign array_write = write && (array_filled || skid_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_filled  <= 1'b0;
      array_count   <= 4'd0;
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else begin
      if (array_write) begin
        write_pointer <= write_pointer == 4'(ARRAY - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (array_read) begin
        read_pointer <= read_pointer == 4'(ARRAY - 1) ? 4'd0 : read_pointer + 4'd1;
      end
      array_count  <= array_count + {3'd0, array_write} - {3'd0, array_read};
      array_filled <= array_count + {3'd0, array_write} - {3'd0, array_read} != 4'd0;
    end
  end

  logic [ARRAY-1:0][ENTRY-1:0] array;

  for (genvar i = 0; i < ARRAY; i++) begin : g_entry
    logic             entry_clock;
    logic [ENTRY-1:0] stored;

    tce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (array_write && write_pointer == 4'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= entry;
    end

    assign array[i] = stored;
  end

  assign array_head = array[read_pointer];

  // --------------------------------------------------------------------------
  // Port register and skid entry
  // --------------------------------------------------------------------------

  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic [ENTRY-1:0] skid;
  logic [ENTRY-1:0] out_next;

  // Live ready from here on, into load selects only
  assign out_free  = !out_valid || m_axis_tready;
  assign out_load  = out_free && (skid_valid || advance);
  assign skid_load = advance && !out_free;
  assign taken     = out_valid && m_axis_tready;
  assign out_next  = skid_valid ? skid : head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || advance;
      end
      skid_valid <= !out_free && (skid_valid || advance);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      m_axis_tdata <= out_next[127:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tuser <= 8'd0;
      m_axis_tlast <= 1'b0;
    end else if (out_load) begin
      m_axis_tuser <= out_next[135:128];
      m_axis_tlast <= out_next[129:128] != BEAT_RESIDUAL;
    end
  end

  assign m_axis_tvalid = out_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks wait one edge after reset, since the 4-state start is unknown
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checking === 1'b1) begin
      assert ({2'd0, residual_valid} + {2'd0, score_valid} + {2'd0, response_valid} <= 3'd1)
        else $error("output packer: two beats in one cycle");
      assert (!(array_write && array_count == 4'(ARRAY) && !array_read))
        else $error("output packer: buffer overflow");
    end
  end

endmodule
