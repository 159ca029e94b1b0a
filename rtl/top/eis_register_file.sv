// Register file

module eis_register_file
  import eis_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     access_valid,
  input  logic                                     access_write,
  input  logic [RING_ADDR_BITS-1:0]                access_address,
  input  logic [31:0]                              access_data,
  output logic                                     result_valid,
  output logic                                     result_error,
  output logic [31:0]                              result_data,
  output logic                                     walk_enable,
  output logic [3:0]                               lead,
  output logic [1:0][AXI_ADDR_BITS-1:0]            frame_luma_base,
  output logic [1:0][AXI_ADDR_BITS-1:0]            frame_chroma_base,
  output logic [1:0][15:0]                         frame_stride,
  output logic [1:0][4:0]                          frame_stripes,
  output logic [1:0][7:0]                          frame_bands,
  output logic                                     cfg_valid,
  output logic [PHASE_BITS-1:0]                    cfg_addr,
  output logic [31:0]                              cfg_data,
  input  logic                                     count_axi_err,
  input  logic                                     count_axi_drop,
  input  logic                                     count_demand,
  input  logic                                     count_fetch,
  input  logic [LANES-1:0]                         lane_busy,
  input  logic                                     evaluator_busy,
  output logic                                     keyframe_write_valid,
  output logic                                     keyframe_write_store,
  output logic [7:0]                               keyframe_write_address,
  output logic [63:0]                              keyframe_write_data,
  output logic [KEYFRAME_SLOTS-1:0]                keyframe_valid,
  output logic [8:0]                               keyframe_written_count,
  output logic [8:0]                               keyframe_last_sequence,
  output logic                                     keyframe_last_written,
  input  logic [1:0]                               keyframe_free_valid,
  input  logic [1:0][$clog2(KEYFRAME_SLOTS)-1:0]   keyframe_free_slot
);

  localparam logic [31:0] ID_VALUE = 32'h4549_5301;
  localparam int SLOT_BITS = $clog2(KEYFRAME_SLOTS);

  logic                 write;
  logic                 frame_hit;
  logic                 frame_field_known;
  logic                 coef_hit;
  logic                 keyframe_hit;
  logic                 frame_copy;
  logic [1:0]           frame_write;
  logic [SLOT_BITS-1:0] keyframe_slot;
  logic [2:0]           keyframe_word;
  logic                 keyframe_new;
  logic                 keyframe_commit;
  logic [SLOT_BITS-1:0] keyframe_commit_slot;
  logic                 keyframe_commit_last;
  logic [31:0]          keyframe_hold;
  logic [8:0]           keyframe_credit;
  logic [SLOT_BITS-1:0] keyframe_write_slot;
  logic [3:0]           count_pending;
  logic [31:0]          axi_err_count;
  logic [31:0]          axi_drop_count;
  logic [31:0]          demand_count;
  logic [31:0]          fetch_count;
  logic [1:0]           free_count;
  logic [31:0]          read_data;
  logic                 read_error;

  // Decode the address
  assign write = access_valid && access_write;
  assign frame_hit = (access_address[15:4] == 12'h001);
  assign frame_field_known = (access_address[2:0] <= 3'd5);
  assign frame_copy = access_address[3];
  assign coef_hit = (access_address[15:5] == 11'h008);
  assign keyframe_hit = (access_address[15:10] == 6'h04);
  assign keyframe_slot = access_address[9:3];
  assign keyframe_word = access_address[2:0];

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_enable <= 1'b0;
      lead <= 4'd4;
    end else if (write) begin
      if (access_address == 16'h0001) begin
        walk_enable <= access_data[0];
      end
      if (access_address == 16'h0003) begin
        lead <= access_data[3:0];
      end
    end
  end

  // Gate the frame copies
  for (genvar p = 0; p < 2; p++) begin : g_frame
    logic        copy_clk;
    logic [31:0] luma_base_low;
    logic [7:0]  luma_base_high;
    logic [31:0] chroma_base_low;
    logic [7:0]  chroma_base_high;
    logic [15:0] stride;
    logic [4:0]  stripes;
    logic [7:0]  bands;

    assign frame_write[p] = write && frame_hit && (frame_copy == 1'(p));

    eis_clock_gate u_frame_gate (
      .clk        (clk),
      .enable     (frame_write[p]),
      .reset      (!rst_n),
      .test_enable(scan_en),
      .gated_clk  (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (!rst_n) begin
        luma_base_low <= '0;
        luma_base_high <= '0;
        chroma_base_low <= '0;
        chroma_base_high <= '0;
        stride <= '0;
        stripes <= '0;
        bands <= '0;
      end else if (frame_write[p]) begin
        case (access_address[2:0])
          3'd0: luma_base_low <= access_data;
          3'd1: luma_base_high <= access_data[7:0];
          3'd2: chroma_base_low <= access_data;
          3'd3: chroma_base_high <= access_data[7:0];
          3'd4: stride <= access_data[15:0];
          3'd5: begin
            stripes <= access_data[4:0];
            bands <= access_data[15:8];
          end
          default: ;
        endcase
      end
    end

    assign frame_luma_base[p] = {luma_base_high, luma_base_low};
    assign frame_chroma_base[p] = {chroma_base_high, chroma_base_low};
    assign frame_stride[p] = stride;
    assign frame_stripes[p] = stripes;
    assign frame_bands[p] = bands;
  end

  // Forward coefficient writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= write && coef_hit;
      if (write && coef_hit) begin
        cfg_addr <= access_address[PHASE_BITS-1:0];
        cfg_data <= access_data;
      end
    end
  end

  // Pair keyframe words into store words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keyframe_hold <= '0;
      keyframe_write_valid <= 1'b0;
      keyframe_write_store <= 1'b0;
      keyframe_write_address <= '0;
      keyframe_write_data <= '0;
    end else begin
      if (write && keyframe_hit && !keyframe_word[0]) begin
        keyframe_hold <= access_data;
      end
      keyframe_write_valid <= write && keyframe_hit && keyframe_word[0];
      if (write && keyframe_hit && keyframe_word[0]) begin
        keyframe_write_store <= keyframe_word[1];
        keyframe_write_address <= {keyframe_slot, keyframe_word[2]};
        keyframe_write_data <= {access_data, keyframe_hold};
      end
    end
  end

  // Make a keyframe visible once, so that a repeated last word changes nothing
  assign keyframe_new = write && keyframe_hit && (keyframe_word == 3'd7) && !keyframe_valid[keyframe_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keyframe_commit <= 1'b0;
      keyframe_commit_slot <= '0;
      keyframe_commit_last <= 1'b0;
    end else begin
      keyframe_commit <= keyframe_new;
      keyframe_commit_slot <= keyframe_slot;
      keyframe_commit_last <= keyframe_hold[2];
    end
  end

  assign free_count = {1'b0, keyframe_free_valid[0]} + {1'b0, keyframe_free_valid[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keyframe_valid <= '0;
    end else begin
      for (int s = 0; s < KEYFRAME_SLOTS; s++) begin
        if (keyframe_commit && (keyframe_commit_slot == s[SLOT_BITS-1:0])) begin
          keyframe_valid[s] <= 1'b1;
        end else if ((keyframe_free_valid[0] && (keyframe_free_slot[0] == s[SLOT_BITS-1:0])) || (keyframe_free_valid[1] && (keyframe_free_slot[1] == s[SLOT_BITS-1:0]))) begin
          keyframe_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keyframe_credit <= 9'(KEYFRAME_SLOTS);
      keyframe_write_slot <= '0;
      keyframe_written_count <= '0;
      keyframe_last_sequence <= '0;
      keyframe_last_written <= 1'b0;
    end else begin
      keyframe_credit <= keyframe_credit + 9'(free_count) - 9'(keyframe_commit);
      if (keyframe_commit) begin
        keyframe_write_slot <= keyframe_commit_slot + 1'b1;
        keyframe_written_count <= keyframe_written_count + 1'b1;
      end
      if (keyframe_commit && keyframe_commit_last) begin
        keyframe_last_sequence <= keyframe_written_count;
        keyframe_last_written <= 1'b1;
      end
    end
  end

  // Count events one cycle after they arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pending <= '0;
    end else begin
      count_pending <= {count_fetch, count_demand, count_axi_drop, count_axi_err};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_err_count <= '0;
      axi_drop_count <= '0;
      demand_count <= '0;
      fetch_count <= '0;
    end else begin
      if (count_pending[0]) begin
        axi_err_count <= axi_err_count + 1'b1;
      end
      if (count_pending[1]) begin
        axi_drop_count <= axi_drop_count + 1'b1;
      end
      if (count_pending[2]) begin
        demand_count <= demand_count + 1'b1;
      end
      if (count_pending[3]) begin
        fetch_count <= fetch_count + 1'b1;
      end
    end
  end

  // Select the read data
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    if (frame_hit) begin
      read_error = !frame_field_known;
      case (access_address[2:0])
        3'd0: read_data = frame_luma_base[frame_copy][31:0];
        3'd1: read_data = {24'd0, frame_luma_base[frame_copy][39:32]};
        3'd2: read_data = frame_chroma_base[frame_copy][31:0];
        3'd3: read_data = {24'd0, frame_chroma_base[frame_copy][39:32]};
        3'd4: read_data = {16'd0, frame_stride[frame_copy]};
        3'd5: read_data = {16'd0, frame_bands[frame_copy], 3'd0, frame_stripes[frame_copy]};
        default: read_data = '0;
      endcase
    end else if (coef_hit || keyframe_hit) begin
      read_data = '0;
    end else begin
      case (access_address)
        16'h0000: read_data = ID_VALUE;
        16'h0001: read_data = {31'd0, walk_enable};
        16'h0002: read_data = {27'd0, evaluator_busy, lane_busy};
        16'h0003: read_data = {28'd0, lead};
        16'h0004: read_data = {23'd0, keyframe_credit};
        16'h0005: read_data = {25'd0, keyframe_write_slot};
        16'h0006: read_data = axi_err_count;
        16'h0007: read_data = axi_drop_count;
        16'h0008: read_data = demand_count;
        16'h0009: read_data = fetch_count;
        default: read_error = 1'b1;
      endcase
    end
  end

  // Answer the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_error <= 1'b0;
      result_data <= '0;
    end else begin
      result_valid <= access_valid;
      if (access_valid) begin
        result_error <= read_error;
        if (read_error) begin
          result_data <= 32'd3;
        end else if (access_write) begin
          result_data <= '0;
        end else begin
          result_data <= read_data;
        end
      end
    end
  end

endmodule
