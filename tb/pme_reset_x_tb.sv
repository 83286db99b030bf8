`timescale 1ns/1ps

module pme_reset_x_tb;

  logic         core_clk = 0;
  logic         apb_clk = 0;
  logic         core_rst_n = 0;
  logic         apb_rst_n = 0;
  logic         in_tvalid = 0;
  logic         in_tready;
  logic [127:0] in_tdata = '0;
  logic [15:0]  in_tkeep = '0;
  logic         in_tlast = 0;
  logic [11:0]  in_tid = '0;
  logic         rpt_tvalid;
  logic         rpt_tready = 1;
  logic [63:0]  rpt_tdata;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [39:0]  scan_out;
  int           unknown = 0;

  always #0.5 core_clk = !core_clk;
  always #5 apb_clk = !apb_clk;

  pme_top dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .in_tdata    (in_tdata),
    .in_tkeep    (in_tkeep),
    .in_tlast    (in_tlast),
    .in_tid      (in_tid),
    .rpt_tvalid  (rpt_tvalid),
    .rpt_tready  (rpt_tready),
    .rpt_tdata   (rpt_tdata),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (40'd0),
    .scan_out    (scan_out)
  );

  // control outputs, checked on every core edge after the resets end
  task automatic check_outputs();
    if ((^{in_tready, rpt_tvalid, apb_pready, apb_pslverr, scan_out}) === 1'bx) begin
      unknown++;
      if (unknown <= 5)
        $display("UNKNOWN at %0t: in_tready %b rpt_tvalid %b apb_pready %b apb_pslverr %b scan_out %h", $time, in_tready, rpt_tvalid, apb_pready, apb_pslverr, scan_out);
    end
  endtask

  initial begin
    // minimum lengths of the interface document: 40 ns core, 3 apb_clk periods
    #40;
    core_rst_n = 1;
    apb_rst_n = 1;
    repeat (400) begin
      @(posedge core_clk);
      #0.1;
      check_outputs();
    end
    if (unknown == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
