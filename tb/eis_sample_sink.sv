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

  localparam int CAPACITY = 131072;
  localparam int MAX_FRAMES = 40;

  // Settings
  int lane = 0;
  int ready_percent = 100;
  int ready_period = 1;
  bit enabled = 0;
  bit expect_idle = 0;

  // Frames of the stream, each checked over its first samples
  int frame_count = 0;
  int frame_base [MAX_FRAMES];
  int frame_total [MAX_FRAMES];
  int frame_checked [MAX_FRAMES];
  int frame_expected [MAX_FRAMES];
  int frame_stripes [MAX_FRAMES];

  // State
  logic [10:0] expected [CAPACITY];
  int index = 0;
  int limit = 0;
  int frame = 0;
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

  // Append a frame of total samples, the first checked of them against the loaded stream
  task automatic add_frame(input int total, input int checked, input int stripes);
    if (frame_count == 0) begin
      frame_base[0] = 0;
      frame_expected[0] = 0;
    end else begin
      frame_base[frame_count] = frame_base[frame_count - 1] + frame_total[frame_count - 1];
      frame_expected[frame_count] = frame_expected[frame_count - 1] + frame_checked[frame_count - 1];
    end
    frame_total[frame_count] = total;
    frame_checked[frame_count] = checked;
    frame_stripes[frame_count] = stripes;
    frame_count++;
  endtask

  // Expect samples first to end - 1 of the stream
  task automatic expect_range(input int first, input int end_index);
    index = first;
    limit = end_index;
    held = 0;
    enabled = 1;
    frame = 0;
    while (frame < frame_count - 1 && index >= frame_base[frame] + frame_total[frame]) begin
      frame++;
    end
  endtask

  // Judge sample_last alone where the data is not checked
  function automatic bit segment_last(input int offset, input int stripes);
    int band_offset;
    band_offset = offset % (3072 * stripes);
    if (band_offset < 2048 * stripes) begin
      return band_offset % 2048 == 2047;
    end
    return (band_offset - 2048 * stripes) % 1024 == 1023;
  endfunction

  task automatic compare(input logic [15:0] sample, input logic sample_last);
    int offset;
    if (frame < frame_count - 1 && index >= frame_base[frame] + frame_total[frame]) begin
      frame++;
    end
    offset = index - frame_base[frame];
    if (offset < frame_checked[frame]) begin
      if ({sample_last, sample[15:6]} !== expected[frame_expected[frame] + offset] || sample[5:0] !== 6'd0) begin
        fail($sformatf("sample %0d: got data %h last %b, expected data %h last %b", index, sample,
                       sample_last, {expected[frame_expected[frame] + offset][9:0], 6'd0},
                       expected[frame_expected[frame] + offset][10]));
      end
    end else begin
      if (sample_last !== segment_last(offset, frame_stripes[frame]) || sample[5:0] !== 6'd0) begin
        fail($sformatf("sample %0d: got data %h last %b, expected last %b", index, sample, sample_last,
                       segment_last(offset, frame_stripes[frame])));
      end
    end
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
        end else begin
          compare(data, last);
        end
        index++;
      end
    end
  end

  initial begin
    ready = 0;
  end

endmodule
