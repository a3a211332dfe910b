// ----------------------------------------------------------------------------
// tce_link_tb.sv  Input FIFO link across resets of one domain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tce_link_tb;

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------

localparam real        PIX_PERIOD      = 16.0;
localparam real        CORE_PERIOD     = 13.333;
localparam real        CLOCK_START     = 20.0;
localparam real        POWER_UP_NS     = 150.0;
localparam int         PIX_EVENT_EDGE  = 200;
localparam int         CORE_EVENT_EDGE = 240;
localparam int         STREAM_BEATS    = 64;
localparam real        CUT_LEAD_NS     = 0.15;
localparam int         CUT_EDGES       = 6;
localparam real        PULSE_NS        = 1.0;
localparam real        PULSE_LEAD_NS   = 0.2;
localparam real        WATCH_NS        = 20000.0;
localparam real        SETTLE_NS       = 10000.0;
localparam real        DRAIN_NS        = 1000.0;
localparam int         BEATS           = 4096;
localparam int         ERROR_LIMIT     = 8;
localparam logic [8:0] BEAT_MARK       = 9'h15A;

// ----------------------------------------------------------------------------
// Design
// ----------------------------------------------------------------------------

logic        clk_pix        = 1'b0;
logic        clk_core       = 1'b0;
logic        rst_pix_pin_n  = 1'b1;
logic        rst_core_pin_n = 1'b1;
logic        catch_lost     = 1'b0;
logic        rst_pix_n;
logic        rst_core_n;
logic        rst_pix_raw_n;
logic        rst_core_raw_n;

logic        wr_valid       = 1'b0;
logic [72:0] wr_data        = '0;
logic        wr_space;
logic        rd_valid;
logic [72:0] rd_data;
logic        rd_pop;
logic        link_up;

// A lost catch keeps a pulse away from the catcher that it sets, and from
// nothing else.
assign rst_pix_raw_n  = rst_pix_pin_n  | catch_lost;
assign rst_core_raw_n = rst_core_pin_n | catch_lost;

