module pme_table_access (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic             write,
  input  logic [2:0]       table_number,
  input  logic [12:0]      index,
  input  logic [1:0]       slice,
  input  logic [2:0]       copy,
  input  logic [31:0]      wdata,
  output logic             busy,
  output logic             done,
  output logic [31:0]      rdata,

  output logic [3:0]       tbl_valid,
  output logic             tbl_write,
  output logic [2:0]       tbl_table,
  output logic [10:0]      tbl_index,
  output logic [2:0]       tbl_copy,
  output logic [31:0]      tbl_wdata,
  input  logic [3:0]       tbl_ack,
  input  logic [3:0][31:0] tbl_rdata,

  output logic             match_valid,
  output logic             match_write,
  output logic [10:0]      match_address,
  output logic [38:0]      match_wdata,
  input  logic             match_ack,
  input  logic [38:0]      match_rdata,

  output logic             context_valid,
  output logic             context_write,
  output logic [11:0]      context_flow,
  output logic [38:0]      context_wdata,
  input  logic             context_ack,
  input  logic [38:0]      context_rdata
);

  logic        gated_clk;
  logic [3:0]  waiting_slices;
  logic        waiting_match;
  logic        waiting_context;
  logic        upper_word;
  logic [1:0]  read_slice;

  logic        hold_valid;
  logic        hold_context;
  logic [11:0] hold_entry;
  logic [31:0] hold_word;
  logic [31:0] lower_word;
  logic        is_context;
  logic [38:0] full_entry;
  logic [38:0] entry_read;

  // the path only clocks while an access is running, and always in reset
  pme_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy || done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // a match-list entry or flow context is written with its word 1
  assign is_context = table_number == 3'd4;
  assign lower_word = hold_valid && hold_context == is_context && hold_entry == index[12:1] ? hold_word : 32'd0;
  assign full_entry = {wdata[6:0], lower_word};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      tbl_valid <= '0;
      match_valid <= 1'b0;
      context_valid <= 1'b0;
      waiting_slices <= '0;
      waiting_match <= 1'b0;
      waiting_context <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      tbl_valid <= '0;
      match_valid <= 1'b0;
      context_valid <= 1'b0;
      if (start) begin
        if (table_number <= 3'd2) begin
          tbl_valid <= write ? 4'b1111 : 4'b0001 << slice;
          waiting_slices <= write ? 4'b1111 : 4'b0001 << slice;
          busy <= 1'b1;
        end else if (write && !index[0]) begin
          hold_valid <= 1'b1;
          hold_context <= is_context;
          hold_entry <= index[12:1];
          hold_word <= wdata;
          done <= 1'b1;
        end else begin
          if (write) begin
            hold_valid <= 1'b0;
          end
          match_valid <= !is_context;
          context_valid <= is_context;
          waiting_match <= !is_context;
          waiting_context <= is_context;
          busy <= 1'b1;
        end
      end else if (busy) begin
        waiting_slices <= waiting_slices & ~tbl_ack;
        if (waiting_slices != 0 && (waiting_slices & ~tbl_ack) == 0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        if ((waiting_match && match_ack) || (waiting_context && context_ack)) begin
          waiting_match <= 1'b0;
          waiting_context <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // access fields
  always_ff @(posedge gated_clk) begin
    if (start) begin
      tbl_write <= write;
      tbl_table <= table_number;
      tbl_index <= index[10:0];
      tbl_copy <= copy;
      tbl_wdata <= wdata;
      match_write <= write;
      match_address <= index[11:1];
      match_wdata <= full_entry;
      context_write <= write;
      context_flow <= index[12:1];
      context_wdata <= full_entry;
      upper_word <= index[0];
      read_slice <= slice;
    end
  end

  // read data
  assign entry_read = waiting_match ? match_rdata : context_rdata;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      rdata <= '0;
    end else if (busy && !tbl_write) begin
      if (tbl_ack[read_slice]) begin
        rdata <= tbl_rdata[read_slice];
      end else if ((waiting_match && match_ack) || (waiting_context && context_ack)) begin
        rdata <= upper_word ? {25'd0, entry_read[38:32]} : entry_read[31:0];
      end
    end
  end

endmodule
