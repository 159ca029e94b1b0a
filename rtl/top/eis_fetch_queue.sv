// Tile request queue for one lane

module eis_fetch_queue
  import eis_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fetch_valid,
  input  logic [TILE_X_BITS-1:0] fetch_tile_x,
  input  logic [TILE_Y_BITS-1:0] fetch_tile_y,
  input  logic                   fetch_plane,
  input  logic                   fetch_frame,
  input  logic [LINE_BITS-1:0]   fetch_line,
  input  logic                   fetch_demand,
  output logic                   fetch_credit,
  output logic                   head_valid,
  output logic                   head_demand,
  output logic [TILE_X_BITS-1:0] head_tile_x,
  output logic [TILE_Y_BITS-1:0] head_tile_y,
  output logic                   head_plane,
  output logic                   head_frame,
  output logic [LINE_BITS-1:0]   head_line,
  input  logic                   pop,
  output logic [1:0]             holds
);

  localparam int POINTER_BITS = $clog2(FETCH_CREDITS);
  localparam int REQUEST_BITS = TILE_X_BITS + TILE_Y_BITS + LINE_BITS + 3;

  logic                                       capture_valid;
  logic [REQUEST_BITS-1:0]                    capture;
  logic [FETCH_CREDITS-1:0][REQUEST_BITS-1:0] entries;
  logic [POINTER_BITS-1:0]                    read_pointer;
  logic [POINTER_BITS-1:0]                    write_pointer;
  logic [POINTER_BITS:0]                      count;
  logic [1:0][POINTER_BITS:0]                 frame_count;
  logic                                       capture_frame;

  // Capture the request at the lane link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      capture <= {fetch_demand, fetch_line, fetch_frame, fetch_plane, fetch_tile_y, fetch_tile_x};
    end
  end

  // Queue it and return a credit when it leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      fetch_credit <= 1'b0;
    end else begin
      fetch_credit <= pop;
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (capture_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + {{POINTER_BITS{1'b0}}, capture_valid} - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      entries[write_pointer] <= capture;
    end
  end

  // Count the requests of each frame parity from the capture register to the fill engine
  // The count starts behind the capture register, which holds the request itself meanwhile,
  // so no logic follows the lane link's long wire.
  assign capture_frame = capture[TILE_X_BITS + TILE_Y_BITS + 1];

  for (genvar p = 0; p < 2; p++) begin : g_parity
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_count[p] <= '0;
      end else begin
        frame_count[p] <= frame_count[p] + (POINTER_BITS + 1)'(capture_valid && capture_frame == 1'(p))
                          - (POINTER_BITS + 1)'(pop && head_frame == 1'(p));
      end
    end

    assign holds[p] = frame_count[p] != '0 || (capture_valid && capture_frame == 1'(p));
  end

  assign head_valid = count != '0;
  assign {head_demand, head_line, head_frame, head_plane, head_tile_y, head_tile_x} = entries[read_pointer];

endmodule
