// Lane tile banks

module eis_bank_array
  import eis_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             low_write,
  input  logic [1:0]       low_row_bank,
  input  logic [7:0]       low_address,
  input  logic [1:0][63:0] low_data,
  input  logic             high_write,
  input  logic [1:0]       high_row_bank,
  input  logic [7:0]       high_address,
  input  logic [1:0][63:0] high_data,
  input  logic             read_valid,
  input  logic [7:0][7:0]  read_address,
  output logic [7:0][63:0] bank_data
);

  // Give fill writes the banks first
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        low_hit;
    logic        high_hit;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;

    assign low_hit = low_write & (low_row_bank == 2'(bank / 2));
    assign high_hit = high_write & (high_row_bank == 2'(bank / 2));
    assign write = low_hit | high_hit;
    assign address = low_hit ? low_address : high_hit ? high_address : read_address[bank];
    assign write_data = low_hit ? low_data[bank % 2] : high_data[bank % 2];

    eis_sram_256x64 u_bank (
      .clk  (clk),
      .test_enable(scan_en),
      .ce   (write | read_valid),
      .we   (write),
      .addr (address),
      .wdata(write_data),
      .rdata(bank_data[bank])
    );
  end

endmodule
