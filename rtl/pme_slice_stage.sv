module pme_slice_stage #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // top side
  input  logic             top_seg_valid,
  input  logic             top_seg_first,
  input  logic             top_seg_last,
  input  logic [11:0]      top_seg_flow,
  input  logic [4:0]       top_seg_bytes,
  input  logic [127:0]     top_seg_data,
  output logic             top_seg_credit,
  output logic             top_ctx_req_valid,
  output logic             top_ctx_req_write,
  output logic [11:0]      top_ctx_req_flow,
  output logic [3:0]       top_ctx_req_tag,
  output logic [38:0]      top_ctx_req_data,
  input  logic             top_ctx_credit,
  input  logic             top_ctx_rsp_valid,
  input  logic [3:0]       top_ctx_rsp_tag,
  input  logic [38:0]      top_ctx_rsp_data,
  output logic             top_hit_valid,
  output logic [11:0]      top_hit_flow,
  output logic [10:0]      top_hit_head,
  output logic [20:0]      top_hit_offset,
  output logic             top_hit_pos,
  input  logic             top_hit_credit,
  input  logic             top_tbl_valid,
  input  logic             top_tbl_write,
  input  logic [2:0]       top_tbl_table,
  input  logic [10:0]      top_tbl_index,
  input  logic [2:0]       top_tbl_copy,
  input  logic [31:0]      top_tbl_wdata,
  output logic             top_tbl_ack,
  output logic [31:0]      top_tbl_rdata,
  output logic             top_evt_idle,
  output logic             top_evt_segment,
  output logic [LANES-1:0] top_evt_conflict,
  output logic [LANES-1:0] top_evt_chain,
  output logic [LANES-1:0] top_evt_hit_stall,

  // slice side
  output logic             slice_rst_n,
  output logic             slice_seg_valid,
  output logic             slice_seg_first,
  output logic             slice_seg_last,
  output logic [11:0]      slice_seg_flow,
  output logic [4:0]       slice_seg_bytes,
  output logic [127:0]     slice_seg_data,
  input  logic             slice_seg_credit,
  input  logic             slice_ctx_req_valid,
  input  logic             slice_ctx_req_write,
  input  logic [11:0]      slice_ctx_req_flow,
  input  logic [3:0]       slice_ctx_req_tag,
  input  logic [38:0]      slice_ctx_req_data,
  output logic             slice_ctx_credit,
  output logic             slice_ctx_rsp_valid,
  output logic [3:0]       slice_ctx_rsp_tag,
  output logic [38:0]      slice_ctx_rsp_data,
  input  logic             slice_hit_valid,
  input  logic [11:0]      slice_hit_flow,
  input  logic [10:0]      slice_hit_head,
  input  logic [20:0]      slice_hit_offset,
  input  logic             slice_hit_pos,
  output logic             slice_hit_credit,
  output logic             slice_tbl_valid,
  output logic             slice_tbl_write,
  output logic [2:0]       slice_tbl_table,
  output logic [10:0]      slice_tbl_index,
  output logic [2:0]       slice_tbl_copy,
  output logic [31:0]      slice_tbl_wdata,
  input  logic             slice_tbl_ack,
  input  logic [31:0]      slice_tbl_rdata,
  input  logic             slice_evt_idle,
  input  logic             slice_evt_segment,
  input  logic [LANES-1:0] slice_evt_conflict,
  input  logic [LANES-1:0] slice_evt_chain,
  input  logic [LANES-1:0] slice_evt_hit_stall
);

  // reset to the slice, retimed again inside it
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // valids, pulses and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_seg_valid <= 1'b0;
      slice_ctx_credit <= 1'b0;
      slice_ctx_rsp_valid <= 1'b0;
      slice_hit_credit <= 1'b0;
      top_seg_credit <= 1'b0;
      top_ctx_req_valid <= 1'b0;
      top_hit_valid <= 1'b0;
      top_tbl_ack <= 1'b0;
      top_evt_idle <= 1'b0;
      top_evt_segment <= 1'b0;
      top_evt_conflict <= '0;
      top_evt_chain <= '0;
      top_evt_hit_stall <= '0;
    end else begin
      slice_seg_valid <= top_seg_valid;
      slice_ctx_credit <= top_ctx_credit;
      slice_ctx_rsp_valid <= top_ctx_rsp_valid;
      slice_hit_credit <= top_hit_credit;
      top_seg_credit <= slice_seg_credit;
      top_ctx_req_valid <= slice_ctx_req_valid;
      top_hit_valid <= slice_hit_valid;
      top_tbl_ack <= slice_tbl_ack;
      top_evt_idle <= slice_evt_idle;
      top_evt_segment <= slice_evt_segment;
      top_evt_conflict <= slice_evt_conflict;
      top_evt_chain <= slice_evt_chain;
      top_evt_hit_stall <= slice_evt_hit_stall;
    end
  end

  // A table access that has left the top is passed on through a reset, as
  // its completion has already been reported.
  always_ff @(posedge clk) begin
    slice_tbl_valid <= top_tbl_valid;
  end

  // payloads are captured every cycle with no enable, since each side reads
  // them only together with their valid.
  always_ff @(posedge clk) begin
    slice_seg_first <= top_seg_first;
    slice_seg_last <= top_seg_last;
    slice_seg_flow <= top_seg_flow;
    slice_seg_bytes <= top_seg_bytes;
    slice_seg_data <= top_seg_data;
    slice_ctx_rsp_tag <= top_ctx_rsp_tag;
    slice_ctx_rsp_data <= top_ctx_rsp_data;
    slice_tbl_write <= top_tbl_write;
    slice_tbl_table <= top_tbl_table;
    slice_tbl_index <= top_tbl_index;
    slice_tbl_copy <= top_tbl_copy;
    slice_tbl_wdata <= top_tbl_wdata;
    top_ctx_req_write <= slice_ctx_req_write;
    top_ctx_req_flow <= slice_ctx_req_flow;
    top_ctx_req_tag <= slice_ctx_req_tag;
    top_ctx_req_data <= slice_ctx_req_data;
    top_hit_flow <= slice_hit_flow;
    top_hit_head <= slice_hit_head;
    top_hit_offset <= slice_hit_offset;
    top_hit_pos <= slice_hit_pos;
    top_tbl_rdata <= slice_tbl_rdata;
  end

endmodule
