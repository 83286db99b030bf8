module pme_slice #(
  parameter int LANES = 2
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out,

  input  logic               seg_valid,
  input  logic               seg_first,
  input  logic               seg_last,
  input  logic [11:0]        seg_flow,
  input  logic [4:0]         seg_bytes,
  input  logic [127:0]       seg_data,
  output logic               seg_credit,

  output logic               ctx_req_valid,
  output logic               ctx_req_write,
  output logic [11:0]        ctx_req_flow,
  output logic [3:0]         ctx_req_tag,
  output logic [38:0]        ctx_req_data,
  input  logic               ctx_credit,
  input  logic               ctx_rsp_valid,
  input  logic [3:0]         ctx_rsp_tag,
  input  logic [38:0]        ctx_rsp_data,

  output logic               hit_valid,
  output logic [11:0]        hit_flow,
  output logic [10:0]        hit_head,
  output logic [20:0]        hit_offset,
  output logic               hit_pos,
  input  logic               hit_credit,

  input  logic               tbl_valid,
  input  logic               tbl_write,
  input  logic [2:0]         tbl_table,
  input  logic [10:0]        tbl_index,
  input  logic [2:0]         tbl_copy,
  input  logic [31:0]        tbl_wdata,
  output logic               tbl_ack,
  output logic [31:0]        tbl_rdata,

  output logic               evt_idle,
  output logic               evt_segment,
  output logic [LANES-1:0]   evt_conflict,
  output logic [LANES-1:0]   evt_chain,
  output logic [LANES-1:0]   evt_hit_stall
);

  // chains are stitched into the netlist later
  assign scan_out = '0;

  // reset retiming
  logic [1:0] reset_stage;
  logic       reset;

  always_ff @(posedge core_clk)
    reset_stage <= {reset_stage[0], rst_n};

  assign reset = !reset_stage[1];

  // interleave slot
  logic [1:0] phase;

  always_ff @(posedge core_clk) begin
    if (reset)
      phase <= '0;
    else
      phase <= phase + 2'd1;
  end

  // lane wiring
  logic [LANES-1:0]            lane_clk;
  logic [LANES-1:0]            lane_active;
  logic [LANES-1:0]            want_segment;
  logic [LANES-1:0]            head_valid;
  logic [LANES-1:0][3:0]       head_slot;
  logic [LANES-1:0]            bind_valid;
  logic [3:0]                  bind_slot;
  logic [11:0]                 bind_flow;
  logic                        bind_continued;
  logic                        bind_carry;
  logic [7:0]                  bind_byte;
  logic [8:0]                  bind_state;
  logic [20:0]                 bind_offset;
  logic                        bind_odd_bytes;
  logic [6:0]                  bind_last_even;
  logic [6:0]                  bind_last_odd;
  logic [3:0]                  bind_words;
  logic [LANES-1:0]            fetch_request;
  logic [LANES-1:0][6:0]       fetch_address;
  logic [LANES-1:0]            fetch_grant;
  logic [LANES-1:0]            node_request;
  logic [LANES-1:0]            node_bank;
  logic [LANES-1:0][7:0]       node_address;
  logic [LANES-1:0]            node_grant;
  logic                        hit_room;
  logic [LANES-1:0]            hit_first_valid;
  logic [LANES-1:0]            hit_second_valid;
  logic [LANES-1:0][11:0]      lane_hit_flow;
  logic [LANES-1:0][8:0]       hit_first_head;
  logic [LANES-1:0][8:0]       hit_target;
  logic [LANES-1:0][20:0]      lane_hit_offset;
  logic [LANES-1:0]            retire_valid;
  logic [LANES-1:0][3:0]       retire_slot;
  logic [LANES-1:0][38:0]      retire_context;
  logic [LANES-1:0]            retire_ack;
  logic [LANES-1:0]            conflict;
  logic [LANES-1:0]            chain_pass;
  logic [LANES-1:0]            hit_stall;
  logic [LANES-1:0][1:0][31:0] map_rdata;
  logic [LANES-1:0][31:0]      root_rdata;

  // table access wiring
  logic                        table_map_enable;
  logic                        table_root_enable;
  logic                        table_write;
  logic [7:0]                  table_address;
  logic [31:0]                 table_wdata;
  logic [1:0]                  table_node_enable;
  logic [7:0]                  table_node_address;
  logic [127:0]                table_node_wdata;
  logic                        table_busy;

  // staging buffer
  logic         slots_idle;
  logic         admit_clk;
  logic         admit_active;
  logic         stage_write;
  logic [6:0]   stage_write_address;
  logic [127:0] stage_write_data;
  logic         stage_read;
  logic [6:0]   stage_read_address;
  logic [127:0] stage_read_data;

  pme_clock_gate u_admit_gate (
    .clk         (core_clk),
    .enable      (admit_active),
    .test_enable (scan_en),
    .gated_clk   (admit_clk)
  );

  pme_slot_table #(.LANES(LANES)) u_slots (
    .clk                 (core_clk),
    .admit_clk           (admit_clk),
    .reset               (reset),
    .admit_active        (admit_active),
    .seg_valid           (seg_valid),
    .seg_first           (seg_first),
    .seg_last            (seg_last),
    .seg_flow            (seg_flow),
    .seg_bytes           (seg_bytes),
    .seg_data            (seg_data),
    .seg_credit          (seg_credit),
    .stage_write         (stage_write),
    .stage_write_address (stage_write_address),
    .stage_write_data    (stage_write_data),
    .ctx_req_valid       (ctx_req_valid),
    .ctx_req_write       (ctx_req_write),
    .ctx_req_flow        (ctx_req_flow),
    .ctx_req_tag         (ctx_req_tag),
    .ctx_req_data        (ctx_req_data),
    .ctx_credit          (ctx_credit),
    .ctx_rsp_valid       (ctx_rsp_valid),
    .ctx_rsp_tag         (ctx_rsp_tag),
    .ctx_rsp_data        (ctx_rsp_data),
    .want_segment        (want_segment),
    .head_valid          (head_valid),
    .head_slot           (head_slot),
    .bind_valid          (bind_valid),
    .bind_slot           (bind_slot),
    .bind_flow           (bind_flow),
    .bind_continued           (bind_continued),
    .bind_carry          (bind_carry),
    .bind_byte           (bind_byte),
    .bind_state          (bind_state),
    .bind_offset         (bind_offset),
    .bind_odd_bytes      (bind_odd_bytes),
    .bind_last_even      (bind_last_even),
    .bind_last_odd       (bind_last_odd),
    .bind_words          (bind_words),
    .retire_valid        (retire_valid),
    .retire_slot         (retire_slot),
    .retire_context      (retire_context),
    .retire_ack          (retire_ack),
    .evt_segment         (evt_segment),
    .idle                (slots_idle)
  );

  pme_stage_ram u_stage (
    .clk         (core_clk),
    .test_enable (scan_en),
    .wr_en       (stage_write),
    .wr_addr     (stage_write_address),
    .wr_data     (stage_write_data),
    .rd_en       (stage_read),
    .rd_addr     (stage_read_address),
    .rd_data     (stage_read_data)
  );

  // staging reads, one lane per cycle, rotating on contention
  logic [1:0] fetch_favored;

  function automatic int wrap(input int value);
    if (value >= LANES)
      return value - LANES;
    return value;
  endfunction

  always_comb begin
    int lane;
    fetch_grant = '0;
    stage_read = 1'b0;
    stage_read_address = '0;
    for (int k = 0; k < LANES; k++) begin
      lane = wrap(int'(fetch_favored) + k);
      if (fetch_request[lane] && !stage_read) begin
        stage_read = 1'b1;
        fetch_grant[lane] = 1'b1;
        stage_read_address = fetch_address[lane];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset)
      fetch_favored <= '0;
    else if ((fetch_request & ~fetch_grant) != '0)
      fetch_favored <= 2'(wrap(int'(fetch_favored) + 1));
  end

  // node banks
  logic [1:0]            bank_enable;
  logic [1:0][1:0]       bank_owner;
  logic [1:0][127:0]     bank_rdata;
  logic [1:0]            bank_read;
  logic [1:0][127:0]     bank_record;

  pme_bank_arbiter #(.LANES(LANES)) u_arbiter (
    .clk         (core_clk),
    .reset       (reset),
    .phase       (phase),
    .request     (node_request),
    .bank        (node_bank),
    .grant       (node_grant),
    .bank_enable (bank_enable),
    .bank_owner  (bank_owner)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [7:0] address;

    assign address = table_node_enable[b] ? table_node_address : node_address[bank_owner[b]];

    pme_node_bank u_bank (
      .clk         (core_clk),
      .test_enable (scan_en),
      .en          (bank_enable[b] || table_node_enable[b]),
      .we          (table_node_enable[b] && table_write),
      .addr        (address),
      .wdata       (table_node_wdata),
      .rdata       (bank_rdata[b])
    );

    // record register beside the bank
    always_ff @(posedge core_clk) begin
      if (reset)
        bank_read[b] <= 1'b0;
      else
        bank_read[b] <= bank_enable[b];
      if (bank_read[b])
        bank_record[b] <= bank_rdata[b];
    end
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pme_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (reset || lane_active[l] || bind_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );

    pme_lane u_lane (
      .clk               (lane_clk[l]),
      .ram_clk           (core_clk),
      .test_enable       (scan_en),
      .reset             (reset),
      .phase             (phase),
      .bind_valid        (bind_valid[l]),
      .bind_slot         (bind_slot),
      .bind_flow         (bind_flow),
      .bind_continued    (bind_continued),
      .bind_carry        (bind_carry),
      .bind_byte         (bind_byte),
      .bind_state        (bind_state),
      .bind_offset       (bind_offset),
      .bind_odd_bytes    (bind_odd_bytes),
      .bind_last_even    (bind_last_even),
      .bind_last_odd     (bind_last_odd),
      .bind_words        (bind_words),
      .want_segment      (want_segment[l]),
      .head_valid        (head_valid[l]),
      .head_slot         (head_slot[l]),
      .fetch_request     (fetch_request[l]),
      .fetch_address     (fetch_address[l]),
      .fetch_grant       (fetch_grant[l]),
      .fetch_data        (stage_read_data),
      .node_request      (node_request[l]),
      .node_bank         (node_bank[l]),
      .node_address      (node_address[l]),
      .node_grant        (node_grant[l]),
      .bank_record       (bank_record),
      .hit_room          (hit_room),
      .hit_first_valid   (hit_first_valid[l]),
      .hit_second_valid  (hit_second_valid[l]),
      .hit_flow          (lane_hit_flow[l]),
      .hit_first_head    (hit_first_head[l]),
      .hit_target        (hit_target[l]),
      .hit_offset        (lane_hit_offset[l]),
      .retire_valid      (retire_valid[l]),
      .retire_slot       (retire_slot[l]),
      .retire_context    (retire_context[l]),
      .retire_ack        (retire_ack[l]),
      .conflict          (conflict[l]),
      .chain_pass        (chain_pass[l]),
      .hit_stall         (hit_stall[l]),
      .active            (lane_active[l]),
      .table_map_enable  (table_map_enable),
      .table_root_enable (table_root_enable),
      .table_write       (table_write),
      .table_address     (table_address),
      .table_wdata       (table_wdata),
      .map_rdata         (map_rdata[l]),
      .root_rdata        (root_rdata[l])
    );
  end

  // hit queue
  logic hits_empty;

  pme_hit_queue #(.LANES(LANES)) u_hits (
    .clk          (core_clk),
    .reset        (reset),
    .first_valid  (hit_first_valid),
    .second_valid (hit_second_valid),
    .flow         (lane_hit_flow),
    .first_head   (hit_first_head),
    .target       (hit_target),
    .offset       (lane_hit_offset),
    .room         (hit_room),
    .empty        (hits_empty),
    .hit_valid    (hit_valid),
    .hit_flow     (hit_flow),
    .hit_head     (hit_head),
    .hit_offset   (hit_offset),
    .hit_pos      (hit_pos),
    .hit_credit   (hit_credit)
  );

  // table port
  pme_table_port #(.LANES(LANES)) u_tables (
    .clk          (core_clk),
    .reset        (reset),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_table    (tbl_table),
    .tbl_index    (tbl_index),
    .tbl_copy     (tbl_copy),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata),
    .map_enable   (table_map_enable),
    .root_enable  (table_root_enable),
    .write        (table_write),
    .address      (table_address),
    .wdata        (table_wdata),
    .node_enable  (table_node_enable),
    .node_address (table_node_address),
    .node_wdata   (table_node_wdata),
    .map_rdata    (map_rdata),
    .root_rdata   (root_rdata),
    .node_rdata   (bank_rdata),
    .busy         (table_busy)
  );

  // events
  always_ff @(posedge core_clk) begin
    if (reset) begin
      evt_idle <= 1'b0;
      evt_conflict <= '0;
      evt_chain <= '0;
      evt_hit_stall <= '0;
    end
    else begin
      evt_idle <= slots_idle && hits_empty && lane_active == '0 && !table_busy;
      evt_conflict <= conflict;
      evt_chain <= chain_pass;
      evt_hit_stall <= hit_stall;
    end
  end

endmodule
