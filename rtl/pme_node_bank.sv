module pme_node_bank (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic gated_clk;

  // the macro's clock runs only in cycles that access it
  pme_clock_gate u_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // one record is a low and a high half at the same address
  fakeram_256x64 u_low (
    .rd_out  (rdata[63:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[63:0]),
    .clk     (gated_clk),
    .ce_in   (en)
  );

  fakeram_256x64 u_high (
    .rd_out  (rdata[127:64]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[127:64]),
    .clk     (gated_clk),
    .ce_in   (en)
  );

endmodule
