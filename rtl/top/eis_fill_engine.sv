// Fill engine

module eis_fill_engine
  import eis_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  rst_n,
  input  logic                                  rst_sync_n,
  input  logic [1:0][AXI_ADDR_BITS-1:0]         frame_luma_base,
  input  logic [1:0][AXI_ADDR_BITS-1:0]         frame_chroma_base,
  input  logic [1:0][15:0]                      frame_stride,
  input  logic [LANES-1:0]                      request_valid,
  input  logic [LANES-1:0]                      request_demand,
  input  logic [LANES-1:0][TILE_X_BITS-1:0]     request_tile_x,
  input  logic [LANES-1:0][TILE_Y_BITS-1:0]     request_tile_y,
  input  logic [LANES-1:0]                      request_plane,
  input  logic [LANES-1:0]                      request_frame,
  input  logic [LANES-1:0][LINE_BITS-1:0]       request_line,
  output logic [LANES-1:0]                      request_pop,
  output logic                                  axi_arvalid,
  input  logic                                  axi_arready,
  output logic [AXI_ADDR_BITS-1:0]              axi_araddr,
  output logic [3:0]                            axi_arid,
  output logic [7:0]                            axi_arlen,
  output logic [2:0]                            axi_arsize,
  output logic [1:0]                            axi_arburst,
  output logic [3:0]                            axi_arcache,
  output logic [2:0]                            axi_arprot,
  input  logic                                  axi_rvalid,
  output logic                                  axi_rready,
  input  logic [AXI_DATA_BITS-1:0]              axi_rdata,
  input  logic [3:0]                            axi_rid,
  input  logic [1:0]                            axi_rresp,
  output logic [LANES-1:0]                      fill_valid,
  output logic [LINE_BITS-1:0]                  fill_line,
  output logic [3:0]                            fill_row,
  output logic                                  fill_last,
  output logic [AXI_DATA_BITS-1:0]              fill_data,
  output logic                                  count_fetch,
  output logic                                  count_demand,
  output logic                                  count_axi_err,
  output logic                                  count_axi_drop,
  output logic [1:0]                            holds
);

  localparam int SLOTS = STAGING_SLOTS;

  // Slot ring
  logic [4:0] allocate_pointer;
  logic [4:0] head_pointer;
  logic [4:0] read_pointer;
  logic [4:0] slots_used;
  logic [3:0] head_slot;
  logic       head_active;
  logic [3:0] deliver_row;

  // Slot table
  logic [SLOTS-1:0][1:0]             slot_lane;
  logic [SLOTS-1:0][LINE_BITS-1:0]   slot_line;
  logic [SLOTS-1:0]                  slot_plane;
  logic [SLOTS-1:0]                  slot_frame;
  logic [SLOTS-1:0][TILE_X_BITS-1:0] slot_tile_x;
  logic [SLOTS-1:0][TILE_Y_BITS-1:0] slot_tile_y;
  logic [SLOTS-1:0][4:0]             slot_issued;
  logic [SLOTS-1:0][4:0]             slot_received;

  // Arbitration
  logic [LANES-1:0] demand_request;
  logic [LANES-1:0] prefetch_request;
  logic             demand_pick_valid;
  logic             prefetch_pick_valid;
  logic [1:0]       demand_pick;
  logic [1:0]       prefetch_pick;
  logic [1:0]       last_lane;
  logic [1:0]       grant_lane;
  logic             allocate;

  // Address channel
  logic       tile_take;
  logic       read_sent;
  logic [3:0] read_slot;

  // Read data channel
  logic                     ready;
  logic                     arrive;
  logic                     port_valid;
  logic [AXI_DATA_BITS-1:0] port_data;
  logic [3:0]               port_id;
  logic [1:0]               port_resp;
  logic                     skid_valid;
  logic [AXI_DATA_BITS-1:0] skid_data;
  logic [3:0]               skid_id;
  logic [1:0]               skid_resp;
  logic                     beat_valid;
  logic [AXI_DATA_BITS-1:0] beat_data;
  logic [3:0]               beat_id;
  logic [1:0]               beat_resp;
  logic [4:0]               beat_received;
  logic                     beat_outstanding;
  logic                     beat_drop;
  logic                     beat_bypass;
  logic                     beat_done;
  logic                     port_done;
  logic                     skid_load;
  logic                     skid_valid_next;

  // Staging port
  logic                     want_write;
  logic                     want_read;
  logic                     grant_write;
  logic                     grant_read;
  logic                     write_first;
  logic                     stage_enable;
  logic                     stage_write;
  logic [7:0]               stage_address;
  logic [AXI_DATA_BITS-1:0] stage_data;
  logic [AXI_DATA_BITS-1:0] stage_read_data;

  // Delivery
  logic                 deliver;
  logic                 first_valid;
  logic                 first_read;
  logic [1:0]           first_lane;
  logic [LINE_BITS-1:0] first_line;
  logic [3:0]           first_row;
  logic                 second_valid;
  logic [1:0]           second_lane;
  logic [LINE_BITS-1:0] second_line;
  logic [3:0]           second_row;

  assign slots_used = allocate_pointer - head_pointer;
  assign head_slot = head_pointer[3:0];
  assign head_active = slots_used != 5'd0;

  // Pick demand requests ahead of prefetch ones
  assign demand_request = request_valid & request_demand;
  assign prefetch_request = request_valid & ~request_demand;

  eis_round_robin #(
    .CLIENTS(LANES)
  ) u_demand_pick (
    .request   (demand_request),
    .last      (last_lane),
    .pick_valid(demand_pick_valid),
    .pick      (demand_pick)
  );

  eis_round_robin #(
    .CLIENTS(LANES)
  ) u_prefetch_pick (
    .request   (prefetch_request),
    .last      (last_lane),
    .pick_valid(prefetch_pick_valid),
    .pick      (prefetch_pick)
  );

  assign grant_lane = demand_pick_valid ? demand_pick : prefetch_pick;
  assign allocate = !slots_used[4] && (demand_pick_valid || prefetch_pick_valid);

  always_comb begin
    request_pop = '0;
    request_pop[grant_lane] = allocate;
  end

  // Take a staging slot for the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      last_lane <= '0;
      count_fetch <= 1'b0;
      count_demand <= 1'b0;
    end else begin
      count_fetch <= allocate;
      count_demand <= allocate && demand_pick_valid;
      if (allocate) begin
        allocate_pointer <= allocate_pointer + 5'd1;
        last_lane <= grant_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_lane[allocate_pointer[3:0]] <= grant_lane;
      slot_line[allocate_pointer[3:0]] <= request_line[grant_lane];
      slot_plane[allocate_pointer[3:0]] <= request_plane[grant_lane];
      slot_frame[allocate_pointer[3:0]] <= request_frame[grant_lane];
      slot_tile_x[allocate_pointer[3:0]] <= request_tile_x[grant_lane];
      slot_tile_y[allocate_pointer[3:0]] <= request_tile_y[grant_lane];
    end
  end

  // Issue sixteen reads a tile in slot order
  eis_axi_read u_axi_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_sync_n       (rst_sync_n),
    .frame_luma_base  (frame_luma_base),
    .frame_chroma_base(frame_chroma_base),
    .frame_stride     (frame_stride),
    .tile_pending     (read_pointer != allocate_pointer),
    .tile_slot        (read_pointer[3:0]),
    .tile_plane       (slot_plane[read_pointer[3:0]]),
    .tile_frame       (slot_frame[read_pointer[3:0]]),
    .tile_x           (slot_tile_x[read_pointer[3:0]]),
    .tile_y           (slot_tile_y[read_pointer[3:0]]),
    .tile_take        (tile_take),
    .read_sent        (read_sent),
    .read_slot        (read_slot),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (tile_take) begin
      read_pointer <= read_pointer + 5'd1;
    end
  end

  // Capture R beats behind a registered ready
  assign axi_rready = ready && rst_sync_n;
  assign arrive = axi_rvalid && axi_rready;

  always_ff @(posedge clk) begin
    if (arrive) begin
      port_data <= axi_rdata;
      port_id <= axi_rid;
      port_resp <= axi_rresp;
    end
    if (skid_load) begin
      skid_data <= port_data;
      skid_id <= port_id;
      skid_resp <= port_resp;
    end
  end

  assign beat_valid = skid_valid || port_valid;
  assign beat_data = skid_valid ? skid_data : port_data;
  assign beat_id = skid_valid ? skid_id : port_id;
  assign beat_resp = skid_valid ? skid_resp : port_resp;
  assign beat_received = slot_received[beat_id];
  assign beat_outstanding = slot_issued[beat_id] != beat_received;
  assign beat_drop = beat_valid && !beat_outstanding;

  // Send an in-order beat of the head tile straight to the bus, unless a staged row read the cycle before would land after it
  assign beat_bypass = beat_valid && beat_outstanding && beat_id == head_slot && beat_received == {1'b0, deliver_row} && !(first_valid && first_read);
  assign want_write = beat_valid && beat_outstanding && !beat_bypass;
  assign want_read = head_active && slot_received[head_slot] > {1'b0, deliver_row};

  // Alternate the staging port between writes and reads when both want it
  assign grant_write = want_write && (!want_read || write_first);
  assign grant_read = want_read && !grant_write;

  assign beat_done = beat_drop || beat_bypass || grant_write;
  assign port_done = !skid_valid && beat_done;
  assign skid_load = ready && port_valid && !port_done;
  assign skid_valid_next = skid_valid ? !beat_done : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      write_first <= 1'b0;
      count_axi_drop <= 1'b0;
      count_axi_err <= 1'b0;
    end else begin
      ready <= !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (arrive) begin
        port_valid <= 1'b1;
      end else if (port_done || skid_load) begin
        port_valid <= 1'b0;
      end
      if (want_write && want_read) begin
        write_first <= !write_first;
      end
      count_axi_drop <= beat_drop;
      count_axi_err <= (beat_bypass || grant_write) && beat_resp != 2'd0;
    end
  end

  // Count reads sent and rows received per slot
  assign deliver = beat_bypass || grant_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_issued <= '0;
      slot_received <= '0;
      head_pointer <= '0;
      deliver_row <= '0;
    end else begin
      if (read_sent) begin
        slot_issued[read_slot] <= slot_issued[read_slot] + 5'd1;
      end
      if (beat_bypass || grant_write) begin
        slot_received[beat_id] <= beat_received + 5'd1;
      end
      if (deliver) begin
        deliver_row <= deliver_row + 4'd1;
        if (deliver_row == 4'd15) begin
          head_pointer <= head_pointer + 5'd1;
          slot_issued[head_slot] <= '0;
          slot_received[head_slot] <= '0;
        end
      end
    end
  end

  // Count the tiles of each frame parity from the slot's allocation to its last row on the bus
  logic [1:0][4:0] frame_tiles;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_tiles[p] <= '0;
      end else begin
        frame_tiles[p] <= frame_tiles[p] + 5'(allocate && request_frame[grant_lane] == 1'(p))
                          - 5'(deliver && deliver_row == 4'd15 && slot_frame[head_slot] == 1'(p));
      end
    end

    assign holds[p] = frame_tiles[p] != '0;
  end

  // Stage out-of-order beats at {slot, row}
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_enable <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      stage_enable <= grant_write || grant_read;
      stage_write <= grant_write;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_write) begin
      stage_address <= {beat_id, beat_received[3:0]};
    end else if (grant_read) begin
      stage_address <= {head_slot, deliver_row};
    end
    if (beat_bypass || grant_write) begin
      stage_data <= beat_data;
    end
  end

  eis_sram_256x256 u_staging (
    .clk  (clk),
    .test_enable(scan_en),
    .ce   (stage_enable),
    .we   (stage_write),
    .addr (stage_address),
    .wdata(stage_data),
    .rdata(stage_read_data)
  );

  // Follow each delivered row to the bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_read <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= deliver;
      first_read <= grant_read;
      second_valid <= first_valid && first_read;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      first_lane <= slot_lane[head_slot];
      first_line <= slot_line[head_slot];
      first_row <= deliver_row;
    end
    if (first_valid && first_read) begin
      second_lane <= first_lane;
      second_line <= first_line;
      second_row <= first_row;
    end
  end

  // Drive the fill bus from its register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= '0;
      if (first_valid && !first_read) begin
        fill_valid[first_lane] <= 1'b1;
      end else if (second_valid) begin
        fill_valid[second_lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid && !first_read) begin
      fill_data <= stage_data;
      fill_line <= first_line;
      fill_row <= first_row;
      fill_last <= first_row == 4'd15;
    end else if (second_valid) begin
      fill_data <= stage_read_data;
      fill_line <= second_line;
      fill_row <= second_row;
      fill_last <= second_row == 4'd15;
    end
  end

endmodule
