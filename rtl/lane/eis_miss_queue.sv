// Lane miss queue and bank read issue

module eis_miss_queue
  import eis_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int DESCRIPTOR_BITS = 22
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       advance,
  input  logic [7:0][7:0]            bank_address,
  input  logic [LINES-1:0]           line_mask,
  input  logic [DESCRIPTOR_BITS-1:0] descriptor,
  input  logic                       frame_end,
  input  logic                       frame,
  input  logic [SEG_BITS-1:0]        seg,
  input  logic [LINES-1:0]           line_valid,
  input  logic                       fill_busy,
  input  logic                       win_space,
  output logic                       result_free,
  output logic [LINES-1:0]           locked,
  output logic [LINES-1:0]           coord_stamp,
  output logic [SEG_BITS-1:0]        coord_stamp_seg,
  output logic                       invalidate,
  output logic                       invalidate_frame,
  output logic                       win_issue,
  output logic                       read_valid,
  output logic [7:0][7:0]            read_address,
  output logic                       win_valid,
  output logic [DESCRIPTOR_BITS-1:0] window_descriptor
);

  localparam int PAYLOAD_BITS = 64 + DESCRIPTOR_BITS + 2;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Hold the tag stage result
  logic                    result_clk;
  logic                    result_valid;
  logic                    result_fresh;
  logic [LINES-1:0]        result_mask;
  logic [PAYLOAD_BITS-1:0] result_payload;
  logic [SEG_BITS-1:0]     result_seg;
  logic                    result_ready;

  eis_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (advance),
    .reset      (!rst_n),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_mask <= line_mask;
    result_payload <= {bank_address, descriptor, frame_end, frame};
    result_seg <= seg;
  end

  assign result_ready = &(~result_mask | line_valid);

  // Stamp the lines one cycle after the match. The result register's lock covers the gap.
  assign coord_stamp = result_fresh ? result_mask : '0;
  assign coord_stamp_seg = result_seg;

  // Track the queue
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    queue_empty;
  logic                    queue_full;
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_ready;
  logic [DEPTH-1:0]        head_select;
  logic                    bypass;
  logic                    head_issue;
  logic                    push;
  logic                    result_leaves;
  logic [COUNT_BITS-1:0]   count_next;

  assign bypass = queue_empty & result_valid & result_ready & win_space & ~fill_busy;
  assign head_issue = ~queue_empty & |(entry_ready & head_select) & win_space & ~fill_busy;
  assign win_issue = bypass | head_issue;
  assign result_leaves = result_valid & ~queue_full;
  assign push = result_leaves & ~bypass;
  assign result_free = ~result_valid | ~queue_full;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(head_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_fresh <= 1'b0;
      head_select <= DEPTH'(1);
      write_pointer <= '0;
      count <= '0;
      queue_empty <= 1'b1;
      queue_full <= 1'b0;
      entry_valid <= '0;
    end else begin
      result_valid <= advance | (result_valid & ~result_leaves);
      result_fresh <= advance;
      count <= count_next;
      queue_empty <= (count_next == '0);
      queue_full <= (count_next == COUNT_BITS'(DEPTH));
      if (head_issue) begin
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push && write_pointer == POINTER_BITS'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end else if (head_issue && head_select[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // Store the queue entries
  logic [LINES-1:0]        entry_mask [DEPTH];
  logic [PAYLOAD_BITS-1:0] entry_payload [DEPTH];
  logic [LINES-1:0]        queued_lines;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                    entry_clk;
    logic [LINES-1:0]        mask;
    logic [PAYLOAD_BITS-1:0] payload;

    eis_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_pointer == POINTER_BITS'(entry)),
      .reset      (!rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mask <= result_mask;
      payload <= result_payload;
    end

    assign entry_mask[entry] = mask;
    assign entry_payload[entry] = payload;
    assign entry_ready[entry] = &(~mask | line_valid);
  end

  // Lock the named lines
  // A line is locked while a coordinate in the result register or the queue names it. That is
  // the lock count's nonzero test, and the issue releases it.
  always_comb begin
    queued_lines = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      queued_lines = queued_lines | ({LINES{entry_valid[entry]}} & entry_mask[entry]);
    end
  end

  assign locked = queued_lines | ({LINES{result_valid}} & result_mask);

  // Choose the issue source
  logic [PAYLOAD_BITS-1:0]    head_payload;
  logic [PAYLOAD_BITS-1:0]    issue_payload;
  logic [7:0][7:0]            issue_address;
  logic [DESCRIPTOR_BITS-1:0] issue_descriptor;
  logic                       issue_frame_end;
  logic                       issue_frame;

  always_comb begin
    head_payload = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_payload = head_payload | ({PAYLOAD_BITS{head_select[entry]}} & entry_payload[entry]);
    end
  end

  assign issue_payload = queue_empty ? result_payload : head_payload;
  assign {issue_address, issue_descriptor, issue_frame_end, issue_frame} = issue_payload;

  // Invalidate at the frame end
  // The lines are invalidated one cycle after the last window issues, off the issue path.
  // No later coordinate can name a line of that frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate <= 1'b0;
    end else begin
      invalidate <= win_issue & issue_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    invalidate_frame <= issue_frame;
  end

  // Load the bank address register
  logic                       read_clk;
  logic [DESCRIPTOR_BITS-1:0] read_descriptor;

  eis_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (win_issue),
    .reset      (!rst_n),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address <= issue_address;
    read_descriptor <= issue_descriptor;
  end

  // Time the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      read_valid <= win_issue;
      win_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      window_descriptor <= read_descriptor;
    end
  end

endmodule
