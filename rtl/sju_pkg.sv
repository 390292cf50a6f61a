package sju_pkg;

  // cluster size
  localparam int TILES = 8;
  localparam int LANES_PER_TILE = 2;
  localparam int LANES = 16;
  localparam int BANKS = 16;
  localparam int ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int BANK_BITS = 4;
  localparam int GROUPS = 4;

  // data
  localparam int COORD_BITS = 32;
  localparam int LINE_COORDS = 4;
  localparam int LINE_BITS = 128;
  localparam int LINE_INDEX_BITS = 13;
  localparam int COUNT_BITS = 15;
  localparam int MAX_FOLLOWERS = 16384;
  localparam int LEADER_INDEX_BITS = 18;
  localparam int FOLLOWER_INDEX_BITS = 14;

  // reorder buffer and tags
  localparam int ROB_ENTRIES = 12;
  localparam int ROB_STREAM_ENTRIES = 8;
  localparam int ENTRY_BITS = 4;
  localparam int TAG_BITS = 5;

  // scan
  localparam int SCAN_TILE_CHAINS = 4;
  localparam int SCAN_TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = TILES * SCAN_TILE_CHAINS + SCAN_TOP_CHAINS;

endpackage
