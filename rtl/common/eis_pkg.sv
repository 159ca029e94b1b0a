// Grassquit-EIS shared constants

package eis_pkg;

  // Lanes and frame limits
  localparam int LANES = 4;
  localparam int MAX_STRIPES_PER_LANE = 30;
  localparam int MAX_BANDS = 135;
  localparam int MAX_VERTICES = 241;

  // Tile cache
  localparam int LINES = 32;
  localparam int LINE_BITS = 5;
  localparam int TILE_X_BITS = 9;
  localparam int TILE_Y_BITS = 9;
  localparam int ORIGIN_BITS = 13;

  // Coordinate fields: {shift[2:0], phase[4:0], origin[12:0]}
  localparam int COORD_BITS = 21;
  localparam int PHASE_BITS = 5;
  localparam int SEG_BITS = 2;

  // Credits between the top and each lane
  localparam int COORD_CREDITS = 8;
  localparam int HINT_CREDITS = 4;
  localparam int FETCH_CREDITS = 4;
  localparam int SAMPLE_CREDITS = 6;

  // Fill engine
  localparam int STAGING_SLOTS = 16;
  localparam int AXI_ADDR_BITS = 40;
  localparam int AXI_DATA_BITS = 256;

  // Register ring
  localparam int RING_BITS = 64;
  localparam int RING_ADDR_BITS = 16;
  localparam int RING_QUEUE_DEPTH = 8;

  // Keyframes and vertex rows
  localparam int KEYFRAME_SLOTS = 128;
  localparam int VERTEX_ROW_SLOTS = 4;
  localparam int MAX_LEAD = 15;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 48;

endpackage
