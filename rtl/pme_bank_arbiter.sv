module pme_bank_arbiter #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [1:0]            phase,
  input  logic [LANES-1:0]      request,
  input  logic [LANES-1:0]      bank,
  output logic [LANES-1:0]      grant,
  output logic [1:0]            bank_enable,
  output logic [1:0][1:0]       bank_owner
);

  // lane that goes first in each interleave slot
  logic [3:0][1:0] favored;

  logic [1:0]            contested;
  logic [1:0][1:0]       next_favored;

  function automatic int wrap(input int value);
    if (value >= LANES)
      return value - LANES;
    return value;
  endfunction

  always_comb begin
    grant = '0;
    bank_enable = '0;
    bank_owner = '0;
    contested = '0;
    next_favored = '0;
    for (int b = 0; b < 2; b++) begin
      logic [LANES-1:0] asking;
      logic found;
      logic lost;
      int lane;
      found = 1'b0;
      lost = 1'b0;
      for (int l = 0; l < LANES; l++)
        asking[l] = request[l] && (bank[l] == b[0]);

      // rotate from the favored lane, first asker wins
      for (int k = 0; k < LANES; k++) begin
        lane = wrap(int'(favored[phase]) + k);
        if (asking[lane] && !found) begin
          found = 1'b1;
          grant[lane] = 1'b1;
          bank_owner[b] = 2'(lane);
        end
        else if (asking[lane] && !lost) begin
          lost = 1'b1;
          contested[b] = 1'b1;
          next_favored[b] = 2'(lane);
        end
      end
      bank_enable[b] = found;
    end
  end

  // with at most three lanes only one bank can be contested in a cycle
  always_ff @(posedge clk) begin
    if (reset)
      favored <= '0;
    else if (contested[0])
      favored[phase] <= next_favored[0];
    else if (contested[1])
      favored[phase] <= next_favored[1];
  end

endmodule
