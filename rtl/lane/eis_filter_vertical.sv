// Lane vertical filter

module eis_filter_vertical (
  input  logic             clk,
  input  logic [3:0][19:0] row_sum,
  input  logic [3:0][7:0]  coef,
  output logic [16:0]      rounded
);

  localparam logic signed [25:0] ROUNDING = 26'sd2048;

  // Split each coefficient into nibbles so that no stage holds a whole multiply
  logic signed [23:0] low_product [4];
  logic signed [23:0] high_product [4];
  logic signed [25:0] low_sum;
  logic signed [25:0] high_sum;
  logic signed [28:0] total;

  // Multiply each row by both nibbles
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      low_product[tap] <= $signed({1'b0, coef[tap][3:0]}) * $signed(row_sum[tap]);
      high_product[tap] <= $signed(coef[tap][7:4]) * $signed(row_sum[tap]);
    end
  end

  // Add the rows of each nibble and the rounding half
  always_ff @(posedge clk) begin
    low_sum <= 26'(low_product[0]) + 26'(low_product[1]) + 26'(low_product[2]) + 26'(low_product[3])
             + ROUNDING;
    high_sum <= 26'(high_product[0]) + 26'(high_product[1]) + 26'(high_product[2]) + 26'(high_product[3]);
  end

  // Join the nibble sums and keep the integer part
  assign total = (29'(high_sum) <<< 4) + 29'(low_sum);

  always_ff @(posedge clk) begin
    rounded <= 17'(total >>> 12);
  end

endmodule
