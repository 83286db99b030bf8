module pme_counters #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  beat,
  input  logic [3:0]            segment,
  input  logic                  report,
  input  logic                  violation,
  input  logic [4*LANES-1:0]    conflict,
  input  logic [4*LANES-1:0]    chain,
  input  logic [4*LANES-1:0]    hit_stall,

  input  logic [6:0]            clear,
  output logic [6:0][31:0]      value
);

  localparam int SUM_BITS = $clog2(4 * LANES + 1);

  logic [6:0][SUM_BITS-1:0] step;

  function automatic logic [SUM_BITS-1:0] ones(input logic [4*LANES-1:0] bits);
    ones = '0;
    for (int i = 0; i < 4 * LANES; i++) begin
      ones = ones + SUM_BITS'(bits[i]);
    end
  endfunction

  // event counts, registered before the adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step[0] <= SUM_BITS'(beat);
      step[1] <= SUM_BITS'(segment[0]) + SUM_BITS'(segment[1]) + SUM_BITS'(segment[2]) + SUM_BITS'(segment[3]);
      step[2] <= SUM_BITS'(report);
      step[3] <= SUM_BITS'(violation);
      step[4] <= ones(conflict);
      step[5] <= ones(chain);
      step[6] <= ones(hit_stall);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 7; n++) begin
      if (!rst_n || clear[n]) begin
        value[n] <= '0;
      end else begin
        value[n] <= value[n] + 32'(step[n]);
      end
    end
  end

endmodule
