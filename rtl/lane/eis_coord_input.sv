// Lane coordinate input

module eis_coord_input
  import eis_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  coord_valid,
  input  logic [COORD_BITS-1:0] coord_x,
  input  logic [COORD_BITS-1:0] coord_y,
  input  logic                  coord_plane,
  input  logic                  coord_comp,
  input  logic                  coord_frame,
  input  logic [SEG_BITS-1:0]   coord_seg,
  input  logic                  coord_last,
  input  logic                  coord_frame_end,
  output logic                  coord_credit,
  input  logic                  advance,
  output logic                  head_valid,
  output logic [COORD_BITS-1:0] head_x,
  output logic [COORD_BITS-1:0] head_y,
  output logic                  head_plane,
  output logic                  head_comp,
  output logic                  head_frame,
  output logic [SEG_BITS-1:0]   head_seg,
  output logic                  head_last,
  output logic                  head_frame_end
);

  localparam int WORD_BITS = 2 * COORD_BITS + SEG_BITS + 5;
  localparam int BODY_DEPTH = COORD_CREDITS - 1;
  localparam int POINTER_BITS = $clog2(BODY_DEPTH);
  localparam int COUNT_BITS = $clog2(COORD_CREDITS + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(BODY_DEPTH - 1);

  // Register the port
  logic                 in_valid;
  logic [WORD_BITS-1:0] in_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= coord_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= {coord_x, coord_y, coord_plane, coord_comp, coord_frame, coord_seg, coord_last,
                coord_frame_end};
  end

  // Track the skid queue
  // The queue is a head register in front of a ring, so the tag stage never reads through the
  // ring's multiplexer. The late advance only picks between counts prepared from registers.
  logic [COUNT_BITS-1:0]   count;
  logic                    stored;
  logic                    several;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic                    pop;
  logic                    push;
  logic                    head_load;
  logic                    body_push;
  logic                    body_pop;
  logic [COUNT_BITS-1:0]   count_held;
  logic [COUNT_BITS-1:0]   count_taken;
  logic [COUNT_BITS-1:0]   count_next;

  assign pop = advance & stored;
  assign push = in_valid & (stored | ~advance);
  assign head_load = (push & (~stored | (pop & ~several))) | (pop & several);
  assign body_push = push & stored & (several | ~pop);
  assign body_pop = pop & several;
  assign count_held = count + COUNT_BITS'(in_valid);
  assign count_taken = count_held - 1'b1;
  assign count_next = advance ? count_taken : count_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      stored <= 1'b0;
      several <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      coord_credit <= 1'b0;
    end else begin
      count <= count_next;
      stored <= advance ? (count_taken != '0) : (count_held != '0);
      several <= advance ? (count_taken > COUNT_BITS'(1)) : (count_held > COUNT_BITS'(1));
      coord_credit <= advance;
      if (body_pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (body_push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
    end
  end

  // Store the ring entries
  logic [WORD_BITS-1:0] body_word [BODY_DEPTH];
  logic [WORD_BITS-1:0] body_head;

  for (genvar entry = 0; entry < BODY_DEPTH; entry++) begin : g_body
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word;

    eis_clock_gate u_gate (
      .clk        (clk),
      .enable     (body_push && write_pointer == POINTER_BITS'(entry)),
      .reset      (!rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= in_word;
    end

    assign body_word[entry] = word;
  end

  always_comb begin
    body_head = '0;
    for (int entry = 0; entry < BODY_DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        body_head = body_head | body_word[entry];
      end
    end
  end

  // Load the head register
  logic                 head_clk;
  logic [WORD_BITS-1:0] head_word;

  eis_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .reset      (!rst_n),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= several ? body_head : in_word;
  end

  // Feed the tag stage
  // An empty queue hands the input register straight to the tag stage, for the hit latency.
  assign head_valid = in_valid | stored;
  assign {head_x, head_y, head_plane, head_comp, head_frame, head_seg, head_last,
          head_frame_end} = stored ? head_word : in_word;


endmodule
