module pme_register_block #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             access,
  input  logic             access_write,
  input  logic [11:0]      access_address,
  input  logic [31:0]      access_wdata,
  input  logic [3:0]       access_strobe,
  output logic             done,
  output logic [31:0]      done_rdata,
  output logic             done_error,

  output logic             run,
  input  logic             ingress_open,
  input  logic             ingress_empty,
  input  logic             distributor_busy,
  input  logic             context_busy,
  input  logic             expander_busy,
  input  logic [3:0]       slice_idle,
  input  logic             reports_pending,

  output logic             clear_start,
  input  logic             clear_busy,
  input  logic             clear_done,

  output logic             table_start,
  output logic             table_write,
  output logic [2:0]       table_number,
  output logic [12:0]      table_index,
  output logic [1:0]       table_slice,
  output logic [2:0]       table_copy,
  output logic [31:0]      table_wdata,
  input  logic             table_busy,
  input  logic             table_done,
  input  logic [31:0]      table_rdata,

  output logic [6:0]       counter_clear,
  input  logic [6:0][31:0] counter_value
);

  localparam logic [31:0] ID_VALUE = 32'h504D4501;
  localparam logic [31:0] CONFIG_VALUE = {4'd0, 12'd256, 8'd16, 4'(LANES), 4'd4};

  logic        idle;
  logic        cleared;
  logic        clear_finished;
  logic        quiet;
  logic [3:0]  quiet_cycles;
  logic        table_waiting;
  logic        table_deferred;

  logic        is_id;
  logic        is_config;
  logic        is_ctrl;
  logic        is_status;
  logic        is_command;
  logic        is_table_address;
  logic        is_table_data;
  logic        is_counter;
  logic [2:0]  counter_number;
  logic        known;
  logic        index_fits;
  logic        table_blocked;
  logic        error;
  logic [31:0] read_value;

  // idle once nothing has moved for 16 cycles, which covers every beat,
  // request and hit still in a slice register stage
  assign quiet = !run && !ingress_open && ingress_empty && !distributor_busy && !context_busy
                 && !expander_busy && slice_idle == 4'b1111;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
      idle <= 1'b0;
    end else begin
      if (!quiet) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != 4'd15) begin
        quiet_cycles <= quiet_cycles + 4'd1;
      end
      idle <= quiet && quiet_cycles == 4'd15;
    end
  end

  // address decode
  assign is_id = access_address == 12'h000;
  assign is_config = access_address == 12'h004;
  assign is_ctrl = access_address == 12'h008;
  assign is_status = access_address == 12'h00c;
  assign is_command = access_address == 12'h010;
  assign is_table_address = access_address == 12'h020;
  assign is_table_data = access_address == 12'h024;
  assign is_counter = access_address >= 12'h040 && access_address <= 12'h058 && access_address[1:0] == 2'b00;
  assign counter_number = 3'(access_address[4:2]);
  assign known = is_id || is_config || is_ctrl || is_status || is_command || is_table_address
                 || is_table_data || is_counter;

  always_comb begin
    case (table_number)
      3'd0: index_fits = table_index < 13'd32;
      3'd1: index_fits = table_index < 13'd256;
      3'd2: index_fits = table_index < 13'd2048;
      3'd3: index_fits = table_index < 13'd4096;
      3'd4: index_fits = 1'b1;
      default: index_fits = 1'b0;
    endcase
  end

  assign table_blocked = !idle || clear_busy;

  // the clear engine lowers clear_busy in the cycle that it raises clear_done, so the
  // flag that STATUS and the RUN check read takes clear_done directly to leave no gap
  assign clear_finished = cleared || clear_done;

  always_comb begin
    error = !known;
    if (access_write) begin
      if (access_strobe != 4'b1111 || is_id || is_config || is_status) begin
        error = 1'b1;
      end
      if (is_ctrl && access_wdata[0] && (!clear_finished || clear_busy)) begin
        error = 1'b1;
      end
      if (is_command && access_wdata[0] && table_blocked) begin
        error = 1'b1;
      end
    end else if (is_command) begin
      error = 1'b1;
    end
    if (is_table_data && (table_blocked || !index_fits)) begin
      error = 1'b1;
    end
  end

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_config) begin
      read_value = CONFIG_VALUE;
    end
    if (is_ctrl) begin
      read_value = {31'd0, run};
    end
    if (is_status) begin
      read_value = {27'd0, reports_pending, clear_finished, clear_busy, idle, ingress_open};
    end
    if (is_table_address) begin
      read_value = {5'd0, table_copy, 2'd0, table_slice, 1'b0, table_number, 3'd0, table_index};
    end
    if (is_counter) begin
      read_value = counter_value[counter_number];
    end
  end

  // table accesses
  // A table write is issued in the same cycle as its completion, so that a
  // core reset either stops both or lets both through. Only a read waits
  // for its data.
  assign table_start = ((access && !error && is_table_data) || table_deferred) && !table_busy;
  assign table_write = access_write;
  assign table_wdata = access_wdata;

  // register writes and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      cleared <= 1'b0;
      clear_start <= 1'b0;
      table_waiting <= 1'b0;
      table_deferred <= 1'b0;
      table_number <= '0;
      table_index <= '0;
      table_slice <= '0;
      table_copy <= '0;
      counter_clear <= '0;
      done <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      counter_clear <= '0;
      done <= 1'b0;
      if (clear_done) begin
        cleared <= 1'b1;
      end
      if (table_start) begin
        table_deferred <= 1'b0;
        table_index <= table_index + 13'd1;
        if (access_write) begin
          done <= 1'b1;
        end else begin
          table_waiting <= 1'b1;
        end
      end else if (access && !error && is_table_data) begin
        table_deferred <= 1'b1;
      end
      if (table_waiting && table_done) begin
        table_waiting <= 1'b0;
        done <= 1'b1;
      end
      if (access && (error || !is_table_data)) begin
        done <= 1'b1;
      end
      if (access && !error) begin
        if (access_write && is_ctrl) begin
          run <= access_wdata[0];
        end
        if (access_write && is_command && access_wdata[0]) begin
          clear_start <= 1'b1;
        end
        if (access_write && is_table_address) begin
          table_index <= access_wdata[12:0];
          table_number <= access_wdata[18:16];
          table_slice <= access_wdata[21:20];
          table_copy <= access_wdata[26:24];
        end
        if (access_write && is_counter) begin
          counter_clear[counter_number] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      done_error <= error;
      done_rdata <= error || access_write ? 32'd0 : read_value;
    end else if (table_waiting && table_done) begin
      done_rdata <= table_rdata;
    end
  end

endmodule
