// Vertex-row stores

module eis_vertex_store
  import eis_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   rst_n,
  input  logic                                   write_valid,
  input  logic [$clog2(VERTEX_ROW_SLOTS)-1:0]    write_slot,
  input  logic [7:0]                             write_index,
  input  logic [63:0]                            write_data,
  input  logic                                   vtx_rd_req,
  input  logic [$clog2(VERTEX_ROW_SLOTS)-1:0]    vtx_rd_slot,
  input  logic [7:0]                             vtx_rd_index,
  output logic                                   vtx_rd_gnt,
  output logic                                   vtx_rd_valid,
  output logic [63:0]                            vtx_rd_data
);

  localparam int SLOT_BITS = $clog2(VERTEX_ROW_SLOTS);

  logic [VERTEX_ROW_SLOTS-1:0][63:0] store_data;
  logic                              read_pending;
  logic [SLOT_BITS-1:0]              read_slot;

  // Grant a read unless the evaluator writes the same store
  assign vtx_rd_gnt = vtx_rd_req && !(write_valid && (write_slot == vtx_rd_slot));

  for (genvar s = 0; s < VERTEX_ROW_SLOTS; s++) begin : g_store
    logic       store_write;
    logic       store_read;
    logic [7:0] store_address;

    assign store_write = write_valid && (write_slot == SLOT_BITS'(s));
    assign store_read = vtx_rd_gnt && (vtx_rd_slot == SLOT_BITS'(s));
    assign store_address = store_write ? write_index : vtx_rd_index;

    eis_sram_256x64 u_sram (
      .clk  (clk),
      .test_enable(scan_en),
      .ce   (store_write || store_read),
      .we   (store_write),
      .addr (store_address),
      .wdata(write_data),
      .rdata(store_data[s])
    );
  end

  // Register the read data two cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_slot <= '0;
      vtx_rd_valid <= 1'b0;
    end else begin
      read_pending <= vtx_rd_gnt;
      read_slot <= vtx_rd_slot;
      vtx_rd_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      vtx_rd_data <= store_data[read_slot];
    end
  end

endmodule
