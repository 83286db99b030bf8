module pme_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK_LOW,
    WAIT_ACK,
    RESPOND,
    RECOVER
  } state_t;

  state_t     state;
  logic       select;
  logic       enable;
  logic       acknowledge_sync;
  logic       acknowledge_seen_low;
  logic       acknowledge_high;
  logic       core_ready_sync;
  logic [1:0] not_ready_cycles;

  // pins; the transfer fields are frozen once a transfer is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 1'b0;
      enable <= 1'b0;
    end else begin
      select <= apb_psel;
      enable <= apb_penable;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr;
      request_wdata <= apb_pwdata;
      request_strobe <= apb_pstrb;
    end
  end

  pme_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  pme_sync u_ready_sync (
    .clk      (clk),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  // after an APB reset the core may still hold the acknowledge of an
  // abandoned transfer, so it counts as high until it has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_seen_low <= 1'b0;
    end else if (!acknowledge_sync) begin
      acknowledge_seen_low <= 1'b1;
    end
  end

  assign acknowledge_high = acknowledge_sync || !acknowledge_seen_low;

  // transfer sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      not_ready_cycles <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (select && enable) begin
            if (core_ready_sync) begin
              state <= WAIT_ACK_LOW;
            end else begin
              state <= RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end
          end
        end
        WAIT_ACK_LOW: begin
          not_ready_cycles <= '0;
          if (!acknowledge_high) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          not_ready_cycles <= core_ready_sync ? 2'd0 : not_ready_cycles + 2'd1;
          if (acknowledge_high) begin
            request <= 1'b0;
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
          end else if (!core_ready_sync && not_ready_cycles == 2'd2) begin
            request <= 1'b0;
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        RESPOND: begin
          state <= RECOVER;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      apb_prdata <= '0;
    end else if (state == WAIT_ACK && acknowledge_high && !response_error) begin
      apb_prdata <= response_rdata;
    end
  end

endmodule
