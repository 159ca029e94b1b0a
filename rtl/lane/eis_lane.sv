// Lane partition

module eis_lane
  import eis_pkg::*;
#(
  parameter int MISS_QUEUE_DEPTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        coord_valid,
  input  logic [COORD_BITS-1:0]       coord_x,
  input  logic [COORD_BITS-1:0]       coord_y,
  input  logic                        coord_plane,
  input  logic                        coord_comp,
  input  logic                        coord_frame,
  input  logic [SEG_BITS-1:0]         coord_seg,
  input  logic                        coord_last,
  input  logic                        coord_frame_end,
  output logic                        coord_credit,
  input  logic                        hint_valid,
  input  logic [TILE_X_BITS-1:0]      hint_tile_x,
  input  logic [TILE_Y_BITS-1:0]      hint_tile_y,
  input  logic                        hint_plane,
  input  logic                        hint_frame,
  input  logic [SEG_BITS-1:0]         hint_seg,
  output logic                        hint_credit,
  output logic                        fetch_valid,
  output logic [TILE_X_BITS-1:0]      fetch_tile_x,
  output logic [TILE_Y_BITS-1:0]      fetch_tile_y,
  output logic                        fetch_plane,
  output logic                        fetch_frame,
  output logic [LINE_BITS-1:0]        fetch_line,
  output logic                        fetch_demand,
  input  logic                        fetch_credit,
  input  logic                        fill_valid,
  input  logic [LINE_BITS-1:0]        fill_line,
  input  logic [3:0]                  fill_row,
  input  logic                        fill_last,
  input  logic [255:0]                fill_data,
  input  logic                        cfg_valid,
  input  logic [PHASE_BITS-1:0]       cfg_addr,
  input  logic [31:0]                 cfg_data,
  output logic                        sample_valid,
  output logic [15:0]                 sample_data,
  output logic                        sample_last,
  input  logic                        sample_credit,
  input  logic                        scan_en,
  // Scan chains are stitched after placement, so the RTL leaves them open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  logic                  win_issue;
  logic                  win_space;
  logic                  win_valid;
  logic [7:0][63:0]      bank_data;
  logic [1:0]            win_row_rot;
  logic [1:0]            win_col_off;
  logic                  win_first_par;
  logic [2:0]            win_dx;
  logic [2:0]            win_dy;
  logic [PHASE_BITS-1:0] win_px;
  logic [PHASE_BITS-1:0] win_py;
  logic                  win_last;

  // Stages 1 to 4 and the banks
  eis_lane_cache #(
    .MISS_QUEUE_DEPTH(MISS_QUEUE_DEPTH)
  ) u_cache (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .coord_valid    (coord_valid),
    .coord_x        (coord_x),
    .coord_y        (coord_y),
    .coord_plane    (coord_plane),
    .coord_comp     (coord_comp),
    .coord_frame    (coord_frame),
    .coord_seg      (coord_seg),
    .coord_last     (coord_last),
    .coord_frame_end(coord_frame_end),
    .coord_credit   (coord_credit),
    .hint_valid     (hint_valid),
    .hint_tile_x    (hint_tile_x),
    .hint_tile_y    (hint_tile_y),
    .hint_plane     (hint_plane),
    .hint_frame     (hint_frame),
    .hint_seg       (hint_seg),
    .hint_credit    (hint_credit),
    .fetch_valid    (fetch_valid),
    .fetch_tile_x   (fetch_tile_x),
    .fetch_tile_y   (fetch_tile_y),
    .fetch_plane    (fetch_plane),
    .fetch_frame    (fetch_frame),
    .fetch_line     (fetch_line),
    .fetch_demand   (fetch_demand),
    .fetch_credit   (fetch_credit),
    .fill_valid     (fill_valid),
    .fill_line      (fill_line),
    .fill_row       (fill_row),
    .fill_last      (fill_last),
    .fill_data      (fill_data),
    .win_issue      (win_issue),
    .win_space      (win_space),
    .win_valid      (win_valid),
    .bank_data      (bank_data),
    .win_row_rot    (win_row_rot),
    .win_col_off    (win_col_off),
    .win_first_par  (win_first_par),
    .win_dx         (win_dx),
    .win_dy         (win_dy),
    .win_px         (win_px),
    .win_py         (win_py),
    .win_last       (win_last)
  );

  // Stages 5 to 12 and the output buffer
  eis_lane_filter u_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .win_issue    (win_issue),
    .win_space    (win_space),
    .win_valid    (win_valid),
    .bank_data    (bank_data),
    .win_row_rot  (win_row_rot),
    .win_col_off  (win_col_off),
    .win_first_par(win_first_par),
    .win_dx       (win_dx),
    .win_dy       (win_dy),
    .win_px       (win_px),
    .win_py       (win_py),
    .win_last     (win_last),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_last  (sample_last),
    .sample_credit(sample_credit)
  );

  assign scan_out = '0;

endmodule
