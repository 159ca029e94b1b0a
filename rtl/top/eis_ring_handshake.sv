// Ring handshake, main side

module eis_ring_handshake
  import eis_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      request,
  input  logic [48:0]               request_data,
  output logic                      acknowledge,
  output logic                      response_error,
  output logic [31:0]               response_data,
  output logic                      access_valid,
  output logic                      access_write,
  output logic [RING_ADDR_BITS-1:0] access_address,
  output logic [31:0]               access_data,
  input  logic                      result_valid,
  input  logic                      result_error,
  input  logic [31:0]               result_data
);

  logic request_seen;
  logic busy;
  logic take;

  // Synchronize the ring's request
  eis_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_seen)
  );

  // Take a new request
  assign take = request_seen && !acknowledge && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= take;
    end
  end

  // Capture the request data, which the ring holds stable while its request is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else if (take) begin
      access_write <= !request_data[48];
      access_address <= request_data[47:32];
      access_data <= request_data[31:0];
    end
  end

  // Answer and wait for the request to fall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (result_valid) begin
        busy <= 1'b0;
      end
      if (result_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Hold the response while acknowledge is high
  // No reset here: the ring side may sample it just after a main reset has
  // cleared acknowledge, and must still see the finished access's answer.
  always_ff @(posedge clk) begin
    if (result_valid) begin
      response_error <= result_error;
      response_data <= result_data;
    end
  end

endmodule
