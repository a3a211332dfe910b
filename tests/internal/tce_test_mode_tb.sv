// ----------------------------------------------------------------------------
// tce_test_mode_tb.sv  Clock gates and output buffer of tce in scan test
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tce_test_mode_tb;

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------

localparam real SHIFT_PERIOD    = 40.0;
localparam real PIX_PERIOD      = 16.0;
localparam real DRIVE_SKEW      = 5.0;
localparam int  RESET_CYCLES    = 4;
localparam int  LOADS           = 8;
localparam int  SHIFT_CYCLES    = 64;
localparam int  IDLE_CYCLES     = 64;
localparam int  CHAIN_LENGTH    = 1311;
localparam int  CHAIN_LOADS     = 4;
localparam int  LEAD_MIN        = 10;
localparam int  LEAD_MAX        = 300;
localparam int  OFFER_CYCLES    = 256;
localparam int  PULSE_DELAY_MIN = 3;
localparam int  PULSE_DELAY_MAX = 15;
localparam int  PULSE_WIDTH_MIN = 2;
localparam int  PULSE_WIDTH_MAX = 12;
localparam int  SYNC_EDGES      = 4;
localparam real WATCHDOG_NS     = 400000.0;

// ----------------------------------------------------------------------------
// Design
// ----------------------------------------------------------------------------

logic         clk_core      = 1'b0;
logic         clk_pix       = 1'b0;
logic         rst_core_n    = 1'b1;
logic         rst_pix_n     = 1'b1;
logic         test_mode     = 1'b1;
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
logic         m_axis_tready = 1'b1;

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

bit pix_running = 1'b1;

always #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;
always #(PIX_PERIOD / 2.0)   clk_pix  = pix_running && !clk_pix;

// ----------------------------------------------------------------------------
// Tracker error gate
// ----------------------------------------------------------------------------

int errors       = 0;
int error_pulses = 0;

always @(posedge dut.u_tracker.u_error_gate.gclk)
  error_pulses++;

task automatic report_error(input string text);
  errors++;
  $display("ERROR at %0.3f ns: %s", $realtime, text);
endtask

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------

// In test mode the reset ports reach the flops directly.
task automatic reset_both();
  rst_core_n = 1'b0;
  rst_pix_n  = 1'b0;
  repeat (RESET_CYCLES) @(posedge clk_core);
  #(DRIVE_SKEW);
  rst_core_n = 1'b1;
  rst_pix_n  = 1'b1;
endtask

// Shift and capture, watching the tracker error gate
task automatic run_gates();
  reset_both();

  // shift, then one capture cycle
  for (int load = 0; load < LOADS; load++) begin
    scan_en      = 1'b1;
    error_pulses = 0;
    repeat (SHIFT_CYCLES) begin
      @(posedge clk_core);
      #(DRIVE_SKEW);
      scan_in = 8'($urandom);
    end
    if (error_pulses != SHIFT_CYCLES)
      report_error($sformatf("load %0d: error gate gave %0d clock pulses in %0d shift cycles",
                             load, error_pulses, SHIFT_CYCLES));

    scan_en = 1'b0;
    @(posedge clk_core);
    #(DRIVE_SKEW);
  end

  // No beat is offered after the reset, so no loop error is formed and the
  // gate must hold with scan_en low.
  reset_both();
  error_pulses = 0;
  repeat (IDLE_CYCLES) @(posedge clk_core);
  #(DRIVE_SKEW);
  if (error_pulses != 0)
    report_error($sformatf("error gate gave %0d clock pulses in %0d idle cycles with scan_en low",
                           error_pulses, IDLE_CYCLES));

  $display("summary: %0d loads of %0d shift cycles, %0d idle cycles, %0d errors",
           LOADS, SHIFT_CYCLES, IDLE_CYCLES, errors);
endtask

// ----------------------------------------------------------------------------
// Full chain shift with free stream inputs
// ----------------------------------------------------------------------------

int transfers    = 0;
int reset_pulses = 0;

task automatic drive_free(input bit hold_ready);
  scan_in       = 8'($urandom);
  s_axis_tdata  = {$urandom, $urandom};
  s_axis_tuser  = 8'($urandom);
  s_axis_tlast  = 1'($urandom);
  s_axis_tvalid = 1'($urandom);
  m_axis_tready = hold_ready ? 1'b0 : 1'($urandom);
endtask

task automatic free_cycle();
  @(posedge clk_core);
  #(DRIVE_SKEW);
  drive_free(1'b0);
endtask

// Beats taken at the next edge, counted between edges
always @(negedge clk_core)
  if (scan_en === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
    transfers++;

// Hold an offered beat over one edge, then pulse rst_core_n low and high
// again before the next edge, so that no edge sees the reset.
task automatic pulse_core_reset(input string phase);
  for (int cycle = 0; cycle < OFFER_CYCLES; cycle++) begin
    if (m_axis_tvalid === 1'b1) begin
      m_axis_tready = 1'b0;
      @(posedge clk_core);
      #(DRIVE_SKEW);
      drive_free(1'b1);
      #($urandom_range(PULSE_DELAY_MAX, PULSE_DELAY_MIN));
      rst_core_n = 1'b0;
      #($urandom_range(PULSE_WIDTH_MAX, PULSE_WIDTH_MIN));
      rst_core_n = 1'b1;
      reset_pulses++;
      free_cycle();
      return;
    end
    free_cycle();
  end
  report_error($sformatf("%s: no beat offered in %0d cycles", phase, OFFER_CYCLES));
endtask

task automatic run_shift();
  pix_running = 1'b0;
  reset_both();

  // lead-in, core reset pulse
  repeat ($urandom_range(LEAD_MAX, LEAD_MIN)) free_cycle();
  pulse_core_reset("lead-in");

  // shift, capture, core reset pulse
  for (int load = 0; load < CHAIN_LOADS; load++) begin
    scan_en = 1'b1;
    repeat (CHAIN_LENGTH) free_cycle();
    scan_en = 1'b0;
    free_cycle();
    pulse_core_reset($sformatf("load %0d", load));
  end

  // functional reset
  @(posedge clk_core);
  #(DRIVE_SKEW);
  s_axis_tvalid = 1'b0;
  m_axis_tready = 1'b1;
  test_mode     = 1'b0;
  pix_running   = 1'b1;
  reset_both();
  repeat (SYNC_EDGES) @(posedge clk_core);
  #(DRIVE_SKEW);

  // verdict
  if (transfers == 0)
    report_error("no beat taken while shifting");
  if (reset_pulses != CHAIN_LOADS + 1)
    report_error($sformatf("%0d core reset pulses under a held beat, %0d planned", reset_pulses, CHAIN_LOADS + 1));
  if (dut.u_packer.u_output_check.armed !== 1'b1)
    report_error("output check not armed by the functional reset after test mode");

  $display("summary: %0d loads of %0d shift cycles, %0d beats taken, %0d core reset pulses, %0d errors",
           CHAIN_LOADS, CHAIN_LENGTH, transfers, reset_pulses, errors);
endtask

// ----------------------------------------------------------------------------
// Procedure
// ----------------------------------------------------------------------------

initial begin : stimulus
  string procedure;

  if (!$value$plusargs("procedure=%s", procedure))
    procedure = "gates";

  #(0.2);
  case (procedure)
    "gates": run_gates();
    "shift": run_shift();
    default: report_error($sformatf("unknown procedure %s", procedure));
  endcase

  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL");
  $finish;
end

initial begin : watchdog
  #(WATCHDOG_NS);
  report_error("watchdog, run not finished");
  $display("BENCH FAIL");
  $finish;
end

endmodule
