module pme_hit_queue #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [LANES-1:0]      first_valid,
  input  logic [LANES-1:0]      second_valid,
  input  logic [LANES-1:0][11:0] flow,
  input  logic [LANES-1:0][8:0] first_head,
  input  logic [LANES-1:0][8:0] target,
  input  logic [LANES-1:0][20:0] offset,
  output logic                  room,
  output logic                  empty,

  output logic                  hit_valid,
  output logic [11:0]           hit_flow,
  output logic [10:0]           hit_head,
  output logic [20:0]           hit_offset,
  output logic                  hit_pos,
  input  logic                  hit_credit
);

  localparam int SOURCES = 2 * LANES;

  // A step pushes up to two records per lane, one cycle after its room
  // check, so the check keeps room for two cycles of pushes.
  localparam int ROOM_LIMIT = 16 - 4 * LANES;

  logic          credit_seen;
  logic          credit_in;
  logic [3:0]    credits;

  // entry fields: flow, list head, end offset, byte position
  logic [44:0]   entries [16];
  logic [3:0]    write_pointer;
  logic [3:0]    read_pointer;
  logic [4:0]    count;

  logic [44:0]             source [SOURCES];
  logic [SOURCES-1:0]      source_valid;
  logic [3:0]              position [SOURCES];
  logic [4:0]              pushes;
  logic                    pop;
  logic [44:0]             head_entry;

  // captured without reset, so that the port meets its flip-flop directly
  always_ff @(posedge clk)
    credit_seen <= hit_credit;

  assign credit_in = credit_seen && !reset;

  // records in push order, first-byte list ahead of second-byte list
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      source[2*l] = {flow[l], 2'b01, first_head[l], offset[l], 1'b0};
      source_valid[2*l] = first_valid[l];
      source[2*l+1] = {flow[l], 2'b00, target[l], offset[l] + 21'd1, 1'b1};
      source_valid[2*l+1] = second_valid[l];
    end
  end

  always_comb begin
    logic [3:0] next_position;
    next_position = write_pointer;
    pushes = '0;
    for (int s = 0; s < SOURCES; s++) begin
      position[s] = next_position;
      if (source_valid[s]) begin
        next_position = next_position + 4'd1;
        pushes = pushes + 5'd1;
      end
    end
  end

  assign pop = count != 5'd0 && credits != 4'd0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++)
      if (source_valid[s])
        entries[position[s]] <= source[s];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= '0;
      room <= 1'b0;
      hit_valid <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + pushes[3:0];
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      count <= count + pushes - {4'd0, pop};
      credits <= credits + {3'd0, credit_in} - {3'd0, pop};
      room <= count + pushes <= 5'(ROOM_LIMIT);
      hit_valid <= pop;
    end
  end

  assign head_entry = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (pop) begin
      hit_flow <= head_entry[44:33];
      hit_head <= head_entry[32:22];
      hit_offset <= head_entry[21:1];
      hit_pos <= head_entry[0];
    end
  end

  assign empty = count == 5'd0 && !hit_valid;

endmodule
