// ============================================================================
// tce_tb.sv  Self-checking top-level testbench of tce
// ============================================================================

`timescale 1ns/1ps

module tce_tb;

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------

localparam int  DEPTH          = 65536;
localparam int  ERROR_LIMIT    = 8;
localparam int  DRAIN_CYCLES   = 160;
localparam int  STALL_CYCLES   = 20000;
localparam int  QUIET_CYCLES   = 256;
localparam int  LINK_UP_CYCLES = 64;
localparam int  LONG_STALL_MIN = 40;
localparam int  LONG_STALL_MAX = 200;
localparam real DRIVE_SKEW_NS  = 1.0;
localparam real SHORT_RESET_NS = 7.0;
localparam real OUTPUT_SKEW_NS = 0.5;
localparam int  PIX_SYNC_EDGES = 2;
localparam real RESET_LEAD_NS [3] = '{0.1, 0.3, 0.5};
localparam real GROUP_LEAD    [4] = '{0.2, 0.45, 0.7, 0.95};
localparam int  LINK_WATCH_EDGES = 128;

localparam logic [7:0] CHECK_EXACT  = 8'h00;
localparam logic [7:0] CHECK_CUT    = 8'h01;
localparam logic [7:0] CHECK_SCORE  = 8'h02;
localparam logic [7:0] CHECK_MARKER = 8'hFE;
localparam logic [7:0] CHECK_END    = 8'hFF;

localparam logic [7:0] EVENT_END    = 8'hFF;

localparam logic [1:0] BEAT_RESIDUAL = 2'd0;
localparam logic [1:0] BEAT_SCORE    = 2'd1;
localparam logic [1:0] BEAT_RESPONSE = 2'd2;

// ----------------------------------------------------------------------------
// Ports of the design
// ----------------------------------------------------------------------------

logic         clk_core            = 1'b0;
logic         clk_pix             = 1'b0;
logic         rst_core_n          = 1'b1;
logic         rst_pix_n           = 1'b1;
logic         test_mode           = 1'b0;
logic         scan_en             = 1'b0;
logic [7:0]   scan_in             = 8'h00;
wire  [7:0]   scan_out;

logic [63:0]  s_axis_tdata        = '0;
logic [7:0]   s_axis_tuser        = '0;
logic         s_axis_tlast        = 1'b0;
logic         s_axis_tvalid       = 1'b0;
wire          s_axis_tready;

wire  [127:0] m_axis_tdata;
wire  [7:0]   m_axis_tuser;
wire          m_axis_tlast;
wire          m_axis_tvalid;
logic         m_axis_tready       = 1'b0;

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

string        test_name           = "workload";
string        case_name           = "";
int           seed                = 1;
real          core_period         = 13.333;
real          pix_period          = 16.0;
real          pix_phase           = 3.7;
bit           extra_gaps          = 1'b0;
bit           random_ready        = 1'b0;
bit           pulse_ready         = 1'b0;
bit           clocks_ready        = 1'b0;
bit           first_reset_done    = 1'b0;
bit           input_done          = 1'b0;
bit           run_over            = 1'b0;

logic [95:0]  input_beats  [DEPTH];
logic [159:0] output_beats [DEPTH];
int           input_count         = 0;
int           output_count        = 0;
longint       gap_total           = 0;
int           event_total         = 0;

int           errors              = 0;
logic [31:0]  gap_random          = 32'h0;
logic [31:0]  ready_random        = 32'h0;
realtime      last_core_edge      = 0.0;
realtime      last_pix_edge       = 0.0;
realtime      last_core_rise      = 0.0;
realtime      last_pix_rise       = 0.0;
real          core_rise_period    = 13.333;
real          pix_rise_period     = 16.0;
int           core_edges          = 0;
int           pix_edges           = 0;

// ----------------------------------------------------------------------------
// Messages and beat decoding
// ----------------------------------------------------------------------------

function automatic string score_flags(input logic [7:0] flags);
  string text = "";
  if (flags[0]) text = {text, " ABORTED"};
  if (flags[1]) text = {text, " SHORT"};
  if (flags[2]) text = {text, " UNTERMINATED"};
  if (flags[3]) text = {text, " MARKER"};
  if (flags[4]) text = {text, " NO_TEMPLATE"};
  if (flags[5]) text = {text, " FIT_KEPT"};
  if (flags[6]) text = {text, " FIT_RANGE"};
  if (flags[7]) text = {text, " bit7"};
  return text;
endfunction

function automatic string response_flags(input logic [4:0] flags);
  string text = "";
  if (flags[0]) text = {text, " READ"};
  if (flags[1]) text = {text, " COMMITTED"};
  if (flags[2]) text = {text, " BAD_OP"};
  if (flags[3]) text = {text, " BAD_ADDR"};
  if (flags[4]) text = {text, " MARKER"};
  return text;
endfunction

function automatic string describe(input logic [136:0] beat);
  logic [127:0] data = beat[127:0];
  logic [7:0]   user = beat[135:128];
  string        text;

  case (user[1:0])
    BEAT_RESIDUAL: begin
      text = $sformatf("residual tag %0d row %0d group %0d soc %0b sor %0b last %0b defect %02h lanes",
                       user[7:4], data[118:112], data[123:120], user[2], user[3], beat[136], data[103:96]);
      for (int k = 0; k < 8; k++)
        text = {text, $sformatf(" %0d", $signed(data[12*k +: 12]))};
    end
    BEAT_SCORE: begin
      text = $sformatf("score tag %0d last %0b abs_sum %0d defects %0d beats %0d gain %0d offset %0d phase_x %0d phase_y %0d flags %02h%s",
                       user[7:4], beat[136], data[31:0], data[47:32], data[59:48], data[87:72],
                       $signed(data[103:88]), $signed(data[115:104]), $signed(data[127:116]),
                       data[71:64], score_flags(data[71:64]));
    end
    BEAT_RESPONSE: begin
      text = $sformatf("response tag %0d last %0b read_addr %02h read_data %08h beats %0d flags%s",
                       user[7:4], beat[136], data[39:32], data[31:0], data[63:48], response_flags(data[44:40]));
    end
    default: begin
      text = $sformatf("kind 3 tag %0d last %0b", user[7:4], beat[136]);
    end
  endcase
  if (user[1:0] != BEAT_RESIDUAL && user[3:2] != 2'b00)
    text = {text, $sformatf(" markers %0b", user[3:2])};
  return {text, $sformatf("\n      raw tuser %02h tdata %032h", user, data)};
endfunction

task automatic finish_run();
  if (!run_over) begin
    run_over = 1'b1;
    print_summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endtask

task automatic report_error(input string text);
  if (run_over)
    return;
  errors++;
  $display("ERROR at %0.3f ns: %s", $realtime, text);
  if (errors >= ERROR_LIMIT) begin
    $display("ERROR limit of %0d reached", ERROR_LIMIT);
    finish_run();
  end
endtask

// ----------------------------------------------------------------------------
// Pseudo-random sources
// ----------------------------------------------------------------------------

// Own generators keep a run's gaps and stalls the same whatever seeds the
// simulator itself was given.
function automatic logic [31:0] xorshift(input logic [31:0] state);
  logic [31:0] next = state;
  next ^= next << 13;
  next ^= next >> 17;
  next ^= next << 5;
  return next;
endfunction

function automatic int next_gap();
  gap_random = xorshift(gap_random);
  if (gap_random[31:22] == 10'd0)
    return 40 + int'(gap_random[7:0]);
  if (gap_random[31:29] == 3'd0)
    return 1 + int'(gap_random[1:0]);
  return 0;
endfunction

// ----------------------------------------------------------------------------
// Options and case files
// ----------------------------------------------------------------------------

task automatic read_options();
  if (!$value$plusargs("test=%s", test_name))
    test_name = "workload";
  if (!$value$plusargs("case=%s", case_name))
    case_name = test_name;
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  if (!$value$plusargs("period_ns=%f", core_period))
    core_period = 13.333;

  pix_period   = (test_name == "capacity") ? 10.0 : 16.0;
  extra_gaps   = (test_name == "gaps");
  random_ready = (test_name == "backpressure");
  pulse_ready  = (test_name == "backpressure" || test_name == "reset_pix" || test_name == "reset_core");
  gap_random   = xorshift(32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B));
  ready_random = xorshift(32'h7F4A_7C15 ^ (32'(seed) * 32'hC2B2_AE35));
  if (extra_gaps)
    pix_phase = 0.5 + real'(gap_random % 32'd1500) / 100.0;

  $display("run test %s case %s seed %0d clk_core %0.3f ns clk_pix %0.3f ns phase %0.2f ns",
           test_name, case_name, seed, core_period, pix_period, pix_phase);
endtask

task automatic load_cases();
  string in_path  = {"tests/cases/", case_name, ".in.hex"};
  string out_path = {"tests/cases/", case_name, ".out.hex"};
  int    handle;

  foreach (input_beats[i]) input_beats[i] = '0;
  foreach (output_beats[i]) output_beats[i] = '0;

  handle = $fopen(in_path, "r");
  if (handle == 0) begin
    report_error($sformatf("cannot open %s", in_path));
    finish_run();
  end
  $fclose(handle);
  handle = $fopen(out_path, "r");
  if (handle == 0) begin
    report_error($sformatf("cannot open %s", out_path));
    finish_run();
  end
  $fclose(handle);

  $readmemh(in_path, input_beats);
  $readmemh(out_path, output_beats);

  input_count = -1;
  for (int i = 0; i < DEPTH && input_count < 0; i++) begin
    if (input_beats[i][87:80] == EVENT_END)
      input_count = i;
    else begin
      gap_total += longint'(input_beats[i][95:88]);
      if (input_beats[i][81:80] != 2'b00)
        event_total++;
    end
  end
  output_count = -1;
  for (int i = 0; i < DEPTH && output_count < 0; i++)
    if (output_beats[i][159:152] == CHECK_END)
      output_count = i;
  if (input_count < 0 || output_count < 0) begin
    report_error($sformatf("case %s has no end line in %s", case_name, input_count < 0 ? in_path : out_path));
    finish_run();
  end

  $display("case %s: %0d input beats, %0d reference entries, %0d reset events",
           case_name, input_count, output_count, event_total);
endtask

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

initial begin : core_clock
  wait (clocks_ready);
  forever begin
    #(core_period / 2.0);
    clk_core = ~clk_core;
  end
end

initial begin : pix_clock
  wait (clocks_ready);
  #(pix_phase);
  forever begin
    clk_pix = ~clk_pix;
    #(pix_period / 2.0);
  end
end

always @(posedge clk_core or negedge clk_core)
  last_core_edge = $realtime;

always @(posedge clk_pix or negedge clk_pix)
  last_pix_edge = $realtime;

always @(posedge clk_core) begin
  if (last_core_rise > 0.0)
    core_rise_period = $realtime - last_core_rise;
  last_core_rise = $realtime;
end

always @(posedge clk_pix) begin
  if (last_pix_rise > 0.0)
    pix_rise_period = $realtime - last_pix_rise;
  last_pix_rise = $realtime;
end

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------

int           in_index            = 0;
int           core_resets         = 0;
int           reset_events        = 0;
int           reset_groups        = 0;
int           group_pulses        = 0;
bit           hold_ready          = 1'b0;
bit           link_watch          = 1'b0;

function automatic bit near_clock_edge();
  realtime now = $realtime;
  return (now - last_core_edge < 1.0) || (last_core_edge + core_period / 2.0 - now < 1.0)
      || (now - last_pix_edge < 1.0)  || (last_pix_edge + pix_period / 2.0 - now < 1.0);
endfunction

function automatic bit near_own_edge(input bit core_clock);
  realtime now = $realtime;
  if (core_clock)
    return (now - last_core_edge < 1.0) || (last_core_edge + core_period / 2.0 - now < 1.0);
  return (now - last_pix_edge < 1.0) || (last_pix_edge + pix_period / 2.0 - now < 1.0);
endfunction

function automatic real other_edge_wait(input bit core_clock, input real lead);
  realtime now  = $realtime;
  realtime next = core_clock ? last_core_rise + core_rise_period : last_pix_rise + pix_rise_period;
  while (next - lead < now + 0.01)
    next += core_clock ? core_rise_period : pix_rise_period;
  return next - lead - now;
endfunction

task automatic present(input logic [95:0] line);
  s_axis_tdata  = line[63:0];
  s_axis_tuser  = line[71:64];
  s_axis_tlast  = line[72];
  s_axis_tvalid = 1'b1;
endtask

// A reset of one domain alone falls 0.1 to 0.5 ns before a rising edge of
// the other clock, so that any asynchronous path from it into the other
// domain shows as a change between that domain's own edges. Its other edge,
// and both edges of a joint reset, are kept 1 ns from every clock edge, so no
// check samples a reset pin in the time step in which it moves.
task automatic pulse_resets(input bit pix, input bit core, input bit long_pulse, input logic [95:0] line);
  real     slow   = (core_period > pix_period) ? core_period : pix_period;
  real     width  = long_pulse ? 8.0 * slow : ((SHORT_RESET_NS < 0.8 * core_period) ? SHORT_RESET_NS : 0.5 * core_period);
  real     lead   = RESET_LEAD_NS[reset_events % 3];
  bit      alone  = (pix != core);
  string   other  = pix ? "clk_core" : "clk_pix";
  realtime fell;
  realtime rose;
  logic    ready_before;
  logic    valid_before;

  reset_events++;
  link_watch = 1'b0;
  hold_ready = 1'b0;
  #(DRIVE_SKEW_NS);

  // A reset of one domain alone waits until TREADY is high, so that a clear
  // of TREADY at a core reset's own edge would show.
  if (alone) begin
    for (int edges = 0; edges < LINK_UP_CYCLES && s_axis_tready !== 1'b1; edges++) begin
      @(posedge clk_pix);
      #(DRIVE_SKEW_NS);
    end
    do
      #(other_edge_wait(pix, lead));
    while (near_own_edge(core));
  end
  else begin
    while (near_clock_edge())
      #(0.5);
  end

  ready_before = s_axis_tready;
  valid_before = m_axis_tvalid;
  if (core)
    core_resets++;
  if (pix)
    rst_pix_n = 1'b0;
  if (core)
    rst_core_n = 1'b0;
  fell = $realtime;

  fork
    begin : release_resets
      #(width);
      while (near_clock_edge())
        #(0.25);
      rst_pix_n  = 1'b1;
      rst_core_n = 1'b1;
      rose = $realtime;
    end

    // The next beat is offered just after any reset falls, so every
    // clk_pix edge in the reset sees TVALID high.
    begin : offer_in_reset
      #(0.05);
      present(line);
    end
  join

  if (alone)
    $display("  asserted at %0.3f ns, %0.3f ns before a %s rising edge, for %0.3f ns, s_axis_tready %b m_axis_tvalid %b before it",
             fell, lead, other, rose - fell, ready_before, valid_before);
  else
    $display("  asserted at %0.3f ns for %0.3f ns", fell, rose - fell);
  if (alone && !long_pulse && rose - fell >= (pix ? core_rise_period : pix_rise_period))
    report_error($sformatf("short reset pulse of %0.3f ns not shorter than one %s period", rose - fell, other));
endtask

// Each short event of the reset runs is applied as a group of short pulses
// (p pixel, c core), the first of them being the file's event. A later
// pulse waits its space after the previous release and then its lead
// against the other clock, so the real space can be up to two periods
// longer. The spaces stay under the link bring-up after a pulse (about
// 200 ns from the release with an empty FIFO), so the next packet is not
// started between two pulses and the reference of a single event holds.
// A core pulse followed by a pixel pulse acts as a core reset.
task automatic group_plan(input bit pix, output string resets, output real space [2]);
  space = '{0.0, 0.0};
  if (pix)
    case (reset_groups)
      0:       begin resets = "pp";  space = '{0.0, 0.0};    end
      1:       begin resets = "ppp"; space = '{40.0, 70.0};  end
      default: begin resets = "pp";  space = '{120.0, 0.0};  end
    endcase
  else
    case (reset_groups)
      0:       begin resets = "cc";  space = '{120.0, 0.0};  end
      default: begin resets = "cpc"; space = '{0.0, 40.0};   end
    endcase
endtask

// TVALID rises just after the first pulse falls and stays high to the end
// of the group. Beats taken between two pulses are discarded by the design
// and offered again after the group.
task automatic pulse_group(input bit pix, input logic [95:0] line);
  real     width      = (SHORT_RESET_NS < 0.8 * core_period) ? SHORT_RESET_NS : 0.5 * core_period;
  string   resets;
  real     space [2];
  realtime fell;
  realtime rose       = 0.0;
  int      taken      = 0;
  bit      core_seen  = 1'b0;
  string   text       = "";

  group_plan(pix, resets, space);
  reset_groups++;
  #(DRIVE_SKEW_NS);

  for (int edges = 0; edges < LINK_UP_CYCLES && s_axis_tready !== 1'b1; edges++) begin
    @(posedge clk_pix);
    #(DRIVE_SKEW_NS);
  end

  // no output stall from here to the end of the link watch
  hold_ready = 1'b1;
  link_watch = 1'b0;

  for (int pulse = 0; pulse < resets.len(); pulse++) begin
    bit    pulse_pix = (resets[pulse] == "p");
    real   other     = pulse_pix ? core_rise_period : pix_rise_period;
    real   lead      = (pulse == 0) ? RESET_LEAD_NS[reset_events % 3] : GROUP_LEAD[group_pulses % 4] * other;
    string name      = pulse_pix ? "rst_pix_n" : "rst_core_n";
    string clock     = pulse_pix ? "clk_core" : "clk_pix";

    reset_events++;
    if (pulse > 0) begin
      group_pulses++;
      #(space[pulse - 1]);
    end
    do
      #(other_edge_wait(pulse_pix, lead));
    while (near_own_edge(!pulse_pix));

    if (!pulse_pix && !core_seen)
      core_resets++;
    core_seen |= !pulse_pix;
    if (pulse == 0)
      taken = beats_accepted;

    if (pulse_pix)
      rst_pix_n = 1'b0;
    else
      rst_core_n = 1'b0;
    fell = $realtime;
    if (pulse == 0)
      text = $sformatf("%s at %0.3f ns", name, fell);
    else
      text = {text, $sformatf(", %s %0.3f ns after the release", name, fell - rose)};
    text = {text, $sformatf(" (%0.3f ns before a %s edge)", lead, clock)};

    if (pulse == 0) begin
      #(0.05);
      present(line);
    end
    #(width - ((pulse == 0) ? 0.05 : 0.0));
    while (near_clock_edge())
      #(0.25);
    rst_pix_n  = 1'b1;
    rst_core_n = 1'b1;
    rose = $realtime;
    if (rose - fell >= (pulse_pix ? core_rise_period : pix_rise_period))
      report_error($sformatf("short reset pulse of %0.3f ns not shorter than one %s period", rose - fell, clock));
  end

  taken      = beats_accepted - taken;
  link_watch = 1'b1;
  $display("  group of %0d pulses of %0.3f ns: %s, %0d beats taken and discarded",
           resets.len(), width, text, taken);
endtask

function automatic string event_text(input logic [7:0] event_code);
  string text;
  if (event_code[1:0] == 2'b11)
    text = "pixel and core reset";
  else if (event_code[0])
    text = "pixel reset";
  else
    text = "core reset";
  if (event_code[2])
    return {text, ", long pulse"};
  return {text, ", short pulse"};
endfunction

task automatic offer(input logic [95:0] line);
  int waited = 0;

  present(line);
  do begin
    @(posedge clk_pix);
    waited++;
    if (waited > STALL_CYCLES) begin
      report_error($sformatf("timeout: input beat %0d not accepted within %0d clk_pix cycles", in_index, STALL_CYCLES));
      finish_run();
    end
  end while (!s_axis_tready);
  #(DRIVE_SKEW_NS);
endtask

initial begin : stimulus
  real         slow;
  logic [95:0] line;
  logic [7:0]  event_code;
  int          gap;
  static bit   packet_done   = 1'b1;
  static bit   packet_sized  = 1'b0;
  static int   packet_beats  = 0;

  read_options();
  clocks_ready = 1'b1;
  load_cases();

  // The reset pins fall after time zero, so that asynchronous resets act on
  // a real edge before the first clock edge.
  slow = (core_period > pix_period) ? core_period : pix_period;
  #(0.2);
  rst_core_n = 1'b0;
  rst_pix_n  = 1'b0;
  #(10.0 * slow + pix_phase + 0.2);
  rst_core_n = 1'b1;
  rst_pix_n  = 1'b1;
  first_reset_done = 1'b1;

  // The workload run lets the link come up before its first beat, so that
  // its figure measures the stream and not the link bring-up.
  if (test_name == "workload") begin
    repeat (LINK_UP_CYCLES) @(posedge clk_pix);
    #(DRIVE_SKEW_NS);
  end

  // input stream
  for (in_index = 0; in_index < input_count; in_index++) begin
    line       = input_beats[in_index];
    event_code = line[87:80];
    gap        = int'(line[95:88]) + (extra_gaps ? next_gap() : 0);

    if (gap > 0) begin
      s_axis_tvalid = 1'b0;
      repeat (gap) @(posedge clk_pix);
      #(DRIVE_SKEW_NS);
    end

    if (event_code[1:0] != 2'b00) begin
      s_axis_tvalid = 1'b0;
      // Let a finished packet leave the FIFO first, so that only a packet cut
      // by the reset depends on where the reset falls.
      if (packet_done)
        repeat (DRAIN_CYCLES) @(posedge clk_core);
      packet_done = 1'b1;
      $display("event before input beat %0d: %s", in_index, event_text(event_code));
      if (event_code[0] != event_code[1] && !event_code[2]
          && (test_name == "reset_pix" || test_name == "reset_core"))
        pulse_group(event_code[0], line);
      else
        pulse_resets(event_code[0], event_code[1], event_code[2], line);
    end

    // After a reset the beat is already offered, so that the first clk_pix
    // edge after the release sees TVALID high.
    offer(line);

    // packet framing as the parser sees it
    if (packet_done) begin
      packet_sized = line[64] && (line[67:66] == 2'd0 || line[67:66] == 2'd2);
      packet_beats = 0;
    end
    packet_beats++;
    packet_done = line[72] || (packet_sized && packet_beats == 2048);
  end
  s_axis_tvalid = 1'b0;
  input_done    = 1'b1;

  // drain the output
  wait_for_output();
  finish_run();
end

// ----------------------------------------------------------------------------
// Output ready
// ----------------------------------------------------------------------------

// Ready runs of one or two cycles between one to three low cycles give the
// single pulses and high-high-low patterns in which a registered or
// late-sampled ready would repeat or drop a beat.
function automatic logic next_pulse_ready(inout int left, inout logic level);
  ready_random = xorshift(ready_random);
  if (left == 0) begin
    level = ~level;
    if (level)
      left = 1 + int'(ready_random[12]);
    else
      left = 1 + int'(ready_random[14:13] % 2'd3);
  end
  left--;
  return level;
endfunction

initial begin : output_ready
  static int   stall      = 0;
  static int   pulse_left = 0;
  static logic pulse_high = 1'b1;

  wait (first_reset_done);
  m_axis_tready = 1'b1;
  if (random_ready || pulse_ready) begin
    forever begin
      @(posedge clk_core);
      #(DRIVE_SKEW_NS);

      if (hold_ready) begin
        m_axis_tready = 1'b1;
        continue;
      end

      // second half of the backpressure run
      if (pulse_ready && (!random_ready || in_index >= input_count / 2)) begin
        m_axis_tready = next_pulse_ready(pulse_left, pulse_high);
        continue;
      end

      ready_random = xorshift(ready_random);
      if (stall > 0) begin
        stall--;
        m_axis_tready = 1'b0;
      end
      // A long stall outlasts the 16-entry output buffer and a fit wait, so
      // packets of every kind reach the parser while the buffer is full.
      else if (ready_random[31:25] == 7'd0) begin
        stall = LONG_STALL_MIN - 1 + int'(ready_random[15:0] % 16'(LONG_STALL_MAX - LONG_STALL_MIN + 1));
        m_axis_tready = 1'b0;
      end
      else if (ready_random[24:17] == 8'd0) begin
        stall = 16 + int'(ready_random[5:0]);
        m_axis_tready = 1'b0;
      end
      else
        m_axis_tready = (ready_random[9:8] != 2'b00);
    end
  end
end

// ----------------------------------------------------------------------------
// Output scoreboard
// ----------------------------------------------------------------------------

int           expect_index        = 0;
int           core_resets_done    = 0;
int           beats_received      = 0;
int           residuals_received  = 0;
int           scores_checked      = 0;
int           responses_checked   = 0;
int           cell_beats          = 0;
int           cell_abs_sum        = 0;
int           cell_defects        = 0;
int           last_transfer       = 0;
int           first_residual      = -1;
int           last_residual       = -1;

function automatic int lane_abs_sum(input logic [127:0] data);
  int sum = 0;
  for (int k = 0; k < 8; k++) begin
    int value = int'($signed(data[12*k +: 12]));
    sum += (value < 0) ? -value : value;
  end
  return sum;
endfunction

function automatic logic [7:0] check_of(input int index);
  return output_beats[index][159:152];
endfunction

// only optional entries left
function automatic bit reference_complete();
  int index = expect_index;
  while (1) begin
    case (check_of(index))
      CHECK_CUT:   index++;
      CHECK_SCORE: if (cell_beats == 0) index++; else return 1'b0;
      CHECK_END:   return 1'b1;
      default:     return 1'b0;
    endcase
  end
endfunction

task automatic beat_mismatch(input string text, input logic [136:0] wanted, input logic [136:0] beat);
  $display("MISMATCH at output beat %0d, reference entry %0d: %s", beats_received, expect_index, text);
  $display("  reference: %s", describe(wanted));
  $display("  received:  %s", describe(beat));
  errors++;
  finish_run();
endtask

task automatic drop_to_marker();
  while (check_of(expect_index) != CHECK_MARKER && check_of(expect_index) != CHECK_END)
    expect_index++;
  if (check_of(expect_index) == CHECK_MARKER)
    expect_index++;
  else
    report_error("core reset applied but the reference list holds no core reset marker");
  cell_beats   = 0;
  cell_abs_sum = 0;
  cell_defects = 0;
endtask

task automatic receive(input logic [136:0] beat);
  bit matched = 1'b0;

  while (!matched && !run_over) begin
    logic [136:0] wanted = output_beats[expect_index][136:0];

    case (check_of(expect_index))
      CHECK_EXACT: begin
        if (beat !== wanted)
          beat_mismatch("beat differs", wanted, beat);
        expect_index++;
        matched = 1'b1;
      end
      CHECK_CUT: begin
        if (beat === wanted) begin
          expect_index++;
          matched = 1'b1;
        end
        else begin
          while (check_of(expect_index) == CHECK_CUT)
            expect_index++;
        end
      end
      CHECK_SCORE: begin
        if (cell_beats == 0)
          expect_index++;
        else begin
          wanted[31:0]  = cell_abs_sum;
          wanted[47:32] = 16'(cell_defects);
          wanted[59:48] = 12'(cell_beats);
          if (beat !== wanted)
            beat_mismatch("score of a cut cell differs (counts taken from the residual beats received)", wanted, beat);
          expect_index++;
          matched = 1'b1;
        end
      end
      CHECK_MARKER: begin
        beat_mismatch("beat received where the reference list holds a core reset marker", wanted, beat);
        matched = 1'b1;
      end
      CHECK_END: begin
        beat_mismatch("beat received after the end of the reference list", wanted, beat);
        matched = 1'b1;
      end
      default: begin
        report_error($sformatf("reference entry %0d has unknown CHECK code %02h", expect_index, check_of(expect_index)));
        finish_run();
      end
    endcase
  end
  if (run_over)
    return;

  // cell statistics
  beats_received++;
  if (beat[129:128] == BEAT_RESIDUAL) begin
    residuals_received++;
    cell_beats++;
    cell_abs_sum += lane_abs_sum(beat[127:0]);
    cell_defects += $countones(beat[103:96]);
    if (first_residual < 0)
      first_residual = core_edges;
    last_residual = core_edges;
  end
  if (beat[136]) begin
    if (beat[129:128] == BEAT_SCORE) begin
      scores_checked++;
      $display("cell %0d checked: tag %0d, %0d residual beats, flags %02h%s, output beat %0d",
               scores_checked, beat[135:132], cell_beats, beat[71:64], score_flags(beat[71:64]), beats_received);
    end
    else if (beat[129:128] == BEAT_RESPONSE) begin
      responses_checked++;
      $display("response %0d checked: tag %0d, read %02h = %08h, flags%s",
               responses_checked, beat[135:132], beat[39:32], beat[31:0], response_flags(beat[44:40]));
    end
    cell_beats   = 0;
    cell_abs_sum = 0;
    cell_defects = 0;
  end
endtask

always @(posedge clk_core) begin
  core_edges++;
  if (first_reset_done && !run_over) begin
    while (core_resets_done < core_resets) begin
      drop_to_marker();
      core_resets_done++;
    end
    if (rst_core_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      last_transfer = core_edges;
      receive({m_axis_tlast, m_axis_tuser, m_axis_tdata});
    end
  end
end

task automatic wait_for_output();
  int started = core_edges;

  forever begin
    @(posedge clk_core);
    if (reference_complete() && core_edges - last_transfer > QUIET_CYCLES)
      break;
    if (core_edges - last_transfer > STALL_CYCLES && core_edges - started > STALL_CYCLES) begin
      report_error($sformatf("timeout: no output for %0d clk_core cycles, reference entry %0d outstanding",
                             STALL_CYCLES, expect_index));
      break;
    end
  end
endtask

// ----------------------------------------------------------------------------
// Stream protocol checks
// ----------------------------------------------------------------------------

int           first_offer         = -1;
int           last_accept         = -1;
int           beats_accepted      = 0;
int           pix_release_edges   = 0;
int           core_reset_edges    = -1;
bit           output_held         = 1'b0;
logic [136:0] held_beat           = '0;
logic [3:0]   ready_history       = '0;
logic [3:0]   transfer_history    = '0;
int           single_transfers    = 0;
int           double_transfers    = 0;

// reset edges
always @(negedge rst_pix_n) begin
  if (first_reset_done) begin
    #0.05;
    if (s_axis_tready !== 1'b0)
      report_error("s_axis_tready not low at once when rst_pix_n falls");
  end
end

always @(posedge rst_pix_n)
  if (first_reset_done)
    pix_release_edges = PIX_SYNC_EDGES;

always @(negedge rst_core_n) begin
  if (first_reset_done) begin
    core_reset_edges = 0;
    output_held      = 1'b0;
    #0.05;
    if (m_axis_tvalid !== 1'b0)
      report_error("m_axis_tvalid not low at once when rst_core_n falls");
  end
end

// Outputs of a domain that is not in reset may move only in the time step
// of that domain's rising edge or within OUTPUT_SKEW_NS after it. A change
// at the other domain's reset edge lands just before the next own edge.
// TREADY is the exception: it falls at once when rst_core_n falls.
always @(s_axis_tready) begin
  if (first_reset_done && !run_over && rst_pix_n && (rst_core_n || s_axis_tready !== 1'b0)
      && $realtime - last_pix_rise > OUTPUT_SKEW_NS)
    report_error($sformatf("s_axis_tready changed to %b %0.3f ns after a clk_pix rising edge, with rst_pix_n high and rst_core_n %b",
                           s_axis_tready, $realtime - last_pix_rise, rst_core_n));
end

always @(m_axis_tvalid or m_axis_tdata or m_axis_tuser or m_axis_tlast) begin
  if (first_reset_done && !run_over && rst_core_n && $realtime - last_core_rise > OUTPUT_SKEW_NS)
    report_error($sformatf("m_axis changed %0.3f ns after a clk_core rising edge, with rst_core_n high and rst_pix_n %b (tvalid %b tlast %b tuser %02h)",
                           $realtime - last_core_rise, rst_pix_n, m_axis_tvalid, m_axis_tlast, m_axis_tuser));
end

// input side
always @(posedge clk_pix) begin
  string reset_state;

  pix_edges++;
  if (first_reset_done && !run_over) begin
    if ($isunknown(s_axis_tready))
      report_error("s_axis_tready unknown");

    // reset windows
    reset_state = "";
    if (core_reset_edges >= 0)
      core_reset_edges++;
    if (!rst_pix_n)
      reset_state = "an edge with rst_pix_n low";
    else if (pix_release_edges > 0)
      reset_state = $sformatf("edge %0d after the rst_pix_n release", PIX_SYNC_EDGES - pix_release_edges + 1);
    else if (core_reset_edges > 0)
      reset_state = $sformatf("edge %0d after rst_core_n fell (rst_core_n %s)", core_reset_edges, rst_core_n ? "released" : "low");

    if (reset_state != "" && s_axis_tready !== 1'b0) begin
      if (s_axis_tvalid)
        report_error($sformatf("input beat %0d accepted at clk_pix %s", in_index, reset_state));
      else
        report_error($sformatf("s_axis_tready high at clk_pix %s", reset_state));
    end

    // Each window ends only after its last edge was checked, so a pulse
    // that fell between two edges is checked too.
    if (rst_pix_n && pix_release_edges > 0)
      pix_release_edges--;
    if (rst_core_n && core_reset_edges > 0)
      core_reset_edges = -1;

    // throughput
    if (s_axis_tvalid && first_offer < 0)
      first_offer = pix_edges;
    if (s_axis_tvalid && s_axis_tready) begin
      beats_accepted++;
      last_accept = pix_edges;
    end
  end
end

// Link watch after a reset group. The output is never stalled in the
// watch, so the core side drains the FIFO faster than it is written and
// TREADY is not held low by a full FIFO. A fall or a second rise of TREADY
// then means the link went down again without a new reset.
int           link_rises          = 0;
int           link_up_edge        = 0;
logic         link_ready_before   = 1'b0;

always @(posedge clk_pix) begin
  if (link_watch && !run_over) begin
    if (s_axis_tready === 1'b1 && link_ready_before !== 1'b1) begin
      link_rises++;
      if (link_rises == 1) begin
        link_up_edge = pix_edges;
        $display("  link up at %0.3f ns", $realtime);
      end
      else
        report_error($sformatf("s_axis_tready rose again (rise %0d since the last reset pulse), %0d clk_pix edges after the link came up, with no reset and m_axis_tready held high",
                               link_rises, pix_edges - link_up_edge));
    end
    else if (s_axis_tready !== 1'b1 && link_ready_before === 1'b1)
      report_error($sformatf("s_axis_tready fell %0d clk_pix edges after the link came up, with no reset and m_axis_tready held high (input beat %0d)",
                             pix_edges - link_up_edge, in_index));
    link_ready_before = s_axis_tready;

    if (link_rises > 0 && pix_edges - link_up_edge >= LINK_WATCH_EDGES) begin
      link_watch        = 1'b0;
      hold_ready        = 1'b0;
      link_rises        = 0;
      link_ready_before = 1'b0;
    end
  end
end

// output side
always @(posedge clk_core or negedge clk_core)
  if (first_reset_done && !run_over && !rst_core_n && m_axis_tvalid !== 1'b0)
    report_error("m_axis_tvalid high while rst_core_n is low");

always @(posedge clk_core) begin
  if (first_reset_done && !run_over) begin
    if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser}))
      report_error($sformatf("unknown value on m_axis: tvalid %b tlast %b tuser %b", m_axis_tvalid, m_axis_tlast, m_axis_tuser));

    // hold rule
    if (rst_core_n) begin
      if (output_held) begin
        if (m_axis_tvalid !== 1'b1)
          report_error("m_axis_tvalid fell before the offered beat was taken");
        else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat)
          report_error($sformatf("m_axis beat changed while stalled\n  before: %s\n  after:  %s",
                                 describe(held_beat), describe({m_axis_tlast, m_axis_tuser, m_axis_tdata})));
      end
      output_held = m_axis_tvalid && !m_axis_tready;
      held_beat   = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    end
    else
      output_held = 1'b0;

    // transfers on short ready pulses
    ready_history    = {ready_history[2:0], m_axis_tready === 1'b1};
    transfer_history = {transfer_history[2:0], rst_core_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1};
    if (ready_history[2:0] == 3'b010 && transfer_history[1])
      single_transfers++;
    if (ready_history == 4'b0110 && transfer_history[2:1] == 2'b11)
      double_transfers++;
  end
end

// ----------------------------------------------------------------------------
// Watchdog and summary
// ----------------------------------------------------------------------------

initial begin : watchdog
  real budget;

  wait (first_reset_done);
  // input time with margin
  budget = 2.0e6 + real'(input_count) * 4.0 * pix_period + real'(gap_total) * pix_period
         + real'(event_total) * 4000.0 + (extra_gaps ? real'(input_count) * 2.0 * pix_period : 0.0);
  #(budget);
  report_error($sformatf("timeout: run not finished after %0.0f ns, input beat %0d, reference entry %0d",
                         budget, in_index, expect_index));
  finish_run();
end

task automatic print_summary();
  int outstanding = 0;

  for (int i = expect_index; i < output_count; i++)
    if (check_of(i) == CHECK_EXACT)
      outstanding++;

  if (!input_done)
    report_summary_error($sformatf("input stopped at beat %0d of %0d", in_index, input_count));
  else if (!reference_complete()) begin
    report_summary_error($sformatf("reference list not complete: %0d exact beats never received, first open entry %0d",
                                   outstanding, expect_index));
    if (expect_index < output_count)
      $display("  reference: %s", describe(output_beats[expect_index][136:0]));
  end

  if (pulse_ready)
    $display("ready pulses: %0d beats taken on one-cycle pulses, %0d pairs on high-high-low", single_transfers, double_transfers);
  $display("summary: %0d of %0d input beats accepted, %0d output beats checked (%0d residual), %0d cells, %0d responses, %0d errors",
           beats_accepted, input_count, beats_received, residuals_received, scores_checked, responses_checked, errors);

  // figures
  if (test_name == "workload" && last_accept >= first_offer && first_offer >= 0)
    $display("FIGURE mpx_per_s %0.3f", 500.0 * real'(beats_accepted) / real'(last_accept - first_offer + 1));
  if (test_name == "capacity" && last_residual >= first_residual && first_residual >= 0)
    $display("FIGURE core_mpx_per_s %0.3f", 600.0 * real'(residuals_received) / real'(last_residual - first_residual + 1));
endtask

task automatic report_summary_error(input string text);
  errors++;
  $display("ERROR at %0.3f ns: %s", $realtime, text);
endtask

endmodule