tce_reset_sync u_pix_reset (
  .clk       (clk_pix),
  .rst_n_in  (rst_pix_pin_n),
  .test_mode (1'b0),
  .rst_n_out (rst_pix_n)
);

tce_reset_sync u_core_reset (
  .clk       (clk_core),
  .rst_n_in  (rst_core_pin_n),
  .test_mode (1'b0),
  .rst_n_out (rst_core_n)
);

tce_async_fifo u_fifo (
  .clk_pix        (clk_pix),
  .rst_pix_n      (rst_pix_n),
  .clk_core       (clk_core),
  .rst_core_n     (rst_core_n),
  .rst_pix_raw_n  (rst_pix_raw_n),
  .rst_core_raw_n (rst_core_raw_n),
  .test_mode      (1'b0),
  .wr_valid       (wr_valid),
  .wr_data        (wr_data),
  .wr_space       (wr_space),
  .rd_valid       (rd_valid),
  .rd_data        (rd_data),
  .rd_pop         (rd_pop),
  .link_up        (link_up)
);

// ----------------------------------------------------------------------------
// Run state
// ----------------------------------------------------------------------------

string   test_name      = "";
int      core_phase     = 0;
int      catch_on       = 1;
bit      options_read   = 1'b0;
bit      offering       = 1'b0;
bit      powered        = 1'b0;
bit      watching       = 1'b0;
bit      up_again       = 1'b0;
int      errors         = 0;
int      pix_edges      = 0;
int      core_edges     = 0;
realtime event_time     = 0.0;

int      next_beat      = 0;
int      first_after_up = -1;
int      last_number    = -1;
int      last_period    = -1;
int      link_period    = 0;
int      link_falls     = 0;
int      link_rises     = 0;
realtime last_fall      = 0.0;
int      beats_popped   = 0;
bit      received [BEATS];

task automatic report_error(input string text);
  errors++;
  $display("ERROR at %0.3f ns: %s", $realtime, text);
  if (errors >= ERROR_LIMIT) begin
    $display("ERROR limit of %0d reached", ERROR_LIMIT);
    $display("CASE FAIL");
    $finish;
  end
endtask

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

// Edges are placed at absolute times, so that the half period of clk_core,
// rounded to picoseconds, does not drift against the event times.
initial begin : pix_clock
  real rise;
  rise = CLOCK_START;
  forever begin
    #(rise - $realtime);
    clk_pix = 1'b1;
    #(rise + PIX_PERIOD / 2.0 - $realtime);
    clk_pix = 1'b0;
    rise += PIX_PERIOD;
  end
end

initial begin : core_clock
  real rise;
  wait (options_read);
  rise = CLOCK_START + real'(core_phase);
  forever begin
    #(rise - $realtime);
    clk_core = 1'b1;
    #(rise + CORE_PERIOD / 2.0 - $realtime);
    clk_core = 1'b0;
    rise += CORE_PERIOD;
  end
end

always @(posedge clk_pix)
  pix_edges++;

always @(posedge clk_core)
  core_edges++;

// ----------------------------------------------------------------------------
// Input slice
// ----------------------------------------------------------------------------

function automatic logic [72:0] beat_word(input int number);
  return {BEAT_MARK, ~32'(number), 32'(number)};
endfunction

logic ready;

always_ff @(posedge clk_pix or negedge rst_pix_n) begin
  if (!rst_pix_n) begin
    ready    <= 1'b0;
    wr_valid <= 1'b0;
  end else begin
    ready    <= wr_space;
    wr_valid <= ready && offering;
  end
end

always @(posedge clk_pix) begin
  if (ready && offering) begin
    wr_data <= beat_word(next_beat);
    if (up_again && first_after_up < 0)
      first_after_up = next_beat;
    next_beat++;
    if (next_beat >= BEATS) begin
      report_error("beat numbers exhausted");
      $display("CASE FAIL");
      $finish;
    end
  end
end

// ----------------------------------------------------------------------------
// Core side
// ----------------------------------------------------------------------------

assign rd_pop = rd_valid;

// Entries are published in order, so within one link-up period every pop
// is the next beat, and across periods the numbers still only rise.
task automatic receive(input logic [72:0] word);
  int number = int'(word[31:0]);

  if ($isunknown(word) || word[72:64] !== BEAT_MARK || word[63:32] !== ~word[31:0]) begin
    report_error($sformatf("popped entry %h is no beat written whole", word));
    return;
  end
  if (number <= last_number)
    report_error($sformatf("popped beat %0d after beat %0d", number, last_number));
  else if (link_period == last_period && number != last_number + 1)
    report_error($sformatf("popped beat %0d after beat %0d in the same link-up period", number, last_number));
  received[number] = 1'b1;
  last_number      = number;
  last_period      = link_period;
  beats_popped++;
endtask

always @(posedge clk_core) begin
  if (powered) begin
    if ($isunknown(rd_valid) || $isunknown(link_up))
      report_error($sformatf("rd_valid %b link_up %b", rd_valid, link_up));
    else if (rd_valid)
      receive(rd_data);
  end
end

// link watch
always @(posedge link_up) begin
  link_period++;
  if (watching) begin
    link_rises++;
    up_again = 1'b1;
    $display("link up at %0.3f ns, %0.3f ns after the reset fell", $realtime, $realtime - event_time);
  end
end

// Without the catcher's set a side may need more than one try, so a lost
// catch is judged only on whether the link settles.
always @(negedge link_up) begin
  if (watching) begin
    link_falls++;
    last_fall = $realtime;
    if (link_falls > 1 && catch_on)
      report_error($sformatf("link down again (fall %0d since the reset, %0.3f ns after it)",
                             link_falls, $realtime - event_time));
  end
end

// ----------------------------------------------------------------------------
// Events
// ----------------------------------------------------------------------------

// Every entry must hold an older beat by the reset, so that a stale entry
// shows in the beat numbers.
task automatic start_watch();
  event_time = $realtime;
  watching   = 1'b1;
  if (next_beat < STREAM_BEATS || !link_up)
    report_error($sformatf("link not streaming before the reset: %0d beats, link_up %b", next_beat, link_up));
endtask

// A pixel reset falls CUT_LEAD_NS before a clk_pix edge at which a write is
// due, and holds for CUT_EDGES cycles.
task automatic cut_write();
  wait (pix_edges == PIX_EVENT_EDGE);
  #(PIX_PERIOD - CUT_LEAD_NS);
  if (!wr_valid || !wr_space)
    report_error("no write due at the edge after the reset");
  rst_pix_pin_n = 1'b0;
  start_watch();
  @(posedge clk_core);
  $display("rst_pix_n fell at %0.3f ns, %0.3f ns before a clk_pix edge, and %0.3f ns before a clk_core edge",
           event_time, CUT_LEAD_NS, $realtime - event_time);

  repeat (CUT_EDGES) @(posedge clk_pix);
  #(PIX_PERIOD / 2.0);
  rst_pix_pin_n = 1'b1;
endtask

// A short pulse of one domain's reset rises PULSE_LEAD_NS before an edge
// of its own clock.
task automatic pulse(input bit pix);
  realtime rise_edge;

  if (pix) begin
    wait (pix_edges == PIX_EVENT_EDGE);
    #(PIX_PERIOD - PULSE_LEAD_NS - PULSE_NS);
  end
  else begin
    wait (core_edges == CORE_EVENT_EDGE);
    #(CORE_PERIOD - PULSE_LEAD_NS - PULSE_NS);
  end

  catch_lost = !catch_on;
  if (pix)
    rst_pix_pin_n = 1'b0;
  else
    rst_core_pin_n = 1'b0;
  start_watch();
  #(PULSE_NS);
  rst_pix_pin_n  = 1'b1;
  rst_core_pin_n = 1'b1;
  rise_edge = $realtime + PULSE_LEAD_NS;
  #(PULSE_LEAD_NS + 1.0);
  catch_lost = 1'b0;

  $display("%0s low for %0.3f ns from %0.3f ns, rising %0.3f ns before a %0s edge at %0.3f ns, catcher %0s",
           pix ? "rst_pix_n" : "rst_core_n", PULSE_NS, event_time, PULSE_LEAD_NS,
           pix ? "clk_pix" : "clk_core", rise_edge, catch_on ? "set" : "not set");
endtask

// ----------------------------------------------------------------------------
// Verdict
// ----------------------------------------------------------------------------

task automatic judge();
  int missing = 0;

  if (link_rises == 0 || link_up !== 1'b1)
    report_error($sformatf("link not up at the end (%0d rises, %0d falls since the reset)", link_rises, link_falls));
  if (!catch_on && link_falls > 0 && last_fall > event_time + WATCH_NS - SETTLE_NS)
    report_error($sformatf("link still falling %0.3f ns after the reset (%0d falls)", last_fall - event_time, link_falls));

  if (first_after_up < 0)
    report_error("no beat accepted after the link came up again");
  else
    for (int number = first_after_up; number < next_beat; number++)
      if (!received[number]) begin
        if (missing == 0 && catch_on)
          report_error($sformatf("beat %0d, accepted after the link came up again, never reached the core", number));
        missing++;
      end

  $display("%0d beats accepted, %0d popped, %0d accepted after the link came up again, %0d of them lost; link fell %0d times and rose %0d times after the reset",
           next_beat, beats_popped, (first_after_up < 0) ? 0 : next_beat - first_after_up, missing,
           link_falls, link_rises);
  if (errors == 0)
    $display("CASE PASS");
  else
    $display("CASE FAIL");
  $finish;
endtask

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------

initial begin : stimulus
  if (!$value$plusargs("test=%s", test_name))
    test_name = "";
  if (!$value$plusargs("catch=%d", catch_on))
    catch_on = 1;
  if (!$value$plusargs("core_phase_ns=%d", core_phase))
    core_phase = 0;
  options_read = 1'b1;
  foreach (received[i])
    received[i] = 1'b0;
  $display("run test %s, clk_core phase %0d ns, catcher %0s", test_name, core_phase, catch_on ? "set" : "lost");

  // Both resets together start the pointers from zero.
  #(0.2);
  rst_pix_pin_n  = 1'b0;
  rst_core_pin_n = 1'b0;
  #(POWER_UP_NS);
  rst_pix_pin_n  = 1'b1;
  rst_core_pin_n = 1'b1;
  powered        = 1'b1;
  offering       = 1'b1;

  if (test_name == "write_cut")
    cut_write();
  else if (test_name == "pulse_pix")
    pulse(1'b1);
  else if (test_name == "pulse_core")
    pulse(1'b0);
  else begin
    report_error($sformatf("unknown test '%s'", test_name));
    $display("CASE FAIL");
    $finish;
  end

  #(event_time + WATCH_NS - $realtime);
  watching = 1'b0;
  offering = 1'b0;
  #(DRAIN_NS);
  judge();
end

endmodule
