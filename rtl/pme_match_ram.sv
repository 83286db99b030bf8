module pme_match_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        en,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic gated_clk;

  // the macro's clock runs only in cycles that access it
  pme_clock_gate u_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram7_2048x39 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gated_clk),
    .ce_in   (en)
  );

endmodule
