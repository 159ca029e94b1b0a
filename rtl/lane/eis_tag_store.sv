// Lane tag store

module eis_tag_store
  import eis_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  block_frame,
  input  logic                                  block_plane,
  input  logic [1:0][TILE_X_BITS-1:0]           block_tile_x,
  input  logic [1:0][TILE_Y_BITS-1:0]           block_tile_y,
  output logic [3:0][LINES-1:0]                 match,
  input  logic                                  hint_frame,
  input  logic                                  hint_plane,
  input  logic [TILE_X_BITS-1:0]                hint_tile_x,
  input  logic [TILE_Y_BITS-1:0]                hint_tile_y,
  output logic [LINES-1:0]                      hint_match,
  input  logic [LINES-1:0]                      allocate,
  input  logic                                  allocate_frame,
  input  logic                                  allocate_plane,
  input  logic [TILE_X_BITS-1:0]                allocate_tile_x,
  input  logic [TILE_Y_BITS-1:0]                allocate_tile_y,
  input  logic [SEG_BITS-1:0]                   allocate_seg,
  input  logic [LINES-1:0]                      hint_stamp,
  input  logic [SEG_BITS-1:0]                   hint_seg,
  input  logic [LINES-1:0]                      coord_stamp,
  input  logic [SEG_BITS-1:0]                   coord_seg,
  input  logic                                  fill_done,
  input  logic [LINE_BITS-1:0]                  fill_done_line,
  input  logic                                  invalidate,
  input  logic                                  invalidate_frame,
  input  logic [SEG_BITS-1:0]                   walk_seg,
  input  logic                                  walk_plane,
  input  logic [TILE_Y_BITS-1:0]                walk_floor,
  input  logic [LINES-1:0]                      locked,
  input  logic [LINES-1:0]                      exclude,
  output logic [LINES-1:0]                      line_valid,
  output logic [LINES-1:0]                      line_plane,
  output logic [LINES-1:0]                      free_lines,
  output logic [LINES-1:0]                      dead_lines,
  output logic [LINES-1:0]                      protected_lines,
  output logic [LINES-1:0]                      live_lines
);

  logic [LINES-1:0] line_pending;
  logic [LINES-1:0] line_stale;

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic                   tag_clk;
    logic                   tag_frame;
    logic                   tag_plane;
    logic [TILE_X_BITS-1:0] tag_x;
    logic [TILE_Y_BITS-1:0] tag_y;
    logic [SEG_BITS-1:0]    stamp;
    logic                   present;
    logic                   same_plane;
    logic [1:0]             match_x;
    logic [1:0]             match_y;
    logic                   done;
    logic                   kill;
    logic                   live;
    logic                   next_segment;
    logic                   unlocked;
    logic                   ahead;

    // Write the tag on allocation
    eis_clock_gate u_tag_gate (
      .clk        (clk),
      .enable     (allocate[line]),
      .reset      (!rst_n),
      .test_enable(scan_en),
      .gated_clk  (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_frame <= allocate_frame;
      tag_plane <= allocate_plane;
      tag_x <= allocate_tile_x;
      tag_y <= allocate_tile_y;
    end

    // Stamp the segment
    // A hint stamps the next segment, so it wins over a coordinate stamping the same line. A
    // coordinate also leaves a stamp of its own next segment alone, because the shared tile
    // column would otherwise turn dead under the walk and be lost just before it is needed.
    assign ahead = (stamp == coord_seg + 1'b1);

    always_ff @(posedge clk) begin
      if (allocate[line]) begin
        stamp <= allocate_seg;
      end else if (hint_stamp[line]) begin
        stamp <= hint_seg;
      end else if (coord_stamp[line] && !ahead) begin
        stamp <= coord_seg;
      end
    end

    // Update the line state
    assign present = (line_valid[line] | line_pending[line]) & ~line_stale[line];
    assign done = fill_done & (fill_done_line == LINE_BITS'(line));
    assign kill = invalidate & (line_valid[line] | line_pending[line])
                  & (tag_frame == invalidate_frame);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_valid[line] <= 1'b0;
        line_pending[line] <= 1'b0;
        line_stale[line] <= 1'b0;
      end else if (allocate[line]) begin
        line_valid[line] <= 1'b0;
        line_pending[line] <= 1'b1;
        line_stale[line] <= 1'b0;
      end else if (done) begin
        line_valid[line] <= ~line_stale[line] & ~kill;
        line_pending[line] <= 1'b0;
        line_stale[line] <= 1'b0;
      end else if (kill) begin
        line_valid[line] <= 1'b0;
        line_stale[line] <= line_pending[line];
      end
    end

    // Match the block's tiles
    assign same_plane = present & (tag_frame == block_frame) & (tag_plane == block_plane);
    assign match_x[0] = (tag_x == block_tile_x[0]);
    assign match_x[1] = (tag_x == block_tile_x[1]);
    assign match_y[0] = (tag_y == block_tile_y[0]);
    assign match_y[1] = (tag_y == block_tile_y[1]);
    assign match[0][line] = same_plane & match_x[0] & match_y[0];
    assign match[1][line] = same_plane & match_x[1] & match_y[0];
    assign match[2][line] = same_plane & match_x[0] & match_y[1];
    assign match[3][line] = same_plane & match_x[1] & match_y[1];

    // Match the hint's tile
    // The hint has comparators of its own, so no multiplexer sits in front of the block's.
    assign hint_match[line] = present & (tag_frame == hint_frame) & (tag_plane == hint_plane)
                              & (tag_x == hint_tile_x) & (tag_y == hint_tile_y);

    // Classify the line as a victim
    assign live = (stamp == walk_seg) & (tag_plane == walk_plane) & (tag_y >= walk_floor);
    assign next_segment = (stamp == walk_seg + 1'b1);
    assign unlocked = ~locked[line] & ~exclude[line];
    assign free_lines[line] = ~line_valid[line] & ~line_pending[line] & ~locked[line];
    assign dead_lines[line] = line_valid[line] & unlocked & ~live & ~next_segment;
    assign protected_lines[line] = line_valid[line] & unlocked & next_segment;
    assign live_lines[line] = line_valid[line] & unlocked & live & ~next_segment;
    assign line_plane[line] = tag_plane;
  end

endmodule
