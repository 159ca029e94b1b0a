// Mesh evaluator

module eis_mesh_evaluator
  import eis_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [KEYFRAME_SLOTS-1:0]             keyframe_valid,
  input  logic [8:0]                            keyframe_written_count,
  output logic                                  read_request,
  output logic [7:0]                            read_address,
  input  logic                                  read_issued,
  input  logic [1:0][63:0]                      read_data,
  input  logic [1:0][4:0]                       frame_stripes,
  input  logic [VERTEX_ROW_SLOTS-1:0]           row_valid,
  output logic                                  write_valid,
  output logic [$clog2(VERTEX_ROW_SLOTS)-1:0]   write_slot,
  output logic [7:0]                            write_index,
  output logic [63:0]                           write_data,
  output logic                                  row_done_valid,
  output logic [$clog2(VERTEX_ROW_SLOTS)-1:0]   row_done_slot,
  output logic [7:0]                            row_done_index,
  output logic                                  row_done_frame,
  output logic                                  row_done_last,
  output logic [8:0]                            row_done_sequence,
  output logic                                  busy
);

  localparam int SLOT_BITS = $clog2(VERTEX_ROW_SLOTS);
  localparam logic [39:0] W_ONE = 40'd1 << 36;
  localparam logic [37:0] W_MINIMUM = 38'd1 << 26;

  typedef enum logic [2:0] {
    WAIT,
    READ_LOW,
    READ_HIGH,
    LOAD,
    SETUP,
    MULTIPLY,
    VERTEX,
    DIVIDE
  } state_t;

  state_t              state;
  logic [8:0]          sequence_number;
  logic [SLOT_BITS-1:0] row_slot;
  logic [7:0]          next_index;
  logic [7:0]          row_index;
  logic                capture_valid;
  logic                capture_high;
  logic [31:0]         h00;
  logic [31:0]         h10;
  logic [23:0]         h20;
  logic [2:0]          flags;
  logic signed [47:0]  x_sum;
  logic signed [47:0]  y_sum;
  logic signed [39:0]  w_sum;
  logic signed [47:0]  x_step;
  logic signed [47:0]  y_step;
  logic signed [39:0]  w_step;
  logic                add_step;
  logic                last_multiply;
  logic [7:0]          multiplier;
  logic [2:0]          multiply_count;
  logic [7:0]          vertex_index;
  logic [7:0]          vertex_last;
  logic                keyframe_ready;
  logic                w_small;
  logic [37:0]         w_clamped;
  logic                divide_start;
  logic                x_done;
  logic                y_done;
  logic                x_negative;
  logic                y_negative;
  logic [30:0]         x_quotient;
  logic [30:0]         y_quotient;
  logic [31:0]         x_signed;
  logic [31:0]         y_signed;

  // Wait for a keyframe and a free row slot
  assign keyframe_ready = keyframe_valid[sequence_number[6:0]] && (keyframe_written_count != sequence_number) && !row_valid[row_slot];

  // Read the keyframe's two store words from each store
  assign read_request = (state == READ_LOW) || (state == READ_HIGH);
  assign read_address = {sequence_number[6:0], state == READ_HIGH};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_high <= 1'b0;
    end else begin
      capture_valid <= read_issued;
      capture_high <= (state == READ_HIGH);
    end
  end

  // Step the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT;
      sequence_number <= '0;
      row_slot <= '0;
      next_index <= '0;
      row_index <= '0;
      multiplier <= '0;
      multiply_count <= '0;
      vertex_index <= '0;
      vertex_last <= '0;
    end else begin
      case (state)
        WAIT: begin
          if (keyframe_ready) begin
            state <= READ_LOW;
          end
        end
        READ_LOW: begin
          if (read_issued) begin
            state <= READ_HIGH;
          end
        end
        READ_HIGH: begin
          if (read_issued) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= SETUP;
        end
        SETUP: begin
          row_index <= flags[1] ? 8'd0 : next_index;
          multiplier <= flags[1] ? 8'd0 : next_index;
          multiply_count <= '0;
          vertex_last <= {frame_stripes[flags[0]], 3'd0};
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          multiplier <= multiplier >> 1;
          multiply_count <= multiply_count + 1'b1;
          if (multiply_count == 3'd7) begin
            vertex_index <= '0;
            state <= VERTEX;
          end
        end
        VERTEX: begin
          state <= DIVIDE;
        end
        default: begin
          if (x_done) begin
            vertex_index <= vertex_index + 1'b1;
            if (vertex_index == vertex_last) begin
              sequence_number <= sequence_number + 1'b1;
              row_slot <= row_slot + 1'b1;
              next_index <= row_index + 1'b1;
              state <= WAIT;
            end else begin
              state <= VERTEX;
            end
          end
        end
      endcase
    end
  end

  // Load the homography, the row offsets and the v steps
  // The sums accumulate h*v by shift and add over the eight bits of j, then h*u by one step a vertex.
  assign add_step = ((state == MULTIPLY) && multiplier[0]) || (state == VERTEX);
  assign last_multiply = (state == MULTIPLY) && (multiply_count == 3'd7);

  always_ff @(posedge clk) begin
    if (capture_valid && !capture_high) begin
      h00 <= read_data[0][31:0];
      h10 <= read_data[1][63:32];
    end
    if (capture_valid && capture_high) begin
      h20 <= read_data[1][31:8];
      flags <= read_data[1][2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && !capture_high) begin
      x_sum <= 48'(signed'(read_data[1][31:0])) <<< 8;
    end else if (add_step) begin
      x_sum <= x_sum + x_step;
    end
    if (capture_valid && capture_high) begin
      y_sum <= 48'(signed'(read_data[0][63:32])) <<< 8;
      w_sum <= W_ONE;
    end else if (add_step) begin
      y_sum <= y_sum + y_step;
      w_sum <= w_sum + w_step;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && !capture_high) begin
      x_step <= 48'(signed'(read_data[0][63:32])) <<< 5;
    end else if (last_multiply) begin
      x_step <= 48'(signed'(h00)) <<< 5;
    end else if (state == MULTIPLY) begin
      x_step <= x_step <<< 1;
    end
    if (capture_valid && capture_high) begin
      y_step <= 48'(signed'(read_data[0][31:0])) <<< 5;
      w_step <= 40'(signed'(read_data[1][63:40])) <<< 5;
    end else if (last_multiply) begin
      y_step <= 48'(signed'(h10)) <<< 5;
      w_step <= 40'(signed'(h20)) <<< 5;
    end else if (state == MULTIPLY) begin
      y_step <= y_step <<< 1;
      w_step <= w_step <<< 1;
    end
  end

  // Clamp W from below
  assign w_small = w_sum[39] || (w_sum[38:26] == '0);
  assign w_clamped = w_small ? W_MINIMUM : w_sum[37:0];
  assign divide_start = (state == VERTEX);

  eis_divider u_x_divider (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (divide_start),
    .dividend(x_sum),
    .divisor (w_clamped),
    .done    (x_done),
    .negative(x_negative),
    .quotient(x_quotient)
  );

  eis_divider u_y_divider (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (divide_start),
    .dividend(y_sum),
    .divisor (w_clamped),
    .done    (y_done),
    .negative(y_negative),
    .quotient(y_quotient)
  );

  // Sign and write each vertex
  assign x_signed = x_negative ? -{1'b0, x_quotient} : {1'b0, x_quotient};
  assign y_signed = y_negative ? -{1'b0, y_quotient} : {1'b0, y_quotient};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_slot <= '0;
      write_index <= '0;
    end else begin
      write_valid <= (state == DIVIDE) && x_done;
      if ((state == DIVIDE) && x_done) begin
        write_slot <= row_slot;
        write_index <= vertex_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == DIVIDE) && x_done && y_done) begin
      write_data <= {y_signed, x_signed};
    end
  end

  // Report the finished row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_done_valid <= 1'b0;
      row_done_slot <= '0;
      row_done_index <= '0;
      row_done_frame <= 1'b0;
      row_done_last <= 1'b0;
      row_done_sequence <= '0;
    end else begin
      row_done_valid <= 1'b0;
      if ((state == DIVIDE) && x_done && (vertex_index == vertex_last)) begin
        row_done_valid <= 1'b1;
        row_done_slot <= row_slot;
        row_done_index <= row_index;
        row_done_frame <= flags[0];
        row_done_last <= flags[2];
        row_done_sequence <= sequence_number;
      end
    end
  end

  assign busy = (state != WAIT);

endmodule
