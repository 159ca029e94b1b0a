// Lane output buffer

module eis_output_buffer
  import eis_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  output logic        space,
  input  logic        result_valid,
  input  logic [16:0] result,
  input  logic        result_last,
  input  logic        sample_credit,
  output logic        sample_valid,
  output logic [15:0] sample_data,
  output logic        sample_last
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(SAMPLE_CREDITS + 1);

  logic                    credit_returned;
  logic [CREDIT_BITS-1:0]  credits;
  logic [COUNT_BITS-1:0]   reserved;
  logic [COUNT_BITS-1:0]   stored;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [10:0]             entry [DEPTH];
  logic [9:0]              clamped;
  logic                    credit_held;
  logic                    buffer_empty;
  logic                    send;
  logic                    buffer_read;
  logic                    buffer_write;
  logic [9:0]              sample_value;

  // Clamp to 10 bits
  always_comb begin
    if (result[16]) begin
      clamped = '0;
    end else if (|result[15:10]) begin
      clamped = '1;
    end else begin
      clamped = result[9:0];
    end
  end

  // Send one sample a cycle while a credit is held
  assign credit_held = (credits != '0) || credit_returned;
  assign buffer_empty = (stored == '0);
  assign send = credit_held && (result_valid || !buffer_empty);
  assign buffer_read = credit_held && !buffer_empty;
  assign buffer_write = result_valid && !(credit_held && buffer_empty);

  // Count samples issued and not yet sent, which bounds the buffer
  assign space = (reserved < COUNT_BITS'(DEPTH));

  // Register the returned credit at the lane edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= sample_credit;
    end
  end

  // Update the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(SAMPLE_CREDITS);
      reserved <= '0;
      stored <= '0;
    end else begin
      credits <= credits + CREDIT_BITS'(credit_returned) - CREDIT_BITS'(send);
      reserved <= reserved + COUNT_BITS'(issue) - COUNT_BITS'(send);
      stored <= stored + COUNT_BITS'(buffer_write) - COUNT_BITS'(buffer_read);
    end
  end

  // Store results that cannot go out at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (buffer_write) begin
      write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_write) begin
      entry[write_pointer] <= {result_last, clamped};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (buffer_read) begin
      read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  // Load the output register from the buffer head or straight from the filter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_value <= '0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= send;
      if (buffer_read) begin
        {sample_last, sample_value} <= entry[read_pointer];
      end else if (send) begin
        {sample_last, sample_value} <= {result_last, clamped};
      end
    end
  end

  assign sample_data = {sample_value, 6'b000000};

endmodule
