// Lane window select

module eis_window_select (
  input  logic                 clk,
  input  logic [7:0][63:0]     bank_data,
  input  logic [1:0]           row_rot,
  input  logic [1:0]           col_off,
  input  logic                 first_par,
  input  logic [2:0]           dx,
  input  logic [2:0]           dy,
  output logic [3:0][3:0][9:0] window,
  output logic [3:0][1:0]      row_bank
);

  // Clamp a tap position into the block, for a signed tap shift of -3 to 3
  function automatic logic [1:0] tap_position(input logic [1:0] tap, input logic [2:0] shift);
    logic signed [3:0] position;
    position = $signed({2'b00, tap}) + $signed({shift[2], shift});
    if (position < 0) begin
      return 2'd0;
    end else if (position > 3) begin
      return 2'd3;
    end else begin
      return position[1:0];
    end
  endfunction

  logic [3:0]           column_parity;
  logic [3:0][1:0]      column_lane;
  logic [3:0][1:0]      tap_row_bank;
  logic [3:0][3:0][9:0] column;

  // Locate each tap column and row
  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      logic [2:0] word_lane;
      word_lane = {1'b0, col_off} + {1'b0, tap_position(2'(tap), dx)};
      column_parity[tap] = first_par ^ word_lane[2];
      column_lane[tap] = word_lane[1:0];
      tap_row_bank[tap] = row_rot + tap_position(2'(tap), dy);
    end
  end

  // Pick the tap columns in every row bank. The horizontal filter picks the
  // tap rows later from its four sums, which costs less and keeps this stage short.
  always_comb begin
    for (int bank_row = 0; bank_row < 4; bank_row++) begin
      for (int tap = 0; tap < 4; tap++) begin
        column[bank_row][tap] = bank_data[{bank_row[1:0], column_parity[tap]}][{column_lane[tap], 4'd6} +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    window <= column;
    row_bank <= tap_row_bank;
  end

endmodule
