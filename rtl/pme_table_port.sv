module pme_table_port #(
  parameter int LANES = 2
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       tbl_valid,
  input  logic                       tbl_write,
  input  logic [2:0]                 tbl_table,
  input  logic [10:0]                tbl_index,
  input  logic [2:0]                 tbl_copy,
  input  logic [31:0]                tbl_wdata,
  output logic                       tbl_ack,
  output logic [31:0]                tbl_rdata,

  output logic                       map_enable,
  output logic                       root_enable,
  output logic                       write,
  output logic [7:0]                 address,
  output logic [31:0]                wdata,
  output logic [1:0]                 node_enable,
  output logic [7:0]                 node_address,
  output logic [127:0]               node_wdata,
  input  logic [LANES-1:0][1:0][31:0] map_rdata,
  input  logic [LANES-1:0][31:0]     root_rdata,
  input  logic [1:0][127:0]          node_rdata,
  output logic                       busy
);

  localparam logic [2:0] CLASS_MAP = 3'd0;
  localparam logic [2:0] ROOT_TABLE = 3'd1;
  localparam logic [2:0] NODE_TABLE = 3'd2;

  logic        request_seen;
  logic        request;
  logic        request_write;
  logic [2:0]  request_table;
  logic [10:0] request_index;
  logic [2:0]  request_copy;
  logic [31:0] request_wdata;

  logic        reading;
  logic [2:0]  read_table;
  logic [2:0]  read_copy;
  logic [2:0]  read_word;

  // words 0 to 2 of the node record being written
  logic [2:0]        held_valid;
  logic [8:0]        held_record;
  logic [2:0][31:0]  held_word;

  logic [8:0]  node_record;
  logic [1:0]  node_word;
  logic        node_access;

  // captured without reset, so that the port meets its flip-flop directly
  always_ff @(posedge clk) begin
    request_seen <= tbl_valid;
    request_write <= tbl_write;
    request_table <= tbl_table;
    request_index <= tbl_index;
    request_copy <= tbl_copy;
    request_wdata <= tbl_wdata;
  end

  assign request = request_seen && !reset;
  assign node_record = request_index[10:2];
  assign node_word = request_index[1:0];
  assign node_access = request && request_table == NODE_TABLE;

  // macro controls, straight from the captured request
  assign map_enable = request && request_table == CLASS_MAP;
  assign root_enable = request && request_table == ROOT_TABLE;
  assign write = request_write;
  assign address = request_index[7:0];
  assign wdata = request_wdata;
  assign node_address = node_record[8:1];

  always_comb begin
    node_enable = '0;
    if (node_access && (!request_write || node_word == 2'd3))
      node_enable[node_record[0]] = 1'b1;
  end

  always_comb begin
    node_wdata[127:96] = request_wdata;
    for (int w = 0; w < 3; w++) begin
      if (held_valid[w] && held_record == node_record)
        node_wdata[32*w +: 32] = held_word[w];
      else
        node_wdata[32*w +: 32] = '0;
    end
  end

  // a word 0 write starts a new record, so stale later words are dropped
  always_ff @(posedge clk) begin
    if (reset)
      held_valid <= '0;
    else if (node_access && request_write) begin
      if (node_word == 2'd3)
        held_valid <= '0;
      else if (node_word == 2'd0 || held_record != node_record)
        held_valid <= 3'b001 << node_word;
      else
        held_valid[node_word] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (node_access && request_write && node_word != 2'd3) begin
      held_record <= node_record;
      held_word[node_word] <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      tbl_ack <= 1'b0;
    end
    else begin
      reading <= request;
      tbl_ack <= reading;
    end
    read_table <= request_table;
    read_copy <= request_copy;
    read_word <= {node_record[0], node_word};
  end

  // read data comes out of the macros one cycle after the request
  logic [1:0][31:0] lane_maps;
  logic [127:0]     bank_word;

  assign lane_maps = map_rdata[read_copy[2:1]];
  assign bank_word = node_rdata[read_word[2]];

  always_ff @(posedge clk) begin
    if (reading) begin
      tbl_rdata <= '0;
      if (read_table == CLASS_MAP && int'(read_copy[2:1]) < LANES)
        tbl_rdata <= read_copy[0] ? lane_maps[1] : lane_maps[0];
      if (read_table == ROOT_TABLE && int'(read_copy) < LANES)
        tbl_rdata <= root_rdata[read_copy[1:0]];
      if (read_table == NODE_TABLE)
        tbl_rdata <= bank_word[{read_word[1:0], 5'd0} +: 32];
    end
  end

  assign busy = request || reading || tbl_ack;

endmodule
