module pme_match_ram (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  fakeram7_2048x39 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (en)
  );

endmodule
