module pme_stage_ram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic read_clk;
  logic write_clk;

  // each port's clock runs only in cycles that use it, since both clock pins draw power
  pme_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  pme_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // low and high halves of each word
  fakeregfile_128x64 u_low (
    .rdata_out (rd_data[63:0]),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .rclk      (read_clk),
    .wdata_in  (wr_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wclk      (write_clk)
  );

  fakeregfile_128x64 u_high (
    .rdata_out (rd_data[127:64]),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .rclk      (read_clk),
    .wdata_in  (wr_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wclk      (write_clk)
  );

endmodule
