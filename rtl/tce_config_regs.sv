// ----------------------------------------------------------------------------
// tce_config_regs.sv  Configuration registers, status and responses
// ----------------------------------------------------------------------------

module tce_config_regs
  import tce_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Admitted beat
  input  logic               beat_cell,
  input  logic               beat_template,
  input  logic               beat_config,
  input  logic               beat_first,
  input  logic               beat_last,
  input  logic               beat_marker,
  input  logic [3:0]         beat_tag,
  input  logic [63:0]        beat_data,

  // Packet events
  input  logic               template_complete,
  input  logic               packet_dropped,

  // Status sources
  input  logic [15:0]        fit_gain,
  input  logic [12:0]        fit_offset,
  input  logic [9:0]         phase_x,
  input  logic [9:0]         phase_y,

  // Phase start fields for a cell admitted at the next edge
  output logic               start_phase_reset,
  output logic [9:0]         start_init_x,
  output logic [9:0]         start_init_y,

  // Active set of the current cell
  output logic               active_loop_en,
  output logic [3:0]         active_kp_shift,
  output logic [3:0]         active_ki_shift,
  output logic [10:0]        active_threshold,
  output logic [15:0]        active_gain,
  output logic [17:0]        active_gain_triple,
  output logic signed [12:0] active_offset,
  output logic               active_no_template,

  // Response beat
  output logic               response_valid,
  output logic [63:0]        response_data,
  output logic [3:0]         response_tag
);

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------

  logic [7:0]  command_addr;
  logic [1:0]  command_op;
  logic [31:0] command_data;
  logic        addr_writable;
  logic        addr_known;
  logic        command_write;
  logic        command_read;
  logic        command_bad_op;
  logic        command_bad_addr;

  assign command_addr = beat_data[7:0];
  assign command_op   = beat_data[9:8];
  assign command_data = beat_data[63:32];

  always_comb begin
    addr_writable = 1'b0;
    addr_known    = 1'b0;
    case (command_addr)
      ADDR_CONTROL,
      ADDR_LOOP_GAIN,
      ADDR_PHASE_INIT,
      ADDR_THRESHOLD,
      ADDR_GAIN_SET,
      ADDR_OFFSET_SET: begin
        addr_writable = 1'b1;
        addr_known    = 1'b1;
      end
      ADDR_ID,
      ADDR_STATUS,
      ADDR_GAIN,
      ADDR_OFFSET,
      ADDR_PHASE,
      ADDR_DROPPED,
      ADDR_CELLS: begin
        addr_known = 1'b1;
      end
      default: begin
        addr_known = 1'b0;
      end
    endcase
  end

  assign command_write    = command_op == OP_WRITE && addr_writable;
  assign command_read     = command_op == OP_READ;
  assign command_bad_op   = command_op == OP_INVALID;
  assign command_bad_addr = (command_op == OP_WRITE && !addr_writable)
                         || (command_op == OP_READ && !addr_known);

  // --------------------------------------------------------------------------
  // Committed registers
  // --------------------------------------------------------------------------

  logic        loop_en;
  logic        phase_reset;
  logic        fit_en;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [9:0]  phase_init_x;
  logic [9:0]  phase_init_y;
  logic [10:0] threshold;
  logic [15:0] gain_set;
  logic [12:0] offset_set;

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------

  logic        shadow_loop_en;
  logic        shadow_phase_reset;
  logic        shadow_fit_en;
  logic [3:0]  shadow_kp_shift;
  logic [3:0]  shadow_ki_shift;
  logic [9:0]  shadow_init_x;
  logic [9:0]  shadow_init_y;
  logic [10:0] shadow_threshold;
  logic [15:0] shadow_gain_set;
  logic [12:0] shadow_offset_set;

  logic        next_loop_en;
  logic        next_phase_reset;
  logic        next_fit_en;
  logic [3:0]  next_kp_shift;
  logic [3:0]  next_ki_shift;
  logic [9:0]  next_init_x;
  logic [9:0]  next_init_y;
  logic [10:0] next_threshold;
  logic [15:0] next_gain_set;
  logic [12:0] next_offset_set;

  // The first beat of a packet starts from the committed values
  always_comb begin
    next_loop_en     = beat_first ? loop_en      : shadow_loop_en;
    next_phase_reset = beat_first ? phase_reset  : shadow_phase_reset;
    next_fit_en      = beat_first ? fit_en       : shadow_fit_en;
    next_kp_shift    = beat_first ? kp_shift     : shadow_kp_shift;
    next_ki_shift    = beat_first ? ki_shift     : shadow_ki_shift;
    next_init_x      = beat_first ? phase_init_x : shadow_init_x;
    next_init_y      = beat_first ? phase_init_y : shadow_init_y;
    next_threshold   = beat_first ? threshold    : shadow_threshold;
    next_gain_set    = beat_first ? gain_set     : shadow_gain_set;
    next_offset_set  = beat_first ? offset_set   : shadow_offset_set;

    if (command_write && command_addr == ADDR_CONTROL) begin
      next_loop_en     = command_data[0];
      next_phase_reset = command_data[1];
      next_fit_en      = command_data[2];
    end
    if (command_write && command_addr == ADDR_LOOP_GAIN) begin
      next_kp_shift = command_data[3:0];
      next_ki_shift = command_data[11:8];
    end
    if (command_write && command_addr == ADDR_PHASE_INIT) begin
      next_init_x = command_data[9:0];
      next_init_y = command_data[25:16];
    end
    if (command_write && command_addr == ADDR_THRESHOLD) begin
      next_threshold = command_data[10:0];
    end
    if (command_write && command_addr == ADDR_GAIN_SET) begin
      next_gain_set = command_data[15:0];
    end
    if (command_write && command_addr == ADDR_OFFSET_SET) begin
      next_offset_set = command_data[12:0];
    end
  end

  logic shadow_clock;

  tce_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (beat_config),
    .test_enable (scan_en),
    .gclk        (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    shadow_loop_en     <= next_loop_en;
    shadow_phase_reset <= next_phase_reset;
    shadow_fit_en      <= next_fit_en;
    shadow_kp_shift    <= next_kp_shift;
    shadow_ki_shift    <= next_ki_shift;
    shadow_init_x      <= next_init_x;
    shadow_init_y      <= next_init_y;
    shadow_threshold   <= next_threshold;
    shadow_gain_set    <= next_gain_set;
    shadow_offset_set  <= next_offset_set;
  end

  // --------------------------------------------------------------------------
  // Packet errors and last read
  // --------------------------------------------------------------------------

  logic        error_op;
  logic        error_addr;
  logic        error_marker;
  logic        read_seen;
  logic [7:0]  read_addr;
  logic [15:0] packet_beats;
  logic        next_error_op;
  logic        next_error_addr;
  logic        next_error_marker;
  logic        next_read_seen;
  logic [7:0]  next_read_addr;
  logic [15:0] next_packet_beats;
  logic        commit;

  assign next_error_op     = (error_op && !beat_first) || command_bad_op;
  assign next_error_addr   = (error_addr && !beat_first) || command_bad_addr;
  assign next_error_marker = (error_marker && !beat_first) || beat_marker;
  assign next_read_seen    = (read_seen && !beat_first) || command_read;
  assign next_read_addr    = command_read ? command_addr : beat_first ? 8'd0 : read_addr;
  assign next_packet_beats = beat_first ? 16'd1
                           : packet_beats == 16'hffff ? packet_beats
                           : packet_beats + 16'd1;

  assign commit = beat_config && beat_last && !next_error_op && !next_error_addr && !next_error_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_op     <= 1'b0;
      error_addr   <= 1'b0;
      error_marker <= 1'b0;
      read_seen    <= 1'b0;
      read_addr    <= 8'd0;
      packet_beats <= 16'd0;
    end else if (beat_config) begin
      error_op     <= next_error_op;
      error_addr   <= next_error_addr;
      error_marker <= next_error_marker;
      read_seen    <= next_read_seen;
      read_addr    <= next_read_addr;
      packet_beats <= next_packet_beats;
    end
  end

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_en      <= LOOP_EN_RESET;
      phase_reset  <= PHASE_RESET_RESET;
      fit_en       <= FIT_EN_RESET;
      kp_shift     <= KP_SHIFT_RESET;
      ki_shift     <= KI_SHIFT_RESET;
      phase_init_x <= 10'd0;
      phase_init_y <= 10'd0;
      threshold    <= THRESHOLD_RESET;
      gain_set     <= GAIN_ONE;
      offset_set   <= 13'd0;
    end else if (commit) begin
      loop_en      <= next_loop_en;
      phase_reset  <= next_phase_reset;
      fit_en       <= next_fit_en;
      kp_shift     <= next_kp_shift;
      ki_shift     <= next_ki_shift;
      phase_init_x <= next_init_x;
      phase_init_y <= next_init_y;
      threshold    <= next_threshold;
      gain_set     <= next_gain_set;
      offset_set   <= next_offset_set;
    end
  end

  // A cell may be admitted at the edge that commits the packet before it, and
  // the tracker loads its start phase at that same edge.
  assign start_phase_reset = commit ? next_phase_reset : phase_reset;
  assign start_init_x      = commit ? next_init_x : phase_init_x;
  assign start_init_y      = commit ? next_init_y : phase_init_y;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic        template_valid;
  logic [15:0] dropped;
  logic [15:0] cells;
  logic        cell_start;

  assign cell_start = beat_cell && beat_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_valid <= 1'b0;
      dropped        <= 16'd0;
      cells          <= 16'd0;
    end else begin
      if (template_complete) begin
        template_valid <= 1'b1;
      end else if (beat_template && beat_first) begin
        template_valid <= 1'b0;
      end
      if (packet_dropped && dropped != 16'hffff) begin
        dropped <= dropped + 16'd1;
      end
      if (cell_start) begin
        cells <= cells + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Active set
  // --------------------------------------------------------------------------

  // Three times the gain is kept with it, so each lane multiplies by two
  // bits of the template value at a time without an adder of its own.
  logic [15:0] cell_gain;

  assign cell_gain = fit_en ? fit_gain : gain_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_loop_en     <= LOOP_EN_RESET;
      active_kp_shift    <= KP_SHIFT_RESET;
      active_ki_shift    <= KI_SHIFT_RESET;
      active_threshold   <= THRESHOLD_RESET;
      active_gain        <= GAIN_ONE;
      active_gain_triple <= 18'(3 * GAIN_ONE);
      active_offset      <= 13'sd0;
      active_no_template <= 1'b1;
    end else if (cell_start) begin
      active_loop_en     <= loop_en;
      active_kp_shift    <= kp_shift;
      active_ki_shift    <= ki_shift;
      active_threshold   <= threshold;
      active_gain        <= cell_gain;
      active_gain_triple <= {2'd0, cell_gain} + {1'b0, cell_gain, 1'b0};
      active_offset      <= fit_en ? fit_offset : offset_set;
      active_no_template <= !template_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // The response is formed at the last beat itself, from the values this
  // packet commits, because a cell admitted right after it may load a new
  // phase at the next edge.
  logic        after_loop_en;
  logic        after_fit_en;
  logic [3:0]  after_kp_shift;
  logic [3:0]  after_ki_shift;
  logic [10:0] after_threshold;
  logic [15:0] after_gain_set;
  logic [12:0] after_offset_set;
  logic [31:0] read_value;

  assign after_loop_en    = commit ? next_loop_en : loop_en;
  assign after_fit_en     = commit ? next_fit_en : fit_en;
  assign after_kp_shift   = commit ? next_kp_shift : kp_shift;
  assign after_ki_shift   = commit ? next_ki_shift : ki_shift;
  assign after_threshold  = commit ? next_threshold : threshold;
  assign after_gain_set   = commit ? next_gain_set : gain_set;
  assign after_offset_set = commit ? next_offset_set : offset_set;

  always_comb begin
    case (next_read_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONTROL:    read_value = {29'd0, after_fit_en, start_phase_reset, after_loop_en};
      ADDR_LOOP_GAIN:  read_value = {20'd0, after_ki_shift, 4'd0, after_kp_shift};
      ADDR_PHASE_INIT: read_value = {6'd0, start_init_y, 6'd0, start_init_x};
      ADDR_THRESHOLD:  read_value = {21'd0, after_threshold};
      ADDR_GAIN_SET:   read_value = {16'd0, after_gain_set};
      ADDR_OFFSET_SET: read_value = {19'd0, after_offset_set};
      ADDR_STATUS:     read_value = {31'd0, template_valid};
      ADDR_GAIN:       read_value = {16'd0, fit_gain};
      ADDR_OFFSET:     read_value = {19'd0, fit_offset};
      ADDR_PHASE:      read_value = {6'd0, phase_y, 6'd0, phase_x};
      ADDR_DROPPED:    read_value = {16'd0, dropped};
      ADDR_CELLS:      read_value = {16'd0, cells};
      default:         read_value = 32'd0;
    endcase
  end

  logic response_ready;

  assign response_ready = beat_config && beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_ready;
    end
  end

  logic response_clock;

  tce_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_ready),
    .test_enable (scan_en),
    .gclk        (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_tag  <= beat_tag;
    response_data <= {next_packet_beats,
                      3'd0,
                      next_error_marker,
                      next_error_addr,
                      next_error_op,
                      !(next_error_op || next_error_addr || next_error_marker),
                      next_read_seen,
                      next_read_addr,
                      next_read_seen ? read_value : 32'd0};
  end

endmodule
