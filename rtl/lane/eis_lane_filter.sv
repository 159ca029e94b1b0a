// Lane filter back end

module eis_lane_filter
  import eis_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_valid,
  input  logic [PHASE_BITS-1:0] cfg_addr,
  input  logic [31:0]           cfg_data,
  input  logic                  win_issue,
  output logic                  win_space,
  input  logic                  win_valid,
  input  logic [7:0][63:0]      bank_data,
  input  logic [1:0]            win_row_rot,
  input  logic [1:0]            win_col_off,
  input  logic                  win_first_par,
  input  logic [2:0]            win_dx,
  input  logic [2:0]            win_dy,
  input  logic [PHASE_BITS-1:0] win_px,
  input  logic [PHASE_BITS-1:0] win_py,
  input  logic                  win_last,
  output logic                  sample_valid,
  output logic [15:0]           sample_data,
  output logic                  sample_last,
  input  logic                  sample_credit
);

  localparam int OUTPUT_BUFFER_DEPTH = 16;

  // Stages 5 to 11 carry a valid and a last bit each
  localparam int FIRST_STAGE = 5;
  localparam int LAST_STAGE = 11;

  logic [LAST_STAGE:FIRST_STAGE]  stage_valid;
  logic [LAST_STAGE:FIRST_STAGE]  stage_last;
  logic [PHASE_BITS-1:0]          phase_y [FIRST_STAGE:7];
  logic [31:0]                    coef_x_lookup;
  logic [31:0]                    coef_y_lookup;
  logic [31:0]                    coef_x;
  logic [31:0]                    coef_y;
  logic [3:0][3:0][9:0]           window;
  logic [3:0][1:0]                row_bank;
  logic [3:0][19:0]               row_sum;
  logic [16:0]                    rounded;

  // Carry valid and last down the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:FIRST_STAGE], win_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= {stage_last[LAST_STAGE-1:FIRST_STAGE], win_last};
  end

  // Look up the y phase in stage 8, which holds only an adder, so that five
  // phase bits ride down the pipeline rather than 32 coefficient bits
  eis_coef_table u_coef_table (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr (cfg_addr),
    .cfg_data (cfg_data),
    .phase_x  (win_px),
    .phase_y  (phase_y[7]),
    .coef_x   (coef_x_lookup),
    .coef_y   (coef_y_lookup)
  );

  always_ff @(posedge clk) begin
    phase_y[5] <= win_py;
    phase_y[6] <= phase_y[5];
    phase_y[7] <= phase_y[6];
    coef_x <= coef_x_lookup;
    coef_y <= coef_y_lookup;
  end

  // Stage 5
  eis_window_select u_window_select (
    .clk      (clk),
    .bank_data(bank_data),
    .row_rot  (win_row_rot),
    .col_off  (win_col_off),
    .first_par(win_first_par),
    .dx       (win_dx),
    .dy       (win_dy),
    .window   (window),
    .row_bank (row_bank)
  );

  // Stages 6 to 8
  eis_filter_horizontal u_filter_horizontal (
    .clk     (clk),
    .window  (window),
    .row_bank(row_bank),
    .coef    (coef_x),
    .row_sum (row_sum)
  );

  // Stages 9 to 11
  eis_filter_vertical u_filter_vertical (
    .clk    (clk),
    .row_sum(row_sum),
    .coef   (coef_y),
    .rounded(rounded)
  );

  // Stage 12 and the output register
  eis_output_buffer #(
    .DEPTH(OUTPUT_BUFFER_DEPTH)
  ) u_output_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (win_issue),
    .space        (win_space),
    .result_valid (stage_valid[LAST_STAGE]),
    .result       (rounded),
    .result_last  (stage_last[LAST_STAGE]),
    .sample_credit(sample_credit),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_last  (sample_last)
  );

endmodule
