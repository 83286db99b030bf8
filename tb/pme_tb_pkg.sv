`timescale 1ns/1ps

package pme_tb_pkg;

  typedef struct {
    bit [11:0]  flow;
    bit [15:0]  keep;
    bit         last;
    bit [127:0] data;
    int         gap;
  } beat_t;

  typedef struct {
    int        table_id;
    int        index;
    bit [31:0] data;
  } table_word_t;

  int unsigned random_state = 32'h2545_f491;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9e37_79b9 + 32'h2545_f491;
    if (random_state == 0)
      random_state = 1;
  endfunction

  // xorshift32, kept apart from $urandom so that reseeding the simulator does not move the traffic
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic bit [1:0] slice_of(bit [11:0] flow);
    return flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8] ^ flow[11:10];
  endfunction

  function automatic int beat_bytes(bit [15:0] keep);
    int count = 0;
    while (count < 16 && keep[count])
      count++;
    return count;
  endfunction

  class pme_reference;

    bit [31:0]  class_map [32];
    bit [31:0]  root [256];
    bit [127:0] node [512];
    bit [38:0]  match_list [2048];
    bit [38:0]  contexts [4096];

    // partial entries held until their last word
    int         hold_table = -1;
    int         hold_entry = -1;
    bit [31:0]  hold_words [3];

    // ingress segment state
    bit         in_segment;
    bit [11:0]  segment_flow;
    int         segment_beats;
    bit [7:0]   segment_bytes [$];

    int         segments;
    int         errors;

    function void clear_contexts();
      foreach (contexts[flow])
        contexts[flow] = '0;
    endfunction

    function void reset_ingress();
      in_segment = 0;
      segment_bytes.delete();
    endfunction

    function void clear_counts();
      segments = 0;
      errors = 0;
    endfunction

    function bit [31:0] held(int table_id, int entry, int word);
      if (hold_table == table_id && hold_entry == entry)
        return hold_words[word];
      return '0;
    endfunction

    function void hold(int table_id, int entry, int word, bit [31:0] data);
      if (hold_table != table_id || hold_entry != entry) begin
        hold_table = table_id;
        hold_entry = entry;
        hold_words = '{default: '0};
      end
      hold_words[word] = data;
    endfunction

    function void table_write(int table_id, int index, bit [31:0] data);
      case (table_id)
        0: class_map[index % 32] = data;
        1: root[index % 256] = data;
        2: begin
          int record = (index / 4) % 512;
          int word = index % 4;
          if (word < 3) begin
            hold(2, record, word, data);
          end else begin
            node[record] = {data, held(2, record, 2), held(2, record, 1), held(2, record, 0)};
            hold_table = -1;
          end
        end
        3: begin
          int entry = (index / 2) % 2048;
          if (index % 2 == 0) begin
            hold(3, entry, 0, data);
          end else begin
            match_list[entry] = {data[6:0], held(3, entry, 0)};
            hold_table = -1;
          end
        end
        4: begin
          int flow = (index / 2) % 4096;
          if (index % 2 == 0) begin
            hold(4, flow, 0, data);
          end else begin
            contexts[flow] = {data[6:0], held(4, flow, 0)};
            hold_table = -1;
          end
        end
        default: ;
      endcase
    endfunction

    function bit [31:0] table_read(int table_id, int index);
      case (table_id)
        0: return class_map[index % 32];
        1: return {13'd0, root[index % 256][18:0]};
        2: return node[(index / 4) % 512][32 * (index % 4) +: 32];
        3: return index % 2 == 0 ? match_list[(index / 2) % 2048][31:0] : {25'd0, match_list[(index / 2) % 2048][38:32]};
        4: return index % 2 == 0 ? contexts[(index / 2) % 4096][31:0] : {25'd0, contexts[(index / 2) % 4096][38:32]};
        default: return '0;
      endcase
    endfunction

    function bit [3:0] class_of(bit [7:0] value);
      return class_map[value[7:3]][4 * value[2:0] +: 4];
    endfunction

    // result in root-entry layout: [8:0] target, [9] second-byte hit, [18:10] first-byte head
    function bit [18:0] step(bit [8:0] state, bit [7:0] pair);
      int record = state;
      if (state == 0)
        return root[pair][18:0];
      for (int pass = 0; pass < 512; pass++) begin
        bit [127:0] entry = node[record];
        int count = entry[126:124] > 4 ? 4 : int'(entry[126:124]);
        for (int i = 0; i < count; i++) begin
          bit [30:0] transition = entry[31 * i +: 31];
          if (pair >= transition[7:0] && int'(pair) <= int'(transition[7:0]) + int'(transition[11:8]))
            return transition[30:12];
        end
        if (!entry[127])
          return root[pair][18:0];
        record = (record + 1) % 512;
      end
      return root[pair][18:0];
    endfunction

    function void walk(int entry, bit [11:0] flow, bit [20:0] offset, bit position, ref bit [63:0] words [$]);
      for (int count = 0; count < 2048; count++) begin
        bit [38:0] item = match_list[entry];
        words.push_back({~item[27], position, slice_of(flow), offset, item[26:0], flow});
        if (item[27])
          return;
        entry = item[38:28];
      end
    endfunction

    function void segment(bit [11:0] flow, bit [7:0] bytes [$], ref bit [63:0] words [$]);
      bit [38:0] saved = contexts[flow];
      bit [8:0] state = saved[8:0];
      bit carry = saved[9];
      bit [7:0] carried = saved[17:10];
      bit [20:0] offset = saved[38:18];
      bit [20:0] position = offset;
      bit [7:0] stream [$];
      bit [18:0] result;

      if (bytes.size() == 0)
        return;
      segments++;
      stream = bytes;
      if (carry) begin
        stream.push_front(carried);
        position = offset - 1;
      end

      for (int i = 0; i + 1 < stream.size(); i += 2) begin
        result = step(state, {class_of(stream[i]), class_of(stream[i + 1])});
        if (result[18:10] != 0 && !(carry && i == 0))
          walk(512 + int'(result[18:10]), flow, position, 1'b0, words);
        if (result[9])
          walk(int'(result[8:0]), flow, position + 21'd1, 1'b1, words);
        state = result[8:0];
        position += 21'd2;
      end

      // half step with the pad class
      if (stream.size() % 2 == 1) begin
        carried = stream[stream.size() - 1];
        result = step(state, {class_of(carried), 4'd0});
        if (result[18:10] != 0)
          walk(512 + int'(result[18:10]), flow, position, 1'b0, words);
        carry = 1;
      end else begin
        carry = 0;
        carried = 0;
      end

      offset += 21'(bytes.size());
      contexts[flow] = {offset, carried, carry, state};
    endfunction

    function void close_segment(ref bit [63:0] words [$]);
      if (segment_bytes.size() == 0)
        errors++;
      else
        segment(segment_flow, segment_bytes, words);
      in_segment = 0;
      segment_bytes.delete();
    endfunction

    function void beat(beat_t item, ref bit [63:0] words [$]);
      int count = beat_bytes(item.keep);
      bit broken = item.keep != 16'((32'd1 << count) - 1);
      bit short_inner = count < 16 && !item.last;

      if (!in_segment) begin
        in_segment = 1;
        segment_flow = item.flow;
        segment_beats = 0;
        segment_bytes.delete();
      end else if (item.flow != segment_flow) begin
        errors++;
      end
      segment_beats++;
      for (int i = 0; i < count; i++)
        segment_bytes.push_back(item.data[8 * i +: 8]);

      if (broken || short_inner)
        errors++;
      if (segment_beats == 8 && !item.last && count == 16)
        errors++;

      if (item.last || count < 16 || segment_beats == 8)
        close_segment(words);
    endfunction

  endclass

endpackage
