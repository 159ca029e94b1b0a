// Lane bench

module tb_eis_lane;
  import eis_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Clock and reset
  real         period_ns = 1.0;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  longint      edge_count = 0;
  string       test_name = "walk";
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  // Lane ports
  logic                   coord_valid = 1'b0;
  logic [COORD_BITS-1:0]  coord_x = '0;
  logic [COORD_BITS-1:0]  coord_y = '0;
  logic                   coord_plane = 1'b0;
  logic                   coord_comp = 1'b0;
  logic                   coord_frame = 1'b0;
  logic [SEG_BITS-1:0]    coord_seg = '0;
  logic                   coord_last = 1'b0;
  logic                   coord_frame_end = 1'b0;
  logic                   coord_credit;
  logic                   hint_valid = 1'b0;
  logic [TILE_X_BITS-1:0] hint_tile_x = '0;
  logic [TILE_Y_BITS-1:0] hint_tile_y = '0;
  logic                   hint_plane = 1'b0;
  logic                   hint_frame = 1'b0;
  logic [SEG_BITS-1:0]    hint_seg = '0;
  logic                   hint_credit;
  logic                   fetch_valid;
  logic [TILE_X_BITS-1:0] fetch_tile_x;
  logic [TILE_Y_BITS-1:0] fetch_tile_y;
  logic                   fetch_plane;
  logic                   fetch_frame;
  logic [LINE_BITS-1:0]   fetch_line;
  logic                   fetch_demand;
  logic                   fetch_credit = 1'b0;
  logic                   fill_valid = 1'b0;
  logic [LINE_BITS-1:0]   fill_line = '0;
  logic [3:0]             fill_row = '0;
  logic                   fill_last = 1'b0;
  logic [255:0]           fill_data = '0;
  logic                   cfg_valid = 1'b0;
  logic [PHASE_BITS-1:0]  cfg_addr = '0;
  logic [31:0]            cfg_data = '0;
  logic                   sample_valid;
  logic [15:0]            sample_data;
  logic                   sample_last;
  logic                   sample_credit = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  eis_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .hint_valid     (hint_valid),
    .hint_tile_x    (hint_tile_x),
    .hint_tile_y    (hint_tile_y),
    .hint_plane     (hint_plane),
    .hint_frame     (hint_frame),
    .hint_seg       (hint_seg),
    .hint_credit    (hint_credit),
    .fetch_valid    (fetch_valid),
    .fetch_tile_x   (fetch_tile_x),
    .fetch_tile_y   (fetch_tile_y),
    .fetch_plane    (fetch_plane),
    .fetch_frame    (fetch_frame),
    .fetch_line     (fetch_line),
    .fetch_demand   (fetch_demand),
    .fetch_credit   (fetch_credit),
    .fill_valid     (fill_valid),
    .fill_line      (fill_line),
    .fill_row       (fill_row),
    .fill_last      (fill_last),
    .fill_data      (fill_data),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_last    (sample_last),
    .sample_credit  (sample_credit),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Hint wait at the tag port, and the edges that the hint input, allocation and fetch registers add
  localparam int HINT_WAIT = 16;
  localparam int HINT_SLACK = 3;

  // Run state
  int errors = 0;
  int checked = 0;
  logic signed [7:0] coef [32][4];
  int frame_of_parity [2] = '{0, 1};
  bit line_seen [LINES];
  int fetch_total = 0;
  int demand_total = 0;
  int back_to_back_tiles = 0;
  longint last_fetch_edge = 0;
  longint last_hint_edge = 0;
  int coord_gaps = 0;
  int hint_gaps = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at edge %0d: %s", edge_count, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // Source image
  function automatic logic [9:0] source_sample(input int frame, input bit plane, input bit comp,
                                               input int x, input int y);
    logic [31:0] h;
    h = 32'h9e37_79b9 * (x + 1) ^ 32'h85eb_ca6b * (y + 3) ^ 32'hc2b2_ae35 * (frame + 7);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b_3c6d;
    h = h ^ (h >> 12) ^ {plane, comp, 30'd0};
    h = h * 32'h297a_2d39;
    h = h ^ (h >> 15);
    return h[9:0];
  endfunction

  function automatic logic [255:0] tile_row(input int frame, input bit plane,
                                            input int tile_x, input int tile_y, input int row);
    logic [255:0] data;
    logic [9:0]   value;
    int           y;
    y = 16 * tile_y + row;
    for (int i = 0; i < 16; i++) begin
      if (plane) begin
        value = source_sample(frame, 1'b1, i[0], 8 * tile_x + i / 2, y);
      end else begin
        value = source_sample(frame, 1'b0, 1'b0, 16 * tile_x + i, y);
      end

      // Fill the unused low bits, which the lane must ignore
      data[16 * i +: 16] = {value, 6'(i * 11 + row * 5 + tile_x)};
    end
    return data;
  endfunction

  // Coefficient table
  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  task automatic make_cubic_table();
    for (int p = 0; p < 32; p++) begin
      real t;
      int  w [4];
      t = p / 32.0;
      w[0] = $rtoi(64.0 * (-t * t * t + 2.0 * t * t - t) / 2.0 - 0.5);
      w[2] = $rtoi(64.0 * (-3.0 * t * t * t + 4.0 * t * t + t) / 2.0 + 0.5);
      w[3] = $rtoi(64.0 * (t * t * t - t * t) / 2.0 - 0.5);
      w[1] = 64 - w[0] - w[2] - w[3];
      for (int k = 0; k < 4; k++) begin
        coef[p][k] = 8'(w[k]);
      end
    end
  endtask

  task automatic make_random_table();
    for (int p = 0; p < 32; p++) begin
      for (int k = 0; k < 4; k++) begin
        coef[p][k] = 8'($urandom);
      end
    end
  endtask

  task automatic write_table();
    for (int p = 0; p < 32; p++) begin
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_addr = 5'(p);
      cfg_data = {coef[p][3], coef[p][2], coef[p][1], coef[p][0]};
    end
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  // Reference filter
  typedef struct {
    int frame;
    bit plane;
    bit comp;
    int block_x;
    int block_y;
    int shift_x;
    int shift_y;
    int phase_x;
    int phase_y;
    int seg;
    bit last;
    bit frame_end;
  } coord_t;

  function automatic int block_sample(input coord_t c, input int row, input int column);
    return int'(source_sample(c.frame, c.plane, c.comp, c.block_x + column, c.block_y + row));
  endfunction

  function automatic logic [15:0] expected_sample(input coord_t c);
    longint h [4];
    longint v;
    longint out;
    for (int r = 0; r < 4; r++) begin
      h[r] = 0;
      for (int k = 0; k < 4; k++) begin
        h[r] += longint'(coef[c.phase_x][k]) * block_sample(c, r, clamp(k + c.shift_x, 0, 3));
      end
    end
    v = 0;
    for (int k = 0; k < 4; k++) begin
      v += longint'(coef[c.phase_y][k]) * h[clamp(k + c.shift_y, 0, 3)];
    end
    out = (v + 2048) >>> 12;
    if (out < 0) out = 0;
    if (out > 1023) out = 1023;
    return {10'(out), 6'b0};
  endfunction

  // Window from a source position, 16 fraction bits
  function automatic void window(input longint position, input int size,
                                 output int origin, output int shift, output int phase);
    longint whole;
    whole = position >>> 16;
    phase = int'((position >>> 11) & 31);
    origin = clamp(int'(whole) - 1, 0, size - 4);
    shift = clamp(int'(whole) - 1 - origin, -3, 3);
  endfunction

  // Coordinate source
  int coord_credits = COORD_CREDITS;
  int hint_credits = HINT_CREDITS;
  int coord_gap_percent = 0;
  coord_t expected [$];
  longint sent_edge [$];

  always @(negedge clk) begin
    if (rst_n && coord_credit) begin
      coord_credits++;
      if (coord_credits > COORD_CREDITS) fail("coordinate credit beyond its count");
    end
    if (rst_n && hint_credit) begin
      hint_credits++;
      if (hint_credits > HINT_CREDITS) fail("hint credit beyond its count");
    end
  end

  task automatic send_coord(input coord_t c);
    while (coord_credits == 0 || ($urandom % 100) < coord_gap_percent) begin
      @(negedge clk);
      coord_valid = 1'b0;
    end
    coord_credits--;
    frame_of_parity[c.frame % 2] = c.frame;
    expected.push_back(c);
    sent_edge.push_back(edge_count + 1);
    coord_valid = 1'b1;
    coord_x = {3'(c.shift_x), 5'(c.phase_x), 13'(c.block_x)};
    coord_y = {3'(c.shift_y), 5'(c.phase_y), 13'(c.block_y)};
    coord_plane = c.plane;
    coord_comp = c.comp;
    coord_frame = c.frame[0];
    coord_seg = 2'(c.seg);
    coord_last = c.last;
    coord_frame_end = c.frame_end;
    @(negedge clk);
    coord_valid = 1'b0;
  endtask

  // Send queued hints as credits allow
  typedef struct {
    int frame;
    bit plane;
    int tile_x;
    int tile_y;
    int seg;
  } hint_t;

  hint_t hints [$];

  task automatic send_hint(input int frame, input bit plane, input int tile_x, input int tile_y,
                           input int seg);
    hint_t h;
    h.frame = frame;
    h.plane = plane;
    h.tile_x = tile_x;
    h.tile_y = tile_y;
    h.seg = seg;
    hints.push_back(h);
  endtask

  initial begin
    forever begin
      @(negedge clk);
      hint_valid = 1'b0;
      if (hints.size() != 0 && hint_credits != 0) begin
        hint_t h;
        h = hints.pop_front();
        hint_credits--;
        hint_valid = 1'b1;
        hint_tile_x = 9'(h.tile_x);
        hint_tile_y = 9'(h.tile_y);
        hint_plane = h.plane;
        hint_frame = h.frame[0];
        hint_seg = 2'(h.seg);
        last_hint_edge = edge_count + 1;
        hint_gaps = coord_gaps;
      end
    end
  end

  // Count the edges that take no coordinate
  always @(negedge clk) begin
    if (!coord_valid) coord_gaps++;
  end

  function automatic coord_t make_coord(input int frame, input bit plane, input bit comp,
                                        input int block_x, input int block_y);
    coord_t c;
    c.frame = frame;
    c.plane = plane;
    c.comp = comp;
    c.block_x = block_x;
    c.block_y = block_y;
    c.shift_x = 0;
    c.shift_y = 0;
    c.phase_x = int'($urandom % 32);
    c.phase_y = int'($urandom % 32);
    c.seg = frame % 4;
    c.last = 1'b0;
    c.frame_end = 1'b0;
    return c;
  endfunction

  // Fill server
  typedef struct {
    int  tile_x;
    int  tile_y;
    bit  plane;
    int  frame;
    int  line;
    bit  demand;
    longint ready;
  } fetch_t;

  int     fill_latency_min = 20;
  int     fill_latency_max = 60;
  int     fill_gap_percent = 0;
  int     take_delay_max = 3;
  bit     fill_hold = 1'b0;
  bit     take_hold = 1'b0;
  fetch_t requests [$];
  fetch_t taken [$];
  fetch_t fetch_log [$];
  longint fetch_log_edge [$];
  int     fetch_log_gaps [$];

  // Watch fetch requests
  always @(negedge clk) begin
    if (rst_n && fetch_valid) begin
      fetch_t f;
      f.tile_x = int'(fetch_tile_x);
      f.tile_y = int'(fetch_tile_y);
      f.plane = fetch_plane;
      f.frame = frame_of_parity[fetch_frame];
      f.line = int'(fetch_line);
      f.demand = fetch_demand;
      f.ready = 0;
      requests.push_back(f);
      fetch_log.push_back(f);
      fetch_log_edge.push_back(edge_count);
      fetch_log_gaps.push_back(coord_gaps);
      last_fetch_edge = edge_count;
      line_seen[fetch_line] = 1'b1;
      fetch_total++;
      if (fetch_demand) demand_total++;
      if (requests.size() > FETCH_CREDITS) fail("fetch sent without a credit");
    end
  end

  // Take requests, demand first, and return their credits
  initial begin
    forever begin
      int pick;
      @(negedge clk);
      fetch_credit = 1'b0;
      if (take_hold || requests.size() == 0) continue;
      if (($urandom % (take_delay_max + 1)) != 0) continue;
      pick = 0;
      foreach (requests[i]) begin
        if (requests[i].demand) begin
          pick = i;
          break;
        end
      end
      requests[pick].ready = edge_count + fill_latency_min
                             + $urandom % (fill_latency_max - fill_latency_min + 1);
      taken.push_back(requests[pick]);
      requests.delete(pick);
      fetch_credit = 1'b1;
    end
  end

  // Deliver taken tiles in order, sixteen rows back to back
  initial begin
    longint last_tile_end = -10;
    forever begin
      @(negedge clk);
      fill_valid = 1'b0;
      fill_last = 1'b0;
      if (fill_hold || taken.size() == 0 || taken[0].ready > edge_count) continue;
      if (($urandom % 100) < fill_gap_percent) continue;
      if (last_tile_end == edge_count) back_to_back_tiles++;
      for (int row = 0; row < 16; row++) begin
        fill_valid = 1'b1;
        fill_line = 5'(taken[0].line);
        fill_row = 4'(row);
        fill_last = (row == 15);
        fill_data = tile_row(taken[0].frame, taken[0].plane, taken[0].tile_x, taken[0].tile_y, row);
        if (row < 15) @(negedge clk);
      end
      last_tile_end = edge_count + 1;
      void'(taken.pop_front());
    end
  end

  // Sample sink and checker
  int  sample_delay_max = 0;
  int  sample_credits_owed = 0;
  longint last_sample_edge = 0;
  longint latency_seen [$];

  always @(negedge clk) begin
    if (rst_n && sample_valid) begin
      last_sample_edge = edge_count;
      if (expected.size() == 0) begin
        fail("sample with no coordinate outstanding");
      end else begin
        coord_t c;
        logic [15:0] want;
        c = expected.pop_front();
        latency_seen.push_back(edge_count - sent_edge.pop_front());
        want = expected_sample(c);
        checked++;
        if (sample_data !== want || sample_last !== c.last) begin
          fail($sformatf("sample %0d frame %0d plane %0d comp %0d block (%0d,%0d) shift (%0d,%0d) phase (%0d,%0d): got %h last %b, want %h last %b",
                         checked, c.frame, c.plane, c.comp, c.block_x, c.block_y, c.shift_x, c.shift_y,
                         c.phase_x, c.phase_y, sample_data, sample_last, want, c.last));
        end
      end
      sample_credits_owed++;
    end
  end

  // Return sample credits after a random delay
  initial begin
    forever begin
      @(negedge clk);
      sample_credit = 1'b0;
      if (sample_credits_owed > 0 && ($urandom % (sample_delay_max + 1)) == 0) begin
        sample_credits_owed--;
        sample_credit = 1'b1;
      end
    end
  end

  // Wait for every coordinate and credit to come back
  task automatic drain(input int limit);
    longint start;
    start = edge_count;
    while (expected.size() != 0 || coord_credits != COORD_CREDITS || hint_credits != HINT_CREDITS
           || hints.size() != 0 || requests.size() != 0 || taken.size() != 0 || sample_credits_owed != 0) begin
      @(negedge clk);
      if (edge_count - start > limit) begin
        fail($sformatf("drain timed out with %0d samples, %0d coordinate and %0d hint credits outstanding",
                       expected.size(), COORD_CREDITS - coord_credits, HINT_CREDITS - hint_credits));
        break;
      end
    end
    repeat (20) @(negedge clk);
  endtask

  // Walk one segment at identity, with the next segment's hints
  task automatic walk_segment(input int frame, input int seg, input bit plane, input int stripe,
                              input int band, input longint offset_x, input longint offset_y,
                              input bit last_of_frame, input bit hint_next);
    int width;
    int rows;
    int plane_width;
    int plane_height;
    int hinted_row;
    width = plane ? 32 : 64;
    rows = plane ? 16 : 32;
    plane_width = plane ? 128 * 2 : 256 * 2;
    plane_height = plane ? 16 * 2 : 32 * 2;
    hinted_row = -1;
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < width; column++) begin
        for (int comp = 0; comp <= int'(plane); comp++) begin
          coord_t c;
          longint position_x;
          longint position_y;
          int tile_row_top;
          position_x = longint'(width * stripe + column) * 65536 + offset_x;
          position_y = longint'(rows * band + row) * 65536 + offset_y;
          c = make_coord(frame, plane, comp[0], 0, 0);
          c.seg = seg % 4;
          window(position_x, plane_width, c.block_x, c.shift_x, c.phase_x);
          window(position_y, plane_height, c.block_y, c.shift_y, c.phase_y);
          c.last = (row == rows - 1) && (column == width - 1) && (comp == int'(plane));
          c.frame_end = c.last && last_of_frame;

          // Hint the next stripe's tile row once this walk reaches it
          tile_row_top = c.block_y / 16;
          if (hint_next && tile_row_top > hinted_row) begin
            hinted_row = tile_row_top;
            for (int tx = (width * (stripe + 1)) / (plane ? 8 : 16) - 1;
                 tx <= (width * (stripe + 2)) / (plane ? 8 : 16); tx++) begin
              send_hint(frame, plane, tx, tile_row_top, seg + 1);
            end
          end
          send_coord(c);
        end
      end
    end
  endtask

  // Runs

  task automatic run_latency();
    coord_t c;
    longint driven;
    longint captured;
    longint seen;
    make_cubic_table();
    write_table();

    // Load the tile with a first miss
    c = make_coord(0, 1'b0, 1'b0, 36, 20);
    send_coord(c);
    drain(5000);

    // Send one hit with the queue empty, no fill and the output free
    @(negedge clk);
    driven = edge_count;
    captured = driven + 1;
    c = make_coord(0, 1'b0, 1'b0, 37, 21);
    send_coord(c);
    seen = 0;
    while (seen == 0 && edge_count < captured + 100) begin
      @(negedge clk);
      if (sample_valid) seen = edge_count;
    end
    $display("latency: coordinate driven after edge %0d, captured by the input register at edge %0d",
             driven, captured);
    $display("latency: sample_valid first high after edge %0d, %0d edges after capture (%0d cycles)",
             seen, seen - captured, seen - captured + 1);
    if (seen - captured != 11) fail($sformatf("hit latency %0d edges, want 11", seen - captured));
    drain(1000);
  endtask

  task automatic run_walk(input bit chroma_only);
    make_cubic_table();
    write_table();
    for (int stripe = 0; stripe < 3; stripe++) begin
      if (!chroma_only) begin
        $display("walk: luma stripe %0d", stripe);
        walk_segment(0, stripe, 1'b0, stripe, 0, 40'sd24_576, 40'sd13_000, 1'b0, stripe < 2);
      end
    end
    for (int stripe = 0; stripe < 3; stripe++) begin
      $display("walk: chroma stripe %0d", stripe);
      walk_segment(0, 3 + stripe, 1'b1, stripe, 0, 40'sd50_000, 40'sd7_000, stripe == 2, stripe < 2);
    end
    drain(20000);
  endtask

  // Random blocks over 104 tiles, with a new segment every six coordinates
  // In one segment every cached tile stays live, so a demand miss can find no victim at all.
  task automatic run_misses(input bit one_segment);
    make_random_table();
    write_table();
    fill_latency_min = 5;
    fill_latency_max = 300;
    for (int i = 0; i < 1500; i++) begin
      coord_t c;
      c = make_coord(0, 1'b0, 1'b0, int'($urandom % 200), int'($urandom % 120));
      c.shift_x = int'($urandom % 7) - 3;
      c.shift_y = int'($urandom % 7) - 3;
      c.seg = one_segment ? 0 : (i / 6) % 4;
      c.last = one_segment ? (i == 1499) : (i % 6) == 5;
      send_coord(c);
      if (i % 500 == 499) $display("misses: %0d coordinates sent", i + 1);
    end
    drain(20000);
    for (int l = 16; l < LINES; l++) begin
      if (!line_seen[l]) fail($sformatf("no fill for line %0d", l));
    end
  endtask

  task automatic run_back_to_back();
    make_cubic_table();
    write_table();
    fill_latency_min = 1;
    fill_latency_max = 1;
    take_delay_max = 0;
    for (int i = 0; i < 400; i++) begin
      coord_t c;
      int tile;
      tile = i % 40;
      c = make_coord(0, i[0], i[1] & i[0], 16 * (tile % 8) + 14, 16 * (tile / 8) + 14);
      c.last = (i % 40) == 39;
      send_coord(c);
    end
    drain(20000);
    $display("back to back: %0d tiles followed another without a gap", back_to_back_tiles);
    if (back_to_back_tiles == 0) fail("no tiles were delivered back to back");
  endtask

  task automatic wait_fetches(input int count);
    longint start;
    start = edge_count;
    while (fetch_total < count && edge_count - start < 2000) @(negedge clk);
    $display("victim: %0d fetches sent, %0d expected", fetch_total, count);
    if (fetch_total != count) fail("the lane did not fill the lines as planned");
  endtask

  // Fill every line but one with held misses and hints, then hint with only that line left
  task automatic run_victim(input bit hint_overdue);
    coord_t c;
    int misses;
    int credits_before;
    make_cubic_table();
    write_table();

    $display("victim: load tile A");
    c = make_coord(0, 1'b0, 1'b0, 16 * 30, 16 * 10);
    c.seg = 1;
    send_coord(c);
    drain(5000);

    misses = hint_overdue ? 6 : 7;
    $display("victim: hold fills and queue %0d misses on four tiles each", misses);
    fill_hold = 1'b1;
    for (int i = 0; i < misses; i++) begin
      c = make_coord(0, 1'b0, 1'b0, 16 * (2 * i) + 14, 14);
      c.seg = 1;
      send_coord(c);
    end
    if (!hint_overdue) begin
      c = make_coord(0, 1'b0, 1'b0, 16 * 0 + 14, 14);
      c.seg = 1;
      send_coord(c);
    end

    wait_fetches(1 + 4 * misses);

    $display("victim: take the remaining free lines with hints");
    for (int i = 0; i < LINES - 1 - 4 * misses; i++) begin
      send_hint(0, 1'b0, 20 + i, 5, 2);
    end
    wait_fetches(LINES);
    repeat (20) @(negedge clk);

    if (hint_overdue) begin
      $display("victim: a hint with no victim while hits on tile A arrive");
      send_hint(0, 1'b0, 28, 5, 2);
      repeat (30) @(negedge clk);
      credits_before = coord_credits;
      for (int i = 0; i < 4; i++) begin
        c = make_coord(0, 1'b0, 1'b0, 16 * 30 + i, 16 * 10 + 3);
        c.seg = 1;
        send_coord(c);
      end
      repeat (200) @(negedge clk);
      $display("victim: %0d of 4 coordinate credits came back past the waiting hint",
               coord_credits - credits_before + 4);
      if (coord_credits - credits_before + 4 < 2) fail("the waiting hint blocks the coordinates");
    end else begin
      $display("victim: a hit on tile A behind the full queue, then a hint for tile B");
      c = make_coord(0, 1'b0, 1'b0, 16 * 30 + 5, 16 * 10 + 6);
      c.seg = 1;
      send_coord(c);
      repeat (4) @(negedge clk);
      send_hint(0, 1'b0, 28, 5, 2);
      repeat (200) @(negedge clk);
    end

    $display("victim: release the fills");
    fill_hold = 1'b0;
    drain(20000);
  endtask

  // Frame N leaves tiles behind that frame N+2 must not hit
  task automatic run_frames();
    coord_t c;
    make_cubic_table();
    write_table();
    for (int frame = 0; frame < 3; frame++) begin
      $display("frames: frame %0d", frame);
      for (int i = 0; i < 40; i++) begin
        c = make_coord(frame, 1'b0, 1'b0, 4 * i + 2, 8 + (i % 5));
        c.last = (i == 39);
        c.frame_end = (i == 39);
        if (frame == 1) c.block_y += 40;

        // Hint a tile that the frame does not read, as its end goes by
        if (i == 38) send_hint(frame, 1'b0, 12, 3, frame % 4);
        send_coord(c);
      end
      drain(20000);
    end

    $display("frames: frame 4 reads the hinted tile of frame 2");
    c = make_coord(4, 1'b0, 1'b0, 16 * 12 + 3, 16 * 3 + 2);
    c.last = 1'b1;
    c.frame_end = 1'b1;
    send_coord(c);
    drain(20000);

    // Sweep the fetch credits' return over the frame-end invalidation
    take_delay_max = 0;
    for (int delay = 0; delay < FRAME_END_SWEEP; delay++) begin
      frame_end_case(5 + 3 * delay, delay);
    end
    take_delay_max = 3;
  endtask

  // Hints that wait for a fetch credit as their frame ends
  // Frame N reads tile (1, 1), and prefetches hold every fetch credit while HINT_CREDITS more
  // hints of frame N wait in the lane. The credits come back one per edge, from delay edges
  // after the waiting starts, and frame N's last coordinate is sent FRAME_END_EDGE edges after
  // it. Over the sweep a waiting hint takes the tag match in every cycle around the frame-end
  // invalidation. Frame N+2 then reads the waiting hints' tiles, which must not hit.
  localparam int FRAME_END_SWEEP = 16;
  localparam int FRAME_END_EDGE = 12;

  task automatic frame_end_case(input int frame, input int delay);
    coord_t c;
    longint start;
    $display("frames: frame %0d, fetch credits back from edge %0d, last coordinate at edge %0d",
             frame, delay, FRAME_END_EDGE);

    // Fetch the frame's tile
    c = make_coord(frame, 1'b0, 1'b0, 16 * 1 + 4, 16 * 1 + 4);
    send_coord(c);
    while (expected.size() != 0) @(negedge clk);

    // Hold every fetch credit
    take_hold = 1'b1;
    for (int i = 0; i < FETCH_CREDITS; i++) send_hint(frame, 1'b0, 4 + i, 5, frame % 4);
    start = edge_count;
    while (requests.size() != FETCH_CREDITS && edge_count - start < 500) @(negedge clk);
    if (requests.size() != FETCH_CREDITS) fail("prefetches did not take every fetch credit");

    // Queue hints that wait for a credit
    for (int i = 0; i < HINT_CREDITS; i++) send_hint(frame, 1'b0, 10 + i, 7, frame % 4);
    while (hints.size() != 0) @(negedge clk);
    repeat (4) @(negedge clk);

    // Return the credits and end the frame
    c = make_coord(frame, 1'b0, 1'b0, 16 * 1 + 6, 16 * 1 + 6);
    c.last = 1'b1;
    c.frame_end = 1'b1;
    fork
      begin
        repeat (delay) @(negedge clk);
        take_hold = 1'b0;
      end
      begin
        repeat (FRAME_END_EDGE) @(negedge clk);
        send_coord(c);
      end
    join
    drain(5000);

    // End a frame of the other parity
    c = make_coord(frame + 1, 1'b0, 1'b0, 16 * 2 + 4, 16 * 1 + 4);
    c.last = 1'b1;
    c.frame_end = 1'b1;
    send_coord(c);
    drain(5000);

    // Read the hinted tiles in frame N+2
    for (int i = 0; i < HINT_CREDITS; i++) begin
      c = make_coord(frame + 2, 1'b0, 1'b0, 16 * (10 + i) + 4, 16 * 7 + 4);
      c.last = (i == HINT_CREDITS - 1);
      c.frame_end = c.last;
      send_coord(c);
    end
    drain(5000);
  endtask

  // A prefetch of frame N is still pending when frame N+2 reads its tile
  task automatic run_stale();
    coord_t c;
    longint start;
    make_cubic_table();
    write_table();

    $display("stale: hint tile X in frame 0 and hold its fill");
    take_hold = 1'b1;
    send_hint(0, 1'b0, 9, 6, 0);
    start = edge_count;
    while (requests.size() == 0 && edge_count - start < 200) @(negedge clk);
    if (requests.size() == 0) fail("no prefetch for the hint");

    // Keep the prefetch out of the engine while frames 0 and 1 end
    while (requests.size() != 0 && requests[0].demand == 1'b0 && requests[0].tile_x == 9) begin
      fetch_t held;
      held = requests.pop_front();
      fork
        automatic fetch_t stale_fetch = held;
        begin
          wait (frame_of_parity[0] == 2 && expected.size() == 0);
          repeat (50) @(negedge clk);
          $display("stale: release the frame 0 prefetch");
          requests.push_front(stale_fetch);
        end
      join_none
    end
    take_hold = 1'b0;

    for (int frame = 0; frame < 2; frame++) begin
      $display("stale: frame %0d ends", frame);
      c = make_coord(frame, 1'b0, 1'b0, 16 * 2 + 1, 16 * 1 + 1);
      c.last = 1'b1;
      c.frame_end = 1'b1;
      send_coord(c);
      while (expected.size() != 0) @(negedge clk);
    end

    $display("stale: frame 2 reads tile X");
    c = make_coord(2, 1'b0, 1'b0, 16 * 9 + 4, 16 * 6 + 4);
    c.last = 1'b1;
    c.frame_end = 1'b1;
    send_coord(c);
    drain(20000);
  endtask

  task automatic run_stalls();
    make_random_table();
    write_table();
    fill_latency_min = 1;
    fill_latency_max = 400;
    fill_gap_percent = 60;
    take_delay_max = 6;
    sample_delay_max = 8;
    coord_gap_percent = 30;
    for (int i = 0; i < 2500; i++) begin
      coord_t c;
      bit plane;
      plane = 1'($urandom);
      c = make_coord(i / 1000, plane, plane & 1'($urandom), int'($urandom % 100), int'($urandom % 60));
      c.shift_x = int'($urandom % 7) - 3;
      c.shift_y = int'($urandom % 7) - 3;
      c.seg = (i / 250) % 4;
      c.last = (i % 250) == 249;
      c.frame_end = (i % 1000) == 999;
      if (i % 50 == 0) send_hint(i / 1000, 1'b0, int'($urandom % 14), int'($urandom % 5), (i / 250 + 1) % 4);
      send_coord(c);
      if (i % 500 == 499) $display("stalls: %0d coordinates sent", i + 1);
      if (c.frame_end) drain(40000);
    end
    drain(40000);
  endtask

  // Victim choice and hint wait, each from a reset
  // The reset clears the coefficient table too, so write it again.
  task automatic reset_lane();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    write_table();
  endtask

  // Read one tile of frame 0 with a window that stays inside it
  task automatic read_tile(input int seg, input int tile_x, input int tile_y);
    coord_t c;
    c = make_coord(0, 1'b0, 1'b0, 16 * tile_x + 4, 16 * tile_y + 4);
    c.seg = seg;
    send_coord(c);
  endtask

  // Check the fetches sent since index first: how many, and the line of the first
  task automatic check_fetches(input string step, input int first, input int count, input int line,
                               input bit demand);
    $display("victims: %s: %0d fetches, want %0d", step, fetch_log.size() - first, count);
    if (fetch_log.size() - first != count) begin
      fail($sformatf("%s: %0d fetches, want %0d", step, fetch_log.size() - first, count));
    end
    if (line >= 0 && fetch_log.size() > first) begin
      $display("victims: %s: first fetch tile (%0d,%0d) line %0d %s, want line %0d %s", step,
               fetch_log[first].tile_x, fetch_log[first].tile_y, fetch_log[first].line,
               fetch_log[first].demand ? "demand" : "prefetch", line, demand ? "demand" : "prefetch");
      if (fetch_log[first].line != line || fetch_log[first].demand != demand) begin
        fail($sformatf("%s: victim line %0d, want line %0d", step, fetch_log[first].line, line));
      end
    end
  endtask

  task automatic run_victims();
    coord_t c;
    int first;
    longint wait_edges;
    make_cubic_table();

    // Protected class: lines 0 to 4 live, 5 to 31 hinted for the next segment
    $display("victims: a demand miss with only live and protected lines takes the lowest protected line");
    reset_lane();
    for (int tx = 0; tx < 5; tx++) read_tile(0, tx, 4);
    drain(5000);
    for (int tx = 0; tx < LINES - 5; tx++) send_hint(0, 1'b0, tx, 6, 1);
    drain(5000);
    first = fetch_log.size();
    read_tile(0, 10, 4);
    drain(5000);
    check_fetches("protected", first, 1, 5, 1'b1);

    // Exclusion: lines 24 and 25 dead, the rest hinted, the missing window also reads line 24
    $display("victims: a demand miss never takes a line that its own window reads");
    reset_lane();
    for (int tx = 0; tx < 24; tx++) read_tile(0, tx, 6);
    read_tile(0, 30, 1);
    read_tile(0, 28, 1);
    for (int tx = 24; tx < 30; tx++) read_tile(0, tx, 6);
    drain(5000);
    for (int tx = 0; tx < 30; tx++) send_hint(0, 1'b0, tx, 6, 1);
    drain(5000);
    first = fetch_log.size();
    c = make_coord(0, 1'b0, 1'b0, 16 * 30 + 14, 16 * 1 + 4);
    c.seg = 1;
    send_coord(c);
    drain(5000);
    check_fetches("exclusion", first, 1, 25, 1'b1);

    // Stamp ahead: a hinted tile read by the current segment keeps its stamp and stays protected
    $display("victims: a hinted tile read by the current segment is no victim for a later hint");
    reset_lane();
    for (int tx = 0; tx < 5; tx++) read_tile(0, tx, 10);
    drain(5000);
    send_hint(0, 1'b0, 5, 2, 1);
    drain(5000);
    read_tile(0, 6, 10);
    read_tile(0, 7, 2);
    for (int tx = 8; tx < LINES; tx++) read_tile(0, tx, 10);
    read_tile(0, 5, 2);
    read_tile(0, 0, 10);
    drain(5000);
    first = fetch_log.size();
    send_hint(0, 1'b0, 20, 12, 1);
    drain(5000);
    check_fetches("stamp ahead", first, 1, 7, 1'b0);

    // Hint wait: a hint behind a stream of hits goes ahead only after HINT_WAIT cycles
    $display("victims: a hint behind a stream of hits waits %0d cycles", HINT_WAIT);
    reset_lane();
    read_tile(0, 2, 2);
    drain(5000);
    repeat (40) @(negedge clk);
    first = fetch_log.size();
    for (int i = 0; i < 120; i++) begin
      if (i == 40) send_hint(0, 1'b0, 9, 9, 1);
      c = make_coord(0, 1'b0, 1'b0, 16 * 2 + i % 12, 16 * 2 + (i / 12) % 12);
      send_coord(c);
    end
    drain(5000);
    check_fetches("hint wait", first, 1, 1, 1'b0);
    if (fetch_log.size() > first) begin
      wait_edges = fetch_log_edge[first] - last_hint_edge;
      $display("victims: hint taken at edge %0d, its fetch at edge %0d (%0d edges), %0d edges without a coordinate between",
               last_hint_edge, fetch_log_edge[first], wait_edges, fetch_log_gaps[first] - hint_gaps);
      if (fetch_log_gaps[first] != hint_gaps) fail("the coordinate stream paused while the hint waited");
      if (wait_edges < HINT_WAIT || wait_edges > HINT_WAIT + HINT_SLACK) begin
        fail($sformatf("hint fetch %0d edges after the hint, want %0d to %0d", wait_edges, HINT_WAIT,
                       HINT_WAIT + HINT_SLACK));
      end
    end
  endtask

  // Watchdog
  longint watchdog_edges = 400000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    wait (edge_count > watchdog_edges);
    $display("BENCH FAIL: watchdog after %0d edges, %0d samples checked, %0d outstanding, %0d coordinate credits, %0d hints waiting, %0d fetches waiting, %0d tiles to deliver, last fetch at edge %0d, last sample at edge %0d",
             edge_count, checked, expected.size(), coord_credits, hints.size(), requests.size(), taken.size(),
             last_fetch_edge, last_sample_edge);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    // Reset
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    case (test_name)
      "latency":     run_latency();
      "walk":        run_walk(1'b0);
      "chroma":      run_walk(1'b1);
      "misses":      run_misses(1'b0);
      "crowded":     run_misses(1'b1);
      "backtoback":  run_back_to_back();
      "r16":         run_victim(1'b0);
      "hintwait":    run_victim(1'b1);
      "frames":      run_frames();
      "stale":       run_stale();
      "stalls":      run_stalls();
      "victims":     run_victims();
      default:       fail({"unknown test ", test_name});
    endcase

    $display("%s: %0d samples checked, %0d fetches (%0d demand), %0d errors",
             test_name, checked, fetch_total, demand_total, errors);
    if (checked == 0) fail("no sample was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
