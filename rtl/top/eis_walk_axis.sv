// Mesh walk for one axis

module eis_walk_axis #(
  parameter bit ROW_AXIS = 1'b0
) (
  input  logic        clk,
  input  logic        chroma,
  input  logic [31:0] vertex,
  input  logic [5:0]  load_select,
  input  logic        load_valid,
  input  logic        finish_left,
  input  logic        finish_right,
  input  logic        scale_left,
  input  logic        scale_right,
  input  logic        advance_start,
  input  logic        advance_left,
  input  logic        advance_right,
  input  logic        take,
  input  logic        step,
  input  logic        row_end,
  input  logic        second_cell,
  output logic [22:0] position_top
);

  // Chroma rows sit half a luma row lower, so the row axis subtracts it here
  localparam logic signed [43:0] LUMA_BIAS = 44'sd1 <<< 26;
  localparam logic signed [43:0] CHROMA_BIAS = ROW_AXIS ? (44'sd1 <<< 28) + (44'sd1 <<< 26) : (44'sd1 <<< 28);

  logic signed [43:0] position;
  logic signed [43:0] row_start;
  logic signed [43:0] row_delta;
  logic signed [43:0] left_step;
  logic signed [43:0] right_step;
  logic signed [43:0] left_delta;
  logic signed [43:0] right_delta;
  logic signed [43:0] value;
  logic signed [43:0] walk_left;
  logic signed [43:0] walk_right;
  logic signed [43:0] walk_sum;
  logic signed [43:0] update_left;
  logic signed [43:0] update_right;
  logic               update_subtract;
  logic signed [43:0] update_sum;
  logic               loaded;

  assign value = 44'(signed'(vertex));
  assign loaded = load_valid && load_select[0];

  // Position adder
  always_comb begin
    walk_left = position;
    walk_right = second_cell ? right_step : left_step;
    if (load_select[0]) begin
      walk_left = chroma ? value <<< 11 : value <<< 10;
      walk_right = chroma ? -CHROMA_BIAS : -LUMA_BIAS;
    end else if (finish_left) begin
      walk_right = row_delta >>> 2;
    end
  end

  assign walk_sum = walk_left + walk_right;

  // Select the shared adder's operands from early one-hot controls
  always_comb begin
    update_left = '0;
    update_right = '0;
    if (|load_select[5:1]) begin
      update_left = update_left | value;
    end
    if (finish_left) begin
      update_left = update_left | left_delta;
    end
    if (finish_right) begin
      update_left = update_left | right_delta;
    end
    if (scale_left) begin
      update_left = update_left | (chroma ? left_step <<< 7 : left_step <<< 5);
      update_right = update_right | (chroma ? left_delta <<< 1 : 44'sd0);
    end
    if (scale_right) begin
      update_left = update_left | (chroma ? right_step <<< 7 : right_step <<< 5);
      update_right = update_right | (chroma ? right_delta <<< 1 : 44'sd0);
    end
    if (advance_start) begin
      update_left = update_left | row_start;
      update_right = update_right | row_delta;
    end
    if (advance_left) begin
      update_left = update_left | left_step;
    end
    if (advance_right) begin
      update_left = update_left | right_step;
    end
    if (load_select[1] || load_select[2] || finish_left) begin
      update_right = update_right | left_step;
    end
    if (load_select[3] || advance_left) begin
      update_right = update_right | left_delta;
    end
    if (load_select[4] || finish_right) begin
      update_right = update_right | right_step;
    end
    if (load_select[5] || advance_right) begin
      update_right = update_right | right_delta;
    end
  end

  assign update_subtract = |load_select[5:1] || finish_left || finish_right;
  assign update_sum = update_left + (update_right ^ {44{update_subtract}}) + 44'(update_subtract);

  // Load the vertices as they arrive, keeping each until its difference is formed
  always_ff @(posedge clk) begin
    if (loaded || step || (finish_left && chroma)) begin
      position <= walk_sum;
    end else if (row_end) begin
      position <= row_start;
    end

    if (finish_right) begin
      row_start <= position;
    end else if (advance_start && take) begin
      row_start <= update_sum;
    end

    if (load_valid && load_select[1]) begin
      row_delta <= chroma ? update_sum <<< 7 : update_sum <<< 5;
    end

    if (loaded) begin
      left_step <= value;
    end else if ((load_valid && load_select[2]) || scale_left || (advance_left && take)) begin
      left_step <= update_sum;
    end

    if (load_valid && load_select[2]) begin
      right_step <= value;
    end else if ((load_valid && load_select[4]) || scale_right || (advance_right && take)) begin
      right_step <= update_sum;
    end

    if (load_valid && load_select[1]) begin
      left_delta <= value;
    end else if ((load_valid && load_select[3]) || finish_left) begin
      left_delta <= update_sum;
    end else if (scale_right && chroma) begin
      left_delta <= left_delta <<< 3;
    end

    if (load_valid && load_select[3]) begin
      right_delta <= value;
    end else if ((load_valid && load_select[5]) || finish_right) begin
      right_delta <= update_sum;
    end else if (scale_right && chroma) begin
      right_delta <= right_delta <<< 3;
    end
  end

  // Bits below the phase never reach a coordinate
  assign position_top = position[43:21];

endmodule
