// AXI read memory model

module eis_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    longint       due;
    logic [39:0]  address;
    logic [255:0] data;
    logic         stale;
    longint       issued;
    int           buffer;
    int           plane;
    int           column;
    int           row;
  } beat_t;

  // Settings
  int latency_min = 200;
  int latency_max = 400;
  int arready_percent = 100;
  int error_every = 0;
  bit stream_mode = 0;
  int stream_batch = 64;
  int refetch_window = 2800;
  longint stall_until = 0;

  // Buffers
  bit          buffer_active [8];
  bit          buffer_known [8];
  logic [39:0] luma_base [8];
  logic [39:0] chroma_base [8];
  int          stride [8];
  int          row_bytes [8];
  int          luma_rows [8];
  int          rows_written [8];
  int          rows_released [8];
  bit          gate_check = 0;
  int          tiles_of_buffer [8];
  int          gate_row_beats [8];
  int          generation [8];
  int          buffer_frame [8];

  // Counters
  longint cycle = 0;
  int errors = 0;
  int reads = 0;
  int tiles = 0;
  int error_beats = 0;
  int stale_beats = 0;
  int beats = 0;
  int refetches = 0;
  int pending_count = 0;
  int rvalid_run = 0;
  int longest_rvalid_run = 0;
  int stale_pending = 0;
  int rewrites = 0;
  int overwritten_tiles = 0;
  longint last_request_cycle = 0;

  beat_t pending [16][$];
  longint last_due [16];
  int expected_row [16];
  logic [39:0] tile_address [16];
  longint tile_cycle [16];
  longint last_fetch [logic [39:0]];

  bit held_valid = 0;
  logic [39:0] held_address;
  logic [3:0] held_id;
  bit presenting = 0;
  bit armed = 0;
  longint release_cycle = 0;
  int present_id;
  longint stream_since = 0;
  bit streaming = 0;

  // Report a failure
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: axi: %s at %0t", message, $time);
  endtask

  // Source sample hash shared with the reference model
  function automatic logic [15:0] source_sample(input int buffer_id, input int content, input int plane,
                                                input int x, input int y);
    logic [31:0] h;
    h = 32'(x) | (32'(y) << 13) | (32'(plane) << 26) | (32'(buffer_id) << 27);
    h = h ^ (32'(content) * 32'h27D4EB2F);
    h = h * 32'h9E3779B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EBCA77;
    h = h ^ (h >> 13);
    return {h[31:22], 6'b0};
  endfunction

  // Set up one frame buffer
  task automatic add_buffer(input int id, input logic [39:0] luma, input logic [39:0] chroma,
                            input int row_stride, input int width_bytes, input int rows, input int frame);
    buffer_active[id] = 1;
    buffer_frame[id] = frame;
    buffer_known[id] = 1;
    luma_base[id] = luma;
    chroma_base[id] = chroma;
    stride[id] = row_stride;
    row_bytes[id] = width_bytes;
    luma_rows[id] = rows;
    rows_written[id] = rows;
    rows_released[id] = rows;
    tiles_of_buffer[id] = 0;
    gate_row_beats[id] = 0;
  endtask

  // Refuse new tiles from a buffer; tiles already started may finish
  task automatic retire_buffer(input int id);
    buffer_active[id] = 0;
  endtask

  // Write another frame's source into a buffer
  // Beats still outstanding return the new content. Every tile of the buffer with beats unanswered
  // or rows not yet read fails, because firmware may write a buffer only once the block has stopped
  // reading the frame that it held.
  task automatic rewrite_buffer(input int id, input int content, input int frame);
    longint first_issue [logic [39:0]];
    longint last_issue [logic [39:0]];
    int unanswered [logic [39:0]];
    int unread [logic [39:0]];
    int tile_plane [logic [39:0]];
    int tile_column [logic [39:0]];
    int tile_row [logic [39:0]];
    logic [39:0] tile;
    string plane_name;
    rewrites++;

    // Gather the unanswered beats of the buffer by tile
    for (int slot = 0; slot < 16; slot++) begin
      for (int i = 0; i < pending[slot].size(); i++) begin
        beat_t beat;
        beat = pending[slot][i];
        if (beat.stale || beat.buffer != id) begin
          continue;
        end
        tile = beat.address - 40'(beat.row % 16) * 40'(stride[id]);
        if (!unanswered.exists(tile)) begin
          unanswered[tile] = 0;
          unread[tile] = 0;
          first_issue[tile] = beat.issued;
          tile_plane[tile] = beat.plane;
          tile_column[tile] = beat.column;
          tile_row[tile] = beat.row - beat.row % 16;
        end
        unanswered[tile]++;
        last_issue[tile] = beat.issued;

        // Serve the new content from here on
        for (int k = 0; k < 16; k++) begin
          pending[slot][i].data[16*k +: 16] = source_sample(id, content, beat.plane, beat.column / 2 + k, beat.row);
        end
      end

      // Count the rows of a tile that its slot has not yet asked for
      if (expected_row[slot] != 0 && tile_buffer(tile_address[slot]) == id) begin
        tile = tile_address[slot];
        if (!unanswered.exists(tile)) begin
          unanswered[tile] = 0;
          first_issue[tile] = tile_cycle[slot];
          last_issue[tile] = tile_cycle[slot];
          tile_plane[tile] = (tile >= chroma_base[id]) ? 1 : 0;
          tile_column[tile] = int'((tile - ((tile_plane[tile] == 1) ? chroma_base[id] : luma_base[id])) % 40'(stride[id]));
          tile_row[tile] = int'((tile - ((tile_plane[tile] == 1) ? chroma_base[id] : luma_base[id])) / 40'(stride[id]));
        end
        unread[tile] = 16 - expected_row[slot];
      end
    end

    // Report each tile once
    foreach (unanswered[address]) begin
      overwritten_tiles++;
      if (tile_plane[address] == 1) begin
        plane_name = "chroma";
      end else begin
        plane_name = "luma";
      end
      fail($sformatf("tile (%0d, %0d) of the %s plane of frame %0d in buffer %0d: %0d beats unanswered and %0d rows not yet read when frame %0d was written into the buffer at cycle %0d; its reads went out from cycle %0d to %0d",
                     tile_column[address] / 32, tile_row[address] / 16, plane_name, buffer_frame[id], id,
                     unanswered[address], unread[address], frame, cycle, first_issue[address], last_issue[address]));
    end
    generation[id] = content;
    buffer_frame[id] = frame;
  endtask

  // Decode and check one read address, then build its data
  task automatic decode(input logic [39:0] address, input bit tile_start, output logic [255:0] data,
                        output int row, output int buffer, output int plane_found, output int column);
    logic [39:0] offset;
    int plane_rows;
    data = '0;
    row = 0;
    buffer = -1;
    plane_found = 0;
    column = 0;
    for (int id = 0; id < 8; id++) begin
      for (int plane = 0; plane < 2; plane++) begin
        logic [39:0] base;
        if (!buffer_known[id]) begin
          continue;
        end
        base = (plane == 1) ? chroma_base[id] : luma_base[id];
        plane_rows = (plane == 1) ? luma_rows[id] / 2 : luma_rows[id];
        if (address < base || address >= base + 40'(plane_rows) * 40'(stride[id])) begin
          continue;
        end
        offset = address - base;
        row = int'(offset / 40'(stride[id]));
        column = int'(offset % 40'(stride[id]));
        buffer = id;
        plane_found = plane;
        if (column >= row_bytes[id]) begin
          fail($sformatf("read of stride padding, address %h", address));
          return;
        end
        if (row >= ((plane == 1) ? rows_written[id] / 2 : rows_written[id])) begin
          fail($sformatf("read of an unwritten row, buffer %0d plane %0d row %0d (%0d luma rows written)",
                         id, plane, row, rows_written[id]));
          return;
        end
        if (gate_check && row >= ((plane == 1) ? rows_released[id] / 2 : rows_released[id])) begin
          fail($sformatf("read beyond the keyframe gate, buffer %0d plane %0d row %0d (%0d luma rows released)",
                         id, plane, row, rows_released[id]));
          return;
        end
        if (tile_start && !buffer_active[id]) begin
          fail($sformatf("new tile from buffer %0d, which serves no frame now, address %h", id, address));
          return;
        end
        for (int i = 0; i < 16; i++) begin
          data[16*i +: 16] = source_sample(id, generation[id], plane, column / 2 + i, row);
        end
        if (tile_start) begin
          tiles_of_buffer[id]++;
        end

        // Count reads of the last row released while the frame is still being written
        if (gate_check && rows_released[id] < luma_rows[id]
            && row == ((plane == 1) ? rows_released[id] / 2 : rows_released[id]) - 1) begin
          gate_row_beats[id]++;
        end
        return;
      end
    end
    fail($sformatf("read outside every active buffer, address %h", address));
  endtask

  // Accept a read request
  task automatic take_request();
    beat_t beat;
    int row;
    int buffer;
    int plane;
    int column;
    int latency;
    int id;
    id = int'(arid);
    reads++;
    last_request_cycle = cycle;
    if (arlen !== 8'd0 || arsize !== 3'd5 || arburst !== 2'd1 || arcache !== 4'b0011 || arprot !== 3'd0) begin
      fail($sformatf("bad attributes len %0d size %0d burst %0d cache %b prot %b",
                     arlen, arsize, arburst, arcache, arprot));
    end
    if (araddr[4:0] !== 5'd0) begin
      fail($sformatf("unaligned address %h", araddr));
    end
    decode(araddr, expected_row[id] == 0, beat.data, row, buffer, plane, column);

    // Check tile rows in order on each slot
    if (expected_row[id] == 0) begin
      if (row % 16 != 0) begin
        fail($sformatf("slot %0d starts a tile at row %0d", id, row));
      end
      tile_address[id] = araddr;
      tile_cycle[id] = cycle;
      tiles++;
      if (last_fetch.exists(araddr) && cycle - last_fetch[araddr] < longint'(refetch_window)) begin
        refetches++;
      end
      last_fetch[araddr] = cycle;
    end else if (araddr !== tile_address[id] + 40'(expected_row[id]) * 40'(tile_stride(araddr))) begin
      fail($sformatf("slot %0d row %0d at %h, expected %h", id, expected_row[id], araddr,
                     tile_address[id] + 40'(expected_row[id]) * 40'(tile_stride(araddr))));
    end
    expected_row[id] = (expected_row[id] + 1) % 16;

    // Queue the beat behind earlier beats of the same ID
    latency = latency_min + int'($urandom_range(latency_max - latency_min));
    beat.due = cycle + longint'(latency);
    if (beat.due <= last_due[id]) begin
      beat.due = last_due[id] + 1;
    end
    last_due[id] = beat.due;
    beat.address = araddr;
    beat.stale = 0;
    beat.issued = cycle;
    beat.buffer = buffer;
    beat.plane = plane;
    beat.column = column;
    beat.row = row;
    pending[id].push_back(beat);
    pending_count++;
  endtask

  function automatic int tile_buffer(input logic [39:0] address);
    for (int id = 0; id < 8; id++) begin
      if (buffer_known[id] && (address >= luma_base[id]) && (address < chroma_base[id] + 40'(luma_rows[id]) * 40'(stride[id]))) begin
        return id;
      end
    end
    return -1;
  endfunction

  function automatic int tile_stride(input logic [39:0] address);
    for (int id = 0; id < 8; id++) begin
      if (buffer_known[id] && (address >= luma_base[id]) && (address < chroma_base[id] + 40'(luma_rows[id]) * 40'(stride[id]))) begin
        return stride[id];
      end
    end
    return 0;
  endfunction

  // Choose the next beat among the due heads, in no fixed ID order
  function automatic int choose();
    int candidates [$];
    int start;
    for (int id = 0; id < 16; id++) begin
      if (pending[id].size() != 0 && pending[id][0].due <= cycle) begin
        candidates.push_back(id);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    start = int'($urandom_range(candidates.size() - 1));
    return candidates[start];
  endfunction

  // Check that ARVALID and RREADY fall with rst_n, before the next clock edge
  always @(negedge rst_n) begin
    #0.1;
    if (arvalid !== 1'b0 || rready !== 1'b0) begin
      fail($sformatf("ARVALID %b RREADY %b just after rst_n fell", arvalid, rready));
    end
  end

  // Keep outstanding beats across a main reset, to return them afterwards
  always @(negedge rst_n) begin
    for (int id = 0; id < 16; id++) begin
      for (int i = 0; i < pending[id].size(); i++) begin
        if (!pending[id][i].stale) begin
          pending[id][i].stale = 1;
          stale_pending++;
        end
      end
      expected_row[id] = 0;
    end
  end

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1;
    for (int id = 0; id < 16; id++) begin
      last_due[id] = 0;
      expected_row[id] = 0;
    end
    for (int id = 0; id < 8; id++) begin
      buffer_active[id] = 0;
      buffer_known[id] = 0;
      generation[id] = 0;
      buffer_frame[id] = -1;
    end
  end

  // Address channel, protocol checks and response delivery
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      armed <= 1;
      release_cycle <= cycle;
      if (arvalid !== 1'b0 || rready !== 1'b0) begin
        fail($sformatf("ARVALID %b RREADY %b during reset", arvalid, rready));
      end
      held_valid <= 0;
      arready <= 0;
      rvalid <= 0;
      presenting = 0;
    end else if (armed) begin
      // Hold ARVALID and the address until ARREADY
      if (held_valid && (arvalid !== 1'b1 || araddr !== held_address || arid !== held_id)) begin
        fail("ARVALID or its address changed before ARREADY");
      end
      held_valid <= (arvalid === 1'b1) && !arready;
      held_address <= araddr;
      held_id <= arid;
      if (arvalid === 1'b1 && arready) begin
        take_request();
      end
      arready <= int'($urandom_range(99)) < arready_percent && cycle >= stall_until;

      // Measure RVALID held high
      if (rvalid) begin
        rvalid_run++;
        if (rvalid_run > longest_rvalid_run) begin
          longest_rvalid_run = rvalid_run;
        end
      end else begin
        rvalid_run = 0;
      end

      // Retire the beat taken at this edge
      if (presenting && rready === 1'b1) begin
        if (pending[present_id][0].stale) begin
          stale_beats++;
          stale_pending--;
        end
        if (rresp != 2'b00) begin
          error_beats++;
        end
        beats++;
        void'(pending[present_id].pop_front());
        pending_count--;
        presenting = 0;
      end

      // Present the next beat, once the counters behind RREADY are out of reset
      if (!presenting && cycle - release_cycle > 16) begin
        int id;
        id = -1;
        if (stream_mode) begin
          if (!streaming && (pending_count >= stream_batch || (pending_count > 0 && cycle - stream_since > 1500))) begin
            streaming = 1;
          end
          if (streaming) begin
            id = choose_any();
            if (id < 0) begin
              streaming = 0;
              stream_since = cycle;
            end
          end
        end else begin
          id = choose();
        end
        if (id >= 0) begin
          presenting = 1;
          present_id = id;
          rvalid <= 1;
          rid <= 4'(id);
          rdata <= pending[id][0].data;
          rresp <= (error_every > 0 && (beats + 1) % error_every == 0) ? 2'b10 : 2'b00;
          rlast <= 1;
        end else begin
          rvalid <= 0;
          rdata <= {8{32'hDEADBEEF}};
        end
      end
    end
  end

  // Any ID with a queued beat, due or not, for back-to-back delivery
  function automatic int choose_any();
    for (int id = 0; id < 16; id++) begin
      if (pending[id].size() != 0) begin
        return id;
      end
    end
    return -1;
  endfunction

endmodule
