// Clock gate wrapper

module eis_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Keep the clock running in reset so that gated registers take their reset
  logic cell_enable;
  assign cell_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (cell_enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
