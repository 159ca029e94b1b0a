// Lane tag check

module eis_tag_check
  import eis_pkg::*;
(
  input  logic                        coord_plane,
  input  logic                        coord_comp,
  input  logic [COORD_BITS-1:0]       coord_x,
  input  logic [COORD_BITS-1:0]       coord_y,
  input  logic                        coord_last,
  output logic [1:0][TILE_X_BITS-1:0] tile_x,
  output logic [1:0][TILE_Y_BITS-1:0] tile_y,
  output logic [TILE_Y_BITS-1:0]      walk_floor,
  input  logic [3:0][LINES-1:0]       match,
  output logic [2:0]                  tile_hit,
  output logic                        all_present,
  output logic [LINES-1:0]            line_mask,
  output logic [7:0][7:0]             bank_address,
  output logic [21:0]                 descriptor
);

  // Split the coordinate
  logic [ORIGIN_BITS-1:0] block_x;
  logic [ORIGIN_BITS-1:0] block_y;
  logic [2:0]             shift_x;
  logic [2:0]             shift_y;
  logic [PHASE_BITS-1:0]  phase_x;
  logic [PHASE_BITS-1:0]  phase_y;

  assign {shift_x, phase_x, block_x} = coord_x;
  assign {shift_y, phase_y, block_y} = coord_y;

  // Find the block's tiles
  // A block crosses into the next tile column when its last column bx+3 does, and into the
  // next tile row when by+3 does, so each carry is a test on the origin's low bits.
  logic cross_x;
  logic cross_y;

  assign cross_y = block_y[3] & block_y[2] & (block_y[1] | block_y[0]);
  assign cross_x = coord_plane ? block_x[2] & (block_x[1] | block_x[0])
                               : block_x[3] & block_x[2] & (block_x[1] | block_x[0]);
  assign tile_x[0] = coord_plane ? block_x[11:3] : block_x[12:4];
  assign tile_y[0] = block_y[12:4];
  assign tile_x[1] = tile_x[0] + TILE_X_BITS'(cross_x);
  assign tile_y[1] = tile_y[0] + TILE_Y_BITS'(cross_y);
  assign walk_floor = (tile_y[0] == '0) ? '0 : tile_y[0] - 1'b1;

  // Collect the hits
  // Tile 1 is (x+1, y), tile 2 is (x, y+1) and tile 3 is (x+1, y+1). An unneeded tile repeats
  // tile 0 or 1 and hits exactly when that one does.
  logic [3:0] hit;

  for (genvar tile = 0; tile < 4; tile++) begin : g_hit
    assign hit[tile] = |match[tile];
  end

  assign tile_hit = hit[2:0];
  assign all_present = &hit;
  assign line_mask = match[0] | match[1] | match[2] | match[3];

  // Encode each tile's line
  logic [3:0][LINE_BITS-1:0] tile_line;

  always_comb begin
    tile_line = '0;
    for (int tile = 0; tile < 4; tile++) begin
      for (int line = 0; line < LINES; line++) begin
        tile_line[tile] = tile_line[tile] | ({LINE_BITS{match[tile][line]}} & LINE_BITS'(line));
      end
    end
  end

  // Place the rows in the row banks
  // Row bank b holds block row (b - by) & 3. Banks below by & 3 wrap into the next group of
  // four rows, which may lie in the tile below.
  logic [3:0]      row_below;
  logic [3:0][1:0] row_group;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic wrap;
      wrap = (2'(bank) < block_y[1:0]);
      {row_below[bank], row_group[bank]} = {1'b0, block_y[3:2]} + 3'(wrap);
    end
  end

  // Place the words in the parity banks
  // The other parity bank reads the second word, or a word of the first tile when the block
  // fits in one word, so that every bank reads a written address.
  logic       second_needed;
  logic [1:0] column_right;
  logic [1:0] column_high;

  assign second_needed = |block_x[1:0];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      logic second;
      second = (1'(parity) != block_x[2]) & second_needed;
      column_right[parity] = second & (coord_plane ? block_x[2] : block_x[3] & block_x[2]);
      column_high[parity] = coord_plane ? coord_comp : block_x[3] ^ (second & block_x[2]);
    end
  end

  // Select the bank addresses
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [1:0] tile;
      tile = {row_below[bank / 2], column_right[bank % 2]};
      bank_address[bank] = {tile_line[tile], row_group[bank / 2], column_high[bank % 2]};
    end
  end

  // Pack the window descriptor
  assign descriptor = {block_y[1:0], block_x[1:0], block_x[2], shift_x, shift_y, phase_x, phase_y,
                       coord_last};

endmodule
