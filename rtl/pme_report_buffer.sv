module pme_report_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_word,
  output logic        in_ready,

  output logic        out_valid,
  output logic [63:0] out_word,
  input  logic        out_ready,

  output logic        word_sent,
  output logic        pending
);

  logic        skid_valid;
  logic [63:0] skid_word;
  logic        taken;
  logic        accept;

  assign in_ready = !skid_valid;
  assign taken = out_valid && rst_n && out_ready;
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      word_sent <= 1'b0;
    end else begin
      if (!out_valid || taken) begin
        out_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      word_sent <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || taken) begin
      if (skid_valid) begin
        out_word <= skid_word;
      end else if (accept) begin
        out_word <= in_word;
      end
    end else if (accept) begin
      skid_word <= in_word;
    end
  end

  assign pending = out_valid || skid_valid;

endmodule
