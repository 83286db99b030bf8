module pme_stage_ram (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [127:0] rd_data
);

  // low and high halves of each word
  fakeregfile_128x64 u_low (
    .rdata_out (rd_data[63:0]),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .rclk      (clk),
    .wdata_in  (wr_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wclk      (clk)
  );

  fakeregfile_128x64 u_high (
    .rdata_out (rd_data[127:64]),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .rclk      (clk),
    .wdata_in  (wr_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wclk      (clk)
  );

endmodule
