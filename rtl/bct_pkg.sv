// Sizes and field layouts shared by every level of the tracker.
package bct_pkg;

  // SIZING
  localparam int LANES = 8;                              // correlation lanes per tile, 3 to 8
  localparam int CANDIDATES = 49;                        // 7 x 7 grid
  localparam int ZONES = 8;
  localparam int PASSES = (CANDIDATES + LANES - 1) / LANES;

  // SCAN CHAINS
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int FIT_SCAN_CHAINS = 2;
  localparam int OWN_SCAN_CHAINS = 4;                    // three on clk_core, one on clk_reg
  localparam int TOP_SCAN_CHAINS = OWN_SCAN_CHAINS + 4 * TILE_SCAN_CHAINS + FIT_SCAN_CHAINS;

  // WIDTHS
  localparam int ZONE_SUM_BITS = 20;
  localparam int THRESHOLD_BITS = 16;
  localparam int WEIGHT_BITS = 8;
  localparam int SCORE_BITS = 34;
  localparam int SHIFT_BITS = 10;
  localparam int CENTER_BITS = 13;
  localparam int DISPLACEMENT_BITS = 12;
  localparam int RESULT_SCORE_BITS = 20;
  localparam int FRAME_BITS = 16;

  // EVENT SLOT FIELDS
  localparam int SLOT_BITS = 32;
  localparam int SLOT_COLUMN_LSB = 0;
  localparam int SLOT_ROW_LSB = 9;
  localparam int SLOT_MULT_LSB = 18;
  localparam int SLOT_EOF_BIT = 20;

  // RESULT FIELDS
  localparam int RES_FRAME_LSB = 0;
  localparam int RES_X_LSB = 16;
  localparam int RES_Y_LSB = 29;
  localparam int RES_SCORE_LSB = 42;
  localparam int RES_EDGE_BIT = 62;
  localparam int RES_EMPTY_BIT = 63;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h02;
  localparam logic [7:0] REG_THRESHOLD01 = 8'h04;
  localparam logic [7:0] REG_THRESHOLD23 = 8'h05;
  localparam logic [7:0] REG_THRESHOLD45 = 8'h06;
  localparam logic [7:0] REG_THRESHOLD67 = 8'h07;
  localparam logic [7:0] REG_WEIGHT03 = 8'h08;
  localparam logic [7:0] REG_WEIGHT47 = 8'h09;
  localparam logic [7:0] REG_GRID = 8'h0A;
  localparam logic [7:0] REG_SHIFT = 8'h0B;
  localparam logic [7:0] REG_SHIFT_NOW = 8'h0C;
  localparam logic [7:0] REG_DROPPED = 8'h0D;
  localparam logic [7:0] REG_FRAMES = 8'h0E;

  localparam logic [31:0] ID_VALUE = {16'hBC70, 8'd1, 4'd0, 4'(LANES)};

  // RESET VALUES OF THE CONFIGURATION
  localparam logic [8*THRESHOLD_BITS-1:0] THRESHOLD_RESET = {
    16'd324, 16'd256, 16'd196, 16'd144, 16'd100, 16'd64, 16'd36, 16'd16
  };
  localparam logic [8*WEIGHT_BITS-1:0] WEIGHT_RESET = {
    8'hF8, 8'hF8, 8'hF8, 8'hF8, 8'hF8, 8'h00, 8'h10, 8'h20
  };
  localparam logic [2:0] STEP_RESET = 3'd1;
  localparam logic [6:0] REF_RESET = 7'd64;

endpackage
