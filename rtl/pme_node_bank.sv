module pme_node_bank (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // one record is a low and a high half at the same address
  fakeram_256x64 u_low (
    .rd_out  (rdata[63:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[63:0]),
    .clk     (clk),
    .ce_in   (en)
  );

  fakeram_256x64 u_high (
    .rd_out  (rdata[127:64]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[127:64]),
    .clk     (clk),
    .ce_in   (en)
  );

endmodule
