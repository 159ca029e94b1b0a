// Lane hint input

module eis_hint_input
  import eis_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hint_valid,
  input  logic [TILE_X_BITS-1:0] hint_tile_x,
  input  logic [TILE_Y_BITS-1:0] hint_tile_y,
  input  logic                   hint_plane,
  input  logic                   hint_frame,
  input  logic [SEG_BITS-1:0]    hint_seg,
  output logic                   hint_credit,
  input  logic                   retire,
  input  logic                   drop,
  input  logic                   drop_frame,
  output logic                   head_dropped,
  output logic                   head_valid,
  output logic [TILE_X_BITS-1:0] head_tile_x,
  output logic [TILE_Y_BITS-1:0] head_tile_y,
  output logic                   head_plane,
  output logic                   head_frame,
  output logic [SEG_BITS-1:0]    head_seg
);

  localparam int WORD_BITS = TILE_X_BITS + TILE_Y_BITS + SEG_BITS + 2;
  localparam int COUNT_BITS = $clog2(HINT_CREDITS + 1);

  // Register the port
  logic                 in_valid;
  logic [WORD_BITS-1:0] in_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= hint_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= {hint_tile_x, hint_tile_y, hint_plane, hint_frame, hint_seg};
  end

  // Queue the hints
  // Entry 0 is the head, so the tag port reads it without a multiplexer. Hints shift on retire.
  logic [WORD_BITS-1:0]  entry_word [HINT_CREDITS];
  logic [HINT_CREDITS-1:0] entry_dropped;
  logic [HINT_CREDITS-1:0] entry_frame;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_less;
  logic [COUNT_BITS-1:0] fill_position;

  assign count_less = count - 1'b1;
  assign fill_position = retire ? count_less : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      hint_credit <= 1'b0;
    end else begin
      count <= fill_position + COUNT_BITS'(in_valid);
      hint_credit <= retire;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < HINT_CREDITS; entry++) begin
      if (in_valid && fill_position == COUNT_BITS'(entry)) begin
        entry_word[entry] <= in_word;
      end else if (retire && entry < HINT_CREDITS - 1) begin
        entry_word[entry] <= entry_word[entry + 1];
      end
    end
  end

  // Mark the hints of a frame that has just ended
  // Such a hint is retired unserved, since a tile it fetched would outlive the frame's
  // invalidation and hit for the next frame of the same parity.
  always_comb begin
    for (int entry = 0; entry < HINT_CREDITS; entry++) begin
      entry_frame[entry] = entry_word[entry][SEG_BITS];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < HINT_CREDITS; entry++) begin
      if (in_valid && fill_position == COUNT_BITS'(entry)) begin
        entry_dropped[entry] <= drop && (in_word[SEG_BITS] == drop_frame);
      end else if (retire && entry < HINT_CREDITS - 1) begin
        entry_dropped[entry] <= entry_dropped[entry + 1] || (drop && (entry_frame[entry + 1] == drop_frame));
      end else begin
        entry_dropped[entry] <= entry_dropped[entry] || (drop && (entry_frame[entry] == drop_frame));
      end
    end
  end

  assign head_dropped = entry_dropped[0];
  assign head_valid = (count != '0);
  assign {head_tile_x, head_tile_y, head_plane, head_frame, head_seg} = entry_word[0];

endmodule
