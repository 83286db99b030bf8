module pme_lane (
  input  logic                  clk,
  input  logic                  ram_clk,
  input  logic                  test_enable,
  input  logic                  reset,
  input  logic [1:0]            phase,

  input  logic                  bind_valid,
  input  logic [3:0]            bind_slot,
  input  logic [11:0]           bind_flow,
  input  logic                  bind_continued,
  input  logic                  bind_carry,
  input  logic [7:0]            bind_byte,
  input  logic [8:0]            bind_state,
  input  logic [20:0]           bind_offset,
  input  logic                  bind_odd_bytes,
  input  logic [6:0]            bind_last_even,
  input  logic [6:0]            bind_last_odd,
  input  logic [3:0]            bind_words,
  output logic                  want_segment,
  output logic                  head_valid,
  output logic [3:0]            head_slot,

  output logic                  fetch_request,
  output logic [6:0]            fetch_address,
  input  logic                  fetch_grant,
  input  logic [127:0]          fetch_data,

  output logic                  node_request,
  output logic                  node_bank,
  output logic [7:0]            node_address,
  input  logic                  node_grant,
  input  logic [1:0][127:0]     bank_record,

  input  logic                  hit_room,
  output logic                  hit_first_valid,
  output logic                  hit_second_valid,
  output logic [11:0]           hit_flow,
  output logic [8:0]            hit_first_head,
  output logic [8:0]            hit_target,
  output logic [20:0]           hit_offset,

  output logic                  retire_valid,
  output logic [3:0]            retire_slot,
  output logic [38:0]           retire_context,
  input  logic                  retire_ack,

  output logic                  conflict,
  output logic                  chain_pass,
  output logic                  hit_stall,
  output logic                  active,

  input  logic                  table_map_enable,
  input  logic                  table_root_enable,
  input  logic                  table_write,
  input  logic [7:0]            table_address,
  input  logic [31:0]           table_wdata,
  output logic [1:0][31:0]      map_rdata,
  output logic [31:0]           root_rdata
);

  typedef struct packed {
    logic [7:0] first_byte;
    logic       last;
    logic       suppress;
    logic       half;
    logic [7:0] classes;
  } pair_t;

  // context in each stage
  logic [1:0] s0_context;
  logic [1:0] s1_context;
  logic [1:0] s2_context;
  logic [1:0] s3_context;
  logic [3:0] at_s0;
  logic [3:0] at_s1;
  logic [3:0] at_s2;
  logic [3:0] at_s3;

  assign s0_context = phase;
  assign s1_context = phase - 2'd1;
  assign s2_context = phase - 2'd2;
  assign s3_context = phase - 2'd3;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      at_s0[k] = s0_context == 2'(k);
      at_s1[k] = s1_context == 2'(k);
      at_s2[k] = s2_context == 2'(k);
      at_s3[k] = s3_context == 2'(k);
    end
  end

  // bound segments, two entries per context, indexed by {context, entry}
  logic [7:0]   segment_valid;
  logic [7:0]   segment_fetched;
  logic [7:0]   segment_prefetched;
  logic [7:0]   segment_carry;
  logic [7:0]   segment_continued;
  logic [7:0]   segment_odd;
  logic [3:0]   segment_slot [8];
  logic [11:0]  segment_flow [8];
  logic [7:0]   segment_byte [8];
  logic [8:0]   segment_state [8];
  logic [20:0]  segment_offset [8];
  logic [6:0]   segment_last_pair [8];
  logic [3:0]   segment_words [8];

  // step, prefetch and fetch cursors
  logic [3:0]   step_pointer;
  logic [3:0]   prefetch_pointer;
  logic [3:0]   fetch_pointer;

  logic [8:0]   state [4];
  logic [8:0]   record [4];
  logic [20:0]  pair_offset [4];

  // pair and word queues, two deep per context
  pair_t        pair_queue [8];
  logic [3:0]   pair_head;
  logic [1:0]   pair_count [4];

  logic [6:0]   prefetch_pair [4];
  logic [3:0]   prefetch_popped [4];
  logic [7:0]   leftover [4];
  logic [7:0]   end_byte [4];

  logic [2:0]   fetch_word [4];
  logic [127:0] word_queue [8];
  logic [3:0]   word_head;
  logic [1:0]   word_count [4];

  // S0 issue
  pair_t       issue_pair;
  logic        issue_ready;
  logic [8:0]  issue_record;
  logic        issue_node;

  assign issue_pair = pair_queue[{s0_context, pair_head[s0_context]}];
  assign issue_ready = pair_count[s0_context] != 2'd0;
  assign issue_record = record[s0_context];
  assign issue_node = issue_record != 9'd0;

  assign node_request = issue_ready && issue_node;
  assign node_bank = issue_record[0];
  assign node_address = issue_record[8:1];
  assign conflict = node_request && !node_grant;

  // S0 prefetch of the pair after the one in flight
  logic         prefetch_entry;
  logic [6:0]   prefetch_index;
  logic [127:0] prefetch_word;
  logic [7:0]   prefetch_byte_zero;
  logic [135:0] prefetch_bytes;
  logic [3:0]   prefetch_select;
  logic [7:0]   prefetch_first;
  logic [7:0]   prefetch_second;
  logic         prefetch_start;
  logic         prefetch_last;
  logic         prefetch_half;
  logic         prefetch_suppress;
  logic         prefetch_word_ready;
  logic         prefetch_go;
  logic         prefetch_pop;
  logic [3:0]   prefetch_words;
  logic [2:0]   prefetch_segment;

  always_comb begin
    prefetch_entry = prefetch_pointer[s0_context];
    prefetch_segment = {s0_context, prefetch_entry};
    prefetch_index = prefetch_pair[s0_context];
    prefetch_word = word_queue[{s0_context, word_head[s0_context]}];
    prefetch_words = segment_words[prefetch_segment];
    prefetch_start = prefetch_index == 7'd0;

    // byte zero is the carried byte at the start of a segment, and after
    // that the last byte of the previous word
    if (!prefetch_start)
      prefetch_byte_zero = leftover[s0_context];
    else if (segment_continued[prefetch_segment])
      prefetch_byte_zero = end_byte[s0_context];
    else
      prefetch_byte_zero = segment_byte[prefetch_segment];

    prefetch_bytes = {prefetch_word, prefetch_byte_zero};
    prefetch_select = {prefetch_index[2:0], !segment_carry[prefetch_segment]};
    prefetch_first = prefetch_bytes[{1'b0, prefetch_select, 3'b000} +: 8];
    prefetch_second = prefetch_word[{prefetch_select, 3'b000} +: 8];

    prefetch_last = prefetch_index == segment_last_pair[prefetch_segment];
    prefetch_half = prefetch_last && segment_odd[prefetch_segment];
    prefetch_suppress = prefetch_start && segment_carry[prefetch_segment];

    // a half step after the last word needs only the leftover byte
    prefetch_word_ready = word_count[s0_context] != 2'd0 ||
                          prefetch_popped[s0_context] == prefetch_words;
    prefetch_go = segment_valid[prefetch_segment] &&
                  !segment_prefetched[prefetch_segment] &&
                  pair_count[s0_context] != 2'd2 &&
                  prefetch_word_ready;

    if (prefetch_last)
      prefetch_pop = prefetch_popped[s0_context] != prefetch_words;
    else
      prefetch_pop = prefetch_index[2:0] == 3'd7;
  end

  // S0 to S1
  logic        s1_valid;
  logic        s1_node;
  logic        s1_bank;
  pair_t       s1_pair;
  logic        map_valid;
  logic [4:0]  map_first_address;
  logic [4:0]  map_second_address;
  pair_t       map_pair;
  logic [2:0]  map_first_nibble;
  logic [2:0]  map_second_nibble;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      map_valid <= 1'b0;
    end
    else begin
      s1_valid <= issue_ready && (!issue_node || node_grant);
      map_valid <= prefetch_go;
    end
    s1_node <= issue_node;
    s1_bank <= issue_record[0];
    s1_pair <= issue_pair;
    map_first_address <= prefetch_first[7:3];
    map_second_address <= prefetch_second[7:3];
    map_first_nibble <= prefetch_first[2:0];
    map_second_nibble <= prefetch_second[2:0];
    map_pair.first_byte <= prefetch_first;
    map_pair.last <= prefetch_last;
    map_pair.suppress <= prefetch_suppress;
    map_pair.half <= prefetch_half;
    map_pair.classes <= '0;
  end

  // S1 class maps and root table
  pme_class_map_ram u_first_map (
    .clk         (ram_clk),
    .test_enable (test_enable),
    .en          (table_map_enable || map_valid),
    .we          (table_map_enable && table_write),
    .addr        (table_map_enable ? table_address[4:0] : map_first_address),
    .wdata       (table_wdata),
    .rdata       (map_rdata[0])
  );

  pme_class_map_ram u_second_map (
    .clk         (ram_clk),
    .test_enable (test_enable),
    .en          (table_map_enable || map_valid),
    .we          (table_map_enable && table_write),
    .addr        (table_map_enable ? table_address[4:0] : map_second_address),
    .wdata       (table_wdata),
    .rdata       (map_rdata[1])
  );

  pme_root_ram u_root (
    .clk         (ram_clk),
    .test_enable (test_enable),
    .en          (table_root_enable || s1_valid),
    .we          (table_root_enable && table_write),
    .addr        (table_root_enable ? table_address : s1_pair.classes),
    .wdata       (table_wdata),
    .rdata       (root_rdata)
  );

  // S1 staging fetch and scheduler status
  logic       fetch_entry;
  logic [2:0] fetch_segment;
  logic       fetch_last_word;

  always_comb begin
    fetch_entry = fetch_pointer[s1_context];
    fetch_segment = {s1_context, fetch_entry};
    fetch_request = segment_valid[fetch_segment] && !segment_fetched[fetch_segment] &&
                    word_count[s1_context] != 2'd2;
    fetch_address = {segment_slot[fetch_segment], fetch_word[s1_context]};
    fetch_last_word = {1'b0, fetch_word[s1_context]} + 4'd1 == segment_words[fetch_segment];
  end

  // scheduler status of the context in S0
  always_comb begin
    want_segment = !segment_valid[{s0_context, fetch_pointer[s0_context]}];
    head_valid = segment_valid[{s0_context, step_pointer[s0_context]}];
    head_slot = segment_slot[{s0_context, step_pointer[s0_context]}];
  end

  // S1 to S2
  logic        s2_valid;
  logic        s2_node;
  logic        s2_bank;
  pair_t       s2_pair;
  logic        fill_valid;
  pair_t       fill_base;
  logic [2:0]  fill_first_nibble;
  logic [2:0]  fill_second_nibble;
  logic        fetched;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      fill_valid <= 1'b0;
      fetched <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
      fill_valid <= map_valid;
      fetched <= fetch_request && fetch_grant;
    end
    s2_node <= s1_node;
    s2_bank <= s1_bank;
    s2_pair <= s1_pair;
    fill_base <= map_pair;
    fill_first_nibble <= map_first_nibble;
    fill_second_nibble <= map_second_nibble;
  end

  // S2 class pair from the map words
  pair_t       fill_pair;
  logic [31:0] first_map_word;
  logic [31:0] second_map_word;

  assign first_map_word = map_rdata[0];
  assign second_map_word = map_rdata[1];

  always_comb begin
    fill_pair = fill_base;
    fill_pair.classes[7:4] = first_map_word[{fill_first_nibble, 2'b00} +: 4];
    if (fill_base.half)
      fill_pair.classes[3:0] = 4'd0;
    else
      fill_pair.classes[3:0] = second_map_word[{fill_second_nibble, 2'b00} +: 4];
  end

  // S2 range compares, with the root entry as candidate 4
  logic [127:0]     s2_record;
  logic [3:0]       s2_match;
  logic [4:0][8:0]  s2_target;
  logic [4:0]       s2_flag;
  logic [4:0][8:0]  s2_head;
  logic [4:0]       s2_hit;

  always_comb begin
    s2_record = bank_record[s2_bank];
    for (int i = 0; i < 4; i++) begin
      logic [7:0] key;
      logic [3:0] run;
      logic [8:0] difference;
      key = s2_record[31*i +: 8];
      run = s2_record[31*i+8 +: 4];
      difference = {1'b0, s2_pair.classes} - {1'b0, key};
      s2_match[i] = s2_node && !difference[8] && difference[7:4] == 4'd0 &&
                    difference[3:0] <= run && 3'(i) < s2_record[126:124];
      s2_target[i] = s2_record[31*i+12 +: 9];
      s2_flag[i] = s2_record[31*i+21];
      s2_head[i] = s2_record[31*i+22 +: 9];
    end
    s2_target[4] = root_rdata[8:0];
    s2_flag[4] = root_rdata[9];
    s2_head[4] = root_rdata[18:10];
    for (int i = 0; i < 5; i++)
      s2_hit[i] = (s2_head[i] != 9'd0 && !s2_pair.suppress) || (s2_flag[i] && !s2_pair.half);
  end

  // S2 to S3
  logic             s3_valid;
  logic             s3_node;
  pair_t            s3_pair;
  logic [3:0]       s3_match;
  logic             s3_chain;
  logic [4:0][8:0]  s3_target;
  logic [4:0]       s3_flag;
  logic [4:0][8:0]  s3_head;
  logic [4:0]       s3_hit;

  always_ff @(posedge clk) begin
    if (reset)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
    s3_node <= s2_node;
    s3_pair <= s2_pair;
    s3_match <= s2_match;
    s3_chain <= s2_node && s2_record[127];
    s3_target <= s2_target;
    s3_flag <= s2_flag;
    s3_head <= s2_head;
    s3_hit <= s2_hit;
  end

  // S3 priority pick and commit
  logic [4:0]  pick;
  logic [8:0]  result_target;
  logic        result_flag;
  logic [8:0]  result_head;
  logic        has_hit;
  logic        hit_block;
  logic        retire_block;
  logic        commit;
  logic        finish;
  logic        step_entry;
  logic        next_entry;
  logic [2:0]  step_segment;
  logic [2:0]  next_segment;
  logic        switch_fresh;
  logic [8:0]  end_state;
  logic [20:0] offset_plus_one;
  logic [20:0] offset_plus_two;

  always_comb begin
    pick[0] = s3_match[0];
    pick[1] = s3_match[1] && !s3_match[0];
    pick[2] = s3_match[2] && s3_match[1:0] == 2'd0;
    pick[3] = s3_match[3] && s3_match[2:0] == 3'd0;
    pick[4] = s3_match == 4'd0;
    result_target = '0;
    result_flag = 1'b0;
    result_head = '0;
    for (int i = 0; i < 5; i++) begin
      result_target = result_target | ({9{pick[i]}} & s3_target[i]);
      result_flag = result_flag | (pick[i] && s3_flag[i]);
      result_head = result_head | ({9{pick[i]}} & s3_head[i]);
    end
  end

  assign chain_pass = s3_valid && s3_node && s3_match == 4'd0 && s3_chain;
  assign has_hit = |(pick & s3_hit);
  assign hit_block = has_hit && !hit_room;
  assign retire_block = s3_pair.last && retire_valid;
  assign hit_stall = s3_valid && !chain_pass && hit_block;
  assign commit = s3_valid && !chain_pass && !hit_block && !retire_block;
  assign finish = commit && s3_pair.last;

  assign step_entry = step_pointer[s3_context];
  assign next_entry = !step_entry;
  assign step_segment = {s3_context, step_entry};
  assign next_segment = {s3_context, next_entry};
  assign switch_fresh = segment_valid[next_segment] && !segment_continued[next_segment];
  assign end_state = s3_pair.half ? state[s3_context] : result_target;
  assign offset_plus_one = pair_offset[s3_context] + 21'd1;
  assign offset_plus_two = pair_offset[s3_context] + 21'd2;

  // hits to the offset unit
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_first_valid <= 1'b0;
      hit_second_valid <= 1'b0;
    end
    else begin
      hit_first_valid <= commit && result_head != 9'd0 && !s3_pair.suppress;
      hit_second_valid <= commit && result_flag && !s3_pair.half;
    end
    hit_flow <= segment_flow[step_segment];
    hit_first_head <= result_head;
    hit_target <= result_target;
    hit_offset <= pair_offset[s3_context];
  end

  // end context of a finished segment
  always_ff @(posedge clk) begin
    if (reset)
      retire_valid <= 1'b0;
    else if (finish)
      retire_valid <= 1'b1;
    else if (retire_ack)
      retire_valid <= 1'b0;
    if (finish) begin
      retire_slot <= segment_slot[step_segment];
      retire_context[8:0] <= end_state;
      retire_context[9] <= s3_pair.half;
      retire_context[17:10] <= s3_pair.half ? s3_pair.first_byte : 8'd0;
      retire_context[38:18] <= s3_pair.half ? offset_plus_one : offset_plus_two;
    end
  end

  // carry of a new segment
  logic bind_segment_carry;

  assign bind_segment_carry = bind_continued ? segment_odd[{s2_context, step_pointer[s2_context]}] : bind_carry;

  // write positions
  logic [2:0] bind_segment;
  logic [2:0] fill_pair_slot;
  logic [2:0] fill_word_slot;
  logic       bind_idle;

  always_comb begin
    logic [1:0] pairs;
    logic [1:0] words;
    pairs = pair_count[s2_context];
    words = word_count[s2_context];
    bind_segment = {s2_context, fetch_pointer[s2_context]};
    bind_idle = !segment_valid[{s2_context, step_pointer[s2_context]}];
    fill_pair_slot = {s2_context, pair_head[s2_context] ^ pairs[0]};
    fill_word_slot = {s2_context, word_head[s2_context] ^ words[0]};
  end

  // context control state
  always_ff @(posedge clk) begin
    if (reset) begin
      segment_valid <= '0;
      segment_fetched <= '0;
      segment_prefetched <= '0;
      step_pointer <= '0;
      prefetch_pointer <= '0;
      fetch_pointer <= '0;
      pair_head <= '0;
      word_head <= '0;
      for (int k = 0; k < 4; k++) begin
        pair_count[k] <= '0;
        prefetch_pair[k] <= '0;
        prefetch_popped[k] <= '0;
        fetch_word[k] <= '0;
        word_count[k] <= '0;
      end
    end
    else begin
      for (int k = 0; k < 4; k++) begin
        if (at_s0[k] && prefetch_go) begin
          if (prefetch_pop) begin
            word_head[k] <= !word_head[k];
            word_count[k] <= word_count[k] - 2'd1;
          end
          if (prefetch_last) begin
            segment_prefetched[prefetch_segment] <= 1'b1;
            prefetch_pointer[k] <= !prefetch_pointer[k];
            prefetch_pair[k] <= '0;
            prefetch_popped[k] <= '0;
          end
          else begin
            prefetch_pair[k] <= prefetch_pair[k] + 7'd1;
            prefetch_popped[k] <= prefetch_popped[k] + 4'(prefetch_pop);
          end
        end

        if (at_s1[k] && fetch_request && fetch_grant) begin
          if (fetch_last_word) begin
            segment_fetched[fetch_segment] <= 1'b1;
            fetch_pointer[k] <= !fetch_pointer[k];
            fetch_word[k] <= '0;
          end
          else
            fetch_word[k] <= fetch_word[k] + 3'd1;
        end

        if (at_s2[k] && fill_valid)
          pair_count[k] <= pair_count[k] + 2'd1;
        if (at_s2[k] && fetched)
          word_count[k] <= word_count[k] + 2'd1;
        if (at_s2[k] && bind_valid) begin
          segment_valid[bind_segment] <= 1'b1;
          segment_fetched[bind_segment] <= 1'b0;
          segment_prefetched[bind_segment] <= 1'b0;
        end

        if (at_s3[k] && commit) begin
          pair_head[k] <= !pair_head[k];
          pair_count[k] <= pair_count[k] - 2'd1;
          if (s3_pair.last) begin
            segment_valid[step_segment] <= 1'b0;
            step_pointer[k] <= !step_pointer[k];
          end
        end
      end
    end
  end

  // context data
  always_ff @(posedge clk) begin
    if (fill_valid)
      pair_queue[fill_pair_slot] <= fill_pair;
    if (fetched)
      word_queue[fill_word_slot] <= fetch_data;

    if (bind_valid) begin
      segment_slot[bind_segment] <= bind_slot;
      segment_flow[bind_segment] <= bind_flow;
      segment_carry[bind_segment] <= bind_segment_carry;
      segment_continued[bind_segment] <= bind_continued;
      segment_odd[bind_segment] <= bind_odd_bytes ^ bind_segment_carry;
      segment_byte[bind_segment] <= bind_byte;
      segment_state[bind_segment] <= bind_state;
      segment_offset[bind_segment] <= bind_offset;
      segment_last_pair[bind_segment] <= bind_segment_carry ? bind_last_odd : bind_last_even;
      segment_words[bind_segment] <= bind_words;
    end

    for (int k = 0; k < 4; k++) begin
      if (at_s0[k] && prefetch_go) begin
        if (prefetch_pop)
          leftover[k] <= prefetch_word[127:120];
        if (prefetch_last)
          end_byte[k] <= prefetch_first;
      end

      // an idle context starts from the new segment's context at once
      if (at_s2[k] && bind_valid && bind_idle) begin
        state[k] <= bind_state;
        record[k] <= bind_state;
        pair_offset[k] <= bind_offset;
      end

      if (at_s3[k] && chain_pass)
        record[k] <= record[k] + 9'd1;

      if (at_s3[k] && commit) begin
        if (s3_pair.last && switch_fresh) begin
          state[k] <= segment_state[next_segment];
          record[k] <= segment_state[next_segment];
          pair_offset[k] <= segment_offset[next_segment];
        end
        else begin
          state[k] <= end_state;
          record[k] <= end_state;
          if (!s3_pair.half)
            pair_offset[k] <= offset_plus_two;
        end
      end
    end
  end

  assign active = |segment_valid || map_valid || fill_valid || fetched || s1_valid || s2_valid ||
                  s3_valid || hit_first_valid || hit_second_valid || retire_valid;

endmodule
