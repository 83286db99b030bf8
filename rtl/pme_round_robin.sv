module pme_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic [3:0] upcoming,
  input  logic       taken,
  output logic [1:0] pick,
  output logic       pick_valid
);

  // the pick is chosen one cycle ahead and registered, so that the user
  // starts from a flop. it is checked against the requests of the cycle in
  // which it is used, and a stale pick only costs that cycle. requests that
  // will appear in the next cycle are counted in the choice.
  logic [1:0] last;
  logic [1:0] base;
  logic [1:0] candidate;
  logic [3:0] wanted;

  assign wanted = request | upcoming;

  assign base = taken ? pick : last;

  always_comb begin
    candidate = base;
    for (int step = 4; step >= 1; step--) begin
      if (wanted[2'(base + step)]) begin
        candidate = 2'(base + step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
      pick <= 2'd0;
    end else begin
      if (taken) begin
        last <= pick;
      end
      pick <= candidate;
    end
  end

  assign pick_valid = request[pick];

endmodule
