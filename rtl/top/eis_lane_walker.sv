// Mesh interpolator for one lane

module eis_lane_walker
  import eis_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   walk_enable,
  input  logic [1:0][4:0]        frame_stripes,
  input  logic [1:0][7:0]        frame_bands,
  input  logic [3:0][7:0]        row_index,
  input  logic [3:0][8:0]        row_sequence,
  input  logic [3:0]             row_frame,
  input  logic [3:0]             row_last,
  input  logic [3:0]             band_go,
  output logic                   vertex_request,
  output logic [1:0]             vertex_slot,
  output logic [7:0]             vertex_index,
  input  logic                   vertex_accept,
  input  logic                   vertex_valid,
  input  logic [63:0]            vertex_data,
  output logic                   band_done,
  output logic [1:0]             band_done_slot,
  output logic                   coord_valid,
  output logic [COORD_BITS-1:0]  coord_x,
  output logic [COORD_BITS-1:0]  coord_y,
  output logic                   coord_plane,
  output logic                   coord_comp,
  output logic                   coord_frame,
  output logic [SEG_BITS-1:0]    coord_seg,
  output logic                   coord_last,
  output logic                   coord_frame_end,
  input  logic                   coord_credit,
  output logic                   next_open,
  output logic [1:0]             next_slot,
  output logic [7:0]             next_vertex,
  output logic                   next_plane,
  output logic                   next_frame,
  output logic [4:0]             next_stripes,
  output logic [7:0]             next_bands,
  output logic                   segment_begin,
  output logic [SEG_BITS-1:0]    segment,
  output logic                   walk_last_row,
  output logic                   busy
);

  // Encode the states one-hot, because they select the adders' operands directly
  typedef enum logic [6:0] {
    IDLE         = 7'b0000001,
    LOAD         = 7'b0000010,
    FINISH_LEFT  = 7'b0000100,
    FINISH_RIGHT = 7'b0001000,
    SCALE_LEFT   = 7'b0010000,
    SCALE_RIGHT  = 7'b0100000,
    WALK         = 7'b1000000
  } walk_state_t;

  walk_state_t state;

  // Segment after the current one
  logic [4:0] next_stripe;
  logic       next_last_band;
  logic [7:0] next_first_vertex;
  logic       next_last_stripe;
  logic       open_band;

  // Current segment
  logic        current_plane;
  logic        current_frame;
  logic [1:0]  current_slot;
  logic [7:0]  next_row;
  logic        next_parity;
  logic        next_parity_known;
  logic        row_expected;
  logic [8:0]  next_sequence;
  logic [7:0]  current_vertex;
  logic [4:0]  current_stripes;
  logic [7:0]  current_bands;
  logic        current_band_end;
  logic        current_frame_end;
  logic [12:0] limit_x;
  logic [12:0] limit_y;
  logic [2:0]  issue_count;
  logic [5:0]  column;
  logic [4:0]  row;
  logic [4:0]  last_row;
  logic [3:0]  credits;
  logic        credit_return;
  logic        take;
  logic        row_end;
  logic        segment_end;
  logic [5:0]  load_select;
  logic        walking;
  logic        axis_step;
  logic        axis_row_end;

  // Walk positions
  logic [22:0] position_x;
  logic [22:0] position_y;
  logic [17:0] origin_x;
  logic [17:0] origin_y;
  logic [17:0] excess_x;
  logic [17:0] excess_y;
  logic [4:0]  phase_x;
  logic [4:0]  phase_y;

  // Clamp stage
  logic        clamp_valid;
  logic        clamp_plane;
  logic        clamp_comp;
  logic        clamp_frame;
  logic [1:0]  clamp_seg;
  logic        clamp_last;
  logic        clamp_band_end;
  logic        clamp_frame_end;
  logic [1:0]  clamp_slot;
  logic [4:0]  clamp_phase_x;
  logic [4:0]  clamp_phase_y;
  logic [12:0] clamp_block_x;
  logic [12:0] clamp_block_y;
  logic        clamp_low_x;
  logic        clamp_low_y;
  logic        clamp_high_x;
  logic        clamp_high_y;
  logic        clamp_near_low_x;
  logic        clamp_near_low_y;
  logic        clamp_near_high_x;
  logic        clamp_near_high_y;
  logic [2:0]  clamp_origin_x;
  logic [2:0]  clamp_origin_y;
  logic [2:0]  clamp_excess_x;
  logic [2:0]  clamp_excess_y;
  logic [2:0]  shift_x;
  logic [2:0]  shift_y;

  // Open the next band once it may start
  // Open a band only on the row it expects, so a slot still holding an older
  // row never starts a band: the keyframe sequence tells frame N from frame N+2
  // where both have one band and share a slot, index and parity
  assign row_expected = (row_index[next_slot] == next_row)
                     && (!next_parity_known || ((row_frame[next_slot] == next_parity)
                                                && (row_sequence[next_slot] == next_sequence)));
  assign open_band = !next_open && walk_enable && band_go[next_slot] && row_expected;
  assign next_last_stripe = next_stripe == next_stripes - 5'd1;
  assign next_vertex = next_first_vertex + {2'd0, next_stripe, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_open <= 1'b0;
      next_slot <= '0;
      next_plane <= 1'b0;
      next_stripe <= '0;
      next_frame <= 1'b0;
      next_stripes <= 5'd1;
      next_bands <= 8'd1;
      next_last_band <= 1'b0;
      next_first_vertex <= '0;
      next_row <= '0;
      next_parity <= 1'b0;
      next_parity_known <= 1'b0;
      next_sequence <= '0;
    end else if (open_band) begin
      next_sequence <= row_sequence[next_slot] + 9'd1;
      next_open <= 1'b1;
      next_frame <= row_frame[next_slot];
      next_stripes <= frame_stripes[row_frame[next_slot]];
      next_bands <= frame_bands[row_frame[next_slot]];
      next_last_band <= row_last[next_slot + 2'd1];
      next_first_vertex <= 8'(frame_stripes[row_frame[next_slot]] * (2 * LANE));
    end else if (segment_begin) begin
      if (!next_last_stripe) begin
        next_stripe <= next_stripe + 5'd1;
      end else if (!next_plane) begin
        next_plane <= 1'b1;
        next_stripe <= '0;
      end else begin
        next_plane <= 1'b0;
        next_stripe <= '0;
        next_open <= 1'b0;
        next_slot <= next_slot + (next_last_band ? 2'd2 : 2'd1);
        next_row <= next_last_band ? 8'd0 : next_row + 8'd1;
        next_sequence <= next_last_band ? next_sequence + 9'd1 : next_sequence;
        next_parity <= next_last_band ? !next_frame : next_frame;
        next_parity_known <= 1'b1;
      end
    end
  end

  // Read the six vertices, alternating rows
  assign vertex_request = state == LOAD && issue_count != 3'd6;
  assign vertex_slot = current_slot + {1'b0, issue_count[0]};
  assign vertex_index = current_vertex + {6'd0, issue_count[2:1]};

  // Walk the segment in raster order
  assign last_row = current_plane ? 5'd15 : 5'd31;
  assign row_end = column == 6'd63;
  assign segment_end = row_end && row == last_row;
  assign take = state == WALK && (credits != 4'd0 || credit_return);
  assign segment_begin = next_open && (state == IDLE || (take && segment_end));
  assign axis_step = take && !row_end && (!current_plane || column[0]);
  assign axis_row_end = take && row_end;
  assign walking = state[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      issue_count <= '0;
      load_select <= '0;
      column <= '0;
      row <= '0;
      segment <= 2'd3;
      current_plane <= 1'b0;
      current_frame <= 1'b0;
      current_slot <= '0;
      current_vertex <= '0;
      current_stripes <= 5'd1;
      current_bands <= 8'd1;
      current_band_end <= 1'b0;
      current_frame_end <= 1'b0;
      limit_x <= '0;
      limit_y <= '0;
    end else begin
      if (segment_begin) begin
        state <= LOAD;
        issue_count <= '0;
        load_select <= 6'd1;
        segment <= segment + 2'd1;
        current_plane <= next_plane;
        current_frame <= next_frame;
        current_slot <= next_slot;
        current_vertex <= next_vertex;
        current_stripes <= next_stripes;
        current_bands <= next_bands;
        current_band_end <= next_plane && next_last_stripe;
        current_frame_end <= next_plane && next_last_stripe && next_last_band;
      end else if (take && segment_end) begin
        state <= IDLE;
      end else if (state == LOAD) begin
        if (vertex_accept) begin
          issue_count <= issue_count + 3'd1;
        end
        if (vertex_valid) begin
          load_select <= {load_select[4:0], 1'b0};
          if (load_select[5]) begin
            state <= FINISH_LEFT;
          end
        end
        limit_x <= current_plane ? {1'b0, current_stripes, 7'd0} - 13'd4 : {current_stripes, 8'd0} - 13'd4;
        limit_y <= current_plane ? {1'b0, current_bands, 4'd0} - 13'd4 : {current_bands, 5'd0} - 13'd4;
      end else if (state == FINISH_LEFT) begin
        state <= FINISH_RIGHT;
      end else if (state == FINISH_RIGHT) begin
        state <= SCALE_LEFT;
      end else if (state == SCALE_LEFT) begin
        state <= SCALE_RIGHT;
      end else if (state == SCALE_RIGHT) begin
        state <= WALK;
        column <= '0;
        row <= '0;
      end
      if (take) begin
        column <= column + 6'd1;
        if (row_end) begin
          row <= row + 5'd1;
        end
      end
    end
  end

  // Step both axes
  eis_walk_axis #(
    .ROW_AXIS(1'b0)
  ) u_axis_x (
    .clk          (clk),
    .chroma       (current_plane),
    .vertex       (vertex_data[31:0]),
    .load_select  (load_select),
    .load_valid   (vertex_valid),
    .finish_left  (state[2]),
    .finish_right (state[3]),
    .scale_left   (state[4]),
    .scale_right  (state[5]),
    .advance_start(walking && column == 6'd0),
    .advance_left (walking && column == 6'd32),
    .advance_right(walking && column == 6'd63),
    .take         (take),
    .step         (axis_step),
    .row_end      (axis_row_end),
    .second_cell  (column[5]),
    .position_top (position_x)
  );

  eis_walk_axis #(
    .ROW_AXIS(1'b1)
  ) u_axis_y (
    .clk          (clk),
    .chroma       (current_plane),
    .vertex       (vertex_data[63:32]),
    .load_select  (load_select),
    .load_valid   (vertex_valid),
    .finish_left  (state[2]),
    .finish_right (state[3]),
    .scale_left   (state[4]),
    .scale_right  (state[5]),
    .advance_start(walking && column == 6'd0),
    .advance_left (walking && column == 6'd32),
    .advance_right(walking && column == 6'd63),
    .take         (take),
    .step         (axis_step),
    .row_end      (axis_row_end),
    .second_cell  (column[5]),
    .position_top (position_y)
  );

  // Take the window origin and phase from the position
  assign origin_x = current_plane ? {{2{position_x[22]}}, position_x[22:7]} : position_x[22:5];
  assign origin_y = current_plane ? {{2{position_y[22]}}, position_y[22:7]} : position_y[22:5];
  assign phase_x = current_plane ? position_x[6:2] : position_x[4:0];
  assign phase_y = current_plane ? position_y[6:2] : position_y[4:0];
  assign excess_x = origin_x - {5'd0, limit_x};
  assign excess_y = origin_y - {5'd0, limit_y};

  // Clamp the block origin to the plane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
    end else begin
      clamp_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      clamp_plane <= current_plane;
      clamp_comp <= current_plane && column[0];
      clamp_frame <= current_frame;
      clamp_seg <= segment;
      clamp_last <= segment_end;
      clamp_band_end <= segment_end && current_band_end;
      clamp_frame_end <= segment_end && current_frame_end;
      clamp_slot <= current_slot;
      clamp_phase_x <= phase_x;
      clamp_phase_y <= phase_y;
      clamp_low_x <= origin_x[17];
      clamp_low_y <= origin_y[17];
      clamp_high_x <= !origin_x[17] && !excess_x[17] && excess_x != '0;
      clamp_high_y <= !origin_y[17] && !excess_y[17] && excess_y != '0;
      clamp_near_low_x <= &origin_x[17:2] && origin_x[1:0] != 2'd0;
      clamp_near_low_y <= &origin_y[17:2] && origin_y[1:0] != 2'd0;
      clamp_near_high_x <= excess_x[17:2] == '0;
      clamp_near_high_y <= excess_y[17:2] == '0;
      clamp_origin_x <= origin_x[2:0];
      clamp_origin_y <= origin_y[2:0];
      clamp_excess_x <= excess_x[2:0];
      clamp_excess_y <= excess_y[2:0];
      if (origin_x[17]) begin
        clamp_block_x <= '0;
      end else if (!excess_x[17] && excess_x != '0) begin
        clamp_block_x <= limit_x;
      end else begin
        clamp_block_x <= origin_x[12:0];
      end
      if (origin_y[17]) begin
        clamp_block_y <= '0;
      end else if (!excess_y[17] && excess_y != '0) begin
        clamp_block_y <= limit_y;
      end else begin
        clamp_block_y <= origin_y[12:0];
      end
    end
  end

  // Limit the tap shift to three
  always_comb begin
    shift_x = 3'd0;
    if (clamp_low_x) begin
      shift_x = clamp_near_low_x ? clamp_origin_x : 3'b101;
    end else if (clamp_high_x) begin
      shift_x = clamp_near_high_x ? clamp_excess_x : 3'b011;
    end
    shift_y = 3'd0;
    if (clamp_low_y) begin
      shift_y = clamp_near_low_y ? clamp_origin_y : 3'b101;
    end else if (clamp_high_y) begin
      shift_y = clamp_near_high_y ? clamp_excess_y : 3'b011;
    end
  end

  // Launch to the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coord_valid <= 1'b0;
      coord_last <= 1'b0;
      coord_frame_end <= 1'b0;
      band_done <= 1'b0;
      band_done_slot <= '0;
    end else begin
      coord_valid <= clamp_valid;
      coord_last <= clamp_valid && clamp_last;
      coord_frame_end <= clamp_valid && clamp_frame_end;
      band_done <= clamp_valid && clamp_band_end;
      if (clamp_valid) begin
        band_done_slot <= clamp_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clamp_valid) begin
      coord_x <= {shift_x, clamp_phase_x, clamp_block_x};
      coord_y <= {shift_y, clamp_phase_y, clamp_block_y};
      coord_plane <= clamp_plane;
      coord_comp <= clamp_comp;
      coord_frame <= clamp_frame;
      coord_seg <= clamp_seg;
    end
  end

  // Count coordinate credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 4'(COORD_CREDITS);
    end else begin
      credit_return <= coord_credit;
      credits <= credits - {3'd0, take} + {3'd0, credit_return};
    end
  end

  // Report to the prefetcher
  assign walk_last_row = state == WALK && row == last_row;
  assign busy = state != IDLE || credits != 4'(COORD_CREDITS) || clamp_valid || coord_valid;

endmodule
