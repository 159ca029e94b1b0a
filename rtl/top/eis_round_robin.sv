// Round-robin pick

module eis_round_robin #(
  parameter int CLIENTS = 4
) (
  input  logic [CLIENTS-1:0]         request,
  input  logic [$clog2(CLIENTS)-1:0] last,
  output logic                       pick_valid,
  output logic [$clog2(CLIENTS)-1:0] pick
);

  localparam int INDEX_BITS = $clog2(CLIENTS);

  logic [INDEX_BITS-1:0] candidate;

  // Search from the client after the last one served
  always_comb begin
    pick_valid = 1'b0;
    pick = last;
    candidate = last;
    for (int offset = 0; offset < CLIENTS; offset++) begin
      candidate = candidate + 1'b1;
      if (!pick_valid && request[candidate]) begin
        pick_valid = 1'b1;
        pick = candidate;
      end
    end
  end

endmodule
