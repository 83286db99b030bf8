module pme_ingress_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,

  input  logic         in_tvalid,
  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [11:0]  in_tid,
  output logic         ready,

  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [15:0]  head_keep,
  output logic         head_last,
  output logic [11:0]  head_tid,
  input  logic         pop,

  output logic         beat_accepted,
  output logic         ingress_open,
  output logic         empty
);

  logic [127:0] data_entry [2];
  logic [15:0]  keep_entry [2];
  logic         last_entry [2];
  logic [11:0]  tid_entry [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         push;

  logic         segment_open;
  logic [2:0]   segment_beats;
  logic         beat_closes;
  logic         segment_open_next;

  assign push = in_tvalid && ready;

  // storage
  // the free entry takes the pins in every cycle that ready is high, whether
  // or not in_tvalid is set, which keeps in_tvalid off the data enables.
  always_ff @(posedge clk) begin
    if (ready) begin
      data_entry[write_pointer] <= in_tdata;
      keep_entry[write_pointer] <= in_tkeep;
      last_entry[write_pointer] <= in_tlast;
      tid_entry[write_pointer] <= in_tid;
    end
  end

  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
    end
  end

  assign head_valid = count != 0;
  assign head_data = data_entry[read_pointer];
  assign head_keep = keep_entry[read_pointer];
  assign head_last = last_entry[read_pointer];
  assign head_tid = tid_entry[read_pointer];
  assign empty = count == 0;

  // segment boundary seen at the pins
  // the same closing rules as the distributor are applied here, so that a
  // cleared RUN shuts the port exactly after the beat that ends a segment.
  assign beat_closes = in_tlast || !(&in_tkeep) || segment_beats == 3'd7;
  assign segment_open_next = push ? !beat_closes : segment_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_open <= 1'b0;
      segment_beats <= '0;
      ready <= 1'b0;
      beat_accepted <= 1'b0;
    end else begin
      segment_open <= segment_open_next;
      if (push) begin
        segment_beats <= beat_closes ? 3'd0 : segment_beats + 3'd1;
      end
      ready <= (run || segment_open_next) && count_next != 2'd2;
      beat_accepted <= push;
    end
  end

  assign ingress_open = run || segment_open;

endmodule
