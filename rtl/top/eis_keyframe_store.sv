// Keyframe stores

module eis_keyframe_store (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            write_valid,
  input  logic            write_store,
  input  logic [7:0]      write_address,
  input  logic [63:0]     write_data,
  input  logic            read_request,
  input  logic [7:0]      read_address,
  output logic            read_issued,
  output logic [1:0][63:0] read_data
);

  // Give register writes the port first
  assign read_issued = read_request && !write_valid;

  for (genvar k = 0; k < 2; k++) begin : g_store
    logic       store_write;
    logic       store_enable;
    logic [7:0] store_address;

    assign store_write = write_valid && (write_store == k[0]);
    assign store_enable = store_write || read_issued;
    assign store_address = store_write ? write_address : read_address;

    eis_sram_256x64 u_sram (
      .clk  (clk),
      .test_enable(scan_en),
      .ce   (store_enable),
      .we   (store_write),
      .addr (store_address),
      .wdata(write_data),
      .rdata(read_data[k])
    );
  end

endmodule
