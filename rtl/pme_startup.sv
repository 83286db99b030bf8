module pme_startup (
  input  logic clk,
  input  logic rst_n,
  output logic credit_grant,
  output logic core_ready
);

  logic [4:0] cycles;

  // credits go out from cycle 8 after reset, well after the slices have
  // left their own retimed reset, so that none is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
      credit_grant <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (!cycles[4]) begin
        cycles <= cycles + 5'd1;
      end
      credit_grant <= cycles[4:3] == 2'b01;
      core_ready <= cycles[4];
    end
  end

endmodule
