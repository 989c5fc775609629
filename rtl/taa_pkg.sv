package taa_pkg;

  // structure
  localparam int NUM_TILES = 4;
  localparam int NUM_READERS = 8;
  localparam int MACROS_PER_TILE = 8;
  localparam int WORD_W = 64;
  localparam int WINDOW_WORDS = 8192;
  localparam int INDEX_W = 11;
  localparam int COUNT_W = 32;
  localparam int WCOUNT_W = 31;
  localparam int PASS_W = 528;

  // queue depths
  localparam int RETURN_DEPTH = 8;
  localparam int LANDING_DEPTH = 4;
  localparam int WRITE_DEPTH = 4;
  localparam int CMD_DEPTH = 4;
  localparam int INGEST_DEPTH = 8;
  localparam int DESC_PARTS = 32;
  localparam int DESC_SLOTS = 4;

  // monitors and counters
  localparam int STAMP_W = 12;
  localparam int WAIT_W = 12;
  localparam int OVERRUN_W = 16;
  localparam int DROP_W = 8;

  // window and release margins
  localparam int OVERRUN_MARGIN = 512;
  localparam int RELEASE_LEAD = 512;
  localparam int WINDOW_SAMPLES = 4096;
  localparam int WINDOW_BEATS = 2048;

  // scan chains
  localparam int SCAN_TILE = 4;
  localparam int SCAN_EXTRACT = 4;
  localparam int SCAN_TOP_OWN = 2;
  localparam int SCAN_TOP = NUM_TILES * SCAN_TILE + SCAN_EXTRACT + SCAN_TOP_OWN;

endpackage
