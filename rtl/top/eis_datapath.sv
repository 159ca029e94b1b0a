// Top datapath

module eis_datapath
  import eis_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  rst_top_n,
  input  logic                                  rst_sync_n,
  input  logic                                  walk_enable,
  input  logic [1:0][AXI_ADDR_BITS-1:0]         frame_luma_base,
  input  logic [1:0][AXI_ADDR_BITS-1:0]         frame_chroma_base,
  input  logic [1:0][15:0]                      frame_stride,
  input  logic [1:0][4:0]                       frame_stripes,
  input  logic [1:0][7:0]                       frame_bands,
  input  logic                                  cfg_valid,
  input  logic [PHASE_BITS-1:0]                 cfg_addr,
  input  logic [31:0]                           cfg_data,
  input  logic [VERTEX_ROW_SLOTS-1:0][7:0]      row_index,
  input  logic [VERTEX_ROW_SLOTS-1:0][8:0]      row_sequence,
  input  logic [VERTEX_ROW_SLOTS-1:0]           row_frame,
  input  logic [VERTEX_ROW_SLOTS-1:0]           row_last,
  input  logic [VERTEX_ROW_SLOTS-1:0]           band_go,
  output logic [LANES-1:0]                      band_done,
  output logic [LANES-1:0][1:0]                 band_done_slot,
  output logic                                  vtx_rd_req,
  output logic [1:0]                            vtx_rd_slot,
  output logic [7:0]                            vtx_rd_index,
  input  logic                                  vtx_rd_gnt,
  input  logic                                  vtx_rd_valid,
  input  logic [63:0]                           vtx_rd_data,
  output logic                                  count_axi_err,
  output logic                                  count_axi_drop,
  output logic                                  count_demand,
  output logic                                  count_fetch,
  output logic [LANES-1:0]                      lane_busy,
  output logic                                  axi_arvalid,
  input  logic                                  axi_arready,
  output logic [AXI_ADDR_BITS-1:0]              axi_araddr,
  output logic [3:0]                            axi_arid,
  output logic [7:0]                            axi_arlen,
  output logic [2:0]                            axi_arsize,
  output logic [1:0]                            axi_arburst,
  output logic [3:0]                            axi_arcache,
  output logic [2:0]                            axi_arprot,
  input  logic                                  axi_rvalid,
  output logic                                  axi_rready,
  input  logic [AXI_DATA_BITS-1:0]              axi_rdata,
  input  logic [3:0]                            axi_rid,
  input  logic [1:0]                            axi_rresp,
  output logic [LANES-1:0]                      sample_valid,
  input  logic [LANES-1:0]                      sample_ready,
  output logic [16*LANES-1:0]                   sample_data,
  output logic [LANES-1:0]                      sample_last,
  output logic [LANES-1:0]                      coord_valid,
  output logic [LANES-1:0][COORD_BITS-1:0]      coord_x,
  output logic [LANES-1:0][COORD_BITS-1:0]      coord_y,
  output logic [LANES-1:0]                      coord_plane,
  output logic [LANES-1:0]                      coord_comp,
  output logic [LANES-1:0]                      coord_frame,
  output logic [LANES-1:0][SEG_BITS-1:0]        coord_seg,
  output logic [LANES-1:0]                      coord_last,
  output logic [LANES-1:0]                      coord_frame_end,
  input  logic [LANES-1:0]                      coord_credit,
  output logic [LANES-1:0]                      hint_valid,
  output logic [LANES-1:0][TILE_X_BITS-1:0]     hint_tile_x,
  output logic [LANES-1:0][TILE_Y_BITS-1:0]     hint_tile_y,
  output logic [LANES-1:0]                      hint_plane,
  output logic [LANES-1:0]                      hint_frame,
  output logic [LANES-1:0][SEG_BITS-1:0]        hint_seg,
  input  logic [LANES-1:0]                      hint_credit,
  input  logic [LANES-1:0]                      fetch_valid,
  input  logic [LANES-1:0][TILE_X_BITS-1:0]     fetch_tile_x,
  input  logic [LANES-1:0][TILE_Y_BITS-1:0]     fetch_tile_y,
  input  logic [LANES-1:0]                      fetch_plane,
  input  logic [LANES-1:0]                      fetch_frame,
  input  logic [LANES-1:0][LINE_BITS-1:0]       fetch_line,
  input  logic [LANES-1:0]                      fetch_demand,
  output logic [LANES-1:0]                      fetch_credit,
  output logic [LANES-1:0]                      fill_valid,
  output logic [LINE_BITS-1:0]                  fill_line,
  output logic [3:0]                            fill_row,
  output logic                                  fill_last,
  output logic [AXI_DATA_BITS-1:0]              fill_data,
  output logic [LANES-1:0]                      lane_cfg_valid,
  output logic [LANES-1:0][PHASE_BITS-1:0]      lane_cfg_addr,
  output logic [LANES-1:0][31:0]                lane_cfg_data,
  input  logic [LANES-1:0]                      lane_sample_valid,
  input  logic [LANES-1:0][15:0]                lane_sample_data,
  input  logic [LANES-1:0]                      lane_sample_last,
  output logic [LANES-1:0]                      lane_sample_credit,
  output logic [1:0]                            frame_drained
);

  logic [2*LANES-1:0]                vertex_request;
  logic [2*LANES-1:0][1:0]           vertex_slot;
  logic [2*LANES-1:0][7:0]           vertex_index;
  logic [2*LANES-1:0]                vertex_accept;
  logic [2*LANES-1:0]                vertex_valid;
  logic [LANES-1:0][63:0]            vertex_data;
  logic [2*LANES-1:0]                vertex_send;
  logic [2*LANES-1:0][1:0]           vertex_send_slot;
  logic [2*LANES-1:0][7:0]           vertex_send_index;
  logic [2*LANES-1:0]                vertex_credit;
  logic [2*LANES-1:0]                vertex_return;
  logic [LANES-1:0]                  walker_band_done;
  logic [LANES-1:0][1:0]             walker_band_done_slot;
  logic [LANES-1:0]                  next_open;
  logic [LANES-1:0][1:0]             next_slot;
  logic [LANES-1:0][7:0]             next_vertex;
  logic [LANES-1:0]                  next_plane;
  logic [LANES-1:0]                  next_frame;
  logic [LANES-1:0][4:0]             next_stripes;
  logic [LANES-1:0][7:0]             next_bands;
  logic [LANES-1:0]                  segment_begin;
  logic [LANES-1:0][SEG_BITS-1:0]    segment;
  logic [LANES-1:0]                  walk_last_row;
  logic [LANES-1:0]                  walk_busy;
  logic [LANES-1:0]                  port_busy;
  logic [LANES-1:0]                  request_valid;
  logic [LANES-1:0]                  request_demand;
  logic [LANES-1:0][TILE_X_BITS-1:0] request_tile_x;
  logic [LANES-1:0][TILE_Y_BITS-1:0] request_tile_y;
  logic [LANES-1:0]                  request_plane;
  logic [LANES-1:0]                  request_frame;
  logic [LANES-1:0][LINE_BITS-1:0]   request_line;
  logic [LANES-1:0]                  request_pop;
  logic [LANES-1:0][1:0]             lane_holds;
  logic [LANES-1:0][1:0]             queue_holds;
  logic [1:0]                        fill_holds;
  logic [LANES-1:0][1:0]             lane_holds_seen;
  logic [LANES-1:0][1:0]             queue_holds_seen;
  logic [1:0]                        fill_holds_seen;

  // Share the vertex-row read port, walker 2L and prefetcher 2L+1
  eis_vertex_arbiter #(
    .CLIENTS(2 * LANES)
  ) u_vertex_arbiter (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .client_send   (vertex_send),
    .client_slot   (vertex_send_slot),
    .client_index  (vertex_send_index),
    .client_credit (vertex_credit),
    .client_valid  (vertex_return),
    .vtx_rd_req    (vtx_rd_req),
    .vtx_rd_slot   (vtx_rd_slot),
    .vtx_rd_index  (vtx_rd_index),
    .vtx_rd_gnt    (vtx_rd_gnt),
    .vtx_rd_valid  (vtx_rd_valid)
  );

  // Per-lane walk, prefetch, request queue and sample port
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                             link_walk_enable;
    logic [1:0][4:0]                  link_frame_stripes;
    logic [1:0][7:0]                  link_frame_bands;
    logic [VERTEX_ROW_SLOTS-1:0][7:0] link_row_index;
    logic [VERTEX_ROW_SLOTS-1:0][8:0] link_row_sequence;
    logic [VERTEX_ROW_SLOTS-1:0]      link_row_frame;
    logic [VERTEX_ROW_SLOTS-1:0]      link_row_last;
    logic [VERTEX_ROW_SLOTS-1:0]      link_band_go;

    // Register the walker's links to the shared units at the lane
    eis_walker_link u_link (
      .clk                 (clk),
      .rst_n               (rst_top_n),
      .client_request      (vertex_request[2*lane+:2]),
      .client_slot         (vertex_slot[2*lane+:2]),
      .client_index        (vertex_index[2*lane+:2]),
      .client_accept       (vertex_accept[2*lane+:2]),
      .client_valid        (vertex_valid[2*lane+:2]),
      .client_data         (vertex_data[lane]),
      .send_valid          (vertex_send[2*lane+:2]),
      .send_slot           (vertex_send_slot[2*lane+:2]),
      .send_index          (vertex_send_index[2*lane+:2]),
      .send_credit         (vertex_credit[2*lane+:2]),
      .return_valid        (vertex_return[2*lane+:2]),
      .return_data         (vtx_rd_data),
      .shared_walk_enable  (walk_enable),
      .shared_frame_stripes(frame_stripes),
      .shared_frame_bands  (frame_bands),
      .shared_row_index    (row_index),
      .shared_row_sequence (row_sequence),
      .shared_row_frame    (row_frame),
      .shared_row_last     (row_last),
      .shared_band_go      (band_go),
      .walk_enable         (link_walk_enable),
      .frame_stripes       (link_frame_stripes),
      .frame_bands         (link_frame_bands),
      .row_index           (link_row_index),
      .row_sequence        (link_row_sequence),
      .row_frame           (link_row_frame),
      .row_last            (link_row_last),
      .band_go             (link_band_go)
    );

    eis_lane_walker #(
      .LANE(lane)
    ) u_walker (
      .clk             (clk),
      .rst_n           (rst_top_n),
      .walk_enable     (link_walk_enable),
      .frame_stripes   (link_frame_stripes),
      .frame_bands     (link_frame_bands),
      .row_index       (link_row_index),
      .row_sequence    (link_row_sequence),
      .row_frame       (link_row_frame),
      .row_last        (link_row_last),
      .band_go         (link_band_go),
      .vertex_request  (vertex_request[2*lane]),
      .vertex_slot     (vertex_slot[2*lane]),
      .vertex_index    (vertex_index[2*lane]),
      .vertex_accept   (vertex_accept[2*lane]),
      .vertex_valid    (vertex_valid[2*lane]),
      .vertex_data     (vertex_data[lane]),
      .band_done       (walker_band_done[lane]),
      .band_done_slot  (walker_band_done_slot[lane]),
      .coord_valid     (coord_valid[lane]),
      .coord_x         (coord_x[lane]),
      .coord_y         (coord_y[lane]),
      .coord_plane     (coord_plane[lane]),
      .coord_comp      (coord_comp[lane]),
      .coord_frame     (coord_frame[lane]),
      .coord_seg       (coord_seg[lane]),
      .coord_last      (coord_last[lane]),
      .coord_frame_end (coord_frame_end[lane]),
      .coord_credit    (coord_credit[lane]),
      .next_open       (next_open[lane]),
      .next_slot       (next_slot[lane]),
      .next_vertex     (next_vertex[lane]),
      .next_plane      (next_plane[lane]),
      .next_frame      (next_frame[lane]),
      .next_stripes    (next_stripes[lane]),
      .next_bands      (next_bands[lane]),
      .segment_begin   (segment_begin[lane]),
      .segment         (segment[lane]),
      .walk_last_row   (walk_last_row[lane]),
      .busy            (walk_busy[lane])
    );

    eis_prefetcher u_prefetcher (
      .clk          (clk),
      .rst_n        (rst_top_n),
      .vertex_request(vertex_request[2*lane+1]),
      .vertex_slot  (vertex_slot[2*lane+1]),
      .vertex_index (vertex_index[2*lane+1]),
      .vertex_accept(vertex_accept[2*lane+1]),
      .vertex_valid (vertex_valid[2*lane+1]),
      // Bound whole columns, and rows to the half for the chroma siting
      .vertex_column(vertex_data[lane][31:16]),
      .vertex_half_row(vertex_data[lane][63:47]),
      .next_open    (next_open[lane]),
      .next_slot    (next_slot[lane]),
      .next_vertex  (next_vertex[lane]),
      .next_plane   (next_plane[lane]),
      .next_frame   (next_frame[lane]),
      .next_stripes (next_stripes[lane]),
      .next_bands   (next_bands[lane]),
      .segment_begin(segment_begin[lane]),
      .segment      (segment[lane]),
      .walk_last_row(walk_last_row[lane]),
      .coord_valid  (coord_valid[lane]),
      .coord_tile_y (coord_y[lane][ORIGIN_BITS-1:4]),
      .coord_frame  (coord_frame[lane]),
      .coord_last   (coord_last[lane]),
      .coord_frame_end(coord_frame_end[lane]),
      .hint_valid   (hint_valid[lane]),
      .hint_tile_x  (hint_tile_x[lane]),
      .hint_tile_y  (hint_tile_y[lane]),
      .hint_plane   (hint_plane[lane]),
      .hint_frame   (hint_frame[lane]),
      .hint_seg     (hint_seg[lane]),
      .hint_credit  (hint_credit[lane])
    );

    eis_fetch_queue u_fetch_queue (
      .clk         (clk),
      .rst_n       (rst_top_n),
      .fetch_valid (fetch_valid[lane]),
      .fetch_tile_x(fetch_tile_x[lane]),
      .fetch_tile_y(fetch_tile_y[lane]),
      .fetch_plane (fetch_plane[lane]),
      .fetch_frame (fetch_frame[lane]),
      .fetch_line  (fetch_line[lane]),
      .fetch_demand(fetch_demand[lane]),
      .fetch_credit(fetch_credit[lane]),
      .head_valid  (request_valid[lane]),
      .head_demand (request_demand[lane]),
      .head_tile_x (request_tile_x[lane]),
      .head_tile_y (request_tile_y[lane]),
      .head_plane  (request_plane[lane]),
      .head_frame  (request_frame[lane]),
      .head_line   (request_line[lane]),
      .pop         (request_pop[lane]),
      .holds       (queue_holds[lane])
    );

    eis_sample_port u_sample_port (
      .clk         (clk),
      .rst_n       (rst_top_n),
      .lane_valid  (lane_sample_valid[lane]),
      .lane_data   (lane_sample_data[lane]),
      .lane_last   (lane_sample_last[lane]),
      .lane_credit (lane_sample_credit[lane]),
      .sample_valid(sample_valid[lane]),
      .sample_data (sample_data[16*lane+:16]),
      .sample_last (sample_last[lane]),
      .sample_ready(sample_ready[lane]),
      .busy        (port_busy[lane])
    );

    eis_lane_frames u_lane_frames (
      .clk            (clk),
      .rst_n          (rst_top_n),
      .coord_valid    (coord_valid[lane]),
      .coord_frame    (coord_frame[lane]),
      .coord_last     (coord_last[lane]),
      .coord_frame_end(coord_frame_end[lane]),
      .hint_valid     (hint_valid[lane]),
      .hint_frame     (hint_frame[lane]),
      .hint_credit    (hint_credit[lane]),
      .sample_valid   (lane_sample_valid[lane]),
      .sample_last    (lane_sample_last[lane]),
      .holds          (lane_holds[lane])
    );

    // Register the coefficient writes next to each lane link
    always_ff @(posedge clk) begin
      if (!rst_top_n) begin
        lane_cfg_valid[lane] <= 1'b0;
      end else begin
        lane_cfg_valid[lane] <= cfg_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (cfg_valid) begin
        lane_cfg_addr[lane] <= cfg_addr;
        lane_cfg_data[lane] <= cfg_data;
      end
    end
  end

  // Capture band completions and lane status beside the shared units
  always_ff @(posedge clk) begin
    if (!rst_top_n) begin
      band_done <= '0;
      lane_busy <= '0;
    end else begin
      band_done <= walker_band_done;
      lane_busy <= walk_busy | port_busy;
    end
  end

  always_ff @(posedge clk) begin
    band_done_slot <= walker_band_done_slot;
  end

  // Fetch tiles and drive the fill bus
  eis_fill_engine u_fill_engine (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (rst_top_n),
    .rst_sync_n       (rst_sync_n),
    .frame_luma_base  (frame_luma_base),
    .frame_chroma_base(frame_chroma_base),
    .frame_stride     (frame_stride),
    .request_valid    (request_valid),
    .request_demand   (request_demand),
    .request_tile_x   (request_tile_x),
    .request_tile_y   (request_tile_y),
    .request_plane    (request_plane),
    .request_frame    (request_frame),
    .request_line     (request_line),
    .request_pop      (request_pop),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .fill_valid       (fill_valid),
    .fill_line        (fill_line),
    .fill_row         (fill_row),
    .fill_last        (fill_last),
    .fill_data        (fill_data),
    .count_fetch      (count_fetch),
    .count_demand     (count_demand),
    .count_axi_err    (count_axi_err),
    .count_axi_drop   (count_axi_drop),
    .holds            (fill_holds)
  );

  // Free a frame's last keyframe slots only once nothing of the frame is left
  // Every source passes one register stage, so a request or hint that moves from one holder
  // to the next in a cycle leaves no gap.
  always_ff @(posedge clk) begin
    if (!rst_top_n) begin
      lane_holds_seen <= '0;
      queue_holds_seen <= '0;
      fill_holds_seen <= '0;
      frame_drained <= '1;
    end else begin
      lane_holds_seen <= lane_holds;
      queue_holds_seen <= queue_holds;
      fill_holds_seen <= fill_holds;
      for (int p = 0; p < 2; p++) begin
        logic held;
        held = fill_holds_seen[p];
        for (int lane = 0; lane < LANES; lane++) begin
          held = held || lane_holds_seen[lane][p] || queue_holds_seen[lane][p];
        end
        frame_drained[p] <= !held;
      end
    end
  end

endmodule
