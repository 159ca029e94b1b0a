// Lane coefficient table

module eis_coef_table
  import eis_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_valid,
  input  logic [PHASE_BITS-1:0] cfg_addr,
  input  logic [31:0]           cfg_data,
  input  logic [PHASE_BITS-1:0] phase_x,
  input  logic [PHASE_BITS-1:0] phase_y,
  output logic [31:0]           coef_x,
  output logic [31:0]           coef_y
);

  localparam int PHASES = 1 << PHASE_BITS;

  logic                    write_valid;
  logic [PHASE_BITS-1:0]   write_phase;
  logic [31:0]             write_data;
  logic [PHASES-1:0]       word_clk;
  logic [PHASES-1:0][31:0] table_word;

  // Register the write at the lane edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_phase <= cfg_addr;
    write_data <= cfg_data;
  end

  // Gate each word's clock with its own write, so that no word needs a load mux
  for (genvar phase = 0; phase < PHASES; phase++) begin : g_word
    logic        word_write;
    logic [31:0] word;

    assign word_write = write_valid && (write_phase == PHASE_BITS'(phase));

    eis_clock_gate u_gate (
      .clk        (clk),
      .enable     (word_write),
      .reset      (!rst_n),
      .test_enable(scan_en),
      .gated_clk  (word_clk[phase])
    );

    always_ff @(posedge word_clk[phase]) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= write_data;
      end
    end

    assign table_word[phase] = word;
  end

  // Look up both phases
  assign coef_x = table_word[phase_x];
  assign coef_y = table_word[phase_y];

endmodule
