// ----------------------------------------------------------------------------
// tce_scan_tb.sv  Scan chain flush and capture test
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tce_scan_tb;

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------

localparam int  CHAINS      = 8;
localparam int  MAX_LENGTH  = 4096;
localparam int  FLUSH_BITS  = 256;
localparam int  ERROR_LIMIT = 16;
localparam real PERIOD_NS   = 40.0;
localparam int  LOAD        = 0;
localparam int  UNLOAD      = 1;

// ----------------------------------------------------------------------------
// Design
// ----------------------------------------------------------------------------

logic         clk_core      = 1'b0;
logic         clk_pix       = 1'b0;
logic         rst_core_n    = 1'b1;
logic         rst_pix_n     = 1'b1;
logic         test_mode     = 1'b1;
logic         scan_en       = 1'b1;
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
// Run state
// ----------------------------------------------------------------------------

int           length        [CHAINS];
int           chain_errors  [CHAINS];
int           longest       = 0;
int           shift_cycles  = 0;
int           hold_chain    = -1;
int           hold_index    = -1;
int           errors        = 0;
logic         captured      [CHAINS][MAX_LENGTH];
logic         shifted_out   [CHAINS][MAX_LENGTH + FLUSH_BITS];

// ----------------------------------------------------------------------------
// Patterns and messages
// ----------------------------------------------------------------------------

// Each bit is a hash of its pattern, chain and position, so a check needs no
// stored copy of what went in.
function automatic logic hashed_bit(input int pattern, input int chain, input int index);
  logic [31:0] state;
  state = (32'(index) * 32'h9E37_79B1) ^ (32'(chain) * 32'h85EB_CA6B) ^ (32'(pattern + 1) * 32'hC2B2_AE35);
  repeat (3) begin
    state ^= state >> 16;
    state *= 32'h7FEB_352D;
  end
  return state[29];
endfunction

function automatic logic pattern_bit(input int pattern, input int chain, input int index);
  if (pattern == LOAD && chain == hold_chain && index == hold_index)
    return 1'b0;
  return hashed_bit(pattern, chain, index);
endfunction

task automatic report_error(input string text);
  errors++;
  if (errors <= ERROR_LIMIT)
    $display("ERROR at %0.1f ns: %s", $realtime, text);
endtask

task automatic finish_run();
  $display("scan: %0d errors", errors);
  $display("result: %s", (errors == 0) ? "pass" : "fail");
  $finish;
endtask

// ----------------------------------------------------------------------------
// Options
// ----------------------------------------------------------------------------

task automatic read_options();
  int value;

  for (int chain = 0; chain < CHAINS; chain++) begin
    chain_errors[chain] = 0;
    if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
      report_error($sformatf("no +length%0d given", chain));
      finish_run();
    end
    if (value < 1 || value >= MAX_LENGTH) begin
      report_error($sformatf("chain %0d length %0d out of range", chain, value));
      finish_run();
    end
    length[chain] = value;
    if (value > longest)
      longest = value;
  end
  shift_cycles = longest + FLUSH_BITS;

  // The held flop, counted from scan_out, gets 0 from the load. The load's
  // last bit ends in the chain's last flop, so its index counts back from
  // the end of the load.
  if ($value$plusargs("hold_chain=%d", value)) begin
    hold_chain = value;
    if (!$value$plusargs("hold_position=%d", value) || hold_chain >= CHAINS || value >= length[hold_chain]) begin
      report_error("hold_chain given without a valid hold_position");
      finish_run();
    end
    hold_index = shift_cycles - length[hold_chain] + value;
  end
endtask

// ----------------------------------------------------------------------------
// Shift
// ----------------------------------------------------------------------------

