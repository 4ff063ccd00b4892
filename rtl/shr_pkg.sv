package shr_pkg;

  // filter footprint, taps per axis
  localparam int FOOTPRINT = 4;

  // group and screen tile
  localparam int LANES = 8;
  localparam int GROUPS_PER_SCREEN_TILE = 256;
  localparam int FILL_BEATS = 256;

  // sample record
  localparam int SAMPLE_W = 96;
  localparam int SMP_CASCADE_LSB = 94;
  localparam int SMP_U_LSB = 81;
  localparam int SMP_V_LSB = 68;
  localparam int SMP_DEPTH_LSB = 44;
  localparam int SMP_GX_LSB = 28;
  localparam int SMP_GY_LSB = 12;
  localparam int SMP_TAG_LSB = 0;

  // shadow map
  localparam int MAP_SIZE = 32;
  localparam int WINDOW_SIZE = 8;
  localparam int WINDOW_W = WINDOW_SIZE * WINDOW_SIZE * 16;
  localparam int MAX_WINDOW_BASE = MAP_SIZE - WINDOW_SIZE;
  localparam int FILL_W = 256;
  localparam int MAP_WORDS = 64;
  localparam int MAP_BANKS = 4;

  // ray request and return
  localparam int RAY_REQ_W = 64;
  localparam int RAY_RET_W = 18;
  localparam int SLOT_W = 7;
  localparam int SLOTS = 128;
  localparam int RAY_FIFO_DEPTH = 8;

  // retire record
  localparam int RETIRE_LANE_W = 16;
  localparam int RETIRE_W = LANES * RETIRE_LANE_W;

  // classes
  localparam logic [1:0] CLASS_LIT = 2'd0;
  localparam logic [1:0] CLASS_SHADOWED = 2'd1;
  localparam logic [1:0] CLASS_PENUMBRA = 2'd2;
  localparam logic [1:0] CLASS_AMBIGUOUS = 2'd3;

  // stall margins
  localparam int STALL_LAG = 2;
  localparam int ROB_RESERVE = STALL_LAG + 1;
  localparam int RAY_FIFO_RESERVE = STALL_LAG + 1;

  // ray returns dropped after a core reset
  localparam int RAY_HOLDOFF_CYCLES = 110;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 48;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + LANES * TILE_SCAN_CHAINS;

  // register map, word addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_BIAS0 = 8'h01;
  localparam logic [7:0] REG_BIAS1 = 8'h02;
  localparam logic [7:0] REG_BIAS2 = 8'h03;
  localparam logic [7:0] REG_BIAS3 = 8'h04;
  localparam logic [7:0] REG_THRESHOLD = 8'h05;
  localparam logic [7:0] REG_AMBIGUOUS = 8'h06;
  localparam logic [7:0] REG_RAY_ENABLE = 8'h07;
  localparam logic [7:0] REG_STATUS = 8'h08;

  localparam logic [31:0] ID_VALUE = 32'h5348_5201;
  localparam logic [11:0] LIT_THRESHOLD_RESET = 12'hFFF;
  localparam logic [11:0] SHADOW_THRESHOLD_RESET = 12'h000;
  localparam logic [15:0] AMBIGUOUS_THRESHOLD_RESET = 16'h0040;
  localparam logic [3:0] RAY_ENABLE_RESET = 4'b1000;

endpackage
