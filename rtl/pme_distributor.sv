module pme_distributor (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic [15:0]  head_keep,
  input  logic         head_last,
  input  logic [11:0]  head_tid,
  output logic         pop,

  input  logic [3:0]   slot_credit,

  output logic [3:0]   seg_valid,
  output logic         seg_first,
  output logic         seg_last,
  output logic [11:0]  seg_flow,
  output logic [4:0]   seg_bytes,
  output logic [127:0] seg_data,

  output logic         violation,
  output logic         busy
);

  logic        segment_open;
  logic [1:0]  segment_slice;
  logic [11:0] segment_flow;
  logic [2:0]  segment_beats;

  logic [4:0]  credits [4];
  logic [3:0]  credit_available;

  logic [15:0] keep_run;
  logic [4:0]  bytes;
  logic        full;
  logic        scattered;
  logic        first;
  logic        zero_segment;
  logic        closes;
  logic [1:0]  hashed_slice;
  logic [1:0]  slice;
  logic        send;
  logic        take_credit;

  // byte count from the contiguous run of tkeep
  for (genvar i = 0; i < 16; i++) begin : g_keep_run
    assign keep_run[i] = &head_keep[i:0];
  end

  always_comb begin
    bytes = '0;
    for (int i = 0; i < 16; i++) begin
      if (keep_run[i]) begin
        bytes = 5'(i + 1);
      end
    end
  end

  assign full = keep_run[15];
  assign scattered = |(head_keep & ~keep_run);

  // flow hash over the six two-bit groups
  assign hashed_slice = head_tid[1:0] ^ head_tid[3:2] ^ head_tid[5:4]
                      ^ head_tid[7:6] ^ head_tid[9:8] ^ head_tid[11:10];

  assign first = !segment_open;
  assign zero_segment = first && !head_keep[0];
  assign closes = head_last || !full || segment_beats == 3'd7;
  assign slice = first ? hashed_slice : segment_slice;

  // a first beat waits for a staging slot in its slice
  assign pop = head_valid && (!first || zero_segment || credit_available[hashed_slice]);
  assign send = pop && !zero_segment;
  assign take_credit = send && first;

  // segment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_open <= 1'b0;
      segment_beats <= '0;
    end else if (send) begin
      segment_open <= !closes;
      segment_beats <= closes ? 3'd0 : segment_beats + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (send && first) begin
      segment_slice <= hashed_slice;
      segment_flow <= head_tid;
    end
  end

  // slot credits
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!rst_n) begin
        credits[n] <= '0;
        credit_available[n] <= 1'b0;
      end else begin
        credits[n] <= credits[n] + 5'(slot_credit[n]) - 5'(take_credit && hashed_slice == 2'(n));
        credit_available[n] <= credits[n] + 5'(slot_credit[n]) - 5'(take_credit && hashed_slice == 2'(n)) != 0;
      end
    end
  end

  // beat out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid <= '0;
      violation <= 1'b0;
    end else begin
      seg_valid <= send ? 4'b0001 << slice : 4'b0000;
      violation <= pop && (scattered || (!full && !head_last) || (segment_beats == 3'd7 && !head_last)
                           || zero_segment || (!first && head_tid != segment_flow));
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      seg_first <= first;
      seg_last <= closes;
      seg_flow <= first ? head_tid : segment_flow;
      seg_bytes <= bytes;
      seg_data <= head_data;
    end
  end

  assign busy = segment_open || seg_valid != 0;

endmodule
