// Frames held by one lane

module eis_lane_frames
  import eis_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       coord_valid,
  input  logic       coord_frame,
  input  logic       coord_last,
  input  logic       coord_frame_end,
  input  logic       hint_valid,
  input  logic       hint_frame,
  input  logic       hint_credit,
  input  logic       sample_valid,
  input  logic       sample_last,
  output logic [1:0] holds
);

  localparam int HINT_COUNT_BITS = $clog2(HINT_CREDITS + 1);

  logic                       segment_in;
  logic                       segment_out;
  logic                       hint_return;
  logic [2:0]                 segments;
  logic [2:0]                 segments_next;
  logic [1:0][2:0]            ends_left;
  logic [1:0]                 walking;
  logic [HINT_CREDITS-1:0]    hint_parity;
  logic [HINT_COUNT_BITS-1:0] hint_count;
  logic [HINT_COUNT_BITS-1:0] hint_position;
  logic [1:0]                 hinted;

  // Register the lane's outputs before any logic, since their wires are long
  // Seeing a sample or a credit one cycle late only holds the frame a cycle longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_out <= 1'b0;
      hint_return <= 1'b0;
    end else begin
      segment_out <= sample_valid && sample_last;
      hint_return <= hint_credit;
    end
  end

  // Count the segment ends between the walker and the lane's sample output
  // A segment holds hundreds of samples and the lane far fewer, so three bits never wrap.
  assign segment_in = coord_valid && coord_last;
  assign segments_next = segments + 3'(segment_in) - 3'(segment_out);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segments <= '0;
    end else begin
      segments <= segments_next;
    end
  end

  // Hold a frame from its first coordinate until its last sample leaves the lane
  for (genvar p = 0; p < 2; p++) begin : g_parity
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walking[p] <= 1'b0;
        ends_left[p] <= '0;
      end else begin
        if (coord_valid && coord_frame == 1'(p)) begin
          walking[p] <= 1'b1;
        end else if (segment_out && ends_left[p] == 3'd1) begin
          walking[p] <= 1'b0;
        end
        if (coord_valid && coord_frame_end && coord_frame == 1'(p)) begin
          ends_left[p] <= segments_next;
        end else if (segment_out && ends_left[p] != '0) begin
          ends_left[p] <= ends_left[p] - 3'd1;
        end
      end
    end
  end

  // Mirror the lane's hint queue, whose credits return in order
  // A hint of a frame can still allocate a line and send a tile request after the frame's last sample.
  assign hint_position = hint_return ? hint_count - 1'b1 : hint_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_count <= '0;
    end else begin
      hint_count <= hint_position + HINT_COUNT_BITS'(hint_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < HINT_CREDITS; entry++) begin
      if (hint_valid && hint_position == HINT_COUNT_BITS'(entry)) begin
        hint_parity[entry] <= hint_frame;
      end else if (hint_return && entry < HINT_CREDITS - 1) begin
        hint_parity[entry] <= hint_parity[entry + 1];
      end
    end
  end

  always_comb begin
    hinted = '0;
    for (int entry = 0; entry < HINT_CREDITS; entry++) begin
      if (HINT_COUNT_BITS'(entry) < hint_count) begin
        hinted[hint_parity[entry]] = 1'b1;
      end
    end
  end

  assign holds = walking | hinted;

endmodule
