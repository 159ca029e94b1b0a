// AXI read address generator

module eis_axi_read
  import eis_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               rst_sync_n,
  input  logic [1:0][AXI_ADDR_BITS-1:0]      frame_luma_base,
  input  logic [1:0][AXI_ADDR_BITS-1:0]      frame_chroma_base,
  input  logic [1:0][15:0]                   frame_stride,
  input  logic                               tile_pending,
  input  logic [3:0]                         tile_slot,
  input  logic                               tile_plane,
  input  logic                               tile_frame,
  input  logic [TILE_X_BITS-1:0]             tile_x,
  input  logic [TILE_Y_BITS-1:0]             tile_y,
  output logic                               tile_take,
  output logic                               read_sent,
  output logic [3:0]                         read_slot,
  output logic                               axi_arvalid,
  input  logic                               axi_arready,
  output logic [AXI_ADDR_BITS-1:0]           axi_araddr,
  output logic [3:0]                         axi_arid,
  output logic [7:0]                         axi_arlen,
  output logic [2:0]                         axi_arsize,
  output logic [1:0]                         axi_arburst,
  output logic [3:0]                         axi_arcache,
  output logic [2:0]                         axi_arprot
);

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    ISSUE
  } read_state_t;

  read_state_t state;

  logic                     address_valid;
  logic [AXI_ADDR_BITS-1:0] address;
  logic [AXI_ADDR_BITS-1:0] multiplicand;
  logic [TILE_Y_BITS-1:0]   multiplier;
  logic [15:0]              stride;
  logic [3:0]               slot;
  logic [3:0]               row;
  logic [AXI_ADDR_BITS-1:0] plane_base;
  logic                     fire;
  logic                     load;

  // Drop ARVALID as soon as the reset synchronizer falls
  assign axi_arvalid = address_valid && rst_sync_n;
  assign fire = axi_arvalid && axi_arready;
  assign load = state == ISSUE && (!address_valid || fire);

  assign plane_base = tile_plane ? frame_chroma_base[tile_frame] : frame_luma_base[tile_frame];
  assign tile_take = state == IDLE && tile_pending;

  // Form base + 16 ty stride + 32 tx one multiplier bit a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      row <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (tile_pending) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (multiplier == '0) begin
            state <= ISSUE;
            row <= '0;
          end
        end
        default: begin
          if (load) begin
            row <= row + 4'd1;
            if (row == 4'd15) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tile_take) begin
      address <= plane_base + {{(AXI_ADDR_BITS - TILE_X_BITS - 5){1'b0}}, tile_x, 5'd0};
      multiplicand <= {{(AXI_ADDR_BITS - 20){1'b0}}, frame_stride[tile_frame], 4'd0};
      multiplier <= tile_y;
      stride <= frame_stride[tile_frame];
      slot <= tile_slot;
    end else if (state == MULTIPLY) begin
      if (multiplier[0]) begin
        address <= address + multiplicand;
      end
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
    end else if (load) begin
      address <= address + {{(AXI_ADDR_BITS - 16){1'b0}}, stride};
    end
  end

  // Hold each read at the port until it is accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      read_sent <= 1'b0;
      read_slot <= '0;
    end else begin
      read_sent <= fire;
      read_slot <= axi_arid;
      if (load) begin
        address_valid <= 1'b1;
      end else if (fire) begin
        address_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      axi_araddr <= address;
      axi_arid <= slot;
    end
  end

  // Single 32-byte beats, modifiable and bufferable, unprivileged
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'd0;

endmodule
