`timescale 1ns/1ps

package pme_sram_clock_pkg;
  logic reference_clock = 1'b0;
  logic checking = 1'b0;
  int count_period = 0;
endpackage

module pme_sram_clock_reference (
  input logic core_clk,
  input logic core_rst_n
);

  logic reset_seen = 1'b0;
  int period = 1000;

  // write the package from processes, because verilator 5.046 drops a continuous assignment
  // to a package variable that only bound instances read
  always @(core_clk)
    pme_sram_clock_pkg::reference_clock = core_clk;

  // counts on request
  initial begin
    if ($test$plusargs("sram_counts")) begin
      void'($value$plusargs("sram_counts=%d", period));
      pme_sram_clock_pkg::count_period = period > 0 ? period : 1000;
    end
  end

  // check from the first release of the core reset on, because a netlist's flip-flops
  // start from random values
  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_seen <= 1'b1;
    else if (reset_seen)
      pme_sram_clock_pkg::checking <= 1'b1;
  end

endmodule

module pme_sram_clock_check #(
  parameter int CLOCKS = 1
) (
  input logic              reference_clock,
  input logic              checking,
  input logic [CLOCKS-1:0] clock,
  input logic [CLOCKS-1:0] access
);

  localparam longint SETTLE_CYCLES = 4;

  string own_path;
  string sram_path;
  int cut;
  realtime reference_rise_at = 0.0;

  // the macro's path for the counts
  initial begin
    own_path = $sformatf("%m");
    cut = own_path.len();
    for (int k = own_path.len() - 1; k >= 0; k--)
      if (own_path.substr(k, k) == ".") begin
        cut = k;
        break;
      end
    sram_path = own_path.substr(0, cut - 1);
  end

  function automatic string clock_name(int index);
    if (CLOCKS == 1)
      return "clk";
    return index == 0 ? "rclk" : "wclk";
  endfunction

  always @(posedge reference_clock)
    reference_rise_at = $realtime;

  // one count for each clock pin
  // the access is taken at the falling edge before the rising edge that uses it, so no
  // ordering of processes within the rising edge's time step can show a later value
  for (genvar i = 0; i < CLOCKS; i++) begin : pin
    longint rises = 0;
    longint rises_before = 0;
    longint seen = 0;
    longint cycles = 0;
    longint accesses = 0;
    longint edges = 0;
    logic accessed = 1'b0;
    logic known = 1'b0;
    realtime closed_at = 0.0;

    always @(posedge clock[i])
      rises++;

    always @(negedge reference_clock) begin
      seen = rises - rises_before;
      rises_before = rises;
      cycles++;
      closed_at = $realtime;
      edges += seen;
      if (known && accessed)
        accesses++;

      // the cycle that just ended
      if (checking === 1'b1 && cycles > SETTLE_CYCLES && known) begin
        if (!accessed && seen != 0)
          $error("%m: SRAM clock ran without an access: %s rose at the core_clk edge of %0.3f ns with the access low",
                 clock_name(i), reference_rise_at);
        else if (accessed && seen == 0)
          $error("%m: SRAM clock stopped in an accessed cycle: %s did not rise at the core_clk edge of %0.3f ns with the access high",
                 clock_name(i), reference_rise_at);
        else if (seen > 1)
          $error("%m: SRAM clock rose more than once in a cycle: %s rose %0d times at the core_clk edge of %0.3f ns",
                 clock_name(i), seen, reference_rise_at);
      end

      if (pme_sram_clock_pkg::count_period > 0 && cycles % pme_sram_clock_pkg::count_period == 0)
        $display("SRAM_COUNTS %0.3f %s/%s %0d %0d", closed_at, sram_path, clock_name(i), accesses, edges);

      // the next cycle's access
      known = !$isunknown(access[i]);
      accessed = access[i] === 1'b1;
    end

    final begin
      if (pme_sram_clock_pkg::count_period > 0)
        $display("SRAM_COUNTS %0.3f %s/%s %0d %0d", closed_at, sram_path, clock_name(i), accesses, edges);
      if (cycles == 0)
        $error("%m: SRAM clock check saw no core_clk cycle");
    end
  end

endmodule

bind pme_top pme_sram_clock_reference u_sram_clock_reference (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n)
);

// single-port macros
bind fakeram_256x64 pme_sram_clock_check u_sram_clock_check (
  .reference_clock (pme_sram_clock_pkg::reference_clock),
  .checking        (pme_sram_clock_pkg::checking),
  .clock           (clk),
  .access          (ce_in)
);

bind fakeram7_256x32 pme_sram_clock_check u_sram_clock_check (
  .reference_clock (pme_sram_clock_pkg::reference_clock),
  .checking        (pme_sram_clock_pkg::checking),
  .clock           (clk),
  .access          (ce_in)
);

bind fakeram_32x46 pme_sram_clock_check u_sram_clock_check (
  .reference_clock (pme_sram_clock_pkg::reference_clock),
  .checking        (pme_sram_clock_pkg::checking),
  .clock           (clk),
  .access          (ce_in)
);

bind fakeram7_2048x39 pme_sram_clock_check u_sram_clock_check (
  .reference_clock (pme_sram_clock_pkg::reference_clock),
  .checking        (pme_sram_clock_pkg::checking),
  .clock           (clk),
  .access          (ce_in)
);

// register files, whose read and write clocks have a gate each
bind fakeregfile_128x64 pme_sram_clock_check #(.CLOCKS(2)) u_sram_clock_check (
  .reference_clock (pme_sram_clock_pkg::reference_clock),
  .checking        (pme_sram_clock_pkg::checking),
  .clock           ({wclk, rclk}),
  .access          ({wen_in, ren_in})
);

bind fakeregfile_64x64 pme_sram_clock_check #(.CLOCKS(2)) u_sram_clock_check (
  .reference_clock (pme_sram_clock_pkg::reference_clock),
  .checking        (pme_sram_clock_pkg::checking),
  .clock           ({wclk, rclk}),
  .access          ({wen_in, ren_in})
);
