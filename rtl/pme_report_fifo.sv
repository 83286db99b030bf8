module pme_report_fifo (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [63:0] write_word,

  output logic        read_valid,
  output logic [63:0] read_word,
  input  logic        read_ready,
  output logic        release_slot,

  output logic        pending
);

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic       stored;
  logic       read_issue;

  assign stored = write_pointer != read_pointer;

  // the macro output is one more place for a word, and holds while not read
  assign read_issue = stored && (!read_valid || read_ready);

  pme_report_ram u_ram (
    .clk         (clk),
    .test_enable (test_enable),
    .wr_en       (write_valid),
    .wr_addr     (write_pointer[5:0]),
    .wr_data     (write_word),
    .rd_en       (read_issue),
    .rd_addr     (read_pointer[5:0]),
    .rd_data     (read_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (read_issue) begin
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  assign release_slot = read_issue;
  assign pending = stored || read_valid;

endmodule
