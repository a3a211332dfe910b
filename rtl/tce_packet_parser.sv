// ----------------------------------------------------------------------------
// tce_packet_parser.sv  Packet framing and beat admission
// ----------------------------------------------------------------------------

module tce_packet_parser
  import tce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FIFO head
  input  logic        rd_valid,
  input  logic [72:0] rd_data,
  output logic        rd_pop,
  input  logic        link_up,

  // Admission conditions
  input  logic        cell_done,
  input  logic        phase_idle,
  input  logic        write_pending,
  input  logic        out_taken,

  // Admission, before the admission edge
  output logic        admit_start,
  output logic        admit_continue,

  // Admitted beat
  output logic        beat_cell,
  output logic        beat_template,
  output logic        beat_config,
  output logic        beat_first,
  output logic        beat_last,
  output logic        beat_marker,
  output logic        cell_end,
  output logic [10:0] beat_index,
  output logic [3:0]  beat_tag,
  output logic [63:0] beat_data,

  // Packet events
  output logic        template_complete,
  output logic        packet_dropped,

  // Open or last cell
  output logic [3:0]  cell_tag,
  output logic        cell_aborted,
  output logic        cell_short,
  output logic        cell_unterminated,
  output logic        cell_marker
);

  localparam logic [10:0] LAST_INDEX = 11'(CELL_BEATS - 1);

  logic        packet_open;
  logic        packet_discard;
  logic [1:0]  packet_kind;
  logic [3:0]  packet_tag;
  logic        packet_marker;
  logic [10:0] beat_count;
  logic        cell_open;
  logic [4:0]  credits;

  // --------------------------------------------------------------------------
  // Head decode
  // --------------------------------------------------------------------------

  logic        head_last;
  logic        head_sop;
  logic        head_sor;
  logic [1:0]  head_kind;
  logic [3:0]  head_tag;
  logic        head_first;
  logic [10:0] head_index;
  logic        head_discard;
  logic [1:0]  head_type;
  logic        head_cell;
  logic        head_template;
  logic        head_config;
  logic        head_marker;
  logic        head_final;
  logic        head_ends;

  assign head_last     = rd_data[72];
  assign head_sop      = rd_data[64 + USER_SOP];
  assign head_sor      = rd_data[64 + USER_SOR];
  assign head_kind     = rd_data[67:66];
  assign head_tag      = rd_data[71:68];
  assign head_first    = !packet_open;
  assign head_index    = head_first ? 11'd0 : beat_count;
  assign head_discard  = head_first ? (!head_sop || head_kind == KIND_RESERVED) : packet_discard;
  assign head_type     = head_first ? head_kind : packet_kind;
  assign head_cell     = !head_discard && head_type == KIND_CELL;
  assign head_template = !head_discard && head_type == KIND_TEMPLATE;
  assign head_config   = !head_discard && head_type == KIND_CONFIG;
  assign head_final    = head_index == LAST_INDEX;

  // SOR is checked only in cell and template packets
  assign head_marker = (head_sop && !head_first)
                    || ((head_cell || head_template) && (head_sor != (head_index[3:0] == 4'd0)));

  assign head_ends = head_last || ((head_cell || head_template) && head_final);

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  // The head arrives late through the FIFO read multiplexer, so every
  // condition is prepared from registered state and the head only selects
  // among them by its SOP and KIND bits.
  logic       read_in_flight;
  logic       write_in_flight;
  logic       order_ready;
  logic       credit_one;
  logic       credit_two;
  logic       first_ready;
  logic       next_ready;
  logic [1:0] credit_need;
  logic       admit_cell;

  assign read_in_flight  = beat_cell;
  assign write_in_flight = beat_template || write_pending;
  assign credit_one      = credits != 5'd0;
  assign credit_two      = credits > 5'd1;

  // The done pulse is taken at once, so the next packet starts in the
  // cycle in which the fit registers hold their final values
  assign order_ready = (!cell_open || cell_done) && phase_idle;

  always_comb begin
    if (!head_sop) begin
      first_ready = order_ready;
    end else begin
      case (head_kind)
        KIND_CELL:     first_ready = order_ready && credit_two && !write_in_flight;
        KIND_CONFIG:   first_ready = order_ready && credit_one;
        KIND_TEMPLATE: first_ready = order_ready && !read_in_flight;
        default:       first_ready = order_ready;
      endcase
    end
  end

  always_comb begin
    if (packet_discard) begin
      next_ready = 1'b1;
    end else begin
      case (packet_kind)
        KIND_CELL:     next_ready = credit_one && !write_in_flight;
        KIND_TEMPLATE: next_ready = !read_in_flight;
        default:       next_ready = 1'b1;
      endcase
    end
  end

  assign rd_pop = rd_valid && link_up && (head_first ? first_ready : next_ready);

  // A beat that continues a cell needs no head field, so the tracker sees it
  // from rd_valid and registered state alone.
  logic continue_ready;

  assign continue_ready = packet_open && !packet_discard && packet_kind == KIND_CELL && next_ready;
  assign admit_continue = rd_valid && link_up && continue_ready;
  assign admit_start    = rd_pop && head_first && head_cell;
  assign admit_cell     = admit_start || admit_continue;

  always_comb begin
    credit_need = 2'd0;
    if (head_cell && head_first) begin
      credit_need = 2'd2;
    end else if (head_cell || (head_config && head_first)) begin
      credit_need = 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Link loss
  // --------------------------------------------------------------------------

  logic cut;
  logic cut_cell;
  logic cut_config;

  assign cut        = !link_up && packet_open;
  assign cut_cell   = cut && !packet_discard && packet_kind == KIND_CELL;
  assign cut_config = cut && !packet_discard && packet_kind == KIND_CONFIG;

  // --------------------------------------------------------------------------
  // Framing state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open    <= 1'b0;
      packet_discard <= 1'b0;
      packet_kind    <= KIND_CELL;
      packet_tag     <= 4'd0;
      packet_marker  <= 1'b0;
      beat_count     <= 11'd0;
    end else if (cut) begin
      packet_open <= 1'b0;
    end else if (rd_pop) begin
      packet_open   <= !head_ends;
      beat_count    <= head_index + 11'd1;
      packet_marker <= (packet_marker && !head_first) || head_marker;
      if (head_first) begin
        packet_discard <= head_discard;
        packet_kind    <= head_kind;
        packet_tag     <= head_tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cell order and output credits
  // --------------------------------------------------------------------------

  logic [4:0] credit_return;

  assign credit_return = {4'd0, out_taken} + {4'd0, cut_config};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_open <= 1'b0;
      credits   <= 5'(OUT_DEPTH);
    end else begin
      if (admit_start) begin
        cell_open <= 1'b1;
      end else if (cell_done) begin
        cell_open <= 1'b0;
      end
      credits <= credits + credit_return - (rd_pop ? {3'd0, credit_need} : 5'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Admitted beat register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_cell         <= 1'b0;
      beat_template     <= 1'b0;
      beat_config       <= 1'b0;
      cell_end          <= 1'b0;
      template_complete <= 1'b0;
      packet_dropped    <= 1'b0;
    end else begin
      beat_cell         <= admit_cell;
      beat_template     <= rd_pop && head_template;
      beat_config       <= rd_pop && head_config;
      cell_end          <= (admit_cell && head_ends) || cut_cell;
      template_complete <= rd_pop && head_template && head_last && head_final
                        && !(packet_marker && !head_first) && !head_marker;
      packet_dropped    <= rd_pop && head_first && head_discard;
    end
  end

  logic beat_clock;

  tce_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rd_pop),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_first  <= head_first;
    beat_last   <= head_last;
    beat_marker <= head_marker;
    beat_index  <= head_index;
    beat_tag    <= head_first ? head_tag : packet_tag;
    beat_data   <= rd_data[63:0];
  end

  // --------------------------------------------------------------------------
  // Cell flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_tag          <= 4'd0;
      cell_aborted      <= 1'b0;
      cell_short        <= 1'b0;
      cell_unterminated <= 1'b0;
      cell_marker       <= 1'b0;
    end else if (cut_cell) begin
      cell_aborted <= 1'b1;
    end else if (admit_cell) begin
      cell_short        <= head_last && !head_final;
      cell_unterminated <= !head_last && head_final;
      cell_marker       <= (cell_marker && !head_first) || head_marker;
      if (head_first) begin
        cell_tag     <= head_tag;
        cell_aborted <= 1'b0;
      end
    end
  end

endmodule
