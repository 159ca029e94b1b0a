// Sample stream sink and checker

module eis_sample_sink (
  input  logic        clk,
  input  logic        valid,
  output logic        ready,
  input  logic [15:0] data,
  input  logic        last
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CAPACITY = 65536;

  // Settings
  int lane = 0;
  int ready_percent = 100;
  int ready_period = 1;
  bit enabled = 0;
  bit expect_idle = 0;

  // State
  logic [10:0] expected [CAPACITY];
  int index = 0;
  int limit = 0;
  int errors = 0;
  longint cycle = 0;
  bit held = 0;
  logic [16:0] held_sample;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: lane %0d: %s at %0t", lane, message, $time);
  endtask

  task automatic load(input string path);
    for (int i = 0; i < CAPACITY; i++) begin
      expected[i] = 'x;
    end
    $readmemh(path, expected);
  endtask

  // Expect samples first to end - 1 of the loaded stream
  task automatic expect_range(input int first, input int end_index);
    index = first;
    limit = end_index;
    held = 0;
    enabled = 1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ready_period > 1) begin
      ready <= (cycle % longint'(ready_period)) == 0;
    end else begin
      ready <= int'($urandom_range(99)) < ready_percent;
    end

    if (expect_idle && valid !== 1'b0) begin
      fail("sample_valid high during reset");
    end

    if (enabled) begin
      // Hold data and last while waiting for ready
      if (held && (valid !== 1'b1 || {last, data} !== held_sample)) begin
        fail($sformatf("sample %0d changed before ready", index));
      end
      held <= (valid === 1'b1) && !ready;
      held_sample <= {last, data};

      if (valid !== 1'b0 && valid !== 1'b1) begin
        fail("sample_valid unknown");
      end else if (valid && ready) begin
        if (index >= limit) begin
          fail($sformatf("sample %0d beyond the %0d expected, data %h last %b", index, limit, data, last));
        end else if ({last, data[15:6]} !== expected[index] || data[5:0] !== 6'd0) begin
          fail($sformatf("sample %0d: got data %h last %b, expected data %h last %b",
                         index, data, last, {expected[index][9:0], 6'd0}, expected[index][10]));
        end
        index++;
      end
    end
  end

  initial begin
    ready = 0;
  end

endmodule
