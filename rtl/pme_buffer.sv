module pme_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // the head entry sits in its own register, so that the arbiters behind
  // the buffer start from a flop rather than from the storage read mux.
  localparam int STORED = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORED);

  logic [WIDTH-1:0]        entries [STORED];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored_count;
  logic                    head_open;
  logic                    from_storage;
  logic                    bypass;
  logic                    store;

  assign head_open = !head_valid || pop;
  assign from_storage = head_open && stored_count != 0;
  assign bypass = head_open && stored_count == 0 && push;
  assign store = push && !bypass;

  always_ff @(posedge clk) begin
    if (store) begin
      entries[write_pointer] <= push_data;
    end
    if (from_storage) begin
      head_data <= entries[read_pointer];
    end else if (bypass) begin
      head_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer == POINTER_BITS'(STORED - 1) ? '0 : write_pointer + 1'b1;
      end
      if (from_storage) begin
        read_pointer <= read_pointer == POINTER_BITS'(STORED - 1) ? '0 : read_pointer + 1'b1;
      end
      stored_count <= stored_count + (POINTER_BITS+1)'(store) - (POINTER_BITS+1)'(from_storage);
      if (head_open) begin
        head_valid <= from_storage || bypass;
      end
    end
  end

endmodule
