// Four-state reset check

module tb_reset_xcheck;
  import eis_pkg::*;

  logic                       clk;
  logic                       rst_n;
  logic                       axi_arvalid;
  logic                       axi_arready;
  logic [39:0]                axi_araddr;
  logic [3:0]                 axi_arid;
  logic [7:0]                 axi_arlen;
  logic [2:0]                 axi_arsize;
  logic [1:0]                 axi_arburst;
  logic [3:0]                 axi_arcache;
  logic [2:0]                 axi_arprot;
  logic                       axi_rvalid;
  logic                       axi_rready;
  logic [255:0]               axi_rdata;
  logic [3:0]                 axi_rid;
  logic [1:0]                 axi_rresp;
  logic                       axi_rlast;
  logic [3:0]                 sample_valid;
  logic [3:0]                 sample_ready;
  logic [63:0]                sample_data;
  logic [3:0]                 sample_last;
  logic                       ring_clk;
  logic                       ring_rst_n;
  logic                       ring_in_valid;
  logic [63:0]                ring_in_data;
  logic                       ring_out_valid;
  logic [63:0]                ring_out_data;
  logic                       scan_en;
  logic                       scan_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  int                         unknown_cycles;

  grassquit_eis dut (.*);

  // Run both clocks, the ring clock at an unrelated phase
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Hold every input quiet; registers start unknown
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    axi_arready = 1'b1;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    sample_ready = '1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    unknown_cycles = 0;
    $display("xcheck: both resets held for their minimum length");
    repeat (64) @(posedge clk);
    @(posedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge clk);
    rst_n = 1'b1;
    $display("xcheck: resets released, watching the control outputs");
    repeat (2000) begin
      @(negedge clk);
      if ($isunknown({axi_arvalid, axi_rready, sample_valid, sample_last, ring_out_valid})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("xcheck: unknown control output at %0t: arvalid %b rready %b valid %b last %b ring %b",
                   $time, axi_arvalid, axi_rready, sample_valid, sample_last, ring_out_valid);
        end
      end
    end
    if (unknown_cycles == 0) begin
      $display("xcheck: no control output unknown in 2000 cycles after reset");
      $display("BENCH PASS");
    end else begin
      $error("xcheck: %0d cycles with an unknown control output", unknown_cycles);
    end
    $finish;
  end

endmodule
