// Register ring master

module eis_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] NODE = 8'h10;
  localparam logic [7:0] OTHER_NODE = 8'h22;
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_OK = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;
  localparam int TIMEOUT = 400;
  localparam logic [7:0] FLOOD_NODES [3] = '{8'h20, 8'h22, 8'h31};

  // Settings
  int max_outstanding = 4;
  bit allow_reset_status = 0;
  bit allow_busy_status = 0;
  bit allow_no_register = 0;
  bit flood = 0;

  // State
  int errors = 0;
  longint ring_cycle = 0;
  int outstanding = 0;
  bit busy [64];
  bit is_write [64];
  bit done [64];
  logic [1:0] response_kind [64];
  logic [31:0] response_data [64];
  int next_tag = 0;
  logic [63:0] send_queue [$];
  logic [63:0] foreign_packets [$];
  longint foreign_due [$];
  int busy_responses = 0;
  int reset_responses = 0;
  int foreign_passed = 0;
  event sent;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: ring: %s at %0t", message, $time);
  endtask

  // Drive queued packets, one each ring cycle
  // With flood set, every cycle that has no queued packet carries one for another node.
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_rst_n !== 1'b1) begin
      ring_in_valid <= 0;
      ring_in_data <= '0;
    end else if (send_queue.size() != 0 || flood) begin
      logic [63:0] packet;
      if (send_queue.size() != 0) begin
        packet = send_queue.pop_front();
        ->sent;
      end else begin
        packet = {FLOOD_NODES[$urandom_range(2)], 1'b0, 1'($urandom), 6'($urandom), 16'($urandom), 32'($urandom)};
      end
      ring_in_valid <= 1;
      ring_in_data <= packet;
      if (packet[63:56] != NODE) begin
        foreign_packets.push_back(packet);
        foreign_due.push_back(ring_cycle + 2);
      end
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= {$urandom, $urandom};
    end
  end

  // Collect responses and passed packets
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      for (int tag = 0; tag < 64; tag++) begin
        busy[tag] = 0;
      end
      outstanding = 0;
      send_queue.delete();
      foreign_packets.delete();
      foreign_due.delete();
    end else begin
      if (foreign_due.size() != 0 && foreign_due[0] < ring_cycle) begin
        fail($sformatf("packet %h for node %h not passed on", foreign_packets[0], foreign_packets[0][63:56]));
        void'(foreign_packets.pop_front());
        void'(foreign_due.pop_front());
      end
      if (ring_out_valid === 1'b1) begin
        take_packet(ring_out_data);
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end
    end
  end

  task automatic take_packet(input logic [63:0] packet);
    logic [1:0] kind;
    int tag;
    kind = packet[55:54];
    tag = int'(packet[53:48]);
    if (kind == KIND_OK || kind == KIND_ERROR) begin
      if (!busy[tag]) begin
        fail($sformatf("response %h for tag %0d with no request", packet, tag));
        return;
      end
      busy[tag] = 0;
      outstanding--;
      done[tag] = 1;
      response_kind[tag] = kind;
      response_data[tag] = packet[31:0];
      if (kind == KIND_ERROR && packet[31:0] == 32'd1) begin
        busy_responses++;
      end
      if (kind == KIND_ERROR && packet[31:0] == 32'd2) begin
        reset_responses++;
      end

      // Check posted writes here; callers check their own reads
      if (is_write[tag] && kind == KIND_OK && packet[31:0] != 32'd0) begin
        fail($sformatf("write response with data %h", packet[31:0]));
      end
      if (is_write[tag] && kind == KIND_ERROR && !(allow_reset_status && packet[31:0] == 32'd2)
          && !(allow_busy_status && packet[31:0] == 32'd1) && !(allow_no_register && packet[31:0] == 32'd3)) begin
        fail($sformatf("write to tag %0d answered with error status %0d", tag, packet[31:0]));
      end
    end else if (packet[63:56] == NODE) begin
      fail($sformatf("request %h for this node passed on", packet));
    end else if (foreign_packets.size() == 0 || foreign_packets[0] != packet || foreign_due[0] != ring_cycle) begin
      fail($sformatf("unexpected packet %h on the ring", packet));
    end else begin
      void'(foreign_packets.pop_front());
      void'(foreign_due.pop_front());
      foreign_passed++;
    end
  endtask

  // Queue one request and return its tag
  task automatic send(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                      output int tag);
    while (outstanding >= max_outstanding) begin
      @(posedge ring_clk);
    end
    while (busy[next_tag]) begin
      next_tag = (next_tag + 1) % 64;
    end
    tag = next_tag;
    next_tag = (next_tag + 1) % 64;
    busy[tag] = 1;
    done[tag] = 0;
    is_write[tag] = (kind == KIND_WRITE);
    outstanding++;
    send_queue.push_back({NODE, kind, 6'(tag), address, data});
  endtask

  // Wait for a response; lost is set when a ring reset dropped the request
  task automatic wait_response(input int tag, output logic [1:0] kind, output logic [31:0] data,
                               output bit lost);
    int cycles;
    cycles = 0;
    lost = 0;
    while (!done[tag]) begin
      @(posedge ring_clk);
      #0.1;
      if (!busy[tag] && !done[tag]) begin
        lost = 1;
        return;
      end
      cycles++;
      if (cycles > TIMEOUT) begin
        fail($sformatf("no response for tag %0d", tag));
        busy[tag] = 0;
        outstanding--;
        lost = 1;
        return;
      end
    end
    kind = response_kind[tag];
    data = response_data[tag];
  endtask

  task automatic access(input logic [1:0] kind, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] response, output logic [31:0] result);
    int tag;
    bit lost;
    send(kind, address, data, tag);
    wait_response(tag, response, result, lost);
    if (lost) begin
      response = 2'bxx;
    end
  endtask

  // Read a register that must answer OK
  task automatic read(input logic [15:0] address, output logic [31:0] result);
    logic [1:0] response;
    access(KIND_READ, address, 32'd0, response, result);
    if (response != KIND_OK) begin
      fail($sformatf("read of %h answered %0d with %h", address, response, result));
    end
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] result;
    read(address, result);
    if (result !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, result, expected));
    end
  endtask

  // Post a write; its response is checked when it arrives
  task automatic write(input logic [15:0] address, input logic [31:0] data);
    int tag;
    send(KIND_WRITE, address, data, tag);
  endtask

  // Wait until every posted request is answered
  task automatic drain();
    int cycles;
    cycles = 0;
    while (outstanding != 0 || send_queue.size() != 0) begin
      @(posedge ring_clk);
      cycles++;
      if (cycles > TIMEOUT) begin
        fail($sformatf("%0d requests unanswered", outstanding));
        return;
      end
    end
  endtask

  // Send a packet for another node, which must pass unchanged
  task automatic send_foreign(input logic [1:0] kind);
    send_queue.push_back({OTHER_NODE, kind, 6'($urandom), 16'($urandom), 32'($urandom)});
  endtask

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    for (int tag = 0; tag < 64; tag++) begin
      busy[tag] = 0;
      done[tag] = 0;
    end
  end

endmodule
