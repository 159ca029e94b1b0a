// Register ring node

module eis_ring_node
  import eis_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic [RING_BITS-1:0]  ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_BITS-1:0]  ring_out_data,
  input  logic                  main_rst_n,
  output logic                  request,
  output logic [48:0]           request_data,
  input  logic                  acknowledge,
  input  logic                  response_error,
  input  logic [31:0]           response_data
);

  localparam logic [7:0] RING_NODE_ID = 8'h10;
  localparam logic [1:0] KIND_OK = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;
  localparam logic [31:0] STATUS_BUSY = 32'd1;
  localparam logic [31:0] STATUS_RESET = 32'd2;
  localparam int COUNT_BITS = $clog2(RING_QUEUE_DEPTH) + 1;

  logic        acknowledge_seen;
  logic        main_running;
  logic        claim;
  logic        request_full;
  logic        request_empty;
  logic        accept;
  logic        answer_in_place;
  logic [31:0] in_place_status;
  logic        response_empty;
  logic        response_full;
  logic        send_response;
  logic [54:0] request_head;
  logic [54:0] request_held;
  logic [54:0] response_head;
  logic        idle;
  logic        start;
  logic        flush;
  logic        abandon;
  logic        finish;
  logic        request_pop;
  logic        response_push;
  logic [54:0] response_entry;
  logic [COUNT_BITS-1:0] request_count;
  logic [COUNT_BITS-1:0] stale_count;
  logic        stale;

  // Synchronize the main domain's acknowledge and reset
  // Both start high so that after a ring reset no stale acknowledge is taken and no request is refused.
  eis_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  eis_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_main_reset_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (main_rst_n),
    .q    (main_running)
  );

  // Claim requests for this node
  assign claim = ring_in_valid && (ring_in_data[63:56] == RING_NODE_ID) && !ring_in_data[55];
  assign accept = claim && main_running && !request_full;
  assign answer_in_place = claim && !accept;
  assign in_place_status = main_running ? STATUS_BUSY : STATUS_RESET;
  assign send_response = !ring_in_valid && !response_empty;

  // Queue requests
  eis_ring_queue #(
    .WIDTH(55),
    .DEPTH(RING_QUEUE_DEPTH)
  ) u_request_queue (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .push     (accept),
    .push_data(ring_in_data[54:0]),
    .pop      (request_pop),
    .head     (request_head),
    .empty    (request_empty),
    .full     (request_full),
    .count    (request_count)
  );

  // Count the queued requests that the main reset has cut off
  // They are answered RESET even when the reset ends before the ring lets their answers out,
  // because the main side must not perform them after the reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stale_count <= '0;
    end else if (!main_running) begin
      stale_count <= request_count - COUNT_BITS'(flush);
    end else if (flush) begin
      stale_count <= stale_count - 1'b1;
    end
  end

  assign stale = !main_running || stale_count != '0;

  // Drive the ring
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= (ring_in_valid && !accept) || send_response;
      if (answer_in_place) begin
        ring_out_data <= {ring_in_data[63:56], KIND_ERROR, ring_in_data[53:32], in_place_status};
      end else if (ring_in_valid) begin
        ring_out_data <= ring_in_data;
      end else if (send_response) begin
        ring_out_data <= {RING_NODE_ID, response_head[54] ? KIND_ERROR : KIND_OK, response_head[53:0]};
      end
    end
  end

  // Step the handshake
  // A handshake starts only with a place in the response queue, which nothing else fills
  // while it runs, so the request can always fall at once on a main reset.
  assign idle = !request && !acknowledge_seen;
  assign start = idle && !request_empty && !stale && !response_full;
  assign flush = idle && !request_empty && stale && !response_full;
  assign abandon = request && !main_running;
  assign finish = request && main_running && acknowledge_seen;
  assign request_pop = start || flush;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (abandon || finish) begin
      request <= 1'b0;
    end
  end

  // Hold the request data while the handshake runs
  always_ff @(posedge ring_clk) begin
    if (start) begin
      request_held <= request_head;
    end
  end

  assign request_data = {request_held[54], request_held[47:0]};

  // Queue responses
  always_comb begin
    if (flush) begin
      response_entry = {1'b1, request_head[53:32], STATUS_RESET};
    end else if (abandon) begin
      response_entry = {1'b1, request_held[53:32], STATUS_RESET};
    end else begin
      response_entry = {response_error, request_held[53:32], response_data};
    end
  end

  assign response_push = flush || abandon || finish;

  eis_ring_queue #(
    .WIDTH(55),
    .DEPTH(4)
  ) u_response_queue (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .push     (response_push),
    .push_data(response_entry),
    .pop      (send_response),
    .head     (response_head),
    .empty    (response_empty),
    .full     (response_full),
    .count    ()
  );

endmodule
