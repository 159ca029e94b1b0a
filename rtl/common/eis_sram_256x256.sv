// 256x256 SRAM wrapper

module eis_sram_256x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic ram_clk;

  // Clock the macro only in cycles that access it
  // Its clock pin draws the same energy on every edge, enabled or not.
  ICGx1_ASAP7_75t_R u_clock_gate (
    .CLK (clk),
    .ENA (ce),
    .SE  (test_enable),
    .GCLK(ram_clk)
  );

  fakeram7_256x256 u_ram (
    .clk    (ram_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
