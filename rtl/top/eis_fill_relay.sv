// Fill bus relay at mid-strip

module eis_fill_relay
  import eis_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               in_valid,
  input  logic [LINE_BITS-1:0]     in_line,
  input  logic [3:0]               in_row,
  input  logic                     in_last,
  input  logic [AXI_DATA_BITS-1:0] in_data,
  output logic [1:0]               out_valid,
  output logic [LINE_BITS-1:0]     out_line,
  output logic [3:0]               out_row,
  output logic                     out_last,
  output logic [AXI_DATA_BITS-1:0] out_data
);

  // Register the far lanes' rows once more
  // The bus has no flow control, so a uniform extra cycle to lanes 2 and 3 changes nothing
  // but when their rows land.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_line <= in_line;
    out_row <= in_row;
    out_last <= in_last;
    out_data <= in_data;
  end

endmodule
