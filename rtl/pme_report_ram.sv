module pme_report_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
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

  fakeregfile_64x64 u_ram (
    .rdata_out (rd_data),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .rclk      (read_clk),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wclk      (write_clk)
  );

endmodule
