// Top control

module eis_control
  import eis_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           ring_clk,
  input  logic                                           ring_rst_n,
  input  logic                                           ring_in_valid,
  input  logic [RING_BITS-1:0]                           ring_in_data,
  output logic                                           ring_out_valid,
  output logic [RING_BITS-1:0]                           ring_out_data,
  input  logic                                           scan_en,
  input  logic                                           scan_mode,
  output logic                                           rst_sync_n,
  output logic                                           rst_top_n,
  output logic [LANES-1:0]                               rst_lane_n,
  output logic                                           walk_enable,
  output logic [1:0][AXI_ADDR_BITS-1:0]                  frame_luma_base,
  output logic [1:0][AXI_ADDR_BITS-1:0]                  frame_chroma_base,
  output logic [1:0][15:0]                               frame_stride,
  output logic [1:0][4:0]                                frame_stripes,
  output logic [1:0][7:0]                                frame_bands,
  output logic                                           cfg_valid,
  output logic [PHASE_BITS-1:0]                          cfg_addr,
  output logic [31:0]                                    cfg_data,
  output logic [VERTEX_ROW_SLOTS-1:0]                    row_valid,
  output logic [VERTEX_ROW_SLOTS-1:0][7:0]               row_index,
  output logic [VERTEX_ROW_SLOTS-1:0][8:0]               row_sequence,
  output logic [VERTEX_ROW_SLOTS-1:0]                    row_frame,
  output logic [VERTEX_ROW_SLOTS-1:0]                    row_last,
  output logic [VERTEX_ROW_SLOTS-1:0]                    band_go,
  input  logic [LANES-1:0]                               band_done,
  input  logic [LANES-1:0][$clog2(VERTEX_ROW_SLOTS)-1:0] band_done_slot,
  input  logic                                           vtx_rd_req,
  input  logic [$clog2(VERTEX_ROW_SLOTS)-1:0]            vtx_rd_slot,
  input  logic [7:0]                                     vtx_rd_index,
  output logic                                           vtx_rd_gnt,
  output logic                                           vtx_rd_valid,
  output logic [63:0]                                    vtx_rd_data,
  input  logic                                           count_axi_err,
  input  logic                                           count_axi_drop,
  input  logic                                           count_demand,
  input  logic                                           count_fetch,
  input  logic [LANES-1:0]                               lane_busy,
  input  logic [1:0]                                     frame_drained
);

  localparam int ROW_SLOT_BITS = $clog2(VERTEX_ROW_SLOTS);
  localparam int KEYFRAME_SLOT_BITS = $clog2(KEYFRAME_SLOTS);

  logic                                         request;
  logic [48:0]                                  request_data;
  logic                                         acknowledge;
  logic                                         response_error;
  logic [31:0]                                  response_data;
  logic                                         access_valid;
  logic                                         access_write;
  logic [RING_ADDR_BITS-1:0]                    access_address;
  logic [31:0]                                  access_data;
  logic                                         result_valid;
  logic                                         result_error;
  logic [31:0]                                  result_data;
  logic [3:0]                                   lead;
  logic                                         evaluator_busy;
  logic                                         keyframe_write_valid;
  logic                                         keyframe_write_store;
  logic [7:0]                                   keyframe_write_address;
  logic [63:0]                                  keyframe_write_data;
  logic [KEYFRAME_SLOTS-1:0]                    keyframe_valid;
  logic [8:0]                                   keyframe_written_count;
  logic [8:0]                                   keyframe_last_sequence;
  logic                                         keyframe_last_written;
  logic [1:0]                                   keyframe_free_valid;
  logic [1:0][KEYFRAME_SLOT_BITS-1:0]           keyframe_free_slot;
  logic                                         keyframe_read_request;
  logic [7:0]                                   keyframe_read_address;
  logic                                         keyframe_read_issued;
  logic [1:0][63:0]                             keyframe_read_data;
  logic                                         vertex_write_valid;
  logic [ROW_SLOT_BITS-1:0]                     vertex_write_slot;
  logic [7:0]                                   vertex_write_index;
  logic [63:0]                                  vertex_write_data;
  logic                                         row_done_valid;
  logic [ROW_SLOT_BITS-1:0]                     row_done_slot;
  logic [7:0]                                   row_done_index;
  logic                                         row_done_frame;
  logic                                         row_done_last;
  logic [8:0]                                   row_done_sequence;

  // Synchronize and distribute the main reset
  eis_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  eis_reset_pipeline u_top_reset_pipeline (
    .clk      (clk),
    .rst_in_n (rst_sync_n),
    .rst_out_n(rst_top_n)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    eis_reset_pipeline u_lane_reset_pipeline (
      .clk      (clk),
      .rst_in_n (rst_sync_n),
      .rst_out_n(rst_lane_n[lane])
    );
  end

  // Ring node and handshake
  eis_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .main_rst_n    (rst_top_n),
    .request       (request),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .response_error(response_error),
    .response_data (response_data)
  );

  eis_ring_handshake u_ring_handshake (
    .clk           (clk),
    .rst_n         (rst_top_n),
    .request       (request),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .response_error(response_error),
    .response_data (response_data),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_address(access_address),
    .access_data   (access_data),
    .result_valid  (result_valid),
    .result_error  (result_error),
    .result_data   (result_data)
  );

  // Registers
  eis_register_file u_register_file (
    .clk                   (clk),
    .rst_n                 (rst_top_n),
    .scan_en               (scan_en),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_data           (access_data),
    .result_valid          (result_valid),
    .result_error          (result_error),
    .result_data           (result_data),
    .walk_enable           (walk_enable),
    .lead                  (lead),
    .frame_luma_base       (frame_luma_base),
    .frame_chroma_base     (frame_chroma_base),
    .frame_stride          (frame_stride),
    .frame_stripes         (frame_stripes),
    .frame_bands           (frame_bands),
    .cfg_valid             (cfg_valid),
    .cfg_addr              (cfg_addr),
    .cfg_data              (cfg_data),
    .count_axi_err         (count_axi_err),
    .count_axi_drop        (count_axi_drop),
    .count_demand          (count_demand),
    .count_fetch           (count_fetch),
    .lane_busy             (lane_busy),
    .evaluator_busy        (evaluator_busy),
    .keyframe_write_valid  (keyframe_write_valid),
    .keyframe_write_store  (keyframe_write_store),
    .keyframe_write_address(keyframe_write_address),
    .keyframe_write_data   (keyframe_write_data),
    .keyframe_valid        (keyframe_valid),
    .keyframe_written_count(keyframe_written_count),
    .keyframe_last_sequence(keyframe_last_sequence),
    .keyframe_last_written (keyframe_last_written),
    .keyframe_free_valid   (keyframe_free_valid),
    .keyframe_free_slot    (keyframe_free_slot)
  );

  // Keyframe stores
  eis_keyframe_store u_keyframe_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_valid  (keyframe_write_valid),
    .write_store  (keyframe_write_store),
    .write_address(keyframe_write_address),
    .write_data   (keyframe_write_data),
    .read_request (keyframe_read_request),
    .read_address (keyframe_read_address),
    .read_issued  (keyframe_read_issued),
    .read_data    (keyframe_read_data)
  );

  // Mesh evaluator
  eis_mesh_evaluator u_mesh_evaluator (
    .clk                   (clk),
    .rst_n                 (rst_top_n),
    .keyframe_valid        (keyframe_valid),
    .keyframe_written_count(keyframe_written_count),
    .read_request          (keyframe_read_request),
    .read_address          (keyframe_read_address),
    .read_issued           (keyframe_read_issued),
    .read_data             (keyframe_read_data),
    .frame_stripes         (frame_stripes),
    .row_valid             (row_valid),
    .write_valid           (vertex_write_valid),
    .write_slot            (vertex_write_slot),
    .write_index           (vertex_write_index),
    .write_data            (vertex_write_data),
    .row_done_valid        (row_done_valid),
    .row_done_slot         (row_done_slot),
    .row_done_index        (row_done_index),
    .row_done_frame        (row_done_frame),
    .row_done_last         (row_done_last),
    .row_done_sequence     (row_done_sequence),
    .busy                  (evaluator_busy)
  );

  // Vertex rows
  eis_vertex_store u_vertex_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_top_n),
    .write_valid (vertex_write_valid),
    .write_slot  (vertex_write_slot),
    .write_index (vertex_write_index),
    .write_data  (vertex_write_data),
    .vtx_rd_req  (vtx_rd_req),
    .vtx_rd_slot (vtx_rd_slot),
    .vtx_rd_index(vtx_rd_index),
    .vtx_rd_gnt  (vtx_rd_gnt),
    .vtx_rd_valid(vtx_rd_valid),
    .vtx_rd_data (vtx_rd_data)
  );

  eis_row_tracker u_row_tracker (
    .clk                   (clk),
    .rst_n                 (rst_top_n),
    .row_done_valid        (row_done_valid),
    .row_done_slot         (row_done_slot),
    .row_done_index        (row_done_index),
    .row_done_frame        (row_done_frame),
    .row_done_last         (row_done_last),
    .row_done_sequence     (row_done_sequence),
    .band_done             (band_done),
    .band_done_slot        (band_done_slot),
    .keyframe_written_count(keyframe_written_count),
    .keyframe_last_sequence(keyframe_last_sequence),
    .keyframe_last_written (keyframe_last_written),
    .lead                  (lead),
    .frame_drained         (frame_drained),
    .row_valid             (row_valid),
    .row_index             (row_index),
    .row_sequence          (row_sequence),
    .row_frame             (row_frame),
    .row_last              (row_last),
    .band_go               (band_go),
    .keyframe_free_valid   (keyframe_free_valid),
    .keyframe_free_slot    (keyframe_free_slot)
  );

endmodule
