// Tile prefetcher for one lane

module eis_prefetcher
  import eis_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    vertex_request,
  output logic [1:0]              vertex_slot,
  output logic [7:0]              vertex_index,
  input  logic                    vertex_accept,
  input  logic                    vertex_valid,
  input  logic [15:0]             vertex_column,
  input  logic [16:0]             vertex_half_row,
  input  logic                    next_open,
  input  logic [1:0]              next_slot,
  input  logic [7:0]              next_vertex,
  input  logic                    next_plane,
  input  logic                    next_frame,
  input  logic [4:0]              next_stripes,
  input  logic [7:0]              next_bands,
  input  logic                    segment_begin,
  input  logic [SEG_BITS-1:0]     segment,
  input  logic                    walk_last_row,
  input  logic                    coord_valid,
  input  logic [TILE_Y_BITS-1:0]  coord_tile_y,
  input  logic                    coord_frame,
  input  logic                    coord_last,
  input  logic                    coord_frame_end,
  output logic                    hint_valid,
  output logic [TILE_X_BITS-1:0]  hint_tile_x,
  output logic [TILE_Y_BITS-1:0]  hint_tile_y,
  output logic                    hint_plane,
  output logic                    hint_frame,
  output logic [SEG_BITS-1:0]     hint_seg,
  input  logic                    hint_credit
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WIDEN,
    CLAMP,
    HINT,
    DONE
  } prefetch_state_t;

  prefetch_state_t state;

  logic [2:0]  issue_count;
  logic [2:0]  receive_count;
  logic        stale;
  logic        begun;
  logic [1:0]  target_slot;
  logic [7:0]  target_vertex;
  logic        target_plane;
  logic        target_frame;
  logic [4:0]  target_stripes;
  logic [7:0]  target_bands;
  logic signed [15:0] vertex_x;
  logic signed [16:0] vertex_y;
  logic signed [15:0] min_x;
  logic signed [15:0] max_x;
  logic signed [16:0] min_y;
  logic signed [16:0] max_y;
  logic signed [14:0] chroma_min_y;
  logic signed [14:0] chroma_max_y;
  logic signed [17:0] low_x;
  logic signed [17:0] high_x;
  logic signed [17:0] low_y;
  logic signed [17:0] high_y;
  logic [12:0] last_x;
  logic [12:0] last_y;
  logic [8:0]  low_tile_x;
  logic [8:0]  high_tile_x;
  logic [8:0]  low_tile_y;
  logic [8:0]  high_tile_y;
  logic [8:0]  first_tile_x;
  logic [8:0]  final_tile_x;
  logic [8:0]  final_tile_y;
  logic [8:0]  tile_x;
  logic [8:0]  tile_y;
  logic [8:0]  walk_tile_row;
  logic        walk_first;
  logic        walk_plane;
  logic [2:0]  credits;
  logic        credit_return;
  logic        row_open;
  logic        send;
  logic        frame_ended;
  logic        segment_over;

  assign vertex_x = signed'(vertex_column);
  assign vertex_y = signed'(vertex_half_row);

  // Bound the six vertices as they arrive
  always_ff @(posedge clk) begin
    if (vertex_valid) begin
      if (receive_count == 3'd0 || vertex_x < min_x) begin
        min_x <= vertex_x;
      end
      if (receive_count == 3'd0 || vertex_x > max_x) begin
        max_x <= vertex_x;
      end
      if (receive_count == 3'd0 || vertex_y < min_y) begin
        min_y <= vertex_y;
      end
      if (receive_count == 3'd0 || vertex_y > max_y) begin
        max_y <= vertex_y;
      end
    end
  end

  // Chroma rows sit half a luma row lower
  assign chroma_min_y = 15'((min_y - 17'sd1) >>> 2);
  assign chroma_max_y = 15'((max_y - 17'sd1) >>> 2);

  // Clamp the widened box to the plane
  function automatic logic [12:0] clamp_to_plane(input logic signed [17:0] value, input logic [12:0] last);
    if (value < 18'sd0) begin
      return '0;
    end else if (value > signed'({5'd0, last})) begin
      return last;
    end else begin
      return value[12:0];
    end
  endfunction

  // Read the six vertices of the segment after the current one
  assign vertex_request = state == LOAD && issue_count != 3'd6;
  assign vertex_slot = target_slot + {1'b0, issue_count[0]};
  assign vertex_index = target_vertex + {6'd0, issue_count[2:1]};

  always_ff @(posedge clk) begin
    if (state == IDLE && next_open) begin
      target_slot <= next_slot;
      target_vertex <= next_vertex;
      target_plane <= next_plane;
      target_frame <= next_frame;
      target_stripes <= next_stripes;
      target_bands <= next_bands;
    end
  end

  // Finish the hints of a segment whose walk has begun, then drop them at the next segment
  // A segment that begins while the prefetcher is idle was never hinted, because its band opened
  // only then, and one that begins before its last row is hinted would meet those rows as demand
  // misses, one at a time behind a full queue. The prefetcher hints the rest of such a segment
  // at once, stamped as the current one, and then goes on to the next segment.
  // A begun segment also ends at its frame's last coordinate, in whose cycle nothing is sent,
  // because the lane invalidates that frame's tiles after it and a later hint would outlive that.
  // The walker begins the next frame's first segment before that coordinate leaves its pipeline,
  // so the coordinate ends a segment of its own frame parity only.
  assign frame_ended = coord_valid && coord_frame_end && (coord_frame == target_frame);
  assign segment_over = begun && (segment_begin || frame_ended);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      issue_count <= '0;
      receive_count <= '0;
      stale <= 1'b0;
      begun <= 1'b0;
    end else begin
      if (segment_begin) begin
        begun <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (next_open) begin
            state <= LOAD;
            issue_count <= '0;
            receive_count <= '0;
            stale <= 1'b0;
            begun <= segment_begin;
          end
        end
        LOAD: begin
          if (vertex_accept) begin
            issue_count <= issue_count + 3'd1;
          end
          if (segment_over) begin
            stale <= 1'b1;
          end
          if (vertex_valid) begin
            receive_count <= receive_count + 3'd1;
            if (receive_count == 3'd5) begin
              state <= stale || segment_over ? IDLE : WIDEN;
            end
          end
        end
        WIDEN: begin
          state <= segment_over ? IDLE : CLAMP;
        end
        CLAMP: begin
          state <= segment_over ? IDLE : HINT;
        end
        HINT: begin
          if (segment_over) begin
            state <= IDLE;
          end else if (send && tile_x == final_tile_x && tile_y == final_tile_y) begin
            state <= begun ? IDLE : DONE;
          end
        end
        default: begin
          if (segment_begin) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Widen by the filter reach
  always_ff @(posedge clk) begin
    if (state == WIDEN) begin
      if (target_plane) begin
        low_x <= {{3{min_x[15]}}, min_x[15:1]} - 18'sd1;
        high_x <= {{3{max_x[15]}}, max_x[15:1]} + 18'sd2;
        low_y <= {{3{chroma_min_y[14]}}, chroma_min_y} - 18'sd1;
        high_y <= {{3{chroma_max_y[14]}}, chroma_max_y} + 18'sd2;
        last_x <= {1'b0, target_stripes, 7'd0} - 13'd1;
        last_y <= {1'b0, target_bands, 4'd0} - 13'd1;
      end else begin
        low_x <= {{2{min_x[15]}}, min_x} - 18'sd1;
        high_x <= {{2{max_x[15]}}, max_x} + 18'sd2;
        low_y <= {{2{min_y[16]}}, min_y[16:1]} - 18'sd1;
        high_y <= {{2{max_y[16]}}, max_y[16:1]} + 18'sd2;
        last_x <= {target_stripes, 8'd0} - 13'd1;
        last_y <= {target_bands, 5'd0} - 13'd1;
      end
    end
  end

  assign low_tile_x = 9'(clamp_to_plane(low_x, last_x) >> (target_plane ? 3 : 4));
  assign high_tile_x = 9'(clamp_to_plane(high_x, last_x) >> (target_plane ? 3 : 4));
  assign low_tile_y = 9'(clamp_to_plane(low_y, last_y) >> 4);
  assign high_tile_y = 9'(clamp_to_plane(high_y, last_y) >> 4);

  // Convert to tile numbers
  always_ff @(posedge clk) begin
    if (state == CLAMP) begin
      first_tile_x <= low_tile_x;
      final_tile_x <= high_tile_x;
      final_tile_y <= high_tile_y;
    end
  end

  // Follow the block top of the current walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_first <= 1'b1;
      walk_tile_row <= '0;
    end else if (coord_valid) begin
      walk_first <= coord_last;
      if (walk_first || coord_tile_y > walk_tile_row) begin
        walk_tile_row <= coord_tile_y;
      end
    end
  end

  // Follow the plane of the current walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_plane <= 1'b0;
    end else if (segment_begin) begin
      walk_plane <= next_plane;
    end
  end

  // Send a tile row once the walk reaches it, counting no block of the segment before
  // Rows of the other plane are sent at once. The walk's tile rows do not measure their
  // progress, and at a band's end they would wait for the last row and miss the next segment.
  assign row_open = (!walk_first && walk_tile_row >= tile_y) || walk_last_row
                    || (target_plane != walk_plane) || begun;
  assign send = state == HINT && !segment_begin && !segment_over && row_open && credits != 3'd0;

  always_ff @(posedge clk) begin
    if (state == CLAMP) begin
      tile_x <= low_tile_x;
      tile_y <= low_tile_y;
    end else if (send) begin
      if (tile_x == final_tile_x) begin
        tile_x <= first_tile_x;
        tile_y <= tile_y + 9'd1;
      end else begin
        tile_x <= tile_x + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_valid <= 1'b0;
    end else begin
      hint_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      hint_tile_x <= tile_x;
      hint_tile_y <= tile_y;
      hint_plane <= target_plane;
      hint_frame <= target_frame;
      hint_seg <= begun ? segment : segment + 2'd1;
    end
  end

  // Count hint credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 3'(HINT_CREDITS);
    end else begin
      credit_return <= hint_credit;
      credits <= credits - {2'd0, send} + {2'd0, credit_return};
    end
  end

endmodule
