// Scan shift bench

`timescale 1ns / 1ps

module tb_scan_shift;

  import scan_plan_pkg::*;

  localparam int PERIOD = 10;
  localparam int PATTERN_LENGTH = MAX_LENGTH + 16;
  localparam int REPORT_EVERY = 200;
  localparam int ERROR_LIMIT = 20;

  logic clk;
  logic ring_clk;
  logic [PORT_WIDTH-1:0] scan_in;
  logic [PORT_WIDTH-1:0] scan_out;
  logic [PATTERN_LENGTH-1:0] pattern [CHAIN_COUNT];
  int errors;
  int checked;

  scan_harness u_harness (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks in phase at the shift rate
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = ~clk;
    end
  end

  assign ring_clk = clk;

  // Fill each chain's pattern from its own generator
  function automatic logic [PATTERN_LENGTH-1:0] make_pattern(int chain);
    logic [31:0] state;
    logic [PATTERN_LENGTH-1:0] bits;
    state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      bits[bit_index] = state[0];
    end
    return bits;
  endfunction

  // Shift every chain at once and check each output bit as it arrives
  // Inputs change on the falling edge, and outputs are sampled there before the change.
  initial begin
    errors = 0;
    checked = 0;
    scan_in = '0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      pattern[chain] = make_pattern(chain);
      $display("scan_shift: chain %0d on port %0d, %0d flops, %s at the output", chain,
               CHAIN_PORT[chain*FIELD+:FIELD], CHAIN_LENGTH[chain*FIELD+:FIELD],
               CHAIN_INVERTED[chain*FIELD] ? "inverted" : "true");
    end
    $display("scan_shift: shifting %0d bits into %0d chains at %0d ns", PATTERN_LENGTH, CHAIN_COUNT, PERIOD);

    for (int cycle = 0; cycle <= PATTERN_LENGTH; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int port;
        int index;
        logic expected;
        port = int'(CHAIN_PORT[chain*FIELD+:FIELD]);
        index = cycle - int'(CHAIN_LENGTH[chain*FIELD+:FIELD]);
        if (index >= 0) begin
          expected = pattern[chain][index] ^ CHAIN_INVERTED[chain*FIELD];
          checked++;
          if (scan_out[port] !== expected) begin
            errors++;
            $error("scan_shift: chain %0d (scan_out[%0d]) bit %0d at cycle %0d is %b, expected %b", chain, port,
                   index, cycle, scan_out[port], expected);
            if (errors >= ERROR_LIMIT) begin
              $fatal(1, "scan_shift: FAIL, stopped at %0d errors", errors);
            end
          end
        end
        if (cycle < PATTERN_LENGTH) begin
          scan_in[port] = pattern[chain][cycle];
        end
      end
      if (cycle % REPORT_EVERY == 0) begin
        $display("scan_shift: cycle %0d of %0d, %0d bits checked, %0d errors", cycle, PATTERN_LENGTH, checked,
                 errors);
      end
    end

    if (errors != 0) begin
      $fatal(1, "scan_shift: FAIL, %0d of %0d bits wrong", errors, checked);
    end
    $display("scan_shift: PASS, %0d chains, %0d bits checked", CHAIN_COUNT, checked);
    $finish;
  end

endmodule
