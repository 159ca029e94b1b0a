// Vertex-row tracker

module eis_row_tracker
  import eis_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          row_done_valid,
  input  logic [$clog2(VERTEX_ROW_SLOTS)-1:0]           row_done_slot,
  input  logic [7:0]                                    row_done_index,
  input  logic                                          row_done_frame,
  input  logic                                          row_done_last,
  input  logic [8:0]                                    row_done_sequence,
  input  logic [LANES-1:0]                              band_done,
  input  logic [LANES-1:0][$clog2(VERTEX_ROW_SLOTS)-1:0] band_done_slot,
  input  logic [8:0]                                    keyframe_written_count,
  input  logic [8:0]                                    keyframe_last_sequence,
  input  logic                                          keyframe_last_written,
  input  logic [3:0]                                    lead,
  input  logic [1:0]                                    frame_drained,
  output logic [VERTEX_ROW_SLOTS-1:0]                   row_valid,
  output logic [VERTEX_ROW_SLOTS-1:0][7:0]              row_index,
  output logic [VERTEX_ROW_SLOTS-1:0][8:0]              row_sequence,
  output logic [VERTEX_ROW_SLOTS-1:0]                   row_frame,
  output logic [VERTEX_ROW_SLOTS-1:0]                   row_last,
  output logic [VERTEX_ROW_SLOTS-1:0]                   band_go,
  output logic [1:0]                                    keyframe_free_valid,
  output logic [1:0][$clog2(KEYFRAME_SLOTS)-1:0]        keyframe_free_slot
);

  localparam int SLOT_BITS = $clog2(VERTEX_ROW_SLOTS);

  logic [VERTEX_ROW_SLOTS-1:0][LANES-1:0] lane_done;
  logic [VERTEX_ROW_SLOTS-1:0]            all_done;
  logic                                   retire;
  logic [SLOT_BITS-1:0]                   retire_slot;
  logic [SLOT_BITS-1:0]                   retire_next;
  logic                                   retire_both;
  logic [VERTEX_ROW_SLOTS-1:0]            keyframes_ahead;
  logic [VERTEX_ROW_SLOTS-1:0]            band_ready;
  logic [VERTEX_ROW_SLOTS-1:0]            next_row_follows;

  // Retire the bands in order, the oldest first
  // A frame's last band also frees the frame's last keyframe, which tells firmware that copy p
  // and its buffer are free, so it waits until no lane, queue or fill slot holds the frame.
  always_comb begin
    for (int s = 0; s < VERTEX_ROW_SLOTS; s++) begin
      all_done[s] = &lane_done[s];
    end
  end

  assign retire_next = retire_slot + 1'b1;
  assign retire_both = row_last[retire_next];
  assign retire = all_done[retire_slot] && (!retire_both || frame_drained[row_frame[retire_slot]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_slot <= '0;
    end else if (retire) begin
      retire_slot <= retire_both ? retire_slot + SLOT_BITS'(2) : retire_next;
    end
  end

  // Record band completions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_done <= '0;
    end else begin
      for (int s = 0; s < VERTEX_ROW_SLOTS; s++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (retire && (retire_slot == SLOT_BITS'(s))) begin
            lane_done[s][lane] <= 1'b0;
          end else if (band_done[lane] && (band_done_slot[lane] == SLOT_BITS'(s))) begin
            lane_done[s][lane] <= 1'b1;
          end
        end
      end
    end
  end

  // Fill and free the row slots
  // A band's second row stays for the next band, unless it is its frame's last row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
      row_index <= '0;
      row_frame <= '0;
      row_last <= '0;
      row_sequence <= '0;
    end else begin
      for (int s = 0; s < VERTEX_ROW_SLOTS; s++) begin
        if (row_done_valid && (row_done_slot == SLOT_BITS'(s))) begin
          row_valid[s] <= 1'b1;
          row_index[s] <= row_done_index;
          row_frame[s] <= row_done_frame;
          row_last[s] <= row_done_last;
          row_sequence[s] <= row_done_sequence;
        end else if (retire && (retire_slot == SLOT_BITS'(s))) begin
          row_valid[s] <= 1'b0;
        end else if (retire && retire_both && (retire_next == SLOT_BITS'(s))) begin
          row_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Free the keyframes of the retired rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keyframe_free_valid <= '0;
      keyframe_free_slot <= '0;
    end else begin
      keyframe_free_valid[0] <= retire;
      keyframe_free_valid[1] <= retire && retire_both;
      keyframe_free_slot[0] <= row_sequence[retire_slot][6:0];
      keyframe_free_slot[1] <= row_sequence[retire_next][6:0];
    end
  end

  // Check that the next slot holds row j + 1 of the same frame, not an older row
  always_comb begin
    for (int s = 0; s < VERTEX_ROW_SLOTS; s++) begin
      next_row_follows[s] = (row_index[(s + 1) % VERTEX_ROW_SLOTS] == row_index[s] + 8'd1)
                         && (row_frame[(s + 1) % VERTEX_ROW_SLOTS] == row_frame[s]);
    end
  end

  // Start a band once keyframe j + 1 + LEAD or the frame's last keyframe is written
  always_comb begin
    for (int s = 0; s < VERTEX_ROW_SLOTS; s++) begin
      logic [8:0] ahead;
      logic [8:0] last_distance;
      ahead = keyframe_written_count - row_sequence[s];
      last_distance = keyframe_last_sequence - row_sequence[s];
      keyframes_ahead[s] = (ahead >= 9'(lead) + 9'd2) || (keyframe_last_written && (last_distance < ahead));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_ready <= '0;
    end else begin
      for (int s = 0; s < VERTEX_ROW_SLOTS; s++) begin
        band_ready[s] <= row_valid[s] && row_valid[(s + 1) % VERTEX_ROW_SLOTS] && !row_last[s] && next_row_follows[s] && keyframes_ahead[s];
      end
    end
  end

  // Drop band_go with the row at once
  for (genvar s = 0; s < VERTEX_ROW_SLOTS; s++) begin : g_band_go
    assign band_go[s] = band_ready[s] && row_valid[s] && row_valid[(s + 1) % VERTEX_ROW_SLOTS];
  end

endmodule
