// Grassquit-EIS top testbench

module tb_grassquit_eis;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_FRAMES = 40;
  localparam int FRAME_WORDS = 16;
  localparam int KEYFRAME_WORDS = 1024;

  // Words of a frame record in frames.hex
  localparam int FIELD_PARITY = 0;
  localparam int FIELD_BUFFER = 1;
  localparam int FIELD_LUMA_LO = 2;
  localparam int FIELD_LUMA_HI = 3;
  localparam int FIELD_CHROMA_LO = 4;
  localparam int FIELD_CHROMA_HI = 5;
  localparam int FIELD_STRIDE = 6;
  localparam int FIELD_GEOMETRY = 7;
  localparam int FIELD_KEYFRAMES = 8;
  localparam int FIELD_FIRST_KEYFRAME = 9;
  localparam int FIELD_ROW_BYTES = 10;
  localparam int FIELD_ROWS = 11;
  localparam int FIELD_CHECKED = 12;
  localparam int RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 2;
  localparam longint LANE_SAMPLES_PER_KCYCLE = 747;
  localparam int DEMAND_PERCENT = 5;
  localparam int STALL_LEAD = 2500;
  localparam int STALL_MIN = 2000;
  localparam int STALL_MAX = 8000;
  localparam int REUSE_STALLED_FRAMES = 5;
  localparam int REUSE_BLANK_CYCLES = 2000;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_OK = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;
  localparam logic [31:0] STATUS_BUSY = 32'd1;
  localparam logic [31:0] STATUS_RESET = 32'd2;
  localparam logic [31:0] STATUS_NO_REGISTER = 32'd3;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_LEAD = 16'h0003;
  localparam logic [15:0] REG_KF_CREDIT = 16'h0004;
  localparam logic [15:0] REG_KF_WRITE_SLOT = 16'h0005;
  localparam logic [15:0] REG_AXI_ERR_COUNT = 16'h0006;
  localparam logic [15:0] REG_AXI_DROP_COUNT = 16'h0007;
  localparam logic [15:0] REG_DEMAND_COUNT = 16'h0008;
  localparam logic [15:0] REG_FETCH_COUNT = 16'h0009;
  localparam logic [15:0] REG_FRAME = 16'h0010;
  localparam logic [15:0] REG_COEF = 16'h0100;
  localparam logic [15:0] REG_KEYFRAME = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h45495301;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [3:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   sample_valid;
  logic [3:0]   sample_ready;
  logic [63:0]  sample_data;
  logic [3:0]   sample_last;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;

  grassquit_eis dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_data   (sample_data),
    .sample_last   (sample_last),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  eis_axi_memory u_memory (
    .clk    (clk),
    .rst_n  (rst_n),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr (axi_araddr),
    .arid   (axi_arid),
    .arlen  (axi_arlen),
    .arsize (axi_arsize),
    .arburst(axi_arburst),
    .arcache(axi_arcache),
    .arprot (axi_arprot),
    .rvalid (axi_rvalid),
    .rready (axi_rready),
    .rdata  (axi_rdata),
    .rid    (axi_rid),
    .rresp  (axi_rresp),
    .rlast  (axi_rlast)
  );

  eis_ring_master u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  eis_sample_sink u_sink0 (
    .clk  (clk),
    .valid(sample_valid[0]),
    .ready(sample_ready[0]),
    .data (sample_data[15:0]),
    .last (sample_last[0])
  );

  eis_sample_sink u_sink1 (
    .clk  (clk),
    .valid(sample_valid[1]),
    .ready(sample_ready[1]),
    .data (sample_data[31:16]),
    .last (sample_last[1])
  );

  eis_sample_sink u_sink2 (
    .clk  (clk),
    .valid(sample_valid[2]),
    .ready(sample_ready[2]),
    .data (sample_data[47:32]),
    .last (sample_last[2])
  );

  eis_sample_sink u_sink3 (
    .clk  (clk),
    .valid(sample_valid[3]),
    .ready(sample_ready[3]),
    .data (sample_data[63:48]),
    .last (sample_last[3])
  );

  // Run settings and case data
  string test_name;
  string case_folder;
  real period_ns = 1.0;
  real ring_offset_ns = 3.3;
  longint watchdog_cycles = 200000;
  int max_errors = 10;
  int ring_reset_cycles = 0;
  longint cycle = 0;
  int errors = 0;
  int lead;
  int frame_count;
  int slot_count = 0;
  bit paced = 0;
  int row_cycles = 60;
  int gate_margin_rows = 0;
  int reuse_margin_slots = 0;
  bit programmed [MAX_FRAMES] = '{default: 0};
  int keyframes_written [MAX_FRAMES] = '{default: 0};
  int slots_after [MAX_FRAMES] = '{default: 0};
  int blank_cycles [MAX_FRAMES] = '{default: 0};
  bit reuse_on_credit = 0;
  logic [31:0] run_words [8];
  logic [31:0] frame_words [MAX_FRAMES * FRAME_WORDS];
  logic [31:0] keyframe_words [KEYFRAME_WORDS];
  logic [31:0] coef_words [32];
  int frame_start [MAX_FRAMES][4];
  int frame_end [MAX_FRAMES][4];
  int frame_checked_end [MAX_FRAMES][4];
  int copy_buffer [2] = '{-1, -1};
  int tiles_at_reset = 0;
  int error_beats_at_reset = 0;
  int stale_beats_at_reset = 0;

  // Probe expectations, which a plusarg can move to see each check fail
  int hit_latency_top = 14;
  int hit_latency_lane = 12;
  int staging_limit_pct = 100;

  // Tile fetches by lane and segment
  int seg_done [4];
  int seg_now [4];
  logic [1:0] seg_code [4];
  int seg_fetches [MAX_FRAMES];
  int seg_refetches [MAX_FRAMES];
  int later_refetches [MAX_FRAMES];
  int other_lane_fetches [MAX_FRAMES];
  int demand_by_segment [4][int];
  int fetch_segment [longint];
  int fetch_lanes [longint];
  longint first_fetch_cycle [MAX_FRAMES] = '{default: -1};

  // Hit latency on lanes 0 and 3
  longint launch_cycle [4][$];
  longint lane_out_launch [4][$];
  longint lane_out_cycle [4][$];
  longint last_fill [4] = '{default: -1};
  longint last_held [4] = '{default: -1};
  int top_latency_min [4] = '{default: 1000};
  int top_latency_hits [4];
  int lane_latency_min [4] = '{default: 1000};

  // Staging port
  longint staging_busy = 0;
  longint staging_writes = 0;
  bit staging_measured = 0;

  task automatic clear_probes();
    for (int lane = 0; lane < 4; lane++) begin
      seg_done[lane] = 0;
      seg_now[lane] = 0;
      seg_code[lane] = 2'd0;
      launch_cycle[lane].delete();
      lane_out_launch[lane].delete();
      lane_out_cycle[lane].delete();
    end
    fetch_segment.delete();
    fetch_lanes.delete();
  endtask

  // Place a fetch in a segment by its two-bit code and the latest launched coordinate
  // A fetch serves the tag stage's segment or the next one, and the tag stage is at most one
  // segment behind the launch register, so the code is one below, equal to or one above.
  task automatic fetch_seg(input int lane, input logic [1:0] code, output int segment);
    logic [1:0] delta;
    delta = code - seg_code[lane];
    if (delta == 2'd2) begin
      fail($sformatf("lane %0d fetches for segment code %0d while launching code %0d", lane, code,
                     seg_code[lane]));
    end
    segment = (delta == 2'd3) ? seg_now[lane] - 1 : seg_now[lane] + int'(delta);
  endtask

  function automatic int segment_frame(input int segment);
    int first;
    first = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      first += 2 * frame_stripes(frame) * int'(frame_field(frame, FIELD_GEOMETRY) >> 8);
      if (segment < first) begin
        return frame;
      end
    end
    return frame_count - 1;
  endfunction

  // Count a tile fetch by its lane, segment and frame
  task automatic note_fetch(input int lane, input int segment, input bit demand, input bit plane,
                            input logic [8:0] tile_x, input logic [8:0] tile_y);
    longint tile;
    longint lane_tile;
    int frame;
    frame = segment_frame(segment);
    tile = (longint'(frame) << 20) | (longint'(plane) << 18) | (longint'(tile_x) << 9) | longint'(tile_y);
    lane_tile = (longint'(lane) << 32) | tile;
    seg_fetches[frame]++;
    if (first_fetch_cycle[frame] < 0) begin
      first_fetch_cycle[frame] = cycle;
    end
    if (demand) begin
      demand_by_segment[lane][segment]++;
    end
    if (fetch_segment.exists(lane_tile)) begin
      if (fetch_segment[lane_tile] == segment) begin
        seg_refetches[frame]++;
        if (seg_refetches[frame] <= 4) begin
          $display("lane %0d fetches tile (%0d, %0d) of plane %0d again in segment %0d at cycle %0d, %s",
                   lane, tile_x, tile_y, plane, segment, cycle, demand ? "demand" : "prefetch");
        end
      end else begin
        later_refetches[frame]++;
      end
    end else if (fetch_lanes.exists(tile)) begin
      other_lane_fetches[frame]++;
    end
    fetch_segment[lane_tile] = segment;
    fetch_lanes[tile] = 1;
  endtask

  // Follow one lane's launches, fetches, fills and samples
  task automatic probe_lane(input int lane, input bit launch, input bit last, input logic [1:0] code,
                            input bit fetch, input logic [1:0] request_code, input bit demand,
                            input bit plane, input logic [8:0] tile_x, input logic [8:0] tile_y,
                            input bit fill, input bit lane_out, input bit port_out, input bit ready);
    int latency;
    int segment;
    if (fetch) begin
      fetch_seg(lane, request_code, segment);
      note_fetch(lane, segment, demand, plane, tile_x, tile_y);
    end
    if (launch) begin
      seg_now[lane] = seg_done[lane];
      seg_code[lane] = code;
      if (last) begin
        seg_done[lane]++;
      end
      launch_cycle[lane].push_back(cycle);
    end
    if (fill) begin
      last_fill[lane] = cycle;
    end
    if (!ready) begin
      last_held[lane] = cycle;
    end

    // Time each coordinate from launch to the lane's output and to the port
    if (lane_out && launch_cycle[lane].size() != 0) begin
      lane_out_launch[lane].push_back(launch_cycle[lane].pop_front());
      lane_out_cycle[lane].push_back(cycle);
    end
    if (port_out && lane_out_launch[lane].size() != 0) begin
      longint launched;
      longint lane_cycle;
      launched = lane_out_launch[lane].pop_front();
      lane_cycle = lane_out_cycle[lane].pop_front();
      if (last_fill[lane] < launched && last_held[lane] < launched) begin
        latency = int'(cycle - launched) + 1;
        if (latency < top_latency_min[lane]) begin
          top_latency_min[lane] = latency;
          top_latency_hits[lane] = 0;
        end
        if (latency == top_latency_min[lane]) begin
          top_latency_hits[lane]++;
        end
        if (int'(lane_cycle - launched) < lane_latency_min[lane]) begin
          lane_latency_min[lane] = int'(lane_cycle - launched);
        end
      end
    end
  endtask

`ifdef EIS_PROBES
  // Internal probes
  // The sign-off bench may reach no net inside the design, so these build only with EIS_PROBES.
  always @(posedge clk) begin
    if (!rst_n) begin
      clear_probes();
    end else begin
      probe_lane(0, dut.coord_valid[0], dut.coord_last[0], dut.coord_seg[0], dut.fetch_valid[0],
                 dut.u_lane0.u_cache.request_seg, dut.fetch_demand[0], dut.fetch_plane[0],
                 dut.fetch_tile_x[0], dut.fetch_tile_y[0], dut.u_lane0.fill_valid,
                 dut.lane_sample_valid[0], sample_valid[0] && sample_ready[0], sample_ready[0]);
      probe_lane(1, dut.coord_valid[1], dut.coord_last[1], dut.coord_seg[1], dut.fetch_valid[1],
                 dut.u_lane1.u_cache.request_seg, dut.fetch_demand[1], dut.fetch_plane[1],
                 dut.fetch_tile_x[1], dut.fetch_tile_y[1], dut.u_lane1.fill_valid,
                 dut.lane_sample_valid[1], sample_valid[1] && sample_ready[1], sample_ready[1]);
      probe_lane(2, dut.coord_valid[2], dut.coord_last[2], dut.coord_seg[2], dut.fetch_valid[2],
                 dut.u_lane2.u_cache.request_seg, dut.fetch_demand[2], dut.fetch_plane[2],
                 dut.fetch_tile_x[2], dut.fetch_tile_y[2], dut.u_lane2.fill_valid,
                 dut.lane_sample_valid[2], sample_valid[2] && sample_ready[2], sample_ready[2]);
      probe_lane(3, dut.coord_valid[3], dut.coord_last[3], dut.coord_seg[3], dut.fetch_valid[3],
                 dut.u_lane3.u_cache.request_seg, dut.fetch_demand[3], dut.fetch_plane[3],
                 dut.fetch_tile_x[3], dut.fetch_tile_y[3], dut.u_lane3.fill_valid,
                 dut.lane_sample_valid[3], sample_valid[3] && sample_ready[3], sample_ready[3]);
    end
    if (dut.u_datapath.u_fill_engine.u_staging.u_ram.ce_in === 1'b1) begin
      staging_busy++;
      if (dut.u_datapath.u_fill_engine.u_staging.u_ram.we_in === 1'b1) begin
        staging_writes++;
      end
    end
  end

  // Check that a vertex read reaches the arbiter only into a free request slot
  always @(posedge clk) begin
    if (rst_n && (dut.u_datapath.u_vertex_arbiter.client_send & dut.u_datapath.u_vertex_arbiter.entry_valid) != '0) begin
      fail($sformatf("vertex read sent into a held request slot, clients %b",
                     dut.u_datapath.u_vertex_arbiter.client_send & dut.u_datapath.u_vertex_arbiter.entry_valid));
    end
  end

  // Check that a walker opens a band only on the rows that the tracker still holds
  // The walker reads a copy of the tracker's rows one cycle old.
  for (genvar lane = 0; lane < 4; lane++) begin : g_open_check
    always @(posedge clk) begin
      if (rst_n && dut.u_datapath.g_lane[lane].u_walker.open_band) begin
        automatic logic [1:0] slot = dut.u_datapath.g_lane[lane].u_walker.next_slot;
        automatic logic [1:0] next = slot + 2'd1;
        if (!dut.u_control.u_row_tracker.row_valid[slot] || !dut.u_control.u_row_tracker.row_valid[next]
            || dut.u_control.u_row_tracker.row_index[slot] != dut.u_datapath.g_lane[lane].link_row_index[slot]
            || dut.u_control.u_row_tracker.row_sequence[slot] != dut.u_datapath.g_lane[lane].link_row_sequence[slot]
            || dut.u_control.u_row_tracker.row_frame[slot] != dut.u_datapath.g_lane[lane].link_row_frame[slot]
            || dut.u_control.u_row_tracker.lane_done[slot][lane]) begin
          fail($sformatf("lane %0d opened a band on slot %0d that the tracker no longer holds as copied", lane, slot));
        end
      end
    end
  end
`endif

  // Clocks
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 0;
    #1;
    #(ring_offset_ns);
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report a failure
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s at %0t", message, $time);
  endtask

  function automatic int total_errors();
    return errors + u_memory.errors + u_ring.errors + u_sink0.errors + u_sink1.errors
           + u_sink2.errors + u_sink3.errors;
  endfunction

  // Stop early on a pile of errors or on the watchdog
  initial begin
    #2;
    forever begin
      @(posedge clk);
      if (total_errors() > max_errors) begin
        $display("BENCH FAIL: %0d errors, stopping", total_errors());
        $finish;
      end
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog after %0d cycles", cycle);
        report_state();
        $finish;
      end
    end
  end

  task automatic report_state();
    $display("lane samples %0d %0d %0d %0d, AXI reads %0d, beats %0d, pending %0d, ring outstanding %0d",
             u_sink0.index, u_sink1.index, u_sink2.index, u_sink3.index, u_memory.reads, u_memory.beats,
             u_memory.pending_count, u_ring.outstanding);
  endtask

  function automatic logic [31:0] frame_field(input int frame, input int field);
    return frame_words[frame * FRAME_WORDS + field];
  endfunction

  // Buffer in bits 7:0 of the buffer word, its content generation in bits 15:8
  function automatic int frame_buffer(input int frame);
    return int'(frame_field(frame, FIELD_BUFFER) & 32'hFF);
  endfunction

  function automatic int frame_generation(input int frame);
    return int'((frame_field(frame, FIELD_BUFFER) >> 8) & 32'hFF);
  endfunction

  function automatic int frame_stripes(input int frame);
    return int'(frame_field(frame, FIELD_GEOMETRY) & 32'h1F);
  endfunction

  // Samples of one lane in a whole frame
  function automatic int frame_samples(input int frame);
    return 3072 * frame_stripes(frame) * int'(frame_field(frame, FIELD_GEOMETRY) >> 8);
  endfunction

  function automatic int lane_index(input int lane);
    case (lane)
      0: return u_sink0.index;
      1: return u_sink1.index;
      2: return u_sink2.index;
      default: return u_sink3.index;
    endcase
  endfunction

  function automatic bit frame_done(input int frame);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_index(lane) < frame_end[frame][lane]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Load the run's case files
  task automatic load_case();
    int position;
    case_folder = {"tests/cases/", test_name, "/"};
    $readmemh({case_folder, "run.hex"}, run_words);
    $readmemh({case_folder, "frames.hex"}, frame_words);
    $readmemh({case_folder, "keyframes.hex"}, keyframe_words);
    $readmemh({case_folder, "coef.hex"}, coef_words);
    u_sink0.load({case_folder, "lane0.hex"});
    u_sink1.load({case_folder, "lane1.hex"});
    u_sink2.load({case_folder, "lane2.hex"});
    u_sink3.load({case_folder, "lane3.hex"});
    frame_count = int'(run_words[0]);
    lead = int'(run_words[1]);
    if (^run_words[0] === 1'bx || frame_count < 1 || frame_count > MAX_FRAMES) begin
      fail({"cannot read the case in ", case_folder});
      finish_run();
    end
    for (int lane = 0; lane < 4; lane++) begin
      position = 0;
      for (int frame = 0; frame < frame_count; frame++) begin
        frame_start[frame][lane] = position;
        position += frame_samples(frame);
        frame_end[frame][lane] = position;
        frame_checked_end[frame][lane] = frame_start[frame][lane] + int'(frame_field(frame, FIELD_CHECKED + lane));
      end
    end

    // Tell each sink the frames and how much of each it checks
    for (int frame = 0; frame < frame_count; frame++) begin
      u_sink0.add_frame(frame_samples(frame), int'(frame_field(frame, FIELD_CHECKED + 0)), frame_stripes(frame));
      u_sink1.add_frame(frame_samples(frame), int'(frame_field(frame, FIELD_CHECKED + 1)), frame_stripes(frame));
      u_sink2.add_frame(frame_samples(frame), int'(frame_field(frame, FIELD_CHECKED + 2)), frame_stripes(frame));
      u_sink3.add_frame(frame_samples(frame), int'(frame_field(frame, FIELD_CHECKED + 3)), frame_stripes(frame));
    end
    $display("case %s: %0d frames, LEAD %0d, %0d samples per lane, %0d of them checked", test_name, frame_count,
             lead, frame_end[frame_count - 1][0], run_words[2]);
  endtask

  // Sinks
  task automatic expect_frames(input int first, input int last);
    u_sink0.expect_range(frame_start[first][0], frame_end[last][0]);
    u_sink1.expect_range(frame_start[first][1], frame_end[last][1]);
    u_sink2.expect_range(frame_start[first][2], frame_end[last][2]);
    u_sink3.expect_range(frame_start[first][3], frame_end[last][3]);
  endtask

  task automatic sinks_enable(input bit enable, input bit idle);
    u_sink0.enabled = enable;
    u_sink1.enabled = enable;
    u_sink2.enabled = enable;
    u_sink3.enabled = enable;
    u_sink0.expect_idle = idle;
    u_sink1.expect_idle = idle;
    u_sink2.expect_idle = idle;
    u_sink3.expect_idle = idle;
  endtask

  // Flag any sample until the next frame is expected
  task automatic sinks_expect_nothing();
    u_sink0.expect_range(0, 0);
    u_sink1.expect_range(0, 0);
    u_sink2.expect_range(0, 0);
    u_sink3.expect_range(0, 0);
    sinks_enable(1, 0);
  endtask

  task automatic sinks_ready(input int percent, input int period);
    u_sink0.ready_percent = percent;
    u_sink1.ready_percent = percent;
    u_sink2.ready_percent = percent;
    u_sink3.ready_percent = percent;
    u_sink0.ready_period = period;
    u_sink1.ready_period = period;
    u_sink2.ready_period = period;
    u_sink3.ready_period = period;
  endtask

  // Resets
  task automatic note_reset();
    tiles_at_reset = u_memory.tiles;
    error_beats_at_reset = u_memory.error_beats;
    stale_beats_at_reset = u_memory.stale_beats;
    slot_count = 0;
    for (int parity = 0; parity < 2; parity++) begin
      if (copy_buffer[parity] >= 0) begin
        u_memory.retire_buffer(copy_buffer[parity]);
      end
      copy_buffer[parity] = -1;
    end
  endtask

  task automatic main_reset(input int low_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    sinks_enable(0, 0);
    note_reset();
    for (int i = 0; i < low_cycles; i++) begin
      @(posedge clk);

      // Judge the sample ports once the reset has reached them
      if (i == 20) begin
        sinks_enable(0, 1);
      end
    end
    #(period_ns * 0.3);
    rst_n = 1;
    sinks_expect_nothing();
  endtask

  // Drive ring_rst_n from ring_clk, low while cycles remain
  always @(posedge ring_clk) begin
    if (ring_reset_cycles > 0) begin
      ring_rst_n <= 0;
      ring_reset_cycles--;
    end else begin
      ring_rst_n <= 1;
    end
  end

  // Return once the ring node will sample ring_rst_n high at the next edge
  task automatic wait_ring_release();
    do begin
      @(posedge ring_clk);
      #0.1;
    end while (ring_rst_n !== 1'b1);
  endtask

  // Hold ring_rst_n low for exactly low_cycles sampling edges
  task automatic ring_reset(input int low_cycles);
    @(posedge ring_clk);
    #0.1;
    ring_reset_cycles = low_cycles;
    wait_ring_release();
  endtask

  task automatic initial_reset();
    rst_n = 1;
    #0.2;
    rst_n = 0;
    note_reset();
    wait_cycles(100);
    #(period_ns * 0.3);
    rst_n = 1;
    sinks_expect_nothing();
    wait_cycles(20);
  endtask

  // Wait until the ring node sees the main domain out of reset
  task automatic wait_node_ready();
    logic [1:0] kind;
    logic [31:0] data;
    for (int attempt = 0; attempt < 40; attempt++) begin
      u_ring.access(KIND_READ, REG_ID, 32'd0, kind, data);
      if (kind == KIND_OK) begin
        if (data !== ID_VALUE) begin
          fail($sformatf("ID reads %h", data));
        end
        return;
      end
      if (!(kind == KIND_ERROR && data == STATUS_RESET)) begin
        fail($sformatf("ID read after reset answered %0d with %h", kind, data));
        return;
      end
      wait_ring_cycles(2);
    end
    fail("ring node still reports the main reset");
  endtask

  // Registers after a reset, coefficients and LEAD
  task automatic configure();
    logic [1:0] kind;
    logic [31:0] data;
    logic [15:0] unmapped [4] = '{16'h000A, 16'h0016, 16'h001F, 16'h0777};
    $display("configure at cycle %0d", cycle);
    wait_node_ready();
    u_ring.read_check(REG_LEAD, 32'd4, "LEAD after reset");
    u_ring.read_check(REG_CTRL, 32'd0, "CTRL after reset");
    u_ring.read_check(REG_KF_CREDIT, 32'd128, "KF_CREDIT after reset");
    u_ring.read_check(REG_KF_WRITE_SLOT, 32'd0, "KF_WRITE_SLOT after reset");

    // Check addresses with no register
    foreach (unmapped[i]) begin
      u_ring.access(KIND_READ, unmapped[i], 32'd0, kind, data);
      if (kind != KIND_ERROR || data != STATUS_NO_REGISTER) begin
        fail($sformatf("read of unmapped %h answered %0d with %h", unmapped[i], kind, data));
      end
      u_ring.allow_no_register = 1;
      u_ring.access(KIND_WRITE, unmapped[i], 32'hFFFF_FFFF, kind, data);
      u_ring.allow_no_register = 0;
      if (kind != KIND_ERROR || data != STATUS_NO_REGISTER) begin
        fail($sformatf("write of unmapped %h answered %0d with %h", unmapped[i], kind, data));
      end
    end

    // Pass packets for another node
    u_ring.send_foreign(KIND_WRITE);
    u_ring.send_foreign(KIND_READ);

    for (int phase = 0; phase < 32; phase++) begin
      u_ring.write(REG_COEF + 16'(phase), coef_words[phase]);
    end
    u_ring.write(REG_LEAD, 32'(lead));
    u_ring.drain();
    u_ring.read_check(REG_LEAD, 32'(lead), "LEAD");
  endtask

  // Frame registers of the frame's parity
  task automatic program_frame(input int frame);
    logic [15:0] base;
    logic [31:0] luma_high;
    logic [31:0] chroma_high;
    int buffer_id;
    luma_high = frame_field(frame, FIELD_LUMA_HI);
    chroma_high = frame_field(frame, FIELD_CHROMA_HI);
    base = REG_FRAME + 16'(8 * frame_field(frame, FIELD_PARITY));
    buffer_id = frame_buffer(frame);

    // Retire the buffer that this register copy served before
    if (copy_buffer[frame_field(frame, FIELD_PARITY)] >= 0) begin
      u_memory.retire_buffer(copy_buffer[frame_field(frame, FIELD_PARITY)]);
    end
    copy_buffer[frame_field(frame, FIELD_PARITY)] = buffer_id;

    // Write the frame's source into the buffer if it holds another frame's
    if (u_memory.generation[buffer_id] != frame_generation(frame)) begin
      $display("frame %0d: source written into buffer %0d over frame %0d at cycle %0d", frame, buffer_id,
               u_memory.buffer_frame[buffer_id], cycle);
      u_memory.rewrite_buffer(buffer_id, frame_generation(frame), frame);
    end

    // Open the new buffer before its registers can be used
    u_memory.add_buffer(buffer_id, {luma_high[7:0], frame_field(frame, FIELD_LUMA_LO)},
                        {chroma_high[7:0], frame_field(frame, FIELD_CHROMA_LO)}, int'(frame_field(frame, FIELD_STRIDE)),
                        int'(frame_field(frame, FIELD_ROW_BYTES)), int'(frame_field(frame, FIELD_ROWS)), frame);
    if (paced) begin
      u_memory.rows_written[buffer_id] = 0;
      u_memory.rows_released[buffer_id] = 0;
      u_memory.gate_check = 1;
      fork
        source_writer(buffer_id, int'(frame_field(frame, FIELD_ROWS)));
      join_none
    end

    u_ring.write(base + 16'd0, frame_field(frame, FIELD_LUMA_LO));
    u_ring.write(base + 16'd1, frame_field(frame, FIELD_LUMA_HI));
    u_ring.write(base + 16'd2, frame_field(frame, FIELD_CHROMA_LO));
    u_ring.write(base + 16'd3, frame_field(frame, FIELD_CHROMA_HI));
    u_ring.write(base + 16'd4, frame_field(frame, FIELD_STRIDE));
    u_ring.write(base + 16'd5, frame_field(frame, FIELD_GEOMETRY));
    u_ring.drain();
    u_ring.read_check(base + 16'd1, frame_field(frame, FIELD_LUMA_HI), "LUMA_BASE_HI");
    u_ring.read_check(base + 16'd4, frame_field(frame, FIELD_STRIDE), "STRIDE");
    u_ring.read_check(base + 16'd5, frame_field(frame, FIELD_GEOMETRY), "GEOMETRY");
    programmed[frame] = 1;
    $display("frame %0d: parity %0d, buffer %0d, geometry %h at cycle %0d", frame,
             frame_field(frame, FIELD_PARITY), buffer_id, frame_field(frame, FIELD_GEOMETRY), cycle);
  endtask

  // Write source rows at sensor pace
  task automatic source_writer(input int buffer_id, input int rows);
    while (u_memory.rows_written[buffer_id] < rows) begin
      wait_cycles(row_cycles);
      u_memory.rows_written[buffer_id]++;
    end
  endtask

  // Write the frame's keyframes as credit allows
  task automatic write_keyframes(input int frame);
    int count;
    int first;
    int bands;
    int buffer_id;
    logic [31:0] credit;
    logic [31:0] status;
    count = int'(frame_field(frame, FIELD_KEYFRAMES));
    first = int'(frame_field(frame, FIELD_FIRST_KEYFRAME));
    bands = int'(frame_field(frame, FIELD_GEOMETRY) >> 8);
    buffer_id = frame_buffer(frame);
    for (int k = 0; k < count; k++) begin
      // Keyframe k follows source row 32k, the last one the whole frame
      if (paced) begin
        while (u_memory.rows_written[buffer_id] < (k == bands ? 32 * bands : 32 * k)) begin
          wait_cycles(8);
        end
      end
      credit = 0;
      while (credit == 0) begin
        u_ring.read(REG_KF_CREDIT, credit);
        if (credit > 128) begin
          fail($sformatf("KF_CREDIT reads %0d", credit));
        end
        if (credit == 0) begin
          wait_ring_cycles(20);
        end
      end
      u_ring.read_check(REG_KF_WRITE_SLOT, 32'(slot_count % 128), "KF_WRITE_SLOT");
      for (int word = 0; word < 8; word++) begin
        u_ring.write(REG_KEYFRAME + 16'(8 * (slot_count % 128) + word), keyframe_words[8 * (first + k) + word]);
      end
      slot_count++;
      keyframes_written[frame] = k + 1;

      // Let the memory fail any read deeper than the rows that the keyframes written so far guarantee
      if (paced) begin
        u_memory.rows_released[buffer_id] = (32 * k > gate_margin_rows) ? 32 * k - gate_margin_rows : 0;
      end

      // The first keyframe since the reset starts the idle evaluator at once
      if (slot_count == 1) begin
        u_ring.read(REG_STATUS, status);
        if (status[4] !== 1'b1) begin
          fail($sformatf("STATUS reads %h just after the first keyframe", status));
        end
      end
    end
    u_ring.drain();
    slots_after[frame] = slot_count;
    $display("frame %0d: %0d keyframes written at cycle %0d", frame, count, cycle);
  endtask

  // Wait until KF_CREDIT shows the last slot of a frame free
  // Every slot written after the frame's last keyframe may still be held, so the frame is done
  // once the credit reaches 128 less those slots. A margin lets firmware go early, to see the
  // memory's check fail.
  task automatic wait_frame_credit(input int frame);
    logic [31:0] credit;
    int held;
    held = slot_count - slots_after[frame] + reuse_margin_slots;
    credit = 0;
    while (credit < 32'(128 - held)) begin
      u_ring.read(REG_KF_CREDIT, credit);
    end
    $display("frame %0d: KF_CREDIT reads %0d at cycle %0d, lanes %0d %0d %0d %0d samples short of its end", frame,
             credit, cycle, samples_left(frame, 0), samples_left(frame, 1), samples_left(frame, 2),
             samples_left(frame, 3));
  endtask

  function automatic int samples_left(input int frame, input int lane);
    return (lane_index(lane) < frame_end[frame][lane]) ? frame_end[frame][lane] - lane_index(lane) : 0;
  endfunction

  // Program frames first to last as firmware would
  task automatic firmware(input int first, input int last);
    for (int frame = first; frame <= last; frame++) begin
      // Reuse a register copy only once its previous frame has left every lane, or, where the run
      // asks for it, as soon as KF_CREDIT frees that frame's last slot
      for (int earlier = frame - 1; earlier >= first; earlier--) begin
        if (frame_field(earlier, FIELD_PARITY) == frame_field(frame, FIELD_PARITY)) begin
          if (reuse_on_credit) begin
            wait_frame_credit(earlier);
          end else begin
            while (!frame_done(earlier)) begin
              wait_cycles(50);
            end
          end
          break;
        end
      end
      program_frame(frame);

      // Leave a blanking after the frame before, where the run asks for one
      if (blank_cycles[frame] > 0) begin
        while (!frame_done(frame - 1)) begin
          @(posedge clk);
        end
        wait_cycles(blank_cycles[frame]);
        $display("frame %0d: keyframes written %0d cycles after the last sample of frame %0d", frame,
                 blank_cycles[frame], frame - 1);
      end
      write_keyframes(frame);
    end
  endtask

  task automatic wait_frames(input int first, input int last);
    for (int frame = first; frame <= last; frame++) begin
      while (!frame_done(frame)) begin
        wait_cycles(50);
      end
      $display("frame %0d: every lane done at cycle %0d", frame, cycle);
    end
  endtask

  task automatic play(input int first, input int last);
    expect_frames(first, last);
    fork
      firmware(first, last);
      wait_frames(first, last);
    join
  endtask

  task automatic start_walk();
    u_ring.write(REG_CTRL, 32'd1);
    u_ring.drain();
    u_ring.read_check(REG_CTRL, 32'd1, "CTRL");
  endtask

  // Wait for AXI to go quiet, then check counters against the memory
  task automatic final_checks();
    logic [31:0] data;
    while (u_memory.pending_count != 0 || cycle - u_memory.last_request_cycle < 1000) begin
      wait_cycles(100);
    end
    u_ring.read_check(REG_FETCH_COUNT, 32'(u_memory.tiles - tiles_at_reset), "FETCH_COUNT");
    u_ring.read(REG_DEMAND_COUNT, data);
    if (data > 32'(u_memory.tiles - tiles_at_reset)) begin
      fail($sformatf("DEMAND_COUNT %0d above the tiles fetched", data));
    end

    // Only the tiles of each lane's first segment may miss, where the case sets a limit
    if (run_words[6] != 0 && data > run_words[6]) begin
      fail($sformatf("DEMAND_COUNT %0d above the %0d tiles of the first segments", data, run_words[6]));
    end
    $display("tiles fetched %0d, demand %0d, fetched again within %0d cycles %0d",
             u_memory.tiles - tiles_at_reset, data, u_memory.refetch_window, u_memory.refetches);
    u_ring.read_check(REG_AXI_ERR_COUNT, 32'(u_memory.error_beats - error_beats_at_reset), "AXI_ERR_COUNT");
    u_ring.read_check(REG_AXI_DROP_COUNT, 32'(u_memory.stale_beats - stale_beats_at_reset), "AXI_DROP_COUNT");
    u_ring.read_check(REG_STATUS, 32'd0, "STATUS when idle");
    u_ring.read_check(REG_KF_CREDIT, 32'd128, "KF_CREDIT when idle");
  endtask

  // Report tiles fetched again, by lane and segment, for each frame
  task automatic report_refetches(input bit quiet);
`ifdef EIS_PROBES
    int total;
    int seen;
    total = 0;
    seen = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      $display("frame %0d: %0d tiles fetched, %0d of them already fetched by another lane", frame,
               seg_fetches[frame], other_lane_fetches[frame]);
      $display("frame %0d: %0d fetched again within one segment of a lane, %0d again in a later segment", frame,
               seg_refetches[frame], later_refetches[frame]);
      $display("FIGURE segment_refetches_frame%0d %0d", frame, seg_refetches[frame]);
      total += seg_refetches[frame];
      seen += seg_fetches[frame];
    end

    // Once AXI is quiet, every fetch that a lane sent has reached the memory
    if (quiet && seen != u_memory.tiles - tiles_at_reset) begin
      fail($sformatf("the lanes sent %0d fetches, the memory saw %0d tiles", seen, u_memory.tiles - tiles_at_reset));
    end
    if (total != 0) begin
      fail($sformatf("%0d tiles fetched twice within one segment of one lane", total));
    end
`else
    $display("tiles fetched again within a segment not measured: this build has no internal probes");
`endif
  endtask

  // Report the shortest launch-to-port time of a hit on lanes 0 and 3
  task automatic report_hit_latency();
`ifdef EIS_PROBES
    int lanes [2] = '{0, 3};
    foreach (lanes[i]) begin
      int lane;
      lane = lanes[i];
      if (top_latency_hits[lane] == 0) begin
        fail($sformatf("lane %0d: no coordinate reached the port without a fill or backpressure", lane));
        continue;
      end
      $display("lane %0d: hit latency %0d cycles to the port, %0d inside the lane, seen %0d times",
               lane, top_latency_min[lane], lane_latency_min[lane], top_latency_hits[lane]);
      $display("FIGURE hit_latency_top_lane%0d %0d", lane, top_latency_min[lane]);
      if (top_latency_min[lane] != hit_latency_top) begin
        fail($sformatf("lane %0d: hit latency %0d cycles from launch to port, expected %0d", lane,
                       top_latency_min[lane], hit_latency_top));
      end
      if (lane_latency_min[lane] != hit_latency_lane) begin
        fail($sformatf("lane %0d: hit latency %0d cycles inside the lane, expected %0d", lane,
                       lane_latency_min[lane], hit_latency_lane));
      end
    end
`else
    $display("hit latency not measured: this build has no internal probes");
`endif
  endtask

  // Measure the staging port's busy share over the luma and chroma halves of a frame's first band
  task automatic measure_staging(input int frame);
`ifdef EIS_PROBES
    longint start;
    longint luma_end;
    longint chroma_end;
    longint busy_start;
    longint busy_luma;
    longint busy_chroma;
    longint writes_start;
    longint beats_start;
    int luma_samples;
    luma_samples = 2048 * frame_stripes(frame);
    while (first_fetch_cycle[frame] < 0) begin
      @(posedge clk);
    end
    start = cycle;
    busy_start = staging_busy;
    writes_start = staging_writes;
    beats_start = longint'(u_memory.beats);
    for (int lane = 0; lane < 4; lane++) begin
      while (lane_index(lane) < frame_start[frame][lane] + luma_samples) begin
        @(posedge clk);
      end
    end
    luma_end = cycle;
    busy_luma = staging_busy - busy_start;
    for (int lane = 0; lane < 4; lane++) begin
      while (lane_index(lane) < frame_start[frame][lane] + luma_samples * 3 / 2) begin
        @(posedge clk);
      end
    end
    chroma_end = cycle;
    busy_chroma = staging_busy - busy_start - busy_luma;
    $display("frame %0d: staging port busy %0d of %0d luma cycles and %0d of %0d chroma cycles", frame,
             busy_luma, luma_end - start, busy_chroma, chroma_end - luma_end);
    $display("frame %0d: %0d of %0d beats staged over the band", frame, staging_writes - writes_start,
             longint'(u_memory.beats) - beats_start);
    $display("FIGURE staging_busy_luma_pct %0d", busy_luma * 100 / (luma_end - start));
    $display("FIGURE staging_busy_chroma_pct %0d", busy_chroma * 100 / (chroma_end - luma_end));
    if (busy_luma * 100 >= longint'(staging_limit_pct) * (luma_end - start)) begin
      fail($sformatf("staging port busy %0d of %0d cycles in the luma half, limit %0d%%", busy_luma,
                     luma_end - start, staging_limit_pct));
    end
    if (busy_chroma * 100 >= longint'(staging_limit_pct) * (chroma_end - luma_end)) begin
      fail($sformatf("staging port busy %0d of %0d cycles in the chroma half, limit %0d%%", busy_chroma,
                     chroma_end - luma_end, staging_limit_pct));
    end
`else
    $display("staging port busy share not measured: this build has no internal probes");
`endif
    staging_measured = 1;
  endtask

  // Report demand misses by lane and segment
  task automatic report_segment_demand();
`ifdef EIS_PROBES
    int histogram [int];
    int worst;
    int worst_lane;
    int worst_segment;
    int after_first;
    int band_segments;
    string line;
    worst = 0;
    worst_lane = 0;
    worst_segment = 0;
    after_first = 0;
    band_segments = 2 * frame_stripes(0);
    for (int lane = 0; lane < 4; lane++) begin
      line = "";
      for (int segment = 0; segment <= seg_done[lane]; segment++) begin
        int count;
        count = demand_by_segment[lane].exists(segment) ? demand_by_segment[lane][segment] : 0;
        line = {line, $sformatf(" %0d", count)};
        histogram[count]++;
        if (count > worst) begin
          worst = count;
          worst_lane = lane;
          worst_segment = segment;
        end
        if (segment % band_segments != 0) begin
          after_first += count;
        end
      end
      $display("lane %0d: demand misses in segments 0 to %0d:%s", lane, seg_done[lane], line);
    end
    foreach (histogram[count]) begin
      $display("segments with %0d demand misses: %0d", count, histogram[count]);
    end
    $display("most demand misses in one segment: %0d, lane %0d segment %0d", worst, worst_lane, worst_segment);
    $display("FIGURE demand_misses_worst_segment %0d", worst);
    $display("FIGURE demand_misses_after_first_segment %0d", after_first);

    // Hints keep every later segment of a band free of demand misses
    if (after_first != 0) begin
      fail($sformatf("%0d demand misses after the first segment of a band", after_first));
    end
`else
    $display("demand misses per segment not measured: this build has no internal probes");
`endif
  endtask

  task automatic finish_run();
    wait_cycles(10);
    if (total_errors() == 0) begin
      $display("run %s passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  endtask

  // Runs
  task automatic run_workload();
    int start_index [4];
    int end_index [4];
    longint window_start;
    longint window_end;
    longint samples;
    longint lane_rate;
    int last_index [4];
    longint last_sample [4];
    longint longest_pause [4];
    logic [31:0] demand;
    logic [31:0] fetched;
    logic [31:0] status;
    configure();
    expect_frames(0, 0);
    program_frame(0);
    write_keyframes(0);
    start_walk();

    // Open the window once every lane has finished its first segment
    while (u_sink0.index < 2048 || u_sink1.index < 2048 || u_sink2.index < 2048 || u_sink3.index < 2048) begin
      @(posedge clk);
    end
    window_start = cycle;
    for (int lane = 0; lane < 4; lane++) begin
      start_index[lane] = lane_index(lane);
      last_index[lane] = start_index[lane];
      last_sample[lane] = cycle;
      longest_pause[lane] = 0;
    end
    $display("window opens at cycle %0d", window_start);

    // Close it when the first lane reaches its last checked sample
    while (u_sink0.index < frame_checked_end[0][0] && u_sink1.index < frame_checked_end[0][1]
           && u_sink2.index < frame_checked_end[0][2] && u_sink3.index < frame_checked_end[0][3]) begin
      @(posedge clk);
      if (cycle % 10000 == 0) begin
        $display("cycle %0d: lane samples %0d %0d %0d %0d", cycle, u_sink0.index, u_sink1.index,
                 u_sink2.index, u_sink3.index);
      end

      // Time the longest pause of each lane's stream
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_index(lane) != last_index[lane]) begin
          if (cycle - last_sample[lane] > longest_pause[lane]) begin
            longest_pause[lane] = cycle - last_sample[lane];
          end
          last_index[lane] = lane_index(lane);
          last_sample[lane] = cycle;
        end
      end
    end
    window_end = cycle;
    samples = 0;
    for (int lane = 0; lane < 4; lane++) begin
      end_index[lane] = lane_index(lane);
      samples += longint'(end_index[lane]) - longint'(start_index[lane]);
    end
    $display("window closes at cycle %0d with %0d samples", window_end, samples);

    // Each lane must carry its quarter of 8K60 on its own
    for (int lane = 0; lane < 4; lane++) begin
      lane_rate = (longint'(end_index[lane]) - longint'(start_index[lane])) * 1000 / (window_end - window_start);
      $display("lane %0d: %0d samples per kcycle, longest pause %0d cycles", lane, lane_rate, longest_pause[lane]);
      if (lane_rate < LANE_SAMPLES_PER_KCYCLE) begin
        fail($sformatf("lane %0d delivers %0d samples per kcycle, below %0d", lane, lane_rate,
                       LANE_SAMPLES_PER_KCYCLE));
      end
    end

    // Past its first segment no lane may wait for a tile read
    // The prefetcher hints each tile row as the walk reaches the same row of the segment before,
    // so in the window every window's tiles are read ahead of it. A pause as long as the memory's
    // shortest read latency means a lane waited on a read issued when it needed the tile.
    for (int lane = 0; lane < 4; lane++) begin
      if (longest_pause[lane] >= u_memory.latency_min) begin
        fail($sformatf("lane %0d pauses %0d cycles in the window, as long as a tile read (%0d)", lane,
                       longest_pause[lane], u_memory.latency_min));
      end
    end
    $display("FIGURE samples_per_kcycle %0d", samples * 1000 / (window_end - window_start));
    $display("FIGURE window_start_ns %0d", longint'(real'(window_start) * period_ns));
    $display("FIGURE window_end_ns %0d", longint'(real'(window_end) * period_ns));
    sinks_enable(0, 0);
    u_ring.read(REG_DEMAND_COUNT, demand);
    u_ring.read(REG_FETCH_COUNT, fetched);
    $display("FIGURE demand_misses %0d", demand);
    $display("FIGURE tiles_fetched %0d", fetched);

    // The prefetcher must leave the walk few demand misses
    if (demand * 100 > fetched * DEMAND_PERCENT) begin
      fail($sformatf("%0d demand misses in %0d tiles fetched, above %0d%%", demand, fetched, DEMAND_PERCENT));
    end

    // Mid-band, every lane is busy and no keyframe slot is free again yet
    u_ring.read(REG_STATUS, status);
    if (status[3:0] != 4'hF) begin
      fail($sformatf("STATUS reads %h in mid-band", status));
    end
    u_ring.read_check(REG_KF_CREDIT, 32'(128 - int'(frame_field(0, FIELD_KEYFRAMES))), "KF_CREDIT in mid-band");
    $display("tiles seen on AXI %0d, fetched again within %0d cycles %0d", u_memory.tiles,
             u_memory.refetch_window, u_memory.refetches);
    report_segment_demand();
    report_refetches(0);
  endtask

  task automatic run_frames(input int first, input int last);
    start_walk();
    play(first, last);
    final_checks();
  endtask

  // Main reset in mid-traffic, with a ring access in it and just after it
  task automatic reset_mid_traffic(input int frame);
    logic [1:0] kind;
    logic [31:0] data;
    int tag;
    bit lost;
    while (u_sink0.index < frame_start[frame][0] + 1500 || u_memory.pending_count < 4) begin
      @(posedge clk);
    end
    $display("main reset with %0d beats outstanding at cycle %0d", u_memory.pending_count, cycle);
    fork
      main_reset(RESET_CYCLES);
      begin
        wait_cycles(40);
        u_ring.access(KIND_READ, REG_ID, 32'd0, kind, data);
        if (kind != KIND_ERROR || data != STATUS_RESET) begin
          fail($sformatf("read during the main reset answered %0d with %h", kind, data));
        end
      end
    join

    // Access in the first ring cycle after the release
    u_ring.send(KIND_READ, REG_ID, 32'd0, tag);
    u_ring.wait_response(tag, kind, data, lost);
    if (lost || (!(kind == KIND_OK && data == ID_VALUE) && !(kind == KIND_ERROR && data == STATUS_RESET))) begin
      fail($sformatf("read just after the main reset answered %0d with %h", kind, data));
    end
    wait_stale_beats();
  endtask

  // Let the memory return every beat it kept over the reset
  task automatic wait_stale_beats();
    int waited;
    waited = 0;
    while (u_memory.stale_pending != 0) begin
      wait_cycles(20);
      waited += 20;
      if (waited > 5000) begin
        fail($sformatf("%0d kept beats never taken after the reset", u_memory.stale_pending));
        return;
      end
    end
    wait_cycles(20);
    $display("%0d kept beats returned after the reset at cycle %0d",
             u_memory.stale_beats - stale_beats_at_reset, cycle);
  endtask

  // Sweep the main reset over a register write and a read crossing the clocks
  task automatic reset_sweep(input int steps);
    logic [1:0] kind;
    logic [31:0] data;
    logic [31:0] value;
    string access_name;
    int answered_ok;
    answered_ok = 0;
    for (int offset = 0; offset < steps; offset++) begin
      for (int is_read = 0; is_read < 2; is_read++) begin
        access_name = (is_read == 1) ? "read of ID" : "write of LEAD";
        value = 32'(1 + offset % 15);
        if (value == 32'd4) begin
          value = 32'd9;
        end
        fork
          if (is_read == 1) begin
            u_ring.access(KIND_READ, REG_ID, 32'd0, kind, data);
          end else begin
            u_ring.access(KIND_WRITE, REG_LEAD, value, kind, data);
          end
          begin
            @(u_ring.sent);
            wait_cycles(offset);
            main_reset(RESET_CYCLES);
          end
        join
        if (kind == KIND_OK && data == (is_read == 1 ? ID_VALUE : 32'd0)) begin
          answered_ok++;
        end else if (!(kind == KIND_ERROR && data == STATUS_RESET)) begin
          fail($sformatf("%s with the reset %0d cycles after it answered %0d with %h",
                         access_name, offset, kind, data));
        end
        wait_node_ready();
        u_ring.read(REG_LEAD, data);
        if (data != 32'd4 && data != value) begin
          fail($sformatf("LEAD reads %0d after the reset at offset %0d", data, offset));
        end
      end
    end
    $display("reset swept over %0d cycles of the handshake, %0d of %0d accesses answered OK", steps,
             answered_ok, 2 * steps);
    note_reset();
  endtask

  task automatic run_main_reset();
    configure();
    expect_frames(0, 0);
    program_frame(0);
    write_keyframes(0);
    start_walk();
    reset_mid_traffic(0);
    u_ring.read_check(REG_AXI_DROP_COUNT, 32'(u_memory.stale_beats - stale_beats_at_reset), "AXI_DROP_COUNT");

    // Run a whole frame after the reset
    configure();
    run_frames(1, 1);

    // Sweep, cut write bursts under a full ring, then run one more frame
    u_ring.allow_reset_status = 1;
    reset_sweep(90);
    u_ring.allow_reset_status = 0;
    flood_bursts();
    configure();
    run_frames(2, 2);
  endtask

  // Cut a burst with a main reset while no empty slot reaches the node
  // No answer leaves before the flood stops, so at most four (the response queue) may be OK. Every
  // write reaches the node before rst_n falls, so none may take effect after the reset.
  logic [15:0] burst_address [$];
  logic [31:0] burst_data [$];

  task automatic flood_burst(input string label, input int settle, input int low_cycles, input int full_cycles);
    int tags [$];
    int tag;
    int answered_ok;
    int first_reset;
    int passed;
    logic [1:0] kind;
    logic [31:0] data;
    logic [31:0] lead_after;
    logic [31:0] slot_after;
    logic [31:0] credit_after;
    string answers;
    answered_ok = 0;
    first_reset = -1;
    answers = "";
    passed = u_ring.foreign_passed;

    // Fill the ring, then send the burst
    u_ring.flood = 1;
    wait_ring_cycles(4);
    foreach (burst_address[i]) begin
      u_ring.send(KIND_WRITE, burst_address[i], burst_data[i], tag);
      tags.push_back(tag);
    end
    while (u_ring.send_queue.size() != 0) begin
      @(posedge ring_clk);
    end

    // Reset under the flood
    wait_ring_cycles(settle);
    $display("%s: %0d writes, rst_n falls %0d ring cycles after the last at cycle %0d", label,
             burst_address.size(), settle, cycle);
    main_reset(low_cycles);
    wait_cycles(full_cycles);
    u_ring.flood = 0;
    u_ring.drain();

    // Judge the answers in burst order
    foreach (tags[i]) begin
      if (!u_ring.done[tags[i]]) begin
        answers = {answers, " -"};
        continue;
      end
      kind = u_ring.response_kind[tags[i]];
      data = u_ring.response_data[tags[i]];
      if (kind == KIND_OK) begin
        answers = {answers, " OK"};
        answered_ok++;
        if (first_reset >= 0) begin
          fail($sformatf("%s: write %0d of %0d answered OK after write %0d was answered RESET", label, i + 1,
                         tags.size(), first_reset + 1));
        end
      end else if (kind == KIND_ERROR && data == STATUS_RESET) begin
        answers = {answers, " RESET"};
        if (first_reset < 0) begin
          first_reset = i;
        end
      end else if (kind == KIND_ERROR && data == STATUS_BUSY) begin
        answers = {answers, " BUSY"};
      end else begin
        answers = {answers, " ?"};
        fail($sformatf("%s: write %0d answered %0d with %h", label, i + 1, kind, data));
      end
    end
    $display("%s: answers%s, %0d packets for other nodes passed", label, answers, u_ring.foreign_passed - passed);
    if (answered_ok > 4) begin
      fail($sformatf("%s: %0d writes answered OK while no answer could leave the node, at most 4 can wait",
                     label, answered_ok));
    end

    // Check the registers after the reset
    wait_node_ready();
    u_ring.read(REG_LEAD, lead_after);
    u_ring.read(REG_KF_WRITE_SLOT, slot_after);
    u_ring.read(REG_KF_CREDIT, credit_after);
    $display("%s: after the reset LEAD %0d, KF_WRITE_SLOT %0d, KF_CREDIT %0d", label, lead_after, slot_after,
             credit_after);
    if (lead_after != 32'd4) begin
      string source;
      source = "";
      foreach (burst_data[i]) begin
        if (burst_address[i] == REG_LEAD && burst_data[i] == lead_after) begin
          source = $sformatf(", the value of write %0d of %0d, answered%s", i + 1, tags.size(),
                             answer_name(tags[i]));
        end
      end
      fail($sformatf("%s: LEAD reads %0d after the reset%s", label, lead_after, source));
    end
    if (slot_after != 32'd0 || credit_after != 32'd128) begin
      fail($sformatf("%s: KF_WRITE_SLOT %0d and KF_CREDIT %0d after the reset, expected 0 and 128", label,
                     slot_after, credit_after));
    end
  endtask

  function automatic string answer_name(input int tag);
    if (!u_ring.done[tag]) begin
      return " nothing";
    end else if (u_ring.response_kind[tag] == KIND_OK) begin
      return " OK";
    end
    return $sformatf(" error %0d", u_ring.response_data[tag]);
  endfunction

  task automatic flood_bursts();
    int low_cycles [3] = '{64, 108, 255};
    int full_cycles [3] = '{100, 250, 400};
    int settle [3] = '{8, 7, 9};
    int lengths [3] = '{5, 8, 11};
    logic [31:0] values [11] = '{9, 2, 13, 5, 10, 15, 3, 12, 1, 8, 7};
    logic [31:0] queued_values [6] = '{8, 7, 14, 11, 12, 6};
    configure();
    u_ring.max_outstanding = 64;
    u_ring.allow_reset_status = 1;
    u_ring.allow_busy_status = 1;
    for (int step = 0; step < 3; step++) begin
      // Reset a few ring cycles after six writes
      burst_address.delete();
      burst_data.delete();
      foreach (queued_values[i]) begin
        burst_address.push_back(REG_LEAD);
        burst_data.push_back(queued_values[i]);
      end
      flood_burst($sformatf("queued writes, reset %0d", low_cycles[step]), settle[step], low_cycles[step],
                  full_cycles[step]);

      // Send more writes than the response queue holds
      burst_address.delete();
      burst_data.delete();
      for (int i = 0; i < lengths[step]; i++) begin
        burst_address.push_back(REG_LEAD);
        burst_data.push_back(values[i]);
      end
      flood_burst($sformatf("%0d writes, reset %0d", lengths[step], low_cycles[step]), 40, low_cycles[step],
                  full_cycles[(step + 1) % 3]);

      // Write a keyframe's eight words to slot 0
      burst_address.delete();
      burst_data.delete();
      for (int word = 0; word < 8; word++) begin
        burst_address.push_back(REG_KEYFRAME + 16'(word));
        burst_data.push_back(keyframe_words[word]);
      end
      flood_burst($sformatf("keyframe, reset %0d", low_cycles[step]), 40, low_cycles[step],
                  full_cycles[(step + 2) % 3]);
    end
    u_ring.max_outstanding = 4;
    u_ring.allow_reset_status = 0;
    u_ring.allow_busy_status = 0;
  endtask

  task automatic run_ring_reset();
    logic [1:0] kind;
    logic [31:0] data;
    int tag;
    bit lost;
    int busy_count;
    configure();
    expect_frames(0, 1);
    program_frame(0);
    write_keyframes(0);
    start_walk();
    while (u_sink0.index < 1000) begin
      @(posedge clk);
    end

    // Reset the ring with reads in flight
    $display("ring reset at cycle %0d", cycle);
    for (int i = 0; i < 4; i++) begin
      u_ring.send(KIND_READ, REG_STATUS, 32'd0, tag);
    end
    wait_ring_cycles(2);
    ring_reset(RING_RESET_CYCLES);

    // A packet in the first ring cycle after the release must be taken
    u_ring.send(KIND_READ, REG_ID, 32'd0, tag);
    u_ring.wait_response(tag, kind, data, lost);
    if (lost || kind != KIND_OK || data != ID_VALUE) begin
      fail($sformatf("read just after the ring reset answered %0d with %h", kind, data));
    end
    u_ring.read_check(REG_CTRL, 32'd1, "CTRL after the ring reset");
    u_ring.read_check(REG_LEAD, 32'(lead), "LEAD after the ring reset");

    // The walk goes on; the next frame follows
    fork
      wait_frames(0, 1);
      firmware(1, 1);
    join

    // Fill the request queue so that some requests are answered BUSY
    wait_cycles(200);
    u_ring.max_outstanding = 64;
    busy_count = u_ring.busy_responses;
    for (int i = 0; i < 16; i++) begin
      u_ring.send(KIND_READ, REG_ID, 32'd0, tag);
    end
    u_ring.drain();
    u_ring.max_outstanding = 4;
    $display("burst of 16 reads: %0d answered BUSY", u_ring.busy_responses - busy_count);
    if (u_ring.busy_responses == busy_count) begin
      fail("no BUSY response to a burst of 16 requests");
    end
    final_checks();
  endtask

  task automatic run_both_resets();
    // Both resets at their minimum from the start
    configure();
    run_frames(0, 0);

    // Both again in mid-traffic
    expect_frames(1, 1);
    program_frame(1);
    write_keyframes(1);
    start_walk();
    while (u_sink0.index < frame_start[1][0] + 800 || u_memory.pending_count < 4) begin
      @(posedge clk);
    end
    $display("both resets at cycle %0d", cycle);
    both_resets(0);
    wait_stale_beats();
    configure();
    run_frames(2, 2);
  endtask

  // Both resets at their minimum, with a packet just after the ring reset
  task automatic both_resets(input bit from_start);
    logic [1:0] kind;
    logic [31:0] data;
    int tag;
    bit lost;
    fork
      begin
        if (from_start) begin
          #0.2;
          rst_n = 0;
          note_reset();
          wait_cycles(RESET_CYCLES);
          #(period_ns * 0.3);
          rst_n = 1;
          sinks_expect_nothing();
        end else begin
          main_reset(RESET_CYCLES);
        end
      end
      begin
        if (from_start) begin
          wait_ring_release();
        end else begin
          ring_reset(RING_RESET_CYCLES);
        end
        u_ring.send(KIND_READ, REG_ID, 32'd0, tag);
        u_ring.wait_response(tag, kind, data, lost);
        if (lost || kind != KIND_ERROR || data != STATUS_RESET) begin
          fail($sformatf("read after the ring reset, in the main reset, answered %0d with %h", kind, data));
        end
      end
    join
  endtask

  // Slow reads leave prefetched tiles pending at the first frame's end
  task automatic run_edges();
    u_memory.arready_percent = 80;
    u_memory.latency_min = 1500;
    u_memory.latency_max = 3000;
    configure();
    start_walk();
    play(0, 0);
    u_memory.latency_min = 200;
    u_memory.latency_max = 400;
    play(1, frame_count - 1);
    final_checks();
  endtask

  // Count the tiles of a frame fetched while the frame before is still in some lane
  task automatic watch_overlap(input int frame);
    int buffer_id;
    int tiles;
    int gate_beats;
    longint first_cycle;
    int first_keyframes;
    buffer_id = frame_buffer(frame);
    first_cycle = -1;
    first_keyframes = 0;
    while (!frame_done(frame - 1)) begin
      @(posedge clk);
      if (first_cycle < 0 && programmed[frame] && u_memory.tiles_of_buffer[buffer_id] != 0) begin
        first_cycle = cycle;
        first_keyframes = keyframes_written[frame];
      end
    end
    tiles = programmed[frame] ? u_memory.tiles_of_buffer[buffer_id] : 0;
    gate_beats = programmed[frame] ? u_memory.gate_row_beats[buffer_id] : 0;
    $display("frame %0d: %0d tiles fetched while frame %0d was still in a lane, the first at cycle %0d with %0d of %0d keyframes written",
             frame, tiles, frame - 1, first_cycle, first_keyframes, frame_field(frame, FIELD_KEYFRAMES));
    $display("frame %0d: %0d beats of them read the last row that the keyframes written so far guarantee", frame, gate_beats);
    if (tiles == 0) begin
      fail($sformatf("no tile of frame %0d fetched while frame %0d was still in a lane", frame, frame - 1));
    end
  endtask

  // Paced frames, each next one hinted while the one before is still walked
  // Lane 3 takes a sample one cycle in three over the first two frames, so the other lanes reach
  // the second frame's gate while lane 3 still walks the first.
  task automatic run_paced_frames();
    paced = 1;
    u_sink3.ready_period = 3;
    configure();
    fork
      watch_overlap(1);
    join_none
    fork
      begin
        // Slow the reads from the end of the first frame to the end of the third, so that
        // prefetched tiles that no window of the third frame uses are still pending at its end
        while (!frame_done(0)) begin
          @(posedge clk);
        end
        u_memory.latency_min = 1500;
        u_memory.latency_max = 3000;
        while (u_sink3.index < frame_end[1][3]) begin
          @(posedge clk);
        end
        u_sink3.ready_period = 1;
        while (!frame_done(2)) begin
          @(posedge clk);
        end
        u_memory.latency_min = 200;
        u_memory.latency_max = 400;
      end
    join_none
    run_frames(0, frame_count - 1);
  endtask

  // Stall ARREADY once the first lane nears each frame's end
  task automatic stall_frames(input int first, input int last);
    int length;
    for (int frame = first; frame <= last; frame++) begin
      while (samples_left(frame, 0) > STALL_LEAD && samples_left(frame, 1) > STALL_LEAD
             && samples_left(frame, 2) > STALL_LEAD && samples_left(frame, 3) > STALL_LEAD) begin
        @(posedge clk);
      end
      length = int'($urandom_range(STALL_MAX, STALL_MIN));
      u_memory.stall_until = u_memory.cycle + longint'(length);
      $display("frame %0d: ARREADY low for %0d cycles from cycle %0d", frame, length, cycle);
    end
  endtask

  // Frames that take the buffer and register copy of the frame before last as soon as KF_CREDIT allows
  // The first five frames read with 50 to 700 cycles of latency and ARREADY stalls near their ends.
  // The three after them read with 10 to 120 cycles and no stall, and the keyframes of the second
  // of them follow the first one's last sample after a blanking.
  task automatic run_buffer_reuse();
    reuse_on_credit = 1;
    u_memory.latency_min = 50;
    u_memory.latency_max = 700;
    if (frame_count > REUSE_STALLED_FRAMES + 1) begin
      blank_cycles[REUSE_STALLED_FRAMES + 1] = REUSE_BLANK_CYCLES;
    end
    configure();
    fork
      stall_frames(0, REUSE_STALLED_FRAMES - 1);
      begin
        // Speed the reads up once the last stall is over and a lane has left the stalled frames
        while (u_memory.cycle < u_memory.stall_until || (samples_left(REUSE_STALLED_FRAMES - 1, 0) > 0
               && samples_left(REUSE_STALLED_FRAMES - 1, 1) > 0 && samples_left(REUSE_STALLED_FRAMES - 1, 2) > 0
               && samples_left(REUSE_STALLED_FRAMES - 1, 3) > 0)) begin
          @(posedge clk);
        end
        u_memory.latency_min = 10;
        u_memory.latency_max = 120;
        $display("reads take 10 to 120 cycles from cycle %0d", cycle);
      end
    join_none
    run_frames(0, frame_count - 1);
    $display("%0d buffers written again, %0d tiles still being read at the time", u_memory.rewrites,
             u_memory.overwritten_tiles);
    if (u_memory.rewrites != frame_count - 2) begin
      fail($sformatf("%0d buffers written again, expected %0d", u_memory.rewrites, frame_count - 2));
    end
  endtask

  task automatic run_axi_corners();
    configure();
    u_memory.stream_mode = 1;
    u_memory.latency_min = 200;
    u_memory.latency_max = 250;
    start_walk();
    play(0, 0);
    $display("RVALID held high for up to %0d cycles", u_memory.longest_rvalid_run);
    if (u_memory.longest_rvalid_run < 32) begin
      fail("RVALID never stayed high for two tiles");
    end
    u_memory.stream_mode = 0;
    u_memory.error_every = 5;
    u_memory.latency_min = 200;
    u_memory.latency_max = 400;
    play(1, 1);
    $display("%0d beats answered with an error response", u_memory.error_beats);

    // Random sample_ready on every lane and random ARREADY
    u_memory.error_every = 0;
    u_memory.arready_percent = 60;
    sinks_ready(45, 1);
    play(2, 2);
    final_checks();
  endtask

  // Test selection
  initial begin
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    rst_n = 1;
    ring_rst_n = 0;
    ring_reset_cycles = 3;
    u_sink0.lane = 0;
    u_sink1.lane = 1;
    u_sink2.lane = 2;
    u_sink3.lane = 3;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 10;
    end
    void'($value$plusargs("hit_latency=%d", hit_latency_top));
    void'($value$plusargs("lane_hit_latency=%d", hit_latency_lane));
    void'($value$plusargs("staging_limit_pct=%d", staging_limit_pct));
    case (test_name)
      "workload": begin
        ring_offset_ns = 3.3;
        watchdog_cycles = 400000;
      end
      "offsets": ring_offset_ns = 4.1;
      "edges": ring_offset_ns = 1.7;
      "frames": begin
        ring_offset_ns = 6.2;
        watchdog_cycles = 300000;
      end
      "pacing": ring_offset_ns = 2.9;
      "paced_frames": begin
        ring_offset_ns = 4.65;
        row_cycles = 220;
        watchdog_cycles = 300000;
      end
      "main_reset": ring_offset_ns = 7.45;
      "ring_reset": ring_offset_ns = 0.55;
      "both_resets": ring_offset_ns = 8.85;
      "axi_corners": ring_offset_ns = 3.75;
      "keyframe_slots": begin
        ring_offset_ns = 9.35;
        watchdog_cycles = 300000;
      end
      "buffer_reuse": begin
        ring_offset_ns = 2.35;
        watchdog_cycles = 400000;
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    if (test_name == "both_resets") begin
      ring_reset_cycles = RING_RESET_CYCLES - 1;
    end
    void'($value$plusargs("row_cycles=%d", row_cycles));
    void'($value$plusargs("gate_margin_rows=%d", gate_margin_rows));
    void'($value$plusargs("reuse_margin_slots=%d", reuse_margin_slots));
    $display("run %s: clk %0.3f ns, ring_clk 10 ns from %0.2f ns", test_name, period_ns, ring_offset_ns + 1.0);
    load_case();

    if (test_name == "both_resets") begin
      both_resets(1);
      wait_cycles(20);
    end else begin
      initial_reset();
    end

    case (test_name)
      "workload": run_workload();
      "offsets": begin
        u_memory.refetch_window = 2800;
        configure();
        fork
          measure_staging(0);
        join_none
        run_frames(0, frame_count - 1);
        if (!staging_measured) begin
          fail("the staging port's busy share was never measured");
        end
        report_refetches(1);
        report_hit_latency();
      end
      "edges": run_edges();
      "frames": begin
        u_sink3.ready_period = 3;
        configure();
        run_frames(0, frame_count - 1);
      end
      "pacing": begin
        paced = 1;
        configure();
        run_frames(0, frame_count - 1);
      end
      "paced_frames": run_paced_frames();
      "main_reset": run_main_reset();
      "ring_reset": run_ring_reset();
      "both_resets": run_both_resets();
      "axi_corners": run_axi_corners();
      "keyframe_slots": begin
        configure();
        run_frames(0, frame_count - 1);
      end
      "buffer_reuse": run_buffer_reuse();
      default: ;
    endcase
    finish_run();
  end

endmodule
