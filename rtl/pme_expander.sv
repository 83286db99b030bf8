module pme_expander (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             rst_n,
  input  logic             credit_grant,

  input  logic [3:0]       hit_valid,
  input  logic [3:0][11:0] hit_flow,
  input  logic [3:0][10:0] hit_head,
  input  logic [3:0][20:0] hit_offset,
  input  logic [3:0]       hit_pos,
  output logic [3:0]       credit,

  output logic             report_valid,
  output logic [63:0]      report_word,
  input  logic             report_release,

  input  logic             tbl_valid,
  input  logic             tbl_write,
  input  logic [10:0]      tbl_address,
  input  logic [38:0]      tbl_wdata,
  output logic             tbl_ack,
  output logic [38:0]      tbl_rdata,

  output logic             busy
);

  localparam int HIT_BITS = 12 + 11 + 21 + 1;

  logic [3:0]       head_valid;
  logic [3:0][11:0] head_flow;
  logic [3:0][10:0] head_head;
  logic [3:0][20:0] head_offset;
  logic [3:0]       head_pos;
  logic [3:0]       pop;
  logic [1:0]       pick;
  logic             pick_valid;

  logic [1:0][11:0] next_flow;
  logic [1:0][10:0] next_head;
  logic [1:0][20:0] next_offset;
  logic [1:0]       next_pos;
  logic [1:0][1:0]  next_slice;
  logic [1:0]       next_count;
  logic             next_write;
  logic             next_read;
  logic             fill;

  logic [11:0] walk_flow;
  logic [20:0] walk_offset;
  logic        walk_pos;
  logic [1:0]  walk_slice;
  logic        fresh;
  logic        pending;
  logic        table_fresh;

  logic [6:0]  free_slots;
  logic        room;
  logic        follow_link;
  logic        take_next;
  logic        issue;

  logic        memory_enable;
  logic        memory_write;
  logic [10:0] memory_address;
  logic [38:0] memory_wdata;
  logic [38:0] memory_rdata;
  logic [26:0] entry_pattern;
  logic        entry_last;
  logic [10:0] entry_link;

  // hit buffers, one per slice
  for (genvar n = 0; n < 4; n++) begin : g_hit
    logic [HIT_BITS-1:0] head;

    pme_buffer #(
      .WIDTH (HIT_BITS),
      .DEPTH (8)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (hit_valid[n]),
      .push_data  ({hit_flow[n], hit_head[n], hit_offset[n], hit_pos[n]}),
      .pop        (pop[n]),
      .head_valid (head_valid[n]),
      .head_data  (head)
    );

    assign {head_flow[n], head_head[n], head_offset[n], head_pos[n]} = head;
    assign pop[n] = fill && pick == 2'(n);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= pop | {4{credit_grant}};
    end
  end

  // next hits, picked round robin over the slices
  // two hits are held ahead of the walk, and the refill looks only at the
  // registered count, so the macro output never reaches the hit buffers.
  pme_round_robin u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (head_valid),
    .upcoming   (hit_valid & ~head_valid),
    .taken      (fill),
    .pick       (pick),
    .pick_valid (pick_valid)
  );

  assign fill = next_count != 2'd2 && pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_count <= '0;
      next_write <= 1'b0;
      next_read <= 1'b0;
    end else begin
      next_count <= next_count + 2'(fill) - 2'(take_next);
      if (fill) begin
        next_write <= !next_write;
      end
      if (take_next) begin
        next_read <= !next_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      next_flow[next_write] <= head_flow[pick];
      next_head[next_write] <= head_head[pick];
      next_offset[next_write] <= head_offset[pick];
      next_pos[next_write] <= head_pos[pick];
      next_slice[next_write] <= pick;
    end
  end

  // list walk
  assign entry_pattern = memory_rdata[26:0];
  assign entry_last = memory_rdata[27];
  assign entry_link = memory_rdata[38:28];

  assign room = free_slots != 0;
  assign follow_link = (fresh && !entry_last) || pending;
  assign take_next = !tbl_valid && !follow_link && next_count != 0 && room;
  assign issue = (follow_link && room) || take_next;

  // the link goes from the macro output straight back to its address pins,
  // so that a walk reads one entry per cycle. the macro output holds while
  // the walk waits for room.
  assign memory_enable = issue || tbl_valid;
  assign memory_write = tbl_valid && tbl_write;
  assign memory_address = tbl_valid ? tbl_address : (follow_link ? entry_link : next_head[next_read]);
  assign memory_wdata = tbl_wdata;

  pme_match_ram u_ram (
    .clk         (clk),
    .test_enable (test_enable),
    .en          (memory_enable),
    .we          (memory_write),
    .addr        (memory_address),
    .wdata       (memory_wdata),
    .rdata       (memory_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      pending <= 1'b0;
      table_fresh <= 1'b0;
      free_slots <= 7'd64;
    end else begin
      fresh <= issue;
      pending <= follow_link && !room;
      table_fresh <= tbl_valid;
      free_slots <= free_slots - 7'(issue) + 7'(report_release);
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      walk_flow <= next_flow[next_read];
      walk_offset <= next_offset[next_read];
      walk_pos <= next_pos[next_read];
      walk_slice <= next_slice[next_read];
    end
  end

  // report word, registered beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= fresh;
    end
    if (fresh) begin
      report_word <= {!entry_last, walk_pos, walk_slice, walk_offset, entry_pattern, walk_flow};
    end
  end

  // table port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_ack <= 1'b0;
    end else begin
      tbl_ack <= table_fresh;
    end
    if (table_fresh) begin
      tbl_rdata <= memory_rdata;
    end
  end

  assign busy = head_valid != 0 || next_count != 0 || fresh || pending || report_valid;

endmodule
