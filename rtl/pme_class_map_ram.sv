module pme_class_map_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        en,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic gated_clk;

  // the macro's clock runs only in cycles that access it
  pme_clock_gate u_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  logic [45:0] read_word;

  // bits 45:32 are not used
  fakeram_32x46 u_ram (
    .rd_out  (read_word),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   ({14'd0, wdata}),
    .clk     (gated_clk),
    .ce_in   (en)
  );

  assign rdata = read_word[31:0];

endmodule
