// Lane fill write path

module eis_fill_write
  import eis_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     fill_valid,
  input  logic [LINE_BITS-1:0]     fill_line,
  input  logic [3:0]               fill_row,
  input  logic                     fill_last,
  input  logic [AXI_DATA_BITS-1:0] fill_data,
  input  logic [LINES-1:0]         line_plane,
  output logic                     fill_busy,
  output logic                     low_write,
  output logic [1:0]               low_row_bank,
  output logic [7:0]               low_address,
  output logic [1:0][63:0]         low_data,
  output logic                     high_write,
  output logic [1:0]               high_row_bank,
  output logic [7:0]               high_address,
  output logic [1:0][63:0]         high_data,
  output logic                     fill_done,
  output logic [LINE_BITS-1:0]     fill_done_line
);

  // Register the port
  logic                     in_valid;
  logic [LINE_BITS-1:0]     in_line;
  logic [3:0]               in_row;
  logic                     in_last;
  logic [AXI_DATA_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_line <= fill_line;
    in_row <= fill_row;
    in_last <= fill_last;
    in_data <= fill_data;
  end

  // De-interleave chroma rows
  // Sample 2i of a chroma row is U(i) and sample 2i+1 is V(i). U goes to words 0 and 1.
  logic [15:0][15:0] in_samples;
  logic [15:0][15:0] split_samples;
  logic [3:0][63:0]  row_words;

  assign in_samples = in_data;

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      split_samples[sample] = in_samples[2 * sample];
      split_samples[sample + 8] = in_samples[2 * sample + 1];
    end
  end

  assign row_words = line_plane[in_line] ? split_samples : in_samples;

  // Stage the row
  // Rows wait here one cycle so that a bank read, issued two cycles before its read edge, sees
  // every fill write due at that edge in registers.
  logic                  stage_clk;
  logic                  stage_valid;
  logic [LINE_BITS-1:0]  stage_line;
  logic [3:0]            stage_row;
  logic                  stage_last;
  logic [3:0][63:0]      stage_words;

  eis_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (in_valid),
    .reset      (!rst_n),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_line <= in_line;
    stage_row <= in_row;
    stage_last <= in_last;
    stage_words <= row_words;
  end

  // Hold words 2 and 3
  // They are written with the low half of the tile's next row, or at once after the last row.
  // A row that arrives after a gap then blocks the window reads for one cycle, not two.
  logic                 hold_clk;
  logic                 hold_valid;
  logic [LINE_BITS-1:0] hold_line;
  logic [3:0]           hold_row;
  logic                 hold_last;
  logic [1:0][63:0]     hold_words;

  eis_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (stage_valid),
    .reset      (!rst_n),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_line <= stage_line;
    hold_row <= stage_row;
    hold_last <= stage_last;
    hold_words <= stage_words[3:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      hold_valid <= stage_valid | (hold_valid & ~high_write);
    end
  end

  // Drive the bank write ports
  assign fill_busy = in_valid | (stage_valid & stage_last);
  assign low_write = stage_valid;
  assign low_row_bank = stage_row[1:0];
  assign low_address = {stage_line, stage_row[3:2], 1'b0};
  assign low_data = stage_words[1:0];
  assign high_write = hold_valid & (stage_valid | hold_last);
  assign high_row_bank = hold_row[1:0];
  assign high_address = {hold_line, hold_row[3:2], 1'b1};
  assign high_data = hold_words;

  // Complete the line after its last half row
  assign fill_done = high_write & hold_last;
  assign fill_done_line = hold_line;

endmodule
