module pme_top (
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [11:0]  in_tid,

  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  output logic [63:0]  rpt_tdata,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int LANES = 2;

  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  logic credit_grant;
  logic core_ready;

  // ingress
  logic         ingress_ready;
  logic         ingress_valid;
  logic [127:0] ingress_data;
  logic [15:0]  ingress_keep;
  logic         ingress_last;
  logic [11:0]  ingress_tid;
  logic         ingress_pop;
  logic         beat_accepted;
  logic         ingress_open;
  logic         ingress_empty;

  logic [3:0]   seg_valid;
  logic         seg_first;
  logic         seg_last;
  logic [11:0]  seg_flow;
  logic [4:0]   seg_bytes;
  logic [127:0] seg_data;
  logic         violation;
  logic         distributor_busy;

  // top side of the slice register stages
  logic [3:0]             stage_seg_credit;
  logic [3:0]             stage_ctx_req_valid;
  logic [3:0]             stage_ctx_req_write;
  logic [3:0][11:0]       stage_ctx_req_flow;
  logic [3:0][3:0]        stage_ctx_req_tag;
  logic [3:0][38:0]       stage_ctx_req_data;
  logic [3:0]             stage_ctx_credit;
  logic [3:0]             stage_ctx_rsp_valid;
  logic [3:0][3:0]        stage_ctx_rsp_tag;
  logic [3:0][38:0]       stage_ctx_rsp_data;
  logic [3:0]             stage_hit_valid;
  logic [3:0][11:0]       stage_hit_flow;
  logic [3:0][10:0]       stage_hit_head;
  logic [3:0][20:0]       stage_hit_offset;
  logic [3:0]             stage_hit_pos;
  logic [3:0]             stage_hit_credit;
  logic [3:0]             stage_tbl_ack;
  logic [3:0][31:0]       stage_tbl_rdata;
  logic [3:0]             stage_evt_idle;
  logic [3:0]             stage_evt_segment;
  logic [3:0][LANES-1:0]  stage_evt_conflict;
  logic [3:0][LANES-1:0]  stage_evt_chain;
  logic [3:0][LANES-1:0]  stage_evt_hit_stall;

  // slice pins
  logic [3:0]             slice_rst_n;
  logic [3:0]             slice_seg_valid;
  logic [3:0]             slice_seg_first;
  logic [3:0]             slice_seg_last;
  logic [3:0][11:0]       slice_seg_flow;
  logic [3:0][4:0]        slice_seg_bytes;
  logic [3:0][127:0]      slice_seg_data;
  logic [3:0]             slice_seg_credit;
  logic [3:0]             slice_ctx_req_valid;
  logic [3:0]             slice_ctx_req_write;
  logic [3:0][11:0]       slice_ctx_req_flow;
  logic [3:0][3:0]        slice_ctx_req_tag;
  logic [3:0][38:0]       slice_ctx_req_data;
  logic [3:0]             slice_ctx_credit;
  logic [3:0]             slice_ctx_rsp_valid;
  logic [3:0][3:0]        slice_ctx_rsp_tag;
  logic [3:0][38:0]       slice_ctx_rsp_data;
  logic [3:0]             slice_hit_valid;
  logic [3:0][11:0]       slice_hit_flow;
  logic [3:0][10:0]       slice_hit_head;
  logic [3:0][20:0]       slice_hit_offset;
  logic [3:0]             slice_hit_pos;
  logic [3:0]             slice_hit_credit;
  logic [3:0]             slice_tbl_valid;
  logic [3:0]             slice_tbl_write;
  logic [3:0][2:0]        slice_tbl_table;
  logic [3:0][10:0]       slice_tbl_index;
  logic [3:0][2:0]        slice_tbl_copy;
  logic [3:0][31:0]       slice_tbl_wdata;
  logic [3:0]             slice_tbl_ack;
  logic [3:0][31:0]       slice_tbl_rdata;
  logic [3:0]             slice_evt_idle;
  logic [3:0]             slice_evt_segment;
  logic [3:0][LANES-1:0]  slice_evt_conflict;
  logic [3:0][LANES-1:0]  slice_evt_chain;
  logic [3:0][LANES-1:0]  slice_evt_hit_stall;

  // context table and expander
  logic         clear_start;
  logic         clear_busy;
  logic         clear_done;
  logic         context_busy;
  logic         expander_busy;
  logic         report_valid;
  logic [63:0]  report_word;
  logic         report_release;
  logic         fifo_valid;
  logic [63:0]  fifo_word;
  logic         fifo_ready;
  logic         fifo_pending;
  logic         buffer_pending;
  logic         report_out_valid;
  logic         report_sent;

  // table access
  logic         table_start;
  logic         table_write;
  logic [2:0]   table_number;
  logic [12:0]  table_index;
  logic [1:0]   table_slice;
  logic [2:0]   table_copy;
  logic [31:0]  table_wdata;
  logic         table_busy;
  logic         table_done;
  logic [31:0]  table_rdata;
  logic [3:0]   tbl_valid;
  logic         tbl_write;
  logic [2:0]   tbl_table;
  logic [10:0]  tbl_index;
  logic [2:0]   tbl_copy;
  logic [31:0]  tbl_wdata;
  logic         match_valid;
  logic         match_write;
  logic [10:0]  match_address;
  logic [38:0]  match_wdata;
  logic         match_ack;
  logic [38:0]  match_rdata;
  logic         context_valid;
  logic         context_write;
  logic [11:0]  context_flow;
  logic [38:0]  context_wdata;
  logic         context_ack;
  logic [38:0]  context_rdata;

  // APB crossing and registers
  logic         request;
  logic         request_write;
  logic [11:0]  request_address;
  logic [31:0]  request_wdata;
  logic [3:0]   request_strobe;
  logic         acknowledge;
  logic [31:0]  response_rdata;
  logic         response_error;
  logic         access;
  logic         access_write;
  logic [11:0]  access_address;
  logic [31:0]  access_wdata;
  logic [3:0]   access_strobe;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         access_error;
  logic         run;
  logic [6:0]       counter_clear;
  logic [6:0][31:0] counter_value;

  // resets
  pme_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  pme_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  pme_startup u_startup (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .credit_grant (credit_grant),
    .core_ready   (core_ready)
  );

  // ingress
  pme_ingress_buffer u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .run           (run),
    .in_tvalid     (in_tvalid),
    .in_tdata      (in_tdata),
    .in_tkeep      (in_tkeep),
    .in_tlast      (in_tlast),
    .in_tid        (in_tid),
    .ready         (ingress_ready),
    .head_valid    (ingress_valid),
    .head_data     (ingress_data),
    .head_keep     (ingress_keep),
    .head_last     (ingress_last),
    .head_tid      (ingress_tid),
    .pop           (ingress_pop),
    .beat_accepted (beat_accepted),
    .ingress_open  (ingress_open),
    .empty         (ingress_empty)
  );

  // the ready flop is gated by the synchronized reset, so that the port
  // closes in the cycle the reset takes effect rather than one later.
  assign in_tready = ingress_ready && core_rst_sync_n;

  pme_distributor u_distributor (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .head_valid  (ingress_valid),
    .head_data   (ingress_data),
    .head_keep   (ingress_keep),
    .head_last   (ingress_last),
    .head_tid    (ingress_tid),
    .pop         (ingress_pop),
    .slot_credit (stage_seg_credit),
    .seg_valid   (seg_valid),
    .seg_first   (seg_first),
    .seg_last    (seg_last),
    .seg_flow    (seg_flow),
    .seg_bytes   (seg_bytes),
    .seg_data    (seg_data),
    .violation   (violation),
    .busy        (distributor_busy)
  );

  // slice register stages, each placed beside its slice
  for (genvar n = 0; n < 4; n++) begin : g_stage
    pme_slice_stage #(
      .LANES (LANES)
    ) u_stage (
      .clk                 (core_clk),
      .rst_n               (core_rst_sync_n),
      .top_seg_valid       (seg_valid[n]),
      .top_seg_first       (seg_first),
      .top_seg_last        (seg_last),
      .top_seg_flow        (seg_flow),
      .top_seg_bytes       (seg_bytes),
      .top_seg_data        (seg_data),
      .top_seg_credit      (stage_seg_credit[n]),
      .top_ctx_req_valid   (stage_ctx_req_valid[n]),
      .top_ctx_req_write   (stage_ctx_req_write[n]),
      .top_ctx_req_flow    (stage_ctx_req_flow[n]),
      .top_ctx_req_tag     (stage_ctx_req_tag[n]),
      .top_ctx_req_data    (stage_ctx_req_data[n]),
      .top_ctx_credit      (stage_ctx_credit[n]),
      .top_ctx_rsp_valid   (stage_ctx_rsp_valid[n]),
      .top_ctx_rsp_tag     (stage_ctx_rsp_tag[n]),
      .top_ctx_rsp_data    (stage_ctx_rsp_data[n]),
      .top_hit_valid       (stage_hit_valid[n]),
      .top_hit_flow        (stage_hit_flow[n]),
      .top_hit_head        (stage_hit_head[n]),
      .top_hit_offset      (stage_hit_offset[n]),
      .top_hit_pos         (stage_hit_pos[n]),
      .top_hit_credit      (stage_hit_credit[n]),
      .top_tbl_valid       (tbl_valid[n]),
      .top_tbl_write       (tbl_write),
      .top_tbl_table       (tbl_table),
      .top_tbl_index       (tbl_index),
      .top_tbl_copy        (tbl_copy),
      .top_tbl_wdata       (tbl_wdata),
      .top_tbl_ack         (stage_tbl_ack[n]),
      .top_tbl_rdata       (stage_tbl_rdata[n]),
      .top_evt_idle        (stage_evt_idle[n]),
      .top_evt_segment     (stage_evt_segment[n]),
      .top_evt_conflict    (stage_evt_conflict[n]),
      .top_evt_chain       (stage_evt_chain[n]),
      .top_evt_hit_stall   (stage_evt_hit_stall[n]),
      .slice_rst_n         (slice_rst_n[n]),
      .slice_seg_valid     (slice_seg_valid[n]),
      .slice_seg_first     (slice_seg_first[n]),
      .slice_seg_last      (slice_seg_last[n]),
      .slice_seg_flow      (slice_seg_flow[n]),
      .slice_seg_bytes     (slice_seg_bytes[n]),
      .slice_seg_data      (slice_seg_data[n]),
      .slice_seg_credit    (slice_seg_credit[n]),
      .slice_ctx_req_valid (slice_ctx_req_valid[n]),
      .slice_ctx_req_write (slice_ctx_req_write[n]),
      .slice_ctx_req_flow  (slice_ctx_req_flow[n]),
      .slice_ctx_req_tag   (slice_ctx_req_tag[n]),
      .slice_ctx_req_data  (slice_ctx_req_data[n]),
      .slice_ctx_credit    (slice_ctx_credit[n]),
      .slice_ctx_rsp_valid (slice_ctx_rsp_valid[n]),
      .slice_ctx_rsp_tag   (slice_ctx_rsp_tag[n]),
      .slice_ctx_rsp_data  (slice_ctx_rsp_data[n]),
      .slice_hit_valid     (slice_hit_valid[n]),
      .slice_hit_flow      (slice_hit_flow[n]),
      .slice_hit_head      (slice_hit_head[n]),
      .slice_hit_offset    (slice_hit_offset[n]),
      .slice_hit_pos       (slice_hit_pos[n]),
      .slice_hit_credit    (slice_hit_credit[n]),
      .slice_tbl_valid     (slice_tbl_valid[n]),
      .slice_tbl_write     (slice_tbl_write[n]),
      .slice_tbl_table     (slice_tbl_table[n]),
      .slice_tbl_index     (slice_tbl_index[n]),
      .slice_tbl_copy      (slice_tbl_copy[n]),
      .slice_tbl_wdata     (slice_tbl_wdata[n]),
      .slice_tbl_ack       (slice_tbl_ack[n]),
      .slice_tbl_rdata     (slice_tbl_rdata[n]),
      .slice_evt_idle      (slice_evt_idle[n]),
      .slice_evt_segment   (slice_evt_segment[n]),
      .slice_evt_conflict  (slice_evt_conflict[n]),
      .slice_evt_chain     (slice_evt_chain[n]),
      .slice_evt_hit_stall (slice_evt_hit_stall[n])
    );
  end

  // match slices
  pme_slice u_slice0 (
    .core_clk      (core_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .rst_n         (slice_rst_n[0]),
    .seg_valid     (slice_seg_valid[0]),
    .seg_first     (slice_seg_first[0]),
    .seg_last      (slice_seg_last[0]),
    .seg_flow      (slice_seg_flow[0]),
    .seg_bytes     (slice_seg_bytes[0]),
    .seg_data      (slice_seg_data[0]),
    .seg_credit    (slice_seg_credit[0]),
    .ctx_req_valid (slice_ctx_req_valid[0]),
    .ctx_req_write (slice_ctx_req_write[0]),
    .ctx_req_flow  (slice_ctx_req_flow[0]),
    .ctx_req_tag   (slice_ctx_req_tag[0]),
    .ctx_req_data  (slice_ctx_req_data[0]),
    .ctx_credit    (slice_ctx_credit[0]),
    .ctx_rsp_valid (slice_ctx_rsp_valid[0]),
    .ctx_rsp_tag   (slice_ctx_rsp_tag[0]),
    .ctx_rsp_data  (slice_ctx_rsp_data[0]),
    .hit_valid     (slice_hit_valid[0]),
    .hit_flow      (slice_hit_flow[0]),
    .hit_head      (slice_hit_head[0]),
    .hit_offset    (slice_hit_offset[0]),
    .hit_pos       (slice_hit_pos[0]),
    .hit_credit    (slice_hit_credit[0]),
    .tbl_valid     (slice_tbl_valid[0]),
    .tbl_write     (slice_tbl_write[0]),
    .tbl_table     (slice_tbl_table[0]),
    .tbl_index     (slice_tbl_index[0]),
    .tbl_copy      (slice_tbl_copy[0]),
    .tbl_wdata     (slice_tbl_wdata[0]),
    .tbl_ack       (slice_tbl_ack[0]),
    .tbl_rdata     (slice_tbl_rdata[0]),
    .evt_idle      (slice_evt_idle[0]),
    .evt_segment   (slice_evt_segment[0]),
    .evt_conflict  (slice_evt_conflict[0]),
    .evt_chain     (slice_evt_chain[0]),
    .evt_hit_stall (slice_evt_hit_stall[0])
  );

  pme_slice u_slice1 (
    .core_clk      (core_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .rst_n         (slice_rst_n[1]),
    .seg_valid     (slice_seg_valid[1]),
    .seg_first     (slice_seg_first[1]),
    .seg_last      (slice_seg_last[1]),
    .seg_flow      (slice_seg_flow[1]),
    .seg_bytes     (slice_seg_bytes[1]),
    .seg_data      (slice_seg_data[1]),
    .seg_credit    (slice_seg_credit[1]),
    .ctx_req_valid (slice_ctx_req_valid[1]),
    .ctx_req_write (slice_ctx_req_write[1]),
    .ctx_req_flow  (slice_ctx_req_flow[1]),
    .ctx_req_tag   (slice_ctx_req_tag[1]),
    .ctx_req_data  (slice_ctx_req_data[1]),
    .ctx_credit    (slice_ctx_credit[1]),
    .ctx_rsp_valid (slice_ctx_rsp_valid[1]),
    .ctx_rsp_tag   (slice_ctx_rsp_tag[1]),
    .ctx_rsp_data  (slice_ctx_rsp_data[1]),
    .hit_valid     (slice_hit_valid[1]),
    .hit_flow      (slice_hit_flow[1]),
    .hit_head      (slice_hit_head[1]),
    .hit_offset    (slice_hit_offset[1]),
    .hit_pos       (slice_hit_pos[1]),
    .hit_credit    (slice_hit_credit[1]),
    .tbl_valid     (slice_tbl_valid[1]),
    .tbl_write     (slice_tbl_write[1]),
    .tbl_table     (slice_tbl_table[1]),
    .tbl_index     (slice_tbl_index[1]),
    .tbl_copy      (slice_tbl_copy[1]),
    .tbl_wdata     (slice_tbl_wdata[1]),
    .tbl_ack       (slice_tbl_ack[1]),
    .tbl_rdata     (slice_tbl_rdata[1]),
    .evt_idle      (slice_evt_idle[1]),
    .evt_segment   (slice_evt_segment[1]),
    .evt_conflict  (slice_evt_conflict[1]),
    .evt_chain     (slice_evt_chain[1]),
    .evt_hit_stall (slice_evt_hit_stall[1])
  );

  pme_slice u_slice2 (
    .core_clk      (core_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .rst_n         (slice_rst_n[2]),
    .seg_valid     (slice_seg_valid[2]),
    .seg_first     (slice_seg_first[2]),
    .seg_last      (slice_seg_last[2]),
    .seg_flow      (slice_seg_flow[2]),
    .seg_bytes     (slice_seg_bytes[2]),
    .seg_data      (slice_seg_data[2]),
    .seg_credit    (slice_seg_credit[2]),
    .ctx_req_valid (slice_ctx_req_valid[2]),
    .ctx_req_write (slice_ctx_req_write[2]),
    .ctx_req_flow  (slice_ctx_req_flow[2]),
    .ctx_req_tag   (slice_ctx_req_tag[2]),
    .ctx_req_data  (slice_ctx_req_data[2]),
    .ctx_credit    (slice_ctx_credit[2]),
    .ctx_rsp_valid (slice_ctx_rsp_valid[2]),
    .ctx_rsp_tag   (slice_ctx_rsp_tag[2]),
    .ctx_rsp_data  (slice_ctx_rsp_data[2]),
    .hit_valid     (slice_hit_valid[2]),
    .hit_flow      (slice_hit_flow[2]),
    .hit_head      (slice_hit_head[2]),
    .hit_offset    (slice_hit_offset[2]),
    .hit_pos       (slice_hit_pos[2]),
    .hit_credit    (slice_hit_credit[2]),
    .tbl_valid     (slice_tbl_valid[2]),
    .tbl_write     (slice_tbl_write[2]),
    .tbl_table     (slice_tbl_table[2]),
    .tbl_index     (slice_tbl_index[2]),
    .tbl_copy      (slice_tbl_copy[2]),
    .tbl_wdata     (slice_tbl_wdata[2]),
    .tbl_ack       (slice_tbl_ack[2]),
    .tbl_rdata     (slice_tbl_rdata[2]),
    .evt_idle      (slice_evt_idle[2]),
    .evt_segment   (slice_evt_segment[2]),
    .evt_conflict  (slice_evt_conflict[2]),
    .evt_chain     (slice_evt_chain[2]),
    .evt_hit_stall (slice_evt_hit_stall[2])
  );

  pme_slice u_slice3 (
    .core_clk      (core_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32]),
    .rst_n         (slice_rst_n[3]),
    .seg_valid     (slice_seg_valid[3]),
    .seg_first     (slice_seg_first[3]),
    .seg_last      (slice_seg_last[3]),
    .seg_flow      (slice_seg_flow[3]),
    .seg_bytes     (slice_seg_bytes[3]),
    .seg_data      (slice_seg_data[3]),
    .seg_credit    (slice_seg_credit[3]),
    .ctx_req_valid (slice_ctx_req_valid[3]),
    .ctx_req_write (slice_ctx_req_write[3]),
    .ctx_req_flow  (slice_ctx_req_flow[3]),
    .ctx_req_tag   (slice_ctx_req_tag[3]),
    .ctx_req_data  (slice_ctx_req_data[3]),
    .ctx_credit    (slice_ctx_credit[3]),
    .ctx_rsp_valid (slice_ctx_rsp_valid[3]),
    .ctx_rsp_tag   (slice_ctx_rsp_tag[3]),
    .ctx_rsp_data  (slice_ctx_rsp_data[3]),
    .hit_valid     (slice_hit_valid[3]),
    .hit_flow      (slice_hit_flow[3]),
    .hit_head      (slice_hit_head[3]),
    .hit_offset    (slice_hit_offset[3]),
    .hit_pos       (slice_hit_pos[3]),
    .hit_credit    (slice_hit_credit[3]),
    .tbl_valid     (slice_tbl_valid[3]),
    .tbl_write     (slice_tbl_write[3]),
    .tbl_table     (slice_tbl_table[3]),
    .tbl_index     (slice_tbl_index[3]),
    .tbl_copy      (slice_tbl_copy[3]),
    .tbl_wdata     (slice_tbl_wdata[3]),
    .tbl_ack       (slice_tbl_ack[3]),
    .tbl_rdata     (slice_tbl_rdata[3]),
    .evt_idle      (slice_evt_idle[3]),
    .evt_segment   (slice_evt_segment[3]),
    .evt_conflict  (slice_evt_conflict[3]),
    .evt_chain     (slice_evt_chain[3]),
    .evt_hit_stall (slice_evt_hit_stall[3])
  );
  assign scan_out[7:0] = '0;

  // flow contexts
  pme_context_table u_context_table (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .rst_n        (core_rst_sync_n),
    .credit_grant (credit_grant),
    .req_valid    (stage_ctx_req_valid),
    .req_write    (stage_ctx_req_write),
    .req_flow     (stage_ctx_req_flow),
    .req_tag      (stage_ctx_req_tag),
    .req_data     (stage_ctx_req_data),
    .credit       (stage_ctx_credit),
    .rsp_valid    (stage_ctx_rsp_valid),
    .rsp_tag      (stage_ctx_rsp_tag),
    .rsp_data     (stage_ctx_rsp_data),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy),
    .clear_done   (clear_done),
    .tbl_valid    (context_valid),
    .tbl_write    (context_write),
    .tbl_flow     (context_flow),
    .tbl_wdata    (context_wdata),
    .tbl_ack      (context_ack),
    .tbl_rdata    (context_rdata),
    .busy         (context_busy)
  );

  // hits to reports
  pme_expander u_expander (
    .clk            (core_clk),
    .test_enable    (scan_en),
    .rst_n          (core_rst_sync_n),
    .credit_grant   (credit_grant),
    .hit_valid      (stage_hit_valid),
    .hit_flow       (stage_hit_flow),
    .hit_head       (stage_hit_head),
    .hit_offset     (stage_hit_offset),
    .hit_pos        (stage_hit_pos),
    .credit         (stage_hit_credit),
    .report_valid   (report_valid),
    .report_word    (report_word),
    .report_release (report_release),
    .tbl_valid      (match_valid),
    .tbl_write      (match_write),
    .tbl_address    (match_address),
    .tbl_wdata      (match_wdata),
    .tbl_ack        (match_ack),
    .tbl_rdata      (match_rdata),
    .busy           (expander_busy)
  );

  pme_report_fifo u_report_fifo (
    .clk          (core_clk),
    .test_enable  (scan_en),
    .rst_n        (core_rst_sync_n),
    .write_valid  (report_valid),
    .write_word   (report_word),
    .read_valid   (fifo_valid),
    .read_word    (fifo_word),
    .read_ready   (fifo_ready),
    .release_slot (report_release),
    .pending      (fifo_pending)
  );

  pme_report_buffer u_report_buffer (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (fifo_valid),
    .in_word   (fifo_word),
    .in_ready  (fifo_ready),
    .out_valid (report_out_valid),
    .out_word  (rpt_tdata),
    .out_ready (rpt_tready),
    .word_sent (report_sent),
    .pending   (buffer_pending)
  );

  assign rpt_tvalid = report_out_valid && core_rst_sync_n;

  // APB crossing
  pme_apb_bridge u_apb_bridge (
    .clk             (apb_clk),
    .rst_n           (apb_rst_sync_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_ready      (core_ready)
  );

  pme_apb_target u_apb_target (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .core_ready      (core_ready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_strobe   (access_strobe),
    .done            (access_done),
    .done_rdata      (access_rdata),
    .done_error      (access_error)
  );

  // registers
  pme_register_block #(
    .LANES (LANES)
  ) u_registers (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_strobe    (access_strobe),
    .done             (access_done),
    .done_rdata       (access_rdata),
    .done_error       (access_error),
    .run              (run),
    .ingress_open     (ingress_open),
    .ingress_empty    (ingress_empty),
    .distributor_busy (distributor_busy),
    .context_busy     (context_busy),
    .expander_busy    (expander_busy),
    .slice_idle       (stage_evt_idle),
    .reports_pending  (fifo_pending || buffer_pending || report_valid),
    .clear_start      (clear_start),
    .clear_busy       (clear_busy),
    .clear_done       (clear_done),
    .table_start      (table_start),
    .table_write      (table_write),
    .table_number     (table_number),
    .table_index      (table_index),
    .table_slice      (table_slice),
    .table_copy       (table_copy),
    .table_wdata      (table_wdata),
    .table_busy       (table_busy),
    .table_done       (table_done),
    .table_rdata      (table_rdata),
    .counter_clear    (counter_clear),
    .counter_value    (counter_value)
  );

  pme_counters #(
    .LANES (LANES)
  ) u_counters (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .beat      (beat_accepted),
    .segment   (stage_evt_segment),
    .report    (report_sent),
    .violation (violation),
    .conflict  (stage_evt_conflict),
    .chain     (stage_evt_chain),
    .hit_stall (stage_evt_hit_stall),
    .clear     (counter_clear),
    .value     (counter_value)
  );

  // table access path
  pme_table_access u_table_access (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .start           (table_start),
    .write           (table_write),
    .table_number    (table_number),
    .index           (table_index),
    .slice           (table_slice),
    .copy            (table_copy),
    .wdata           (table_wdata),
    .busy            (table_busy),
    .done            (table_done),
    .rdata           (table_rdata),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_table       (tbl_table),
    .tbl_index       (tbl_index),
    .tbl_copy        (tbl_copy),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (stage_tbl_ack),
    .tbl_rdata       (stage_tbl_rdata),
    .match_valid     (match_valid),
    .match_write     (match_write),
    .match_address   (match_address),
    .match_wdata     (match_wdata),
    .match_ack       (match_ack),
    .match_rdata     (match_rdata),
    .context_valid   (context_valid),
    .context_write   (context_write),
    .context_flow    (context_flow),
    .context_wdata   (context_wdata),
    .context_ack     (context_ack),
    .context_rdata   (context_rdata)
  );

endmodule
