module pme_class_map_ram (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [45:0] read_word;

  // bits 45:32 are not used
  fakeram_32x46 u_ram (
    .rd_out  (read_word),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   ({14'd0, wdata}),
    .clk     (clk),
    .ce_in   (en)
  );

  assign rdata = read_word[31:0];

endmodule
