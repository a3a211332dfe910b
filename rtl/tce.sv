// ----------------------------------------------------------------------------
// tce.sv  Template compare engine top level
// ----------------------------------------------------------------------------

module tce
  import tce_pkg::*;
#(
  parameter int LANES = tce_pkg::LANE_COUNT
) (
  input  logic         clk_core,
  input  logic         clk_pix,
  input  logic         rst_core_n,
  input  logic         rst_pix_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic pixel_clock;
  logic pixel_reset_n;
  logic core_reset_n;

  tce_clock_mux u_pixel_clock_mux (
    .clk_func (clk_pix),
    .clk_test (clk_core),
    .select   (test_mode),
    .clk_out  (pixel_clock)
  );

  tce_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  tce_reset_sync u_pixel_reset_sync (
    .clk       (pixel_clock),
    .rst_n_in  (rst_pix_n),
    .test_mode (test_mode),
    .rst_n_out (pixel_reset_n)
  );

  // --------------------------------------------------------------------------
  // Input stream and FIFO
  // --------------------------------------------------------------------------

  logic        fifo_wr_valid;
  logic [72:0] fifo_wr_data;
  logic        fifo_wr_space;
  logic        fifo_rd_valid;
  logic [72:0] fifo_rd_data;
  logic        fifo_rd_pop;
  logic        link_up;
  logic        fifo_core_reset_seen;

  tce_stream_in u_stream_in (
    .clk_pix         (pixel_clock),
    .rst_pix_n       (pixel_reset_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .wr_valid        (fifo_wr_valid),
    .wr_data         (fifo_wr_data),
    .wr_space        (fifo_wr_space),
    .core_reset_seen (fifo_core_reset_seen)
  );

  tce_async_fifo u_fifo (
    .clk_pix         (pixel_clock),
    .rst_pix_n       (pixel_reset_n),
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .rst_pix_raw_n   (rst_pix_n),
    .rst_core_raw_n  (rst_core_n),
    .test_mode       (test_mode),
    .wr_valid        (fifo_wr_valid),
    .wr_data         (fifo_wr_data),
    .wr_space        (fifo_wr_space),
    .core_reset_seen (fifo_core_reset_seen),
    .rd_valid        (fifo_rd_valid),
    .rd_data         (fifo_rd_data),
    .rd_pop          (fifo_rd_pop),
    .link_up         (link_up)
  );

  // --------------------------------------------------------------------------
  // Packet parser
  // --------------------------------------------------------------------------

  logic        admit_start;
  logic        admit_continue;
  logic        beat_cell;
  logic        beat_template;
  logic        beat_config;
  logic        beat_first;
  logic        beat_last;
  logic        beat_marker;
  logic        cell_end;
  logic [10:0] beat_index;
  logic [3:0]  beat_tag;
  logic [63:0] beat_data;
  logic        template_complete;
  logic        packet_dropped;
  logic [3:0]  cell_tag;
  logic        cell_aborted;
  logic        cell_short;
  logic        cell_unterminated;
  logic        cell_marker;

  logic fit_done;
  logic phase_idle;
  logic store_wr_en;
  logic out_taken;

  tce_packet_parser u_parser (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .rd_valid          (fifo_rd_valid),
    .rd_data           (fifo_rd_data),
    .rd_pop            (fifo_rd_pop),
    .link_up           (link_up),
    .cell_done         (fit_done),
    .phase_idle        (phase_idle),
    .write_pending     (store_wr_en),
    .out_taken         (out_taken),
    .admit_start       (admit_start),
    .admit_continue    (admit_continue),
    .beat_cell         (beat_cell),
    .beat_template     (beat_template),
    .beat_config       (beat_config),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_marker       (beat_marker),
    .cell_end          (cell_end),
    .beat_index        (beat_index),
    .beat_tag          (beat_tag),
    .beat_data         (beat_data),
    .template_complete (template_complete),
    .packet_dropped    (packet_dropped),
    .cell_tag          (cell_tag),
    .cell_aborted      (cell_aborted),
    .cell_short        (cell_short),
    .cell_unterminated (cell_unterminated),
    .cell_marker       (cell_marker)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic               phase_reset;
  logic [9:0]         phase_init_x;
  logic [9:0]         phase_init_y;
  logic               active_loop_en;
  logic [3:0]         active_kp_shift;
  logic [3:0]         active_ki_shift;
  logic [10:0]        active_threshold;
  logic [15:0]        active_gain;
  logic [17:0]        active_gain_triple;
  logic signed [12:0] active_offset;
  logic               active_no_template;
  logic               response_valid;
  logic [63:0]        response_data;
  logic [3:0]         response_tag;

  logic [15:0]        fit_gain;
  logic signed [12:0] fit_offset;
  logic [9:0]         phase_x;
  logic [9:0]         phase_y;

  tce_config_regs u_config (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .beat_cell          (beat_cell),
    .beat_template      (beat_template),
    .beat_config        (beat_config),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_marker        (beat_marker),
    .beat_tag           (beat_tag),
    .beat_data          (beat_data),
    .template_complete  (template_complete),
    .packet_dropped     (packet_dropped),
    .fit_gain           (fit_gain),
    .fit_offset         (fit_offset),
    .phase_x            (phase_x),
    .phase_y            (phase_y),
    .start_phase_reset  (phase_reset),
    .start_init_x       (phase_init_x),
    .start_init_y       (phase_init_y),
    .active_loop_en     (active_loop_en),
    .active_kp_shift    (active_kp_shift),
    .active_ki_shift    (active_ki_shift),
    .active_threshold   (active_threshold),
    .active_gain        (active_gain),
    .active_gain_triple (active_gain_triple),
    .active_offset      (active_offset),
    .active_no_template (active_no_template),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .response_tag       (response_tag)
  );

  // --------------------------------------------------------------------------
  // Template store
  // --------------------------------------------------------------------------

  logic [6:0]   store_wr_row;
  logic [3:0]   store_wr_group;
  logic [63:0]  store_wr_data;
  logic         store_rd_en;
  logic [6:0]   store_rd_row_even;
  logic [6:0]   store_rd_row_odd;
  logic [3:0]   store_rd_base;
  logic         store_rd_pending;
  logic [127:0] store_rd_data_even;
  logic [127:0] store_rd_data_odd;

  tce_template_loader u_loader (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .beat_template (beat_template),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .wr_en         (store_wr_en),
    .wr_row        (store_wr_row),
    .wr_group      (store_wr_group),
    .wr_data       (store_wr_data)
  );

  tce_template_store u_store (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .rd_en        (store_rd_en),
    .rd_row_even  (store_rd_row_even),
    .rd_row_odd   (store_rd_row_odd),
    .rd_base      (store_rd_base),
    .rd_pending   (store_rd_pending),
    .rd_data_even (store_rd_data_even),
    .rd_data_odd  (store_rd_data_odd),
    .wr_en        (store_wr_en),
    .wr_row       (store_wr_row),
    .wr_group     (store_wr_group),
    .wr_data      (store_wr_data)
  );

  // --------------------------------------------------------------------------
  // Addressing and alignment
  // --------------------------------------------------------------------------

  logic [2:0] xbar_shift;
  logic       xbar_clamp_left;
  logic       xbar_clamp_right;
  logic       xbar_rotate;
  logic [LANES-1:0][5:0] lane_fx;
  logic [LANES-1:0][6:0] lane_row_select;
  logic [LANES-1:0]      lane_top_odd;
  logic [LANES-1:0]      lane_row_clamp;

  tce_addr_gen #(
    .LANES (LANES)
  ) u_addr_gen (
    .clk              (clk_core),
    .beat_cell        (beat_cell),
    .beat_index       (beat_index),
    .phase_x          (phase_x),
    .phase_y          (phase_y),
    .rd_en            (store_rd_en),
    .rd_row_even      (store_rd_row_even),
    .rd_row_odd       (store_rd_row_odd),
    .rd_base          (store_rd_base),
    .rd_pending       (store_rd_pending),
    .xbar_shift       (xbar_shift),
    .xbar_clamp_left  (xbar_clamp_left),
    .xbar_clamp_right (xbar_clamp_right),
    .xbar_rotate      (xbar_rotate),
    .lane_fx          (lane_fx),
    .lane_row_select  (lane_row_select),
    .lane_top_odd     (lane_top_odd),
    .lane_row_clamp   (lane_row_clamp)
  );

  logic [8*(LANES+1)-1:0] even_pixels;
  logic [8*(LANES+1)-1:0] odd_pixels;

  tce_align_xbar #(
    .OUTPUTS (LANES + 1)
  ) u_xbar_even (
    .clk         (clk_core),
    .shift       (xbar_shift),
    .clamp_left  (xbar_clamp_left),
    .clamp_right (xbar_clamp_right),
    .rotate      (xbar_rotate),
    .window      (store_rd_data_even),
    .pixels      (even_pixels)
  );

  tce_align_xbar #(
    .OUTPUTS (LANES + 1)
  ) u_xbar_odd (
    .clk         (clk_core),
    .shift       (xbar_shift),
    .clamp_left  (xbar_clamp_left),
    .clamp_right (xbar_clamp_right),
    .rotate      (xbar_rotate),
    .window      (store_rd_data_odd),
    .pixels      (odd_pixels)
  );

  // --------------------------------------------------------------------------
  // Observed pixel delay line
  // --------------------------------------------------------------------------

  logic [63:0] observed;
  logic        compare_valid;
  logic        compare_first;
  logic        compare_end;
  logic        residual_valid;
  logic        residual_first;
  logic [10:0] residual_index;
  logic [3:0]  residual_tag;
  logic        product_valid;
  logic        product_end;

  tce_delay_line u_delay_line (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .beat_cell      (beat_cell),
    .beat_first     (beat_first),
    .cell_end       (cell_end),
    .beat_index     (beat_index),
    .beat_tag       (beat_tag),
    .beat_data      (beat_data),
    .observed       (observed),
    .compare_valid  (compare_valid),
    .compare_first  (compare_first),
    .compare_end    (compare_end),
    .residual_valid (residual_valid),
    .residual_first (residual_first),
    .residual_index (residual_index),
    .residual_tag   (residual_tag),
    .product_valid  (product_valid),
    .product_end    (product_end)
  );

  // --------------------------------------------------------------------------
  // Resample and compare lanes
  // --------------------------------------------------------------------------

  logic [LANES*12-1:0] template_values;
  logic [LANES*12-1:0] residuals;
  logic [LANES-1:0]    defects;
  logic [LANES*20-1:0] products_x;
  logic [LANES*20-1:0] products_y;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic signed [8:0] gradient_x;
    logic signed [8:0] gradient_y;

    tce_resample_lane u_resample (
      .clk            (clk_core),
      .even_left      (even_pixels[8*k +: 8]),
      .even_right     (even_pixels[8*(k+1) +: 8]),
      .odd_left       (odd_pixels[8*k +: 8]),
      .odd_right      (odd_pixels[8*(k+1) +: 8]),
      .fx             (lane_fx[k]),
      .row_select     (lane_row_select[k]),
      .top_odd        (lane_top_odd[k]),
      .row_clamp      (lane_row_clamp[k]),
      .template_value (template_values[12*k +: 12]),
      .gradient_y     (gradient_y),
      .gradient_x     (gradient_x)
    );

    tce_compare_lane u_compare (
      .clk            (clk_core),
      .template_value (template_values[12*k +: 12]),
      .gradient_y     (gradient_y),
      .observed       (observed[8*k +: 8]),
      .gradient_x     (gradient_x),
      .gain           (active_gain),
      .gain_triple    (active_gain_triple),
      .offset         (active_offset),
      .threshold      (active_threshold),
      .no_template    (active_no_template),
      .residual       (residuals[12*k +: 12]),
      .defect         (defects[k]),
      .product_x      (products_x[20*k +: 20]),
      .product_y      (products_y[20*k +: 20])
    );
  end

  // --------------------------------------------------------------------------
  // Phase tracker
  // --------------------------------------------------------------------------

  logic cell_eligible;

  assign cell_eligible = !cell_aborted && !cell_short && !active_no_template;

  tce_phase_tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .admit_start    (admit_start),
    .admit_continue (admit_continue),
    .phase_reset    (phase_reset),
    .phase_init_x   (phase_init_x),
    .phase_init_y   (phase_init_y),
    .loop_en        (active_loop_en),
    .kp_shift       (active_kp_shift),
    .ki_shift       (active_ki_shift),
    .cell_eligible  (cell_eligible),
    .products_x     (products_x),
    .products_y     (products_y),
    .product_valid  (product_valid),
    .product_end    (product_end),
    .phase_x        (phase_x),
    .phase_y        (phase_y),
    .idle           (phase_idle)
  );

  // --------------------------------------------------------------------------
  // Fit
  // --------------------------------------------------------------------------

  logic [25:0] sum_t;
  logic [21:0] sum_o;
  logic [37:0] sum_tt;
  logic [33:0] sum_to;
  logic        sums_ready;
  logic        fit_kept;
  logic        fit_range;

  tce_fit_accum #(
    .LANES (LANES)
  ) u_fit_accum (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .template_values (template_values),
    .observed        (observed),
    .beat_valid      (compare_valid),
    .beat_first      (compare_first),
    .cell_end        (compare_end),
    .sum_t           (sum_t),
    .sum_o           (sum_o),
    .sum_tt          (sum_tt),
    .sum_to          (sum_to),
    .sums_ready      (sums_ready)
  );

  tce_fit_solver u_fit_solver (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .sums_ready (sums_ready),
    .sum_t      (sum_t),
    .sum_o      (sum_o),
    .sum_tt     (sum_tt),
    .sum_to     (sum_to),
    .eligible   (cell_eligible),
    .fit_gain   (fit_gain),
    .fit_offset (fit_offset),
    .fit_done   (fit_done),
    .fit_kept   (fit_kept),
    .fit_range  (fit_range)
  );

  // --------------------------------------------------------------------------
  // Cell score
  // --------------------------------------------------------------------------

  logic [31:0] abs_sum;
  logic [15:0] defect_count;
  logic [11:0] beat_count;

  tce_cell_score #(
    .LANES (LANES)
  ) u_cell_score (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .residuals    (residuals),
    .defects      (defects),
    .beat_valid   (residual_valid),
    .beat_first   (residual_first),
    .abs_sum      (abs_sum),
    .defect_count (defect_count),
    .beat_count   (beat_count)
  );

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  logic [7:0]   score_flags;
  logic [127:0] score_data;

  assign score_flags = {1'b0,
                        fit_range,
                        fit_kept,
                        active_no_template,
                        cell_marker,
                        cell_unterminated,
                        cell_short,
                        cell_aborted};

  assign score_data = {{2{phase_y[9]}}, phase_y,
                       {2{phase_x[9]}}, phase_x,
                       {3{fit_offset[12]}}, fit_offset,
                       fit_gain,
                       score_flags,
                       4'd0,
                       beat_count,
                       defect_count,
                       abs_sum};

  tce_output_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .residual_valid (residual_valid),
    .residuals      (residuals),
    .defects        (defects),
    .residual_index (residual_index),
    .residual_tag   (residual_tag),
    .score_valid    (fit_done),
    .score_data     (score_data),
    .score_tag      (cell_tag),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_tag   (response_tag),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .taken          (out_taken)
  );

endmodule
