module pme_context_table (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             rst_n,
  input  logic             credit_grant,

  input  logic [3:0]       req_valid,
  input  logic [3:0]       req_write,
  input  logic [3:0][11:0] req_flow,
  input  logic [3:0][3:0]  req_tag,
  input  logic [3:0][38:0] req_data,
  output logic [3:0]       credit,

  output logic [3:0]       rsp_valid,
  output logic [3:0][3:0]  rsp_tag,
  output logic [3:0][38:0] rsp_data,

  input  logic             clear_start,
  output logic             clear_busy,
  output logic             clear_done,

  input  logic             tbl_valid,
  input  logic             tbl_write,
  input  logic [11:0]      tbl_flow,
  input  logic [38:0]      tbl_wdata,
  output logic             tbl_ack,
  output logic [38:0]      tbl_rdata,

  output logic             busy
);

  localparam int ENTRY_BITS = 1 + 12 + 4 + 39;

  logic [3:0]       head_valid;
  logic [3:0]       head_write;
  logic [3:0][11:0] head_flow;
  logic [3:0][10:0] head_address;
  logic [3:0][3:0]  head_tag;
  logic [3:0][38:0] head_data;
  logic [3:0]       pop;

  logic [1:0][3:0]  bank_request;
  logic [1:0][3:0]  bank_upcoming;
  logic [1:0][1:0]  bank_pick;
  logic [1:0]       bank_pick_valid;
  logic [1:0]       bank_serve;

  logic [10:0]      clear_address;

  logic [1:0]        memory_enable;
  logic [1:0]        memory_write;
  logic [1:0][10:0]  memory_address;
  logic [1:0][38:0]  memory_wdata;
  logic [1:0][38:0]  memory_rdata;

  logic [1:0]        issue_read;
  logic [1:0]        issue_table;
  logic [1:0][1:0]   issue_slice;
  logic [1:0][3:0]   issue_tag;
  logic [1:0]        access_read;
  logic [1:0]        access_table;
  logic [1:0][1:0]   access_slice;
  logic [1:0][3:0]   access_tag;
  logic [1:0]        held_read;
  logic [1:0]        held_table;
  logic [1:0][1:0]   held_slice;
  logic [1:0][3:0]   held_tag;
  logic [1:0][38:0]  held_data;

  // request buffers, one per slice
  for (genvar n = 0; n < 4; n++) begin : g_request
    logic [ENTRY_BITS-1:0] head;

    pme_buffer #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (8)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (req_valid[n]),
      .push_data  ({req_write[n], req_flow[n], req_tag[n], req_data[n]}),
      .pop        (pop[n]),
      .head_valid (head_valid[n]),
      .head_data  (head)
    );

    assign {head_write[n], head_flow[n], head_tag[n], head_data[n]} = head;
    assign head_address[n] = head_flow[n][11:1];
    assign pop[n] = (bank_serve[0] && bank_pick[0] == 2'(n)) || (bank_serve[1] && bank_pick[1] == 2'(n));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= pop | {4{credit_grant}};
    end
  end

  // clear engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_done <= 1'b0;
      clear_address <= '0;
    end else begin
      clear_done <= clear_busy && clear_address == 11'h7ff;
      if (clear_start) begin
        clear_busy <= 1'b1;
        clear_address <= '0;
      end else if (clear_busy) begin
        clear_busy <= clear_address != 11'h7ff;
        clear_address <= clear_address + 11'd1;
      end
    end
  end

  // banks by flow bit 0
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        table_here;
    logic        picked_write;
    logic [10:0] picked_address;
    logic [3:0]  picked_tag;
    logic [38:0] picked_data;

    assign table_here = tbl_valid && tbl_flow[0] == b[0];
    assign picked_write = head_write[bank_pick[b]];
    assign picked_address = head_address[bank_pick[b]];
    assign picked_tag = head_tag[bank_pick[b]];
    assign picked_data = head_data[bank_pick[b]];

    for (genvar n = 0; n < 4; n++) begin : g_request_bit
      assign bank_request[b][n] = head_valid[n] && head_flow[n][0] == b[0];
      assign bank_upcoming[b][n] = !head_valid[n] && req_valid[n] && req_flow[n][0] == b[0];
    end

    assign bank_serve[b] = !clear_busy && !table_here && bank_pick_valid[b];

    pme_round_robin u_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .request    (bank_request[b]),
      .upcoming   (bank_upcoming[b]),
      .taken      (bank_serve[b]),
      .pick       (bank_pick[b]),
      .pick_valid (bank_pick_valid[b])
    );

    // macro inputs, registered beside the macro
    // The enable has no reset, so that a table write issued just before a
    // core reset still reaches the macro. Its inputs are reset, so it clears
    // one cycle later.
    always_ff @(posedge clk) begin
      memory_enable[b] <= clear_busy || table_here || bank_serve[b];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_read[b] <= 1'b0;
        issue_table[b] <= 1'b0;
      end else begin
        issue_read[b] <= !clear_busy && !table_here && bank_serve[b] && !picked_write;
        issue_table[b] <= !clear_busy && table_here;
      end
    end

    always_ff @(posedge clk) begin
      if (clear_busy) begin
        memory_write[b] <= 1'b1;
        memory_address[b] <= clear_address;
        memory_wdata[b] <= '0;
      end else if (table_here) begin
        memory_write[b] <= tbl_write;
        memory_address[b] <= tbl_flow[11:1];
        memory_wdata[b] <= tbl_wdata;
      end else begin
        memory_write[b] <= picked_write;
        memory_address[b] <= picked_address;
        memory_wdata[b] <= picked_data;
      end
      issue_slice[b] <= bank_pick[b];
      issue_tag[b] <= picked_tag;
    end

    pme_context_ram u_ram (
      .clk         (clk),
      .test_enable (test_enable),
      .en          (memory_enable[b]),
      .we          (memory_write[b]),
      .addr        (memory_address[b]),
      .wdata       (memory_wdata[b]),
      .rdata       (memory_rdata[b])
    );

    // read data registered beside the macro
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access_read[b] <= 1'b0;
        access_table[b] <= 1'b0;
        held_read[b] <= 1'b0;
        held_table[b] <= 1'b0;
      end else begin
        access_read[b] <= issue_read[b];
        access_table[b] <= issue_table[b];
        held_read[b] <= access_read[b];
        held_table[b] <= access_table[b];
      end
    end

    always_ff @(posedge clk) begin
      access_slice[b] <= issue_slice[b];
      access_tag[b] <= issue_tag[b];
      if (access_read[b] || access_table[b]) begin
        held_data[b] <= memory_rdata[b];
        held_slice[b] <= access_slice[b];
        held_tag[b] <= access_tag[b];
      end
    end
  end

  // responses back towards the slices
  // a slice has at most one request taken per cycle, so the two banks never
  // answer the same slice in one cycle.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!rst_n) begin
        rsp_valid[n] <= 1'b0;
      end else begin
        rsp_valid[n] <= (held_read[0] && held_slice[0] == 2'(n)) || (held_read[1] && held_slice[1] == 2'(n));
      end
      if (held_read[0] && held_slice[0] == 2'(n)) begin
        rsp_tag[n] <= held_tag[0];
        rsp_data[n] <= held_data[0];
      end else if (held_read[1] && held_slice[1] == 2'(n)) begin
        rsp_tag[n] <= held_tag[1];
        rsp_data[n] <= held_data[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_ack <= 1'b0;
    end else begin
      tbl_ack <= held_table[0] || held_table[1];
    end
    if (held_table[0]) begin
      tbl_rdata <= held_data[0];
    end else if (held_table[1]) begin
      tbl_rdata <= held_data[1];
    end
  end

  assign busy = head_valid != 0 || issue_read != 0 || access_read != 0 || held_read != 0 || rsp_valid != 0;

endmodule
