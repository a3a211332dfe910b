// ----------------------------------------------------------------------------
// tce_xstate_tb.sv  Known control outputs after each reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tce_xstate_tb;

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------

localparam real CORE_PERIOD     = 13.333;
localparam real PIX_PERIOD      = 16.0;
localparam real PIX_PHASE       = 3.7;
localparam real DRIVE_SKEW      = 1.0;
localparam int  RESET_CYCLES    = 8;
localparam int  SETTLE_CYCLES   = 4;
localparam int  WATCH_CYCLES    = 400;
localparam int  LINK_CYCLES     = 200;
localparam int  RESPONSE_CYCLES = 200;
localparam int  HOLD_CYCLES     = 24;
localparam int  ERROR_LIMIT     = 8;
localparam real WATCHDOG_NS     = 100000.0;

localparam logic [7:0]  ADDR_ID        = 8'h00;
localparam logic [7:0]  ADDR_THRESHOLD = 8'h04;
localparam logic [1:0]  OP_WRITE       = 2'd1;
localparam logic [1:0]  OP_READ        = 2'd2;
localparam logic [1:0]  KIND_CONFIG    = 2'd1;
localparam logic [1:0]  BEAT_RESPONSE  = 2'd2;
localparam logic [31:0] ID_VALUE       = 32'h5443_4501;

// ----------------------------------------------------------------------------
// Design
// ----------------------------------------------------------------------------

logic         clk_core      = 1'b0;
logic         clk_pix       = 1'b0;
logic         rst_core_n    = 1'b1;
logic         rst_pix_n     = 1'b1;
logic         test_mode     = 1'b0;
logic         scan_en       = 1'b0;
logic [7:0]   scan_in       = 8'h00;
wire  [7:0]   scan_out;

logic [63:0]  s_axis_tdata  = '0;
logic [7:0]   s_axis_tuser  = '0;
logic         s_axis_tlast  = 1'b0;
logic         s_axis_tvalid = 1'b0;
wire          s_axis_tready;

wire  [127:0] m_axis_tdata;
wire  [7:0]   m_axis_tuser;
wire          m_axis_tlast;
wire          m_axis_tvalid;
logic         m_axis_tready = 1'b0;

tce dut (
  .clk_core      (clk_core),
  .clk_pix       (clk_pix),
  .rst_core_n    (rst_core_n),
  .rst_pix_n     (rst_pix_n),
  .test_mode     (test_mode),
  .scan_en       (scan_en),
  .scan_in       (scan_in),
  .scan_out      (scan_out),
  .s_axis_tdata  (s_axis_tdata),
  .s_axis_tuser  (s_axis_tuser),
  .s_axis_tlast  (s_axis_tlast),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .m_axis_tdata  (m_axis_tdata),
  .m_axis_tuser  (m_axis_tuser),
  .m_axis_tlast  (m_axis_tlast),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready)
);

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

initial begin : core_clock
  forever begin
    #(CORE_PERIOD / 2.0);
    clk_core = ~clk_core;
  end
end

initial begin : pix_clock
  #(PIX_PHASE);
  forever begin
    clk_pix = ~clk_pix;
    #(PIX_PERIOD / 2.0);
  end
end

// ----------------------------------------------------------------------------
// Known-value monitor
// ----------------------------------------------------------------------------

bit    checking    = 1'b0;
int    errors      = 0;
int    samples     = 0;
int    core_cycles = 0;
string phase       = "start";

always @(posedge clk_core)
  core_cycles++;

task automatic report_error(input string text);
  errors++;
  if (errors <= ERROR_LIMIT)
    $display("ERROR at %0.3f ns, %s: %s", $realtime, phase, text);
endtask

// Both clocks' falling edges sample the outputs, half a cycle clear of the
// edges that move them.
task automatic check_outputs(input string clock_name);
  if (!checking)
    return;
  samples++;
  if ($isunknown(s_axis_tready))
    report_error($sformatf("s_axis_tready is %b at %s", s_axis_tready, clock_name));
  if ($isunknown(m_axis_tvalid))
    report_error($sformatf("m_axis_tvalid is %b at %s", m_axis_tvalid, clock_name));
  if ($isunknown(m_axis_tlast))
    report_error($sformatf("m_axis_tlast is %b at %s", m_axis_tlast, clock_name));
  if ($isunknown(m_axis_tuser))
    report_error($sformatf("m_axis_tuser is %b at %s", m_axis_tuser, clock_name));
  if ($isunknown(scan_out))
    report_error($sformatf("scan_out is %b at %s", scan_out, clock_name));
endtask

always @(negedge clk_core)
  check_outputs("clk_core");

