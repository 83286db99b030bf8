module pme_slot_table #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        admit_clk,
  input  logic                        reset,
  output logic                        admit_active,

  input  logic                        seg_valid,
  input  logic                        seg_first,
  input  logic                        seg_last,
  input  logic [11:0]                 seg_flow,
  input  logic [4:0]                  seg_bytes,
  input  logic [127:0]                seg_data,
  output logic                        seg_credit,

  output logic                        stage_write,
  output logic [6:0]                  stage_write_address,
  output logic [127:0]                stage_write_data,

  output logic                        ctx_req_valid,
  output logic                        ctx_req_write,
  output logic [11:0]                 ctx_req_flow,
  output logic [3:0]                  ctx_req_tag,
  output logic [38:0]                 ctx_req_data,
  input  logic                        ctx_credit,
  input  logic                        ctx_rsp_valid,
  input  logic [3:0]                  ctx_rsp_tag,
  input  logic [38:0]                 ctx_rsp_data,

  input  logic [LANES-1:0]            want_segment,
  input  logic [LANES-1:0]            head_valid,
  input  logic [LANES-1:0][3:0]       head_slot,
  output logic [LANES-1:0]            bind_valid,
  output logic [3:0]                  bind_slot,
  output logic [11:0]                 bind_flow,
  output logic                        bind_continued,
  output logic                        bind_carry,
  output logic [7:0]                  bind_byte,
  output logic [8:0]                  bind_state,
  output logic [20:0]                 bind_offset,
  output logic                        bind_odd_bytes,
  output logic [6:0]                  bind_last_even,
  output logic [6:0]                  bind_last_odd,
  output logic [3:0]                  bind_words,

  input  logic [LANES-1:0]            retire_valid,
  input  logic [LANES-1:0][3:0]       retire_slot,
  input  logic [LANES-1:0][38:0]      retire_context,
  output logic [LANES-1:0]            retire_ack,

  output logic                        evt_segment,
  output logic                        idle
);

  // Input capture flops have no reset, so that each port meets its flip-flop
  // directly. Reset is applied after them.
  logic         beat_seen;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [11:0]  beat_flow;
  logic [4:0]   beat_bytes;
  logic [127:0] beat_data;

  always_ff @(posedge admit_clk) begin
    beat_seen <= seg_valid;
    beat_first <= seg_first;
    beat_last <= seg_last;
    beat_flow <= seg_flow;
    beat_bytes <= seg_bytes;
    beat_data <= seg_data;
  end

  logic         credit_seen;
  logic         response_seen;
  logic         credit_in;
  logic         response_valid;
  logic [3:0]   response_tag;
  logic [38:0]  response_data;

  always_ff @(posedge clk) begin
    credit_seen <= ctx_credit;
    response_seen <= ctx_rsp_valid;
    response_tag <= ctx_rsp_tag;
    response_data <= ctx_rsp_data;
  end

  assign beat_valid = beat_seen && !reset;
  assign credit_in = credit_seen && !reset;
  assign response_valid = response_seen && !reset;

  // slot state
  logic [15:0]           busy;
  logic [15:0]           data_done;
  logic [15:0]           context_valid;
  logic [15:0]           tail;
  logic [15:0]           successor_valid;
  logic [15:0]           bound;
  logic [15:0][3:0]      successor;
  logic [15:0][11:0]     flow;
  logic [15:0][7:0]      byte_count;
  logic [15:0][38:0]     slot_context;
  // older[i][j] is set when slot i was admitted before slot j
  logic [15:0]           older [16];

  logic                  segment_open;
  logic [3:0]            fill_slot;
  logic [2:0]            fill_beat;
  logic [7:0]            fill_bytes;
  logic [7:0]            total_bytes;

  // admission
  logic                  admit;
  logic [3:0]            free_slot;
  logic [3:0]            beat_slot;
  logic [2:0]            beat_index;
  logic [15:0]           flow_match;
  logic                  match_any;
  logic [3:0]            match_slot;
  logic                  link;
  logic                  read_push;

  always_comb begin
    free_slot = '0;
    for (int i = 15; i >= 0; i--)
      if (!busy[i])
        free_slot = 4'(i);
  end

  always_comb begin
    match_slot = '0;
    for (int i = 0; i < 16; i++) begin
      flow_match[i] = busy[i] && tail[i] && flow[i] == beat_flow;
      if (flow_match[i])
        match_slot = 4'(i);
    end
  end

  assign admit = beat_valid && beat_first;
  assign match_any = |flow_match;
  assign beat_slot = beat_first ? free_slot : fill_slot;
  assign beat_index = beat_first ? 3'd0 : fill_beat;

  assign total_bytes = (beat_first ? 8'd0 : fill_bytes) + 8'(beat_bytes);

  assign stage_write = beat_valid && beat_bytes != 5'd0;
  assign stage_write_address = {beat_slot, beat_index};
  assign stage_write_data = beat_data;

  // retire, one lane per cycle
  logic [1:0]            retire_favored;
  logic                  retire_any;
  logic [1:0]            retire_lane;
  logic [3:0]            retire_from;
  logic [38:0]           retire_end;
  logic                  has_successor;
  logic                  bypass;
  logic                  write_back;

  function automatic int wrap(input int value);
    if (value >= LANES)
      return value - LANES;
    return value;
  endfunction

  always_comb begin
    int lane;
    retire_any = 1'b0;
    retire_lane = '0;
    for (int k = 0; k < LANES; k++) begin
      lane = wrap(int'(retire_favored) + k);
      if (retire_valid[lane] && !retire_any) begin
        retire_any = 1'b1;
        retire_lane = 2'(lane);
      end
    end
    retire_from = retire_slot[int'(retire_lane)];
    retire_end = retire_context[int'(retire_lane)];
    for (int l = 0; l < LANES; l++)
      retire_ack[l] = retire_any && retire_lane == 2'(l);
  end

  // the look-up, the hand-over and the write-back decision share this cycle
  assign has_successor = successor_valid[retire_from];
  assign bypass = retire_any && !has_successor && admit && flow_match[retire_from];
  assign write_back = retire_any && !has_successor && !bypass;
  assign link = admit && match_any && !bypass;
  assign read_push = admit && !match_any;

  // context requests, one queue entry per slot at most
  logic [15:0]           request_write;
  logic [15:0][3:0]      request_slot;
  logic [3:0]            request_head;
  logic [3:0]            request_tail;
  logic [4:0]            request_count;
  logic [3:0]            credits;
  logic                  send;
  logic                  send_write;
  logic [3:0]            send_slot;

  assign send = request_count != 5'd0 && credits != 4'd0;
  assign send_write = request_write[request_head];
  assign send_slot = request_slot[request_head];

  always_ff @(posedge clk) begin
    if (write_back) begin
      request_write[request_tail] <= 1'b1;
      request_slot[request_tail] <= retire_from;
    end
    if (read_push) begin
      request_write[request_tail + 4'(write_back)] <= 1'b0;
      request_slot[request_tail + 4'(write_back)] <= free_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_head <= '0;
      request_tail <= '0;
      request_count <= '0;
      credits <= '0;
      ctx_req_valid <= 1'b0;
    end
    else begin
      request_tail <= request_tail + 4'(write_back) + 4'(read_push);
      if (send)
        request_head <= request_head + 4'd1;
      request_count <= request_count + 5'(write_back) + 5'(read_push) - 5'(send);
      credits <= credits + 4'(credit_in) - 4'(send);
      ctx_req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ctx_req_write <= send_write;
      ctx_req_flow <= flow[send_slot];
      ctx_req_tag <= send_slot;
      ctx_req_data <= slot_context[send_slot];
    end
  end

  // scheduler, in three cycles: pick a slot for a context in S0, read the
  // slot, and write the descriptor when the context reaches S2
  logic [15:0]           ready;
  logic [15:0]           oldest;
  logic [15:0]           oldest_ready;
  logic [3:0]            oldest_slot;
  logic [1:0]            bind_favored;
  logic                  bind_any;
  logic [1:0]            bind_lane;
  logic                  bind_is_continued;
  logic [3:0]            bind_pick;
  logic                  fresh_ok;
  logic [LANES-1:0]      chosen_valid;
  logic [3:0]            chosen_slot;
  logic                  chosen_continued;

  assign ready = busy & data_done & context_valid & ~bound;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < 16; j++)
        if (ready[j] && older[j][i])
          blocked = 1'b1;
      oldest[i] = ready[i] && !blocked;
    end
  end

  // the oldest ready slot is registered, so a slot bound in the cycle before
  // is masked through its bound flag
  always_ff @(posedge clk) begin
    oldest_ready <= oldest;
    oldest_slot <= '0;
    for (int i = 0; i < 16; i++)
      if (oldest[i])
        oldest_slot <= 4'(i);
  end

  assign fresh_ok = (oldest_ready & ~bound) != '0;

  // Only the context that holds a slot can take its successor, and it asks
  // once in four cycles, so this flag may lag by one cycle. It is registered
  // with the link bit, so it never refers to a stale successor.
  logic [15:0] successor_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++)
      successor_ready[i] <= successor_valid[i] && data_done[successor[i]] && !bound[successor[i]];
  end

  // a context whose current segment has a successor waits for it and takes
  // it directly, so that the flow's segments run back to back
  always_comb begin
    int lane;
    bind_any = 1'b0;
    bind_lane = '0;
    bind_is_continued = 1'b0;
    bind_pick = oldest_slot;
    for (int k = 0; k < LANES; k++) begin
      lane = wrap(int'(bind_favored) + k);
      if (!bind_any && want_segment[lane]) begin
        if (head_valid[lane] && successor_valid[head_slot[lane]]) begin
          if (successor_ready[head_slot[lane]]) begin
            bind_any = 1'b1;
            bind_lane = 2'(lane);
            bind_is_continued = 1'b1;
            bind_pick = successor[head_slot[lane]];
          end
        end
        else if (fresh_ok) begin
          bind_any = 1'b1;
          bind_lane = 2'(lane);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chosen_valid <= '0;
      bind_valid <= '0;
      bind_favored <= '0;
    end
    else begin
      for (int l = 0; l < LANES; l++)
        chosen_valid[l] <= bind_any && bind_lane == 2'(l);
      bind_valid <= chosen_valid;
      bind_favored <= 2'(wrap(int'(bind_favored) + 1));
    end
    chosen_slot <= bind_pick;
    chosen_continued <= bind_is_continued;
  end

  // descriptor fields
  logic [38:0] chosen_context;
  logic [7:0]  chosen_bytes;
  logic [7:0]  words_rounded;

  assign chosen_context = slot_context[chosen_slot];
  assign chosen_bytes = byte_count[chosen_slot];
  assign words_rounded = chosen_bytes + 8'd15;

  always_ff @(posedge clk) begin
    bind_slot <= chosen_slot;
    bind_flow <= flow[chosen_slot];
    bind_continued <= chosen_continued;
    bind_carry <= chosen_context[9];
    bind_byte <= chosen_context[17:10];
    bind_state <= chosen_context[8:0];
    bind_offset <= chosen_context[38:18] - 21'(chosen_context[9]);
    bind_odd_bytes <= chosen_bytes[0];
    bind_last_even <= 7'((chosen_bytes - 8'd1) >> 1);
    bind_last_odd <= chosen_bytes[7:1];
    bind_words <= words_rounded[7:4];
  end

  // slot updates
  logic retire_free;

  assign retire_free = retire_any && (has_successor || bypass);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      data_done <= '0;
      context_valid <= '0;
      tail <= '0;
      successor_valid <= '0;
      bound <= '0;
      for (int i = 0; i < 16; i++)
        older[i] <= '0;
      segment_open <= 1'b0;
      fill_slot <= '0;
      fill_beat <= '0;
      retire_favored <= '0;
    end
    else begin
      if (beat_valid) begin
        segment_open <= !beat_last;
        fill_slot <= beat_slot;
        fill_beat <= beat_index + 3'd1;
        if (beat_last)
          data_done[beat_slot] <= 1'b1;
      end

      if (admit) begin
        busy[free_slot] <= 1'b1;
        tail[free_slot] <= 1'b1;
        successor_valid[free_slot] <= 1'b0;
        bound[free_slot] <= 1'b0;
        context_valid[free_slot] <= bypass;
        if (!beat_last)
          data_done[free_slot] <= 1'b0;
        for (int j = 0; j < 16; j++) begin
          older[free_slot][j] <= 1'b0;
          if (j != int'(free_slot))
            older[j][free_slot] <= 1'b1;
        end
      end

      if (link) begin
        successor_valid[match_slot] <= 1'b1;
        tail[match_slot] <= 1'b0;
      end

      if (retire_any) begin
        retire_favored <= 2'(wrap(int'(retire_lane) + 1));
        if (has_successor)
          context_valid[successor[retire_from]] <= 1'b1;
        if (write_back)
          tail[retire_from] <= 1'b0;
        else
          busy[retire_from] <= 1'b0;
      end

      if (response_valid)
        context_valid[response_tag] <= 1'b1;

      if (bind_any)
        bound[bind_pick] <= 1'b1;

      if (send && send_write)
        busy[send_slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (admit)
      flow[free_slot] <= beat_flow;
    if (beat_valid) begin
      fill_bytes <= total_bytes;
      byte_count[beat_slot] <= total_bytes;
    end
    if (link)
      successor[match_slot] <= free_slot;
    if (response_valid)
      slot_context[response_tag] <= response_data;
    if (retire_any && has_successor)
      slot_context[successor[retire_from]] <= retire_end;
    if (bypass)
      slot_context[free_slot] <= retire_end;
    if (write_back)
      slot_context[retire_from] <= retire_end;
  end

  // slot credits, sixteen after reset
  logic [4:0] credits_owed;
  logic [4:0] credits_held;
  logic       credit_send;
  logic [1:0] freed;

  assign credit_send = credits_owed != 5'd0;
  assign freed = 2'(retire_free) + 2'(send && send_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= 5'd16;
      credits_held <= '0;
      seg_credit <= 1'b0;
      evt_segment <= 1'b0;
      idle <= 1'b0;
    end
    else begin
      credits_owed <= credits_owed + 5'(freed) - 5'(credit_send);
      credits_held <= credits_held + 5'(credit_send) - 5'(admit);
      seg_credit <= credit_send;
      evt_segment <= retire_any;
      idle <= busy == '0 && request_count == '0 && !ctx_req_valid && credits_owed == '0 &&
              !segment_open && !beat_valid;
    end
  end

  // no beat can arrive while the distributor holds no credit and no segment
  // is open
  assign admit_active = reset || credits_held != 5'd0 || segment_open || beat_valid;

endmodule
