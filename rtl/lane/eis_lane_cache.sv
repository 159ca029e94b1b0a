// Lane cache front end

module eis_lane_cache
  import eis_pkg::*;
#(
  parameter int MISS_QUEUE_DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     coord_valid,
  input  logic [COORD_BITS-1:0]    coord_x,
  input  logic [COORD_BITS-1:0]    coord_y,
  input  logic                     coord_plane,
  input  logic                     coord_comp,
  input  logic                     coord_frame,
  input  logic [SEG_BITS-1:0]      coord_seg,
  input  logic                     coord_last,
  input  logic                     coord_frame_end,
  output logic                     coord_credit,
  input  logic                     hint_valid,
  input  logic [TILE_X_BITS-1:0]   hint_tile_x,
  input  logic [TILE_Y_BITS-1:0]   hint_tile_y,
  input  logic                     hint_plane,
  input  logic                     hint_frame,
  input  logic [SEG_BITS-1:0]      hint_seg,
  output logic                     hint_credit,
  output logic                     fetch_valid,
  output logic [TILE_X_BITS-1:0]   fetch_tile_x,
  output logic [TILE_Y_BITS-1:0]   fetch_tile_y,
  output logic                     fetch_plane,
  output logic                     fetch_frame,
  output logic [LINE_BITS-1:0]     fetch_line,
  output logic                     fetch_demand,
  input  logic                     fetch_credit,
  input  logic                     fill_valid,
  input  logic [LINE_BITS-1:0]     fill_line,
  input  logic [3:0]               fill_row,
  input  logic                     fill_last,
  input  logic [AXI_DATA_BITS-1:0] fill_data,
  output logic                     win_issue,
  input  logic                     win_space,
  output logic                     win_valid,
  output logic [7:0][63:0]         bank_data,
  output logic [1:0]               win_row_rot,
  output logic [1:0]               win_col_off,
  output logic                     win_first_par,
  output logic [2:0]               win_dx,
  output logic [2:0]               win_dy,
  output logic [4:0]               win_px,
  output logic [4:0]               win_py,
  output logic                     win_last
);

  localparam int HINT_WAIT = 16;
  localparam int WAIT_BITS = $clog2(HINT_WAIT + 1);
  localparam int DESCRIPTOR_BITS = 22;
  localparam int FETCH_COUNT_BITS = $clog2(FETCH_CREDITS + 1);

  // Take in coordinates
  logic                        advance;
  logic                        coord_present;
  logic [COORD_BITS-1:0]       head_x;
  logic [COORD_BITS-1:0]       head_y;
  logic                        head_plane;
  logic                        head_comp;
  logic                        head_frame;
  logic [SEG_BITS-1:0]         head_seg;
  logic                        head_last;
  logic                        head_frame_end;
  logic [1:0][TILE_X_BITS-1:0] tile_x;
  logic [1:0][TILE_Y_BITS-1:0] tile_y;

  eis_coord_input u_coord_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .coord_valid    (coord_valid),
    .coord_x        (coord_x),
    .coord_y        (coord_y),
    .coord_plane    (coord_plane),
    .coord_comp     (coord_comp),
    .coord_frame    (coord_frame),
    .coord_seg      (coord_seg),
    .coord_last     (coord_last),
    .coord_frame_end(coord_frame_end),
    .coord_credit   (coord_credit),
    .advance        (advance),
    .head_valid     (coord_present),
    .head_x         (head_x),
    .head_y         (head_y),
    .head_plane     (head_plane),
    .head_comp      (head_comp),
    .head_frame     (head_frame),
    .head_seg       (head_seg),
    .head_last      (head_last),
    .head_frame_end (head_frame_end)
  );

  // Take in hints
  logic                   hint_retire;
  logic                   hint_queued;
  logic                   hint_present;
  logic                   hint_dropped;
  logic                   invalidate;
  logic                   invalidate_frame;
  logic                   hint_drop_retire;
  logic [TILE_X_BITS-1:0] hint_head_x;
  logic [TILE_Y_BITS-1:0] hint_head_y;
  logic                   hint_head_plane;
  logic                   hint_head_frame;
  logic [SEG_BITS-1:0]    hint_head_seg;

  eis_hint_input u_hint_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .hint_valid (hint_valid),
    .hint_tile_x(hint_tile_x),
    .hint_tile_y(hint_tile_y),
    .hint_plane (hint_plane),
    .hint_frame (hint_frame),
    .hint_seg   (hint_seg),
    .hint_credit(hint_credit),
    .retire     (hint_retire),
    .drop       (invalidate),
    .drop_frame (invalidate_frame),
    .head_dropped(hint_dropped),
    .head_valid (hint_queued),
    .head_tile_x(hint_head_x),
    .head_tile_y(hint_head_y),
    .head_plane (hint_head_plane),
    .head_frame (hint_head_frame),
    .head_seg   (hint_head_seg)
  );

  // Hold a hint that runs two segments ahead of the tag stage
  // The prefetcher starts on the next segment as soon as the walker begins a new one, while
  // the tag stage may still work on the old one. Such a hint waits for the stream to catch up,
  // because its stamp would otherwise read as dead and its line be taken by the next hint.
  logic [SEG_BITS-1:0] walk_seg;

  assign hint_present = hint_queued & ~hint_dropped & (hint_head_seg != walk_seg + 2'd2);

  // Arbitrate for the tag port
  // A hint takes the port while the coordinate is absent or cannot advance, and ahead of it
  // once overdue. Its wait restarts at every attempt, and within the next wait the coordinate
  // either advances or hands the port back, so an overdue hint never goes ahead twice in a row
  // without progress.
  logic allocating;
  logic result_free;
  logic coord_stalled;
  logic coord_waits;
  logic hint_overdue;
  logic hint_select;
  logic coord_select;

  assign coord_waits = ~result_free | coord_stalled;
  assign hint_select = ~allocating & hint_present
                       & (~coord_present | coord_waits | hint_overdue);
  assign coord_select = ~allocating & coord_present & ~hint_select;

  // Check the block's tags
  logic [TILE_Y_BITS-1:0]      coord_floor;
  logic [3:0][LINES-1:0]       match;
  logic [LINES-1:0]            hint_match;
  logic [2:0]                  tile_hit;
  logic                        all_present;
  logic [LINES-1:0]            line_mask;
  logic [7:0][7:0]             bank_address;
  logic [DESCRIPTOR_BITS-1:0]  descriptor;

  eis_tag_check u_tag_check (
    .coord_plane (head_plane),
    .coord_comp  (head_comp),
    .coord_x     (head_x),
    .coord_y     (head_y),
    .coord_last  (head_last),
    .tile_x      (tile_x),
    .tile_y      (tile_y),
    .walk_floor  (coord_floor),
    .match       (match),
    .tile_hit    (tile_hit),
    .all_present (all_present),
    .line_mask   (line_mask),
    .bank_address(bank_address),
    .descriptor  (descriptor)
  );

  // Decide the lookup
  logic credit_ready;
  logic hint_found;
  logic hint_hit;
  logic request;
  logic coord_no_credit;

  assign hint_found = |hint_match;
  assign advance = coord_select & all_present & result_free;
  assign hint_hit = hint_select & hint_found;
  assign coord_no_credit = coord_select & ~all_present & ~credit_ready;
  assign request = ((coord_select & ~all_present) | (hint_select & ~hint_found)) & credit_ready;

  // Register the allocation request
  // A miss allocates in the next cycle, which owns the tag port. The victim choice then works
  // from registers only, and no line can be matched while it is taken. A hint looked up in the
  // cycle that invalidates its frame parity is marked, so that it allocates nothing after it.
  logic                        request_clk;
  logic                        request_hint;
  logic                        request_dropped;
  logic                        request_frame;
  logic                        request_plane;
  logic [SEG_BITS-1:0]         request_seg;
  logic [1:0][TILE_X_BITS-1:0] request_tile_x;
  logic [1:0][TILE_Y_BITS-1:0] request_tile_y;
  logic [2:0]                  request_hit;

  eis_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request),
    .reset      (!rst_n),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_hint <= hint_select;
    request_dropped <= hint_select & invalidate & (invalidate_frame == hint_head_frame);
    request_frame <= hint_select ? hint_head_frame : head_frame;
    request_plane <= hint_select ? hint_head_plane : head_plane;
    request_seg <= hint_select ? hint_head_seg : head_seg;
    request_tile_x[0] <= hint_select ? hint_head_x : tile_x[0];
    request_tile_x[1] <= tile_x[1];
    request_tile_y[0] <= hint_select ? hint_head_y : tile_y[0];
    request_tile_y[1] <= tile_y[1];
    request_hit <= hint_select ? 3'b000 : tile_hit;
  end

  // Find the first missing tile
  logic [1:0]             missing_tile;
  logic [TILE_X_BITS-1:0] missing_tile_x;
  logic [TILE_Y_BITS-1:0] missing_tile_y;

  always_comb begin
    if (!request_hit[0]) begin
      missing_tile = 2'd0;
    end else if (!request_hit[1]) begin
      missing_tile = 2'd1;
    end else if (!request_hit[2]) begin
      missing_tile = 2'd2;
    end else begin
      missing_tile = 2'd3;
    end
  end

  assign missing_tile_x = request_tile_x[missing_tile[0]];
  assign missing_tile_y = request_tile_y[missing_tile[1]];

  // Register the victim candidates
  // The masks are taken in the lookup cycle, without the lines that the waiting coordinate
  // matches. That cycle takes no lock, as its requester missed or was a hint, so the masks
  // hold every lock at the allocation.
  logic [LINES-1:0] locked;
  logic [LINES-1:0] free_lines;
  logic [LINES-1:0] dead_lines;
  logic [LINES-1:0] protected_lines;
  logic [LINES-1:0] live_lines;
  logic [LINES-1:0] victim_free;
  logic [LINES-1:0] victim_dead;
  logic [LINES-1:0] victim_protected;
  logic [LINES-1:0] victim_live;

  always_ff @(posedge clk) begin
    victim_free <= free_lines;
    victim_dead <= dead_lines;
    victim_protected <= protected_lines;
    victim_live <= live_lines;
  end

  // Choose the victim
  // Each class keeps its lowest line, and a class counts only when every earlier class is empty.
  // A demand miss takes a live line as the last resort: where every unlocked line is live,
  // nothing else would free one and the lane would wait for ever.
  logic [LINES-1:0]     allowed_protected;
  logic [LINES-1:0]     allowed_live;
  logic [LINES-1:0]     lowest_live;
  logic [LINES-1:0]     lowest_free;
  logic [LINES-1:0]     lowest_dead;
  logic [LINES-1:0]     lowest_protected;
  logic [LINES-1:0]     victim;
  logic [LINES-1:0]     allocate;
  logic [LINE_BITS-1:0] victim_line;
  logic                 found;

  assign allowed_protected = request_hint ? '0 : victim_protected;
  assign allowed_live = request_hint ? '0 : victim_live;

  eis_lowest_line u_lowest_free (
    .lines (victim_free),
    .lowest(lowest_free)
  );

  eis_lowest_line u_lowest_dead (
    .lines (victim_dead),
    .lowest(lowest_dead)
  );

  eis_lowest_line u_lowest_protected (
    .lines (allowed_protected),
    .lowest(lowest_protected)
  );

  eis_lowest_line u_lowest_live (
    .lines (allowed_live),
    .lowest(lowest_live)
  );

  assign victim = lowest_free
                  | (|victim_free ? '0 : lowest_dead)
                  | (|victim_free | |victim_dead ? '0 : lowest_protected)
                  | (|victim_free | |victim_dead | |allowed_protected ? '0 : lowest_live);
  assign found = allocating & (|victim_free | |victim_dead | |allowed_protected | |allowed_live)
                 & ~(request_hint & invalidate & (invalidate_frame == request_frame))
                 & ~request_dropped;
  assign allocate = found ? victim : '0;

  always_comb begin
    victim_line = '0;
    for (int line = 0; line < LINES; line++) begin
      victim_line = victim_line | ({LINE_BITS{victim[line]}} & LINE_BITS'(line));
    end
  end

  // Follow the walk
  logic                   walk_plane;
  logic [TILE_Y_BITS-1:0] walk_floor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_seg <= '0;
      walk_plane <= 1'b0;
      walk_floor <= '0;
    end else if (coord_select) begin
      walk_seg <= head_seg;
      walk_plane <= head_plane;
      walk_floor <= coord_floor;
    end
  end

  // Keep the tags
  logic [LINES-1:0]     line_valid;
  logic [LINES-1:0]     line_plane;
  logic [LINES-1:0]     coord_stamp;
  logic [SEG_BITS-1:0]  coord_stamp_seg;
  logic                 fill_done;
  logic [LINE_BITS-1:0] fill_done_line;

  eis_tag_store u_tag_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .block_frame     (head_frame),
    .block_plane     (head_plane),
    .block_tile_x    (tile_x),
    .block_tile_y    (tile_y),
    .match           (match),
    .hint_frame      (hint_head_frame),
    .hint_plane      (hint_head_plane),
    .hint_tile_x     (hint_head_x),
    .hint_tile_y     (hint_head_y),
    .hint_match      (hint_match),
    .allocate        (allocate),
    .allocate_frame  (request_frame),
    .allocate_plane  (request_plane),
    .allocate_tile_x (missing_tile_x),
    .allocate_tile_y (missing_tile_y),
    .allocate_seg    (request_seg),
    .hint_stamp      (hint_hit ? hint_match : '0),
    .hint_seg        (hint_head_seg),
    .coord_stamp     (coord_stamp),
    .coord_seg       (coord_stamp_seg),
    .fill_done       (fill_done),
    .fill_done_line  (fill_done_line),
    .invalidate      (invalidate),
    .invalidate_frame(invalidate_frame),
    .walk_seg        (walk_seg),
    .walk_plane      (walk_plane),
    .walk_floor      (walk_floor),
    .locked          (locked),
    .exclude         (coord_present ? line_mask : '0),
    .line_valid      (line_valid),
    .line_plane      (line_plane),
    .free_lines      (free_lines),
    .dead_lines      (dead_lines),
    .protected_lines (protected_lines),
    .live_lines      (live_lines)
  );

  // Time the hint
  logic [WAIT_BITS-1:0] hint_wait;

  assign hint_drop_retire = hint_queued & hint_dropped & ~(allocating & request_hint);
  assign hint_retire = hint_hit | (found & request_hint) | hint_drop_retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_wait <= '0;
      hint_overdue <= 1'b0;
    end else begin
      if (!hint_present || hint_select || (allocating && request_hint)) begin
        hint_wait <= '0;
        hint_overdue <= 1'b0;
      end else if (!hint_overdue) begin
        hint_wait <= hint_wait + 1'b1;
        hint_overdue <= (hint_wait == WAIT_BITS'(HINT_WAIT - 1));
      end
    end
  end

  // Track the allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocating <= 1'b0;
      coord_stalled <= 1'b0;
    end else begin
      allocating <= request;
      coord_stalled <= coord_no_credit | (allocating & ~request_hint & ~found);
    end
  end

  // Send fetches
  logic                        credit_return;
  logic [FETCH_COUNT_BITS-1:0] fetch_credits;
  logic [FETCH_COUNT_BITS-1:0] fetch_credits_next;

  assign fetch_credits_next = fetch_credits - FETCH_COUNT_BITS'(found)
                              + FETCH_COUNT_BITS'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      credit_return <= 1'b0;
      fetch_credits <= FETCH_COUNT_BITS'(FETCH_CREDITS);
      credit_ready <= 1'b1;
    end else begin
      fetch_valid <= found;
      credit_return <= fetch_credit;
      fetch_credits <= fetch_credits_next;
      credit_ready <= (fetch_credits_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      fetch_tile_x <= missing_tile_x;
      fetch_tile_y <= missing_tile_y;
      fetch_plane <= request_plane;
      fetch_frame <= request_frame;
      fetch_line <= victim_line;
      fetch_demand <= ~request_hint;
    end
  end

  // Queue and issue bank reads
  logic                       fill_busy;
  logic                       read_valid;
  logic [7:0][7:0]            read_address;
  logic [DESCRIPTOR_BITS-1:0] window_descriptor;

  eis_miss_queue #(
    .DEPTH          (MISS_QUEUE_DEPTH),
    .DESCRIPTOR_BITS(DESCRIPTOR_BITS)
  ) u_miss_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .bank_address     (bank_address),
    .line_mask        (line_mask),
    .descriptor       (descriptor),
    .frame_end        (head_frame_end),
    .frame            (head_frame),
    .seg              (head_seg),
    .line_valid       (line_valid),
    .fill_busy        (fill_busy),
    .win_space        (win_space),
    .result_free      (result_free),
    .locked           (locked),
    .coord_stamp      (coord_stamp),
    .coord_stamp_seg  (coord_stamp_seg),
    .invalidate       (invalidate),
    .invalidate_frame (invalidate_frame),
    .win_issue        (win_issue),
    .read_valid       (read_valid),
    .read_address     (read_address),
    .win_valid        (win_valid),
    .window_descriptor(window_descriptor)
  );

  assign {win_row_rot, win_col_off, win_first_par, win_dx, win_dy, win_px, win_py, win_last} =
      window_descriptor;

  // Write fills
  logic             low_write;
  logic [1:0]       low_row_bank;
  logic [7:0]       low_address;
  logic [1:0][63:0] low_data;
  logic             high_write;
  logic [1:0]       high_row_bank;
  logic [7:0]       high_address;
  logic [1:0][63:0] high_data;

  eis_fill_write u_fill_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_line     (fill_line),
    .fill_row      (fill_row),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .line_plane    (line_plane),
    .fill_busy     (fill_busy),
    .low_write     (low_write),
    .low_row_bank  (low_row_bank),
    .low_address   (low_address),
    .low_data      (low_data),
    .high_write    (high_write),
    .high_row_bank (high_row_bank),
    .high_address  (high_address),
    .high_data     (high_data),
    .fill_done     (fill_done),
    .fill_done_line(fill_done_line)
  );

  // Read and write the banks
  eis_bank_array u_bank_array (
    .clk          (clk),
    .scan_en      (scan_en),
    .low_write    (low_write),
    .low_row_bank (low_row_bank),
    .low_address  (low_address),
    .low_data     (low_data),
    .high_write   (high_write),
    .high_row_bank(high_row_bank),
    .high_address (high_address),
    .high_data    (high_data),
    .read_valid   (read_valid),
    .read_address (read_address),
    .bank_data    (bank_data)
  );

endmodule
