package fv_pkg;

  // window depth, accepted range 96 to 256
  localparam int WINDOW_DEPTH = 256;
  localparam int SLOT_BITS = 8;

  // rename group
  localparam int RENAME_SLOTS = 8;
  localparam int RECORDED_OPS = 6;
  localparam int LANES = 4;

  // field widths
  localparam int PC_BITS = 20;
  localparam int PREG_BITS = 9;
  localparam int ROB_BITS = 9;
  localparam int DIST_BITS = 8;
  localparam int DATA_BITS = 64;

  // tables
  localparam int DIST_BANKS = 16;
  localparam int CONF_BANKS = 4;
  localparam int ROW_BITS = 8;
  localparam int DIST_WORD_BITS = 34;
  localparam int CONF_WORD_BITS = 32;
  localparam int TAG_BITS = 16;
  localparam int COUNTER_BITS = 4;
  localparam int MACROS = DIST_BANKS + CONF_BANKS;

  // training queue
  localparam int TRAIN_QUEUE_DEPTH = 16;
  localparam int AGE_LIMIT = 16;

  // scan
  localparam int SCAN_CHAINS = 17;

endpackage