// Entered and left just after a falling edge. Sample k is scan_out after k
// rising edges of the shift, which from k = length on is bit k - length of
// the pattern shifted in. Earlier samples hold the chain's old contents,
// which are the captured bits when shifting out.
task automatic shift(input int pattern);
  for (int k = 0; k < shift_cycles; k++) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted_out[chain][k] = scan_out[chain];
      if (k >= length[chain]) begin
        if (scan_out[chain] !== pattern_bit(pattern, chain, k - length[chain])) begin
          chain_errors[chain]++;
          report_error($sformatf("chain %0d: shift %0d of pattern %0d, bit %0d is %b, expected %b",
                                 chain, k, pattern, k - length[chain], scan_out[chain],
                                 pattern_bit(pattern, chain, k - length[chain])));
        end
      end
      else if (pattern == UNLOAD)
        captured[chain][k] = scan_out[chain];
      scan_in[chain] = pattern_bit(pattern, chain, k);
    end
    @(posedge clk_core);
    @(negedge clk_core);
  end
endtask

// A chain that failed is searched for the shift at which the pattern does
// come out, which tells a wrong length from a broken or inverted chain.
task automatic locate_pattern(input int pattern);
  for (int chain = 0; chain < CHAINS; chain++) begin
    int found;
    found = -1;
    if (chain_errors[chain] == 0)
      continue;
    for (int offset = 1; offset + 32 <= shift_cycles && found < 0; offset++) begin
      bit same;
      same = 1'b1;
      for (int k = offset; k < shift_cycles && same; k++)
        same = (shifted_out[chain][k] === pattern_bit(pattern, chain, k - offset));
      if (same)
        found = offset;
    end
    if (found < 0)
      $display("scan: chain %0d, %0d mismatches, pattern %0d not found at any length",
               chain, chain_errors[chain], pattern);
    else
      $display("scan: chain %0d, %0d mismatches, pattern %0d found at length %0d instead of %0d",
               chain, chain_errors[chain], pattern, found, length[chain]);
    chain_errors[chain] = 0;
  end
endtask

// Four captured bits to a hex digit, the first in its lowest bit. An unknown
// bit shows as x, so the digit text alone tells a four-state run's result.
function automatic string captured_hex(input int chain);
  string text;
  text = "";
  for (int start = 0; start < length[chain]; start += 4) begin
    logic [3:0] digit;
    digit = '0;
    for (int bit_index = 0; bit_index < 4 && start + bit_index < length[chain]; bit_index++)
      digit[bit_index] = captured[chain][start + bit_index];
    text = {text, $sformatf("%h", digit)};
  end
  return text;
endfunction

// ----------------------------------------------------------------------------
// Clock and steps
// ----------------------------------------------------------------------------

initial begin : core_clock
  forever begin
    #(PERIOD_NS / 2.0);
    clk_core = ~clk_core;
  end
end

initial begin : steps
  int ones;

  read_options();
  $display("scan: chain lengths %0d %0d %0d %0d %0d %0d %0d %0d, flush of %0d bits",
           length[0], length[1], length[2], length[3], length[4], length[5], length[6], length[7],
           FLUSH_BITS);
  if (hold_chain >= 0)
    $display("scan: load holds chain %0d bit %0d at 0", hold_chain, hold_index);
  @(negedge clk_core);

  // load and flush
  shift(LOAD);
  $display("scan: load done at %0.1f ns, %0d errors", $realtime, errors);
  locate_pattern(LOAD);

  // capture
  scan_en = 1'b0;
  @(posedge clk_core);
  @(negedge clk_core);
  scan_en = 1'b1;

  // unload while loading the second pattern
  shift(UNLOAD);
  $display("scan: unload done at %0.1f ns, %0d errors", $realtime, errors);
  locate_pattern(UNLOAD);

  for (int chain = 0; chain < CHAINS; chain++) begin
    ones = 0;
    for (int k = 0; k < length[chain]; k++)
      ones += (captured[chain][k] === 1'b1) ? 1 : 0;
    $display("capture %0d %0d %s", chain, ones, captured_hex(chain));
  end
  finish_run();
end

initial begin : watchdog
  #(PERIOD_NS * real'(2 * (MAX_LENGTH + FLUSH_BITS) + 16));
  report_error("timeout");
  finish_run();
end

endmodule
