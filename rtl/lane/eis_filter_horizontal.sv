// Lane horizontal filter

module eis_filter_horizontal (
  input  logic                 clk,
  input  logic [3:0][3:0][9:0] window,
  input  logic [3:0][1:0]      row_bank,
  input  logic [3:0][7:0]      coef,
  output logic [3:0][19:0]     row_sum
);

  // Split each coefficient into nibbles so that no stage holds a whole multiply
  logic [13:0]        low_product [4][4];
  logic signed [13:0] high_product [4][4];
  logic [15:0]        low_sum [4];
  logic signed [15:0] high_sum [4];
  logic [3:0][1:0]    row_bank_delayed [2];
  logic [3:0][19:0]   bank_sum;

  // Multiply each tap by both nibbles
  always_ff @(posedge clk) begin
    for (int bank_row = 0; bank_row < 4; bank_row++) begin
      for (int tap = 0; tap < 4; tap++) begin
        low_product[bank_row][tap] <= coef[tap][3:0] * window[bank_row][tap];
        high_product[bank_row][tap] <= $signed(coef[tap][7:4]) * $signed({1'b0, window[bank_row][tap]});
      end
    end
  end

  // Add the taps of each nibble
  always_ff @(posedge clk) begin
    for (int bank_row = 0; bank_row < 4; bank_row++) begin
      low_sum[bank_row] <= 16'(low_product[bank_row][0]) + 16'(low_product[bank_row][1])
                         + 16'(low_product[bank_row][2]) + 16'(low_product[bank_row][3]);
      high_sum[bank_row] <= 16'(high_product[bank_row][0]) + 16'(high_product[bank_row][1])
                          + 16'(high_product[bank_row][2]) + 16'(high_product[bank_row][3]);
    end
  end

  // Join the nibble sums
  always_comb begin
    for (int bank_row = 0; bank_row < 4; bank_row++) begin
      bank_sum[bank_row] = {high_sum[bank_row], 4'b0000} + {4'b0000, low_sum[bank_row]};
    end
  end

  // Pick the tap rows, which the window select leaves in row bank order
  always_ff @(posedge clk) begin
    row_bank_delayed[0] <= row_bank;
    row_bank_delayed[1] <= row_bank_delayed[0];
    for (int row = 0; row < 4; row++) begin
      row_sum[row] <= bank_sum[row_bank_delayed[1][row]];
    end
  end

endmodule
