// Reset pipeline

module eis_reset_pipeline (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [2:0] stages;

  // Delay by three plain flops
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_in_n};
  end

  assign rst_out_n = stages[2];

endmodule
