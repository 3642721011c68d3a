`ifndef AVU_MAC_ROWS
`define AVU_MAC_ROWS 2
`endif

package avu_pkg;

  // sizing
  localparam int MAC_ROWS = `AVU_MAC_ROWS;

  // data set
  localparam int KEYS = 1024;
  localparam int TILES = 64;
  localparam int TILE_KEYS = 16;
  localparam int ROWS = 16;
  localparam int PAIRS = 8;
  localparam int COLUMNS = 64;
  localparam int SLICES = 4;
  localparam int SLICE_COLUMNS = 16;

  // accumulators
  localparam int LOCAL_ACC_BITS = 26;
  localparam int ACC_BITS = 32;

  // link credits and buffers
  localparam int PI_CREDITS = 6;
  localparam int DC_CREDITS = 4;
  localparam int RETURN_SLOTS = 8;
  localparam int TAG_BITS = 3;

  // a row's drain waits this long after its pair's last flush, to cover the slices' write-back
  localparam int DRAIN_DELAY = 40;

  // scan chains
  localparam int SCAN_SLICE = 4;
  localparam int SCAN_SCHED = 8;
  localparam int SCAN_TOP = 26;

endpackage
