// Lane end of a walker's links

module eis_walker_link
  import eis_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0]                        client_request,
  input  logic [1:0][1:0]                   client_slot,
  input  logic [1:0][7:0]                   client_index,
  output logic [1:0]                        client_accept,
  output logic [1:0]                        client_valid,
  output logic [63:0]                       client_data,
  output logic [1:0]                        send_valid,
  output logic [1:0][1:0]                   send_slot,
  output logic [1:0][7:0]                   send_index,
  input  logic [1:0]                        send_credit,
  input  logic [1:0]                        return_valid,
  input  logic [63:0]                       return_data,
  input  logic                              shared_walk_enable,
  input  logic [1:0][4:0]                   shared_frame_stripes,
  input  logic [1:0][7:0]                   shared_frame_bands,
  input  logic [VERTEX_ROW_SLOTS-1:0][7:0]  shared_row_index,
  input  logic [VERTEX_ROW_SLOTS-1:0][8:0]  shared_row_sequence,
  input  logic [VERTEX_ROW_SLOTS-1:0]       shared_row_frame,
  input  logic [VERTEX_ROW_SLOTS-1:0]       shared_row_last,
  input  logic [VERTEX_ROW_SLOTS-1:0]       shared_band_go,
  output logic                              walk_enable,
  output logic [1:0][4:0]                   frame_stripes,
  output logic [1:0][7:0]                   frame_bands,
  output logic [VERTEX_ROW_SLOTS-1:0][7:0]  row_index,
  output logic [VERTEX_ROW_SLOTS-1:0][8:0]  row_sequence,
  output logic [VERTEX_ROW_SLOTS-1:0]       row_frame,
  output logic [VERTEX_ROW_SLOTS-1:0]       row_last,
  output logic [VERTEX_ROW_SLOTS-1:0]       band_go
);

  logic [1:0] credit;

  // Accept a vertex read while its client holds the credit
  // Each client has one request slot at the arbiter. The credit comes back once the arbiter has
  // taken the request, so no handshake crosses the corridor within one cycle.
  assign client_accept = client_request & credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 2'b11;
      send_valid <= '0;
    end else begin
      credit <= (credit & ~client_accept) | send_credit;
      send_valid <= client_accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (client_accept[c]) begin
        send_slot[c] <= client_slot[c];
        send_index[c] <= client_index[c];
      end
    end
  end

  // Register the read data at the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_valid <= '0;
    end else begin
      client_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    client_data <= return_data;
  end

  // Copy the frame and row state at the lane
  // The copies trail the shared registers by one cycle. A row slot changes only after every lane
  // has finished its band, so a walker never opens a band on a copy that the tracker has retired.
  always_ff @(posedge clk) begin
    walk_enable <= shared_walk_enable;
    frame_stripes <= shared_frame_stripes;
    frame_bands <= shared_frame_bands;
    row_index <= shared_row_index;
    row_sequence <= shared_row_sequence;
    row_frame <= shared_row_frame;
    row_last <= shared_row_last;
    band_go <= shared_band_go;
  end

endmodule
