// Grassquit-EIS top

module grassquit_eis
  import eis_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  output logic                       axi_arvalid,
  input  logic                       axi_arready,
  output logic [AXI_ADDR_BITS-1:0]   axi_araddr,
  output logic [3:0]                 axi_arid,
  output logic [7:0]                 axi_arlen,
  output logic [2:0]                 axi_arsize,
  output logic [1:0]                 axi_arburst,
  output logic [3:0]                 axi_arcache,
  output logic [2:0]                 axi_arprot,
  input  logic                       axi_rvalid,
  output logic                       axi_rready,
  input  logic [AXI_DATA_BITS-1:0]   axi_rdata,
  input  logic [3:0]                 axi_rid,
  input  logic [1:0]                 axi_rresp,
  // Every read is a single beat, so RLAST carries nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0]           sample_valid,
  input  logic [LANES-1:0]           sample_ready,
  output logic [16*LANES-1:0]        sample_data,
  output logic [LANES-1:0]           sample_last,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       ring_in_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_BITS-1:0]       ring_out_data,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  // Top chains are stitched after placement, so the RTL leaves them open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Control to datapath
  logic                                rst_sync_n;
  logic                                rst_top_n;
  logic [LANES-1:0]                    rst_lane_n;
  logic                                walk_enable;
  logic [1:0][AXI_ADDR_BITS-1:0]       frame_luma_base;
  logic [1:0][AXI_ADDR_BITS-1:0]       frame_chroma_base;
  logic [1:0][15:0]                    frame_stride;
  logic [1:0][4:0]                     frame_stripes;
  logic [1:0][7:0]                     frame_bands;
  logic                                cfg_valid;
  logic [PHASE_BITS-1:0]               cfg_addr;
  logic [31:0]                         cfg_data;
  logic [VERTEX_ROW_SLOTS-1:0][7:0]    row_index;
  logic [VERTEX_ROW_SLOTS-1:0][8:0]    row_sequence;
  logic [VERTEX_ROW_SLOTS-1:0]         row_frame;
  logic [VERTEX_ROW_SLOTS-1:0]         row_last;
  logic [VERTEX_ROW_SLOTS-1:0]         band_go;
  logic [LANES-1:0]                    band_done;
  logic [LANES-1:0][1:0]               band_done_slot;
  logic                                vtx_rd_req;
  logic [1:0]                          vtx_rd_slot;
  logic [7:0]                          vtx_rd_index;
  logic                                vtx_rd_gnt;
  logic                                vtx_rd_valid;
  logic [63:0]                         vtx_rd_data;
  logic                                count_axi_err;
  logic                                count_axi_drop;
  logic                                count_demand;
  logic                                count_fetch;
  logic [LANES-1:0]                    lane_busy;

  // Datapath to lanes
  logic [LANES-1:0]                    coord_valid;
  logic [LANES-1:0][COORD_BITS-1:0]    coord_x;
  logic [LANES-1:0][COORD_BITS-1:0]    coord_y;
  logic [LANES-1:0]                    coord_plane;
  logic [LANES-1:0]                    coord_comp;
  logic [LANES-1:0]                    coord_frame;
  logic [LANES-1:0][SEG_BITS-1:0]      coord_seg;
  logic [LANES-1:0]                    coord_last;
  logic [LANES-1:0]                    coord_frame_end;
  logic [LANES-1:0]                    coord_credit;
  logic [LANES-1:0]                    hint_valid;
  logic [LANES-1:0][TILE_X_BITS-1:0]   hint_tile_x;
  logic [LANES-1:0][TILE_Y_BITS-1:0]   hint_tile_y;
  logic [LANES-1:0]                    hint_plane;
  logic [LANES-1:0]                    hint_frame;
  logic [LANES-1:0][SEG_BITS-1:0]      hint_seg;
  logic [LANES-1:0]                    hint_credit;
  logic [LANES-1:0]                    fetch_valid;
  logic [LANES-1:0][TILE_X_BITS-1:0]   fetch_tile_x;
  logic [LANES-1:0][TILE_Y_BITS-1:0]   fetch_tile_y;
  logic [LANES-1:0]                    fetch_plane;
  logic [LANES-1:0]                    fetch_frame;
  logic [LANES-1:0][LINE_BITS-1:0]     fetch_line;
  logic [LANES-1:0]                    fetch_demand;
  logic [LANES-1:0]                    fetch_credit;
  logic [LANES-1:0]                    fill_valid;
  logic [LINE_BITS-1:0]                fill_line;
  logic [3:0]                          fill_row;
  logic                                fill_last;
  logic [AXI_DATA_BITS-1:0]            fill_data;
  logic [1:0]                          far_fill_valid;
  logic [LINE_BITS-1:0]                far_fill_line;
  logic [3:0]                          far_fill_row;
  logic                                far_fill_last;
  logic [AXI_DATA_BITS-1:0]            far_fill_data;
  logic [LANES-1:0]                    lane_cfg_valid;
  logic [LANES-1:0][PHASE_BITS-1:0]    lane_cfg_addr;
  logic [LANES-1:0][31:0]              lane_cfg_data;
  logic [LANES-1:0]                    lane_sample_valid;
  logic [LANES-1:0][15:0]              lane_sample_data;
  logic [LANES-1:0]                    lane_sample_last;
  logic [LANES-1:0]                    lane_sample_credit;
  logic [1:0]                          frame_drained;

  // Ring node, registers, keyframes and mesh evaluator
  eis_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .rst_sync_n       (rst_sync_n),
    .rst_top_n        (rst_top_n),
    .rst_lane_n       (rst_lane_n),
    .walk_enable      (walk_enable),
    .frame_luma_base  (frame_luma_base),
    .frame_chroma_base(frame_chroma_base),
    .frame_stride     (frame_stride),
    .frame_stripes    (frame_stripes),
    .frame_bands      (frame_bands),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    // The walkers follow band_go alone, so the row bookkeeping stays in the control
    /* verilator lint_off PINCONNECTEMPTY */
    .row_valid        (),
    .row_index        (row_index),
    .row_sequence     (row_sequence),
    /* verilator lint_on PINCONNECTEMPTY */
    .row_frame        (row_frame),
    .row_last         (row_last),
    .band_go          (band_go),
    .band_done        (band_done),
    .band_done_slot   (band_done_slot),
    .vtx_rd_req       (vtx_rd_req),
    .vtx_rd_slot      (vtx_rd_slot),
    .vtx_rd_index     (vtx_rd_index),
    .vtx_rd_gnt       (vtx_rd_gnt),
    .vtx_rd_valid     (vtx_rd_valid),
    .vtx_rd_data      (vtx_rd_data),
    .count_axi_err    (count_axi_err),
    .count_axi_drop   (count_axi_drop),
    .count_demand     (count_demand),
    .count_fetch      (count_fetch),
    .lane_busy        (lane_busy),
    .frame_drained    (frame_drained)
  );

  // Interpolators, prefetchers, fill engine and port stages
  eis_datapath u_datapath (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_top_n         (rst_top_n),
    .rst_sync_n        (rst_sync_n),
    .walk_enable       (walk_enable),
    .frame_luma_base   (frame_luma_base),
    .frame_chroma_base (frame_chroma_base),
    .frame_stride      (frame_stride),
    .frame_stripes     (frame_stripes),
    .frame_bands       (frame_bands),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .row_index         (row_index),
    .row_sequence      (row_sequence),
    .row_frame         (row_frame),
    .row_last          (row_last),
    .band_go           (band_go),
    .band_done         (band_done),
    .band_done_slot    (band_done_slot),
    .vtx_rd_req        (vtx_rd_req),
    .vtx_rd_slot       (vtx_rd_slot),
    .vtx_rd_index      (vtx_rd_index),
    .vtx_rd_gnt        (vtx_rd_gnt),
    .vtx_rd_valid      (vtx_rd_valid),
    .vtx_rd_data       (vtx_rd_data),
    .count_axi_err     (count_axi_err),
    .count_axi_drop    (count_axi_drop),
    .count_demand      (count_demand),
    .count_fetch       (count_fetch),
    .lane_busy         (lane_busy),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rid           (axi_rid),
    .axi_rresp         (axi_rresp),
    .sample_valid      (sample_valid),
    .sample_ready      (sample_ready),
    .sample_data       (sample_data),
    .sample_last       (sample_last),
    .coord_valid       (coord_valid),
    .coord_x           (coord_x),
    .coord_y           (coord_y),
    .coord_plane       (coord_plane),
    .coord_comp        (coord_comp),
    .coord_frame       (coord_frame),
    .coord_seg         (coord_seg),
    .coord_last        (coord_last),
    .coord_frame_end   (coord_frame_end),
    .coord_credit      (coord_credit),
    .hint_valid        (hint_valid),
    .hint_tile_x       (hint_tile_x),
    .hint_tile_y       (hint_tile_y),
    .hint_plane        (hint_plane),
    .hint_frame        (hint_frame),
    .hint_seg          (hint_seg),
    .hint_credit       (hint_credit),
    .fetch_valid       (fetch_valid),
    .fetch_tile_x      (fetch_tile_x),
    .fetch_tile_y      (fetch_tile_y),
    .fetch_plane       (fetch_plane),
    .fetch_frame       (fetch_frame),
    .fetch_line        (fetch_line),
    .fetch_demand      (fetch_demand),
    .fetch_credit      (fetch_credit),
    .fill_valid        (fill_valid),
    .fill_line         (fill_line),
    .fill_row          (fill_row),
    .fill_last         (fill_last),
    .fill_data         (fill_data),
    .lane_cfg_valid    (lane_cfg_valid),
    .lane_cfg_addr     (lane_cfg_addr),
    .lane_cfg_data     (lane_cfg_data),
    .lane_sample_valid (lane_sample_valid),
    .lane_sample_data  (lane_sample_data),
    .lane_sample_last  (lane_sample_last),
    .lane_sample_credit(lane_sample_credit),
    .frame_drained     (frame_drained)
  );

  // Four identical lanes
  eis_lane u_lane0 (
    .clk            (clk),
    .rst_n          (rst_lane_n[0]),
    .coord_valid    (coord_valid[0]),
    .coord_x        (coord_x[0]),
    .coord_y        (coord_y[0]),
    .coord_plane    (coord_plane[0]),
    .coord_comp     (coord_comp[0]),
    .coord_frame    (coord_frame[0]),
    .coord_seg      (coord_seg[0]),
    .coord_last     (coord_last[0]),
    .coord_frame_end(coord_frame_end[0]),
    .coord_credit   (coord_credit[0]),
    .hint_valid     (hint_valid[0]),
    .hint_tile_x    (hint_tile_x[0]),
    .hint_tile_y    (hint_tile_y[0]),
    .hint_plane     (hint_plane[0]),
    .hint_frame     (hint_frame[0]),
    .hint_seg       (hint_seg[0]),
    .hint_credit    (hint_credit[0]),
    .fetch_valid    (fetch_valid[0]),
    .fetch_tile_x   (fetch_tile_x[0]),
    .fetch_tile_y   (fetch_tile_y[0]),
    .fetch_plane    (fetch_plane[0]),
    .fetch_frame    (fetch_frame[0]),
    .fetch_line     (fetch_line[0]),
    .fetch_demand   (fetch_demand[0]),
    .fetch_credit   (fetch_credit[0]),
    .fill_valid     (fill_valid[0]),
    .fill_line      (fill_line),
    .fill_row       (fill_row),
    .fill_last      (fill_last),
    .fill_data      (fill_data),
    .cfg_valid      (lane_cfg_valid[0]),
    .cfg_addr       (lane_cfg_addr[0]),
    .cfg_data       (lane_cfg_data[0]),
    .sample_valid   (lane_sample_valid[0]),
    .sample_data    (lane_sample_data[0]),
    .sample_last    (lane_sample_last[0]),
    .sample_credit  (lane_sample_credit[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0+:8]),
    .scan_out       (scan_out[0+:8])
  );

  eis_lane u_lane1 (
    .clk            (clk),
    .rst_n          (rst_lane_n[1]),
    .coord_valid    (coord_valid[1]),
    .coord_x        (coord_x[1]),
    .coord_y        (coord_y[1]),
    .coord_plane    (coord_plane[1]),
    .coord_comp     (coord_comp[1]),
    .coord_frame    (coord_frame[1]),
    .coord_seg      (coord_seg[1]),
    .coord_last     (coord_last[1]),
    .coord_frame_end(coord_frame_end[1]),
    .coord_credit   (coord_credit[1]),
    .hint_valid     (hint_valid[1]),
    .hint_tile_x    (hint_tile_x[1]),
    .hint_tile_y    (hint_tile_y[1]),
    .hint_plane     (hint_plane[1]),
    .hint_frame     (hint_frame[1]),
    .hint_seg       (hint_seg[1]),
    .hint_credit    (hint_credit[1]),
    .fetch_valid    (fetch_valid[1]),
    .fetch_tile_x   (fetch_tile_x[1]),
    .fetch_tile_y   (fetch_tile_y[1]),
    .fetch_plane    (fetch_plane[1]),
    .fetch_frame    (fetch_frame[1]),
    .fetch_line     (fetch_line[1]),
    .fetch_demand   (fetch_demand[1]),
    .fetch_credit   (fetch_credit[1]),
    .fill_valid     (fill_valid[1]),
    .fill_line      (fill_line),
    .fill_row       (fill_row),
    .fill_last      (fill_last),
    .fill_data      (fill_data),
    .cfg_valid      (lane_cfg_valid[1]),
    .cfg_addr       (lane_cfg_addr[1]),
    .cfg_data       (lane_cfg_data[1]),
    .sample_valid   (lane_sample_valid[1]),
    .sample_data    (lane_sample_data[1]),
    .sample_last    (lane_sample_last[1]),
    .sample_credit  (lane_sample_credit[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8+:8]),
    .scan_out       (scan_out[8+:8])
  );

  eis_fill_relay u_fill_relay (
    .clk      (clk),
    .rst_n    (rst_top_n),
    .in_valid (fill_valid[3:2]),
    .in_line  (fill_line),
    .in_row   (fill_row),
    .in_last  (fill_last),
    .in_data  (fill_data),
    .out_valid(far_fill_valid),
    .out_line (far_fill_line),
    .out_row  (far_fill_row),
    .out_last (far_fill_last),
    .out_data (far_fill_data)
  );

  eis_lane u_lane2 (
    .clk            (clk),
    .rst_n          (rst_lane_n[2]),
    .coord_valid    (coord_valid[2]),
    .coord_x        (coord_x[2]),
    .coord_y        (coord_y[2]),
    .coord_plane    (coord_plane[2]),
    .coord_comp     (coord_comp[2]),
    .coord_frame    (coord_frame[2]),
    .coord_seg      (coord_seg[2]),
    .coord_last     (coord_last[2]),
    .coord_frame_end(coord_frame_end[2]),
    .coord_credit   (coord_credit[2]),
    .hint_valid     (hint_valid[2]),
    .hint_tile_x    (hint_tile_x[2]),
    .hint_tile_y    (hint_tile_y[2]),
    .hint_plane     (hint_plane[2]),
    .hint_frame     (hint_frame[2]),
    .hint_seg       (hint_seg[2]),
    .hint_credit    (hint_credit[2]),
    .fetch_valid    (fetch_valid[2]),
    .fetch_tile_x   (fetch_tile_x[2]),
    .fetch_tile_y   (fetch_tile_y[2]),
    .fetch_plane    (fetch_plane[2]),
    .fetch_frame    (fetch_frame[2]),
    .fetch_line     (fetch_line[2]),
    .fetch_demand   (fetch_demand[2]),
    .fetch_credit   (fetch_credit[2]),
    .fill_valid     (far_fill_valid[0]),
    .fill_line      (far_fill_line),
    .fill_row       (far_fill_row),
    .fill_last      (far_fill_last),
    .fill_data      (far_fill_data),
    .cfg_valid      (lane_cfg_valid[2]),
    .cfg_addr       (lane_cfg_addr[2]),
    .cfg_data       (lane_cfg_data[2]),
    .sample_valid   (lane_sample_valid[2]),
    .sample_data    (lane_sample_data[2]),
    .sample_last    (lane_sample_last[2]),
    .sample_credit  (lane_sample_credit[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[16+:8]),
    .scan_out       (scan_out[16+:8])
  );

  eis_lane u_lane3 (
    .clk            (clk),
    .rst_n          (rst_lane_n[3]),
    .coord_valid    (coord_valid[3]),
    .coord_x        (coord_x[3]),
    .coord_y        (coord_y[3]),
    .coord_plane    (coord_plane[3]),
    .coord_comp     (coord_comp[3]),
    .coord_frame    (coord_frame[3]),
    .coord_seg      (coord_seg[3]),
    .coord_last     (coord_last[3]),
    .coord_frame_end(coord_frame_end[3]),
    .coord_credit   (coord_credit[3]),
    .hint_valid     (hint_valid[3]),
    .hint_tile_x    (hint_tile_x[3]),
    .hint_tile_y    (hint_tile_y[3]),
    .hint_plane     (hint_plane[3]),
    .hint_frame     (hint_frame[3]),
    .hint_seg       (hint_seg[3]),
    .hint_credit    (hint_credit[3]),
    .fetch_valid    (fetch_valid[3]),
    .fetch_tile_x   (fetch_tile_x[3]),
    .fetch_tile_y   (fetch_tile_y[3]),
    .fetch_plane    (fetch_plane[3]),
    .fetch_frame    (fetch_frame[3]),
    .fetch_line     (fetch_line[3]),
    .fetch_demand   (fetch_demand[3]),
    .fetch_credit   (fetch_credit[3]),
    .fill_valid     (far_fill_valid[1]),
    .fill_line      (far_fill_line),
    .fill_row       (far_fill_row),
    .fill_last      (far_fill_last),
    .fill_data      (far_fill_data),
    .cfg_valid      (lane_cfg_valid[3]),
    .cfg_addr       (lane_cfg_addr[3]),
    .cfg_data       (lane_cfg_data[3]),
    .sample_valid   (lane_sample_valid[3]),
    .sample_data    (lane_sample_data[3]),
    .sample_last    (lane_sample_last[3]),
    .sample_credit  (lane_sample_credit[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[24+:8]),
    .scan_out       (scan_out[24+:8])
  );
  // Top chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

endmodule
