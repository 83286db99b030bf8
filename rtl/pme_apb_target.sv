module pme_apb_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strobe,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  output logic        access,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strobe,
  input  logic        done,
  input  logic [31:0] done_rdata,
  input  logic        done_error
);

  logic request_sync;
  logic request_previous;
  logic busy;

  pme_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // a request already high when the core leaves reset is never taken,
  // because the flop that finds the rising edge resets to 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
      access <= 1'b0;
      busy <= 1'b0;
    end else begin
      request_previous <= request_sync;
      access <= request_sync && !request_previous && core_ready && !acknowledge;
      if (access) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // fields are stable while the request is high
  always_ff @(posedge clk) begin
    if (request_sync && !request_previous) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
      access_strobe <= request_strobe;
    end
  end

  // the acknowledge and its response are not reset by the core reset, so
  // that a transfer finished before a reset is still answered normally.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (busy && done) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && done && request_sync && !acknowledge) begin
      response_rdata <= done_error ? 32'd0 : done_rdata;
      response_error <= done_error;
    end
  end

endmodule
