module pme_slice (core_clk);
 input core_clk;
 wire n1;
 BUFx2_ASAP7_75t_L hold1 (.A(core_clk), .Y(n1));
 this is not a cell statement;
endmodule
