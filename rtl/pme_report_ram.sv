module pme_report_ram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  fakeregfile_64x64 u_ram (
    .rdata_out (rd_data),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .rclk      (clk),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wclk      (clk)
  );

endmodule
