// Lowest set line

module eis_lowest_line
  import eis_pkg::*;
(
  input  logic [LINES-1:0] lines,
  output logic [LINES-1:0] lowest
);

  // Mark lines above a set one
  logic [LINES-1:0] above;

  always_comb begin
    above = lines << 1;
    for (int span = 1; span < LINES; span = span * 2) begin
      above = above | (above << span);
    end
  end

  assign lowest = lines & ~above;

endmodule