always @(negedge clk_pix)
  check_outputs("clk_pix");

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------

int responses = 0;

function automatic logic [63:0] command(input logic [1:0] op, input logic [7:0] addr, input logic [31:0] data);
  return {data, 22'd0, op, addr};
endfunction

function automatic logic [7:0] config_user(input bit first, input logic [3:0] tag);
  return {tag, KIND_CONFIG, 1'b0, first};
endfunction

realtime last_core_edge = 0.0;

always @(clk_core)
  last_core_edge = $realtime;

// Edges of the reset pins keep clear of both clocks' edges.
task automatic skew_from_edges();
  @(posedge clk_pix);
  #(DRIVE_SKEW);
  while ($realtime - last_core_edge < DRIVE_SKEW || last_core_edge + CORE_PERIOD / 2.0 - $realtime < DRIVE_SKEW)
    #(0.5);
endtask

task automatic apply_reset(input bit pix, input bit core);
  checking = 1'b0;
  skew_from_edges();
  if (pix)
    rst_pix_n = 1'b0;
  if (core)
    rst_core_n = 1'b0;
  repeat (RESET_CYCLES) @(posedge clk_pix);
  skew_from_edges();
  rst_pix_n  = 1'b1;
  rst_core_n = 1'b1;
  repeat (SETTLE_CYCLES) @(posedge clk_pix);
  checking = 1'b1;
endtask

task automatic offer(input logic [63:0] data, input logic [7:0] user, input bit last);
  s_axis_tdata  = data;
  s_axis_tuser  = user;
  s_axis_tlast  = last;
  s_axis_tvalid = 1'b1;
  do
    @(posedge clk_pix);
  while (s_axis_tready !== 1'b1);
  #(DRIVE_SKEW);
  s_axis_tvalid = 1'b0;
endtask

// Output ready stays low until the response has waited, so an output flop
// left unknown by its reset is held and seen, not flushed by a transfer.
task automatic exchange(input logic [3:0] tag);
  int started = core_cycles;
  int waited  = 0;
  bit taken   = 1'b0;

  m_axis_tready = 1'b0;

  // link up
  while (s_axis_tready !== 1'b1 && waited < LINK_CYCLES) begin
    @(posedge clk_pix);
    waited++;
  end
  if (s_axis_tready !== 1'b1)
    report_error($sformatf("s_axis_tready not high within %0d clk_pix cycles", LINK_CYCLES));
  #(DRIVE_SKEW);

  // configuration packet
  offer(command(OP_WRITE, ADDR_THRESHOLD, 32'd42), config_user(1'b1, tag), 1'b0);
  offer(command(OP_READ, ADDR_ID, 32'd0), config_user(1'b0, tag), 1'b1);

  // response beat
  repeat (HOLD_CYCLES) @(posedge clk_core);
  #(DRIVE_SKEW);
  m_axis_tready = 1'b1;
  waited = 0;
  while (!taken && waited < RESPONSE_CYCLES) begin
    @(posedge clk_core);
    waited++;
    if (m_axis_tvalid === 1'b1) begin
      taken = 1'b1;
      if (m_axis_tuser !== {tag, 2'b00, BEAT_RESPONSE} || m_axis_tlast !== 1'b1 || m_axis_tdata[31:0] !== ID_VALUE)
        report_error($sformatf("response differs: tuser %02h tlast %b tdata %032h", m_axis_tuser, m_axis_tlast, m_axis_tdata));
      else
        responses++;
    end
  end
  if (!taken)
    report_error($sformatf("no response beat within %0d clk_core cycles", RESPONSE_CYCLES));

  // known for the rest of the window
  while (core_cycles - started < WATCH_CYCLES)
    @(posedge clk_core);
endtask

initial begin : stimulus
  // power-up: both resets together, as the specification requires
  #(0.2);
  rst_core_n = 1'b0;
  rst_pix_n  = 1'b0;
  phase = "both resets";
  apply_reset(1'b1, 1'b1);
  exchange(4'd1);

  phase = "pixel reset";
  apply_reset(1'b1, 1'b0);
  exchange(4'd2);

  phase = "core reset";
  apply_reset(1'b0, 1'b1);
  exchange(4'd3);

  checking = 1'b0;
  $display("xstate: %0d samples, %0d of 3 responses, %0d errors", samples, responses, errors);
  if (errors == 0 && responses == 3)
    $display("result: pass");
  else
    $display("result: fail");
  $finish;
end

initial begin : watchdog
  #(WATCHDOG_NS);
  $display("ERROR at %0.3f ns: watchdog, run not finished", $realtime);
  $display("result: fail");
  $finish;
end

endmodule
