// Sample port for one lane

module eis_sample_port
  import eis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_valid,
  input  logic [15:0] lane_data,
  input  logic        lane_last,
  output logic        lane_credit,
  output logic        sample_valid,
  output logic [15:0] sample_data,
  output logic        sample_last,
  input  logic        sample_ready,
  output logic        busy
);

  localparam int DEPTH = SAMPLE_CREDITS - 1;

  logic [DEPTH-1:0][16:0] entries;
  logic [DEPTH-1:0]       read_select;
  logic [DEPTH-1:0]       write_select;
  logic [$clog2(DEPTH):0] count;
  logic [16:0]            oldest;
  logic                   head_free;
  logic                   pop;
  logic                   push;
  logic                   direct;

  // The ready pin only enables the port register and the queue read
  assign head_free = !sample_valid || sample_ready;
  assign pop = head_free && count != '0;
  assign direct = head_free && count == '0 && lane_valid;
  assign push = lane_valid && !direct;

  always_comb begin
    oldest = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_select[k]) begin
        oldest = oldest | entries[k];
      end
    end
  end

  // Rotate one-hot pointers through the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
      lane_credit <= 1'b0;
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
      count <= '0;
    end else begin
      lane_credit <= sample_valid && sample_ready;
      if (head_free) begin
        sample_valid <= pop || direct;
        sample_last <= pop ? oldest[16] : lane_last;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      count <= count + {{$clog2(DEPTH){1'b0}}, push} - {{$clog2(DEPTH){1'b0}}, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      sample_data <= pop ? oldest[15:0] : lane_data;
    end
    for (int k = 0; k < DEPTH; k++) begin
      if (push && write_select[k]) begin
        entries[k] <= {lane_last, lane_data};
      end
    end
  end

  assign busy = sample_valid || count != '0;

endmodule
