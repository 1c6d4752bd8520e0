package usid_pkg;

  // Sizing
  localparam int NUM_RANGES = 48;
  localparam int RANGE_INDEX_BITS = 6;

  // Scan chains by level
  localparam int PIPE_CHAINS = 10;
  localparam int ECMP_CHAINS = 6;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = 4 * PIPE_CHAINS + ECMP_CHAINS + TOP_CHAINS;

  // Header and result widths
  localparam int DST_BITS = 128;
  localparam int KEY_BITS = 188;
  localparam int META_BITS = 16;
  localparam int ARG_BITS = 26;

  // Words
  localparam int ACTION_DATA_BITS = 27;
  localparam int ACTION_CODE_BITS = 34;
  localparam int MEMBER_DATA_BITS = 26;
  localparam int MEMBER_CODE_BITS = 32;
  localparam int UPD_DATA_BITS = 44;

  // Result kinds
  localparam logic [2:0] KIND_MISS = 3'd0;
  localparam logic [2:0] KIND_SHIFT = 3'd1;
  localparam logic [2:0] KIND_DECAP = 3'd2;
  localparam logic [2:0] KIND_XCONNECT = 3'd3;
  localparam logic [2:0] KIND_ERROR = 3'd4;

  // Action codes
  localparam logic [1:0] ACTION_SHIFT = 2'd0;
  localparam logic [1:0] ACTION_DECAP = 2'd1;
  localparam logic [1:0] ACTION_XCONNECT = 2'd2;

  // Table codes on the update bus
  localparam logic [2:0] TABLE_LOCAL = 3'd0;
  localparam logic [2:0] TABLE_WIDE = 3'd1;
  localparam logic [2:0] TABLE_MEMBER = 3'd2;
  localparam logic [2:0] TABLE_RANGE = 3'd3;
  localparam logic [2:0] TABLE_BLOCK = 3'd4;

  // Word status
  localparam logic [1:0] STATUS_CLEAN = 2'b00;
  localparam logic [1:0] STATUS_CORRECTED = 2'b01;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'b10;

endpackage
