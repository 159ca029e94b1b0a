// Vertex read arbiter

module eis_vertex_arbiter #(
  parameter int CLIENTS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [CLIENTS-1:0]      client_send,
  input  logic [CLIENTS-1:0][1:0] client_slot,
  input  logic [CLIENTS-1:0][7:0] client_index,
  output logic [CLIENTS-1:0]      client_credit,
  output logic [CLIENTS-1:0]      client_valid,
  output logic                  vtx_rd_req,
  output logic [1:0]            vtx_rd_slot,
  output logic [7:0]            vtx_rd_index,
  input  logic                  vtx_rd_gnt,
  input  logic                  vtx_rd_valid
);

  localparam int INDEX_BITS = $clog2(CLIENTS);

  logic [CLIENTS-1:0]      entry_valid;
  logic [CLIENTS-1:0][1:0] entry_slot;
  logic [CLIENTS-1:0][7:0] entry_index;
  logic [CLIENTS-1:0]      client_accept;
  logic                  pick_valid;
  logic [INDEX_BITS-1:0] pick;
  logic [INDEX_BITS-1:0] last;
  logic [INDEX_BITS-1:0] owner;
  logic                  load;
  logic                  return_first_valid;
  logic [INDEX_BITS-1:0] return_first_owner;
  logic                  return_second_valid;
  logic [INDEX_BITS-1:0] return_second_owner;

  // Hold each client's request until it is picked
  // A client sends one request and waits for its credit, so a new request never meets a held one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      client_credit <= '0;
    end else begin
      entry_valid <= (entry_valid & ~client_accept) | client_send;
      client_credit <= client_accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (client_send[c]) begin
        entry_slot[c] <= client_slot[c];
        entry_index[c] <= client_index[c];
      end
    end
  end

  // Pick the next client
  eis_round_robin #(
    .CLIENTS(CLIENTS)
  ) u_pick (
    .request   (entry_valid),
    .last      (last),
    .pick_valid(pick_valid),
    .pick      (pick)
  );

  assign load = !vtx_rd_req || vtx_rd_gnt;

  always_comb begin
    client_accept = '0;
    client_accept[pick] = load && pick_valid;
  end

  // Hold the request until it is granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vtx_rd_req <= 1'b0;
      vtx_rd_slot <= '0;
      vtx_rd_index <= '0;
      owner <= '0;
      last <= '0;
    end else if (load) begin
      vtx_rd_req <= pick_valid;
      if (pick_valid) begin
        vtx_rd_slot <= entry_slot[pick];
        vtx_rd_index <= entry_index[pick];
        owner <= pick;
        last <= pick;
      end
    end
  end

  // Track the owner of each read for two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_first_valid <= 1'b0;
      return_first_owner <= '0;
      return_second_valid <= 1'b0;
      return_second_owner <= '0;
    end else begin
      return_first_valid <= vtx_rd_req && vtx_rd_gnt;
      return_first_owner <= owner;
      return_second_valid <= return_first_valid;
      return_second_owner <= return_first_owner;
    end
  end

  // Route the data to its owner
  always_comb begin
    client_valid = '0;
    client_valid[return_second_owner] = return_second_valid && vtx_rd_valid;
  end

endmodule
