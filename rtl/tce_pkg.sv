// ----------------------------------------------------------------------------
// tce_pkg.sv  Common constants of the template compare engine
// ----------------------------------------------------------------------------

package tce_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LANE_COUNT = 8;
  localparam int CELL_BEATS = 2048;
  localparam int QUEUE_SIZE = 8;
  localparam int LOOP_DELAY = 9;
  localparam int OUT_DEPTH  = 16;

  // --------------------------------------------------------------------------
  // Input markers and packet kinds
  // --------------------------------------------------------------------------

  localparam int USER_SOP = 0;
  localparam int USER_SOR = 1;

  localparam logic [1:0] KIND_CELL     = 2'd0;
  localparam logic [1:0] KIND_CONFIG   = 2'd1;
  localparam logic [1:0] KIND_TEMPLATE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // --------------------------------------------------------------------------
  // Output beat kinds
  // --------------------------------------------------------------------------

  localparam logic [1:0] BEAT_RESIDUAL = 2'd0;
  localparam logic [1:0] BEAT_SCORE    = 2'd1;
  localparam logic [1:0] BEAT_RESPONSE = 2'd2;

  // --------------------------------------------------------------------------
  // Configuration commands
  // --------------------------------------------------------------------------

  localparam logic [1:0] OP_WRITE   = 2'd1;
  localparam logic [1:0] OP_READ    = 2'd2;
  localparam logic [1:0] OP_INVALID = 2'd3;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CONTROL    = 8'h01;
  localparam logic [7:0] ADDR_LOOP_GAIN  = 8'h02;
  localparam logic [7:0] ADDR_PHASE_INIT = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD  = 8'h04;
  localparam logic [7:0] ADDR_GAIN_SET   = 8'h05;
  localparam logic [7:0] ADDR_OFFSET_SET = 8'h06;
  localparam logic [7:0] ADDR_STATUS     = 8'h10;
  localparam logic [7:0] ADDR_GAIN       = 8'h11;
  localparam logic [7:0] ADDR_OFFSET     = 8'h12;
  localparam logic [7:0] ADDR_PHASE      = 8'h13;
  localparam logic [7:0] ADDR_DROPPED    = 8'h14;
  localparam logic [7:0] ADDR_CELLS      = 8'h15;

  // --------------------------------------------------------------------------
  // Reset values
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE          = 32'h5443_4501;
  localparam logic        LOOP_EN_RESET     = 1'b1;
  localparam logic        PHASE_RESET_RESET = 1'b0;
  localparam logic        FIT_EN_RESET      = 1'b1;
  localparam logic [3:0]  KP_SHIFT_RESET    = 4'd4;
  localparam logic [3:0]  KI_SHIFT_RESET    = 4'd8;
  localparam logic [10:0] THRESHOLD_RESET   = 11'd24;
  localparam logic [15:0] GAIN_ONE          = 16'h1000;

  // --------------------------------------------------------------------------
  // Loop limits
  // --------------------------------------------------------------------------

  localparam int ACCUMULATOR_LIMIT = 32704;

  // --------------------------------------------------------------------------
  // Carry-save compression
  // --------------------------------------------------------------------------

  function automatic logic [63:0] csa_sum(input logic [63:0] a,
                                          input logic [63:0] b,
                                          input logic [63:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [63:0] csa_carry(input logic [63:0] a,
                                            input logic [63:0] b,
                                            input logic [63:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

endpackage
