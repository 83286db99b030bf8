`timescale 1ns/1ps

module pme_tb;
  import pme_tb_pkg::*;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONFIG = 12'h004;
  localparam bit [11:0] ADDR_CTRL = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_CMD = 12'h010;
  localparam bit [11:0] ADDR_TBL_ADDR = 12'h020;
  localparam bit [11:0] ADDR_TBL_DATA = 12'h024;
  localparam bit [11:0] ADDR_BEATS = 12'h040;
  localparam bit [11:0] ADDR_SEGMENTS = 12'h044;
  localparam bit [11:0] ADDR_REPORTS = 12'h048;
  localparam bit [11:0] ADDR_ERRORS = 12'h04C;
  localparam bit [11:0] ADDR_CONFLICTS = 12'h050;
  localparam bit [11:0] ADDR_CHAINS = 12'h054;
  localparam bit [11:0] ADDR_HIT_STALLS = 12'h058;

  localparam bit [31:0] ID_VALUE = 32'h504D_4501;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_CLEAR_BUSY = 2;
  localparam int STATUS_CLEARED = 3;
  localparam int STATUS_REPORTS_PENDING = 4;

  localparam real APB_PERIOD = 10.0;
  localparam real CORE_RESET_NS = 40.0;
  localparam real APB_RESET_NS = 3 * APB_PERIOD;

  typedef enum int {APB_OKAY, APB_ERROR, APB_ABANDONED, APB_ANY} apb_result_t;

  logic         core_clk = 0;
  logic         apb_clk = 0;
  logic         core_rst_n = 0;
  logic         apb_rst_n = 0;

  logic         in_tvalid = 0;
  logic         in_tready;
  logic [127:0] in_tdata = '0;
  logic [15:0]  in_tkeep = '0;
  logic         in_tlast = 0;
  logic [11:0]  in_tid = '0;

  logic         rpt_tvalid;
  logic         rpt_tready = 0;
  logic [63:0]  rpt_tdata;

  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  pme_top dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .in_tdata    (in_tdata),
    .in_tkeep    (in_tkeep),
    .in_tlast    (in_tlast),
    .in_tid      (in_tid),
    .rpt_tvalid  (rpt_tvalid),
    .rpt_tready  (rpt_tready),
    .rpt_tdata   (rpt_tdata),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  real core_period = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // apb_clk starts at an odd offset so that no edge lines up with core_clk
  initial begin
    #3.3;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= 10) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

  pme_reference reference = new();

  // APB master
  // inputs change 1 ns after the apb_clk edge at which outputs are sampled, because verilator runs
  // a nonblocking assignment in an initial block as a blocking one, which would race the dut flops
  localparam real DRIVE_DELAY = 1.0;

  bit apb_drive_now = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data,
                            output apb_result_t result, output int wait_cycles);
    read_data = '0;
    wait_cycles = 0;
    if (!apb_drive_now) begin
      @(posedge apb_clk);
      #(DRIVE_DELAY);
    end
    apb_drive_now = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    apb_pstrb = write ? strobe : 4'b0000;
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_penable = 1;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        result = APB_ABANDONED;
        break;
      end
      if (apb_pready) begin
        result = apb_pslverr ? APB_ERROR : APB_OKAY;
        read_data = apb_prdata;
        break;
      end
      wait_cycles++;
      if (wait_cycles > 400) begin
        fail($sformatf("APB transfer to 0x%03h never completed", address));
        result = APB_ABANDONED;
        break;
      end
    end
    #(DRIVE_DELAY);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  function automatic string result_name(apb_result_t result);
    case (result)
      APB_OKAY: return "okay";
      APB_ERROR: return "pslverr";
      APB_ABANDONED: return "abandoned";
      default: return "any";
    endcase
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input apb_result_t expected = APB_OKAY, input logic [3:0] strobe = 4'b1111);
    logic [31:0] ignored;
    apb_result_t result;
    int waits;
    apb_access(1, address, data, strobe, ignored, result, waits);
    if (expected != APB_ANY && result != expected)
      fail($sformatf("APB write 0x%03h = 0x%08h strobe %b: %s, expected %s",
                     address, data, strobe, result_name(result), result_name(expected)));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input apb_result_t expected = APB_OKAY);
    apb_result_t result;
    int waits;
    apb_access(0, address, '0, 4'b0000, data, result, waits);
    if (expected != APB_ANY && result != expected)
      fail($sformatf("APB read 0x%03h: %s, expected %s", address, result_name(result), result_name(expected)));
    if (result == APB_ERROR && data != 0)
      fail($sformatf("APB read 0x%03h ended with pslverr but returned 0x%08h", address, data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, value, mask));
  endtask

  // ingress source
  beat_t  source_queue [$];
  beat_t  source_beat;
  bit     presenting = 0;
  int     source_gap = 0;
  longint accepted_beats = 0;
  longint accepted_bytes = 0;
  int     beats_in_segment = 0;
  bit     segment_boundary = 1;
  bit     log_accepts = 0;
  longint accept_cycle [$];
  int     accept_size [$];
  longint stall_cycle [$];

  always @(posedge core_clk) begin
    if (in_tvalid && in_tready) begin
      accepted_beats++;
      accepted_bytes += beat_bytes(in_tkeep);
      beats_in_segment++;
      segment_boundary = in_tlast || beat_bytes(in_tkeep) < 16 || beats_in_segment == 8;
      if (segment_boundary)
        beats_in_segment = 0;
      if (log_accepts) begin
        accept_cycle.push_back(cycle);
        accept_size.push_back(beat_bytes(in_tkeep));
      end
      presenting = 0;
      in_tvalid <= 0;
    end else if (in_tvalid && log_accepts) begin
      stall_cycle.push_back(cycle);
    end
    if (!presenting && source_queue.size() > 0) begin
      if (source_gap < source_queue[0].gap) begin
        source_gap++;
      end else begin
        source_beat = source_queue.pop_front();
        source_gap = 0;
        presenting = 1;
        in_tvalid <= 1;
        in_tid <= source_beat.flow;
        in_tkeep <= source_beat.keep;
        in_tlast <= source_beat.last;
        in_tdata <= source_beat.data;
      end
    end
  end

  task automatic source_flush();
    source_queue.delete();
    presenting = 0;
    source_gap = 0;
    beats_in_segment = 0;
    segment_boundary = 1;
    in_tvalid = 0;
  endtask

  // report sink and checker
  bit [63:0] expected [4096][$];
  int        outstanding = 0;
  longint    received_reports = 0;
  int        ready_mode = 0;
  int        ready_percent = 50;
  bit        log_reports = 0;
  longint    report_cycle [$];
  bit [63:0] report_word [$];
  bit        held_valid = 0;
  bit [63:0] held_data;
  bit        awaiting_restart = 1;
  int        reset_edges = 0;

  function automatic void take_report(bit [63:0] word);
    int flow = int'(word[11:0]);
    received_reports++;
    if (log_reports) begin
      report_cycle.push_back(cycle);
      report_word.push_back(word);
    end
    if (expected[flow].size() == 0) begin
      fail($sformatf("unexpected report %016h (flow 0x%03h, offset %0d)", word, word[11:0], word[59:39]));
    end else if (expected[flow][0] != word) begin
      fail($sformatf("report %016h for flow 0x%03h, expected %016h (offset %0d, expected offset %0d)",
                     word, word[11:0], expected[flow][0], word[59:39], expected[flow][0][59:39]));
      void'(expected[flow].pop_front());
      outstanding--;
    end else begin
      void'(expected[flow].pop_front());
      outstanding--;
    end
  endfunction

  always @(posedge core_clk) begin
    if (held_valid && !awaiting_restart && (!rpt_tvalid || rpt_tdata != held_data))
      fail($sformatf("report %016h withdrawn or changed before it was taken", held_data));
    if (rpt_tvalid && rpt_tready)
      take_report(rpt_tdata);
    held_valid = rpt_tvalid && !rpt_tready;
    held_data = rpt_tdata;
    case (ready_mode)
      0: rpt_tready <= 0;
      1: rpt_tready <= 1;
      default: rpt_tready <= random_below(100) < ready_percent;
    endcase
  end

  function automatic void drop_expected();
    foreach (expected[flow])
      expected[flow].delete();
    outstanding = 0;
  endfunction

  // core reset watch: from the fourth edge after the pin falls until restart, both streams stay closed
  always @(posedge core_clk) begin
    if (awaiting_restart) begin
      reset_edges++;
      if (reset_edges >= 4 && in_tready)
        fail("in_tready high after core reset took effect and before restart");
      if (reset_edges >= 4 && rpt_tvalid)
        fail("rpt_tvalid high after core reset took effect and before restart");
    end
  end

  // case files
  string       case_root = "tests/cases";
  string       case_name;
  table_word_t case_tables [$];
  beat_t       case_beats [$];
  bit [63:0]   case_reports [$];
  string       case_keys [string];

  function automatic bit comment_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        return 1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 0;
    end
    return 1;
  endfunction

  function automatic int open_case_file(string file_name);
    string path = {case_root, "/", case_name, "/", file_name};
    int handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    return handle;
  endfunction

  function automatic void read_case(string name);
    int handle;
    string line;
    case_name = name;
    case_tables.delete();
    case_beats.delete();
    case_reports.delete();
    case_keys.delete();

    handle = open_case_file("tables.txt");
    if (handle != 0) begin
      while ($fgets(line, handle) > 0) begin
        table_word_t word;
        if (comment_line(line))
          continue;
        if ($sscanf(line, "%h %h %h", word.table_id, word.index, word.data) != 3)
          fail($sformatf("bad line in tables.txt: %s", line));
        else
          case_tables.push_back(word);
      end
      $fclose(handle);
    end

    handle = open_case_file("beats.txt");
    if (handle != 0) begin
      while ($fgets(line, handle) > 0) begin
        beat_t item;
        int last;
        if (comment_line(line))
          continue;
        if ($sscanf(line, "%h %h %h %h", item.flow, item.keep, last, item.data) != 4) begin
          fail($sformatf("bad line in beats.txt: %s", line));
        end else begin
          item.last = last != 0;
          item.gap = 0;
          case_beats.push_back(item);
        end
      end
      $fclose(handle);
    end

    handle = open_case_file("reports.txt");
    if (handle != 0) begin
      while ($fgets(line, handle) > 0) begin
        bit [63:0] word;
        if (comment_line(line))
          continue;
        if ($sscanf(line, "%h", word) != 1)
          fail($sformatf("bad line in reports.txt: %s", line));
        else
          case_reports.push_back(word);
      end
      $fclose(handle);
    end

    handle = open_case_file("case.txt");
    if (handle != 0) begin
      while ($fgets(line, handle) > 0) begin
        string key;
        string value;
        if (comment_line(line))
          continue;
        if ($sscanf(line, "%s %s", key, value) == 2)
          case_keys[key.tolower()] = value;
      end
      $fclose(handle);
    end

    note($sformatf("case %s: %0d table words, %0d beats, %0d reports", name,
                   case_tables.size(), case_beats.size(), case_reports.size()));
  endfunction

  function automatic int case_count(string key, int otherwise);
    if (case_keys.exists(key))
      return case_keys[key].atoi();
    return otherwise;
  endfunction

  // bring-up
  task automatic wait_core_ready();
    logic [31:0] data;
    apb_result_t result;
    int waits;
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb_access(0, ADDR_ID, '0, 4'b0000, data, result, waits);
      if (result == APB_OKAY) begin
        if (data != ID_VALUE)
          fail($sformatf("ID reads 0x%08h", data));
        return;
      end
      if (result == APB_ERROR && data != 0)
        fail($sformatf("ID read ended with pslverr but returned 0x%08h", data));
    end
    fail("core never became ready on APB");
  endtask

  task automatic power_on();
    core_rst_n = 0;
    apb_rst_n = 0;
    awaiting_restart = 1;
    reset_edges = 0;
    fork
      #(APB_RESET_NS) apb_rst_n = 1;
      #(CORE_RESET_NS) core_rst_n = 1;
    join
    wait_core_ready();
  endtask

  task automatic write_table(int table_id, int index, bit [31:0] data, ref int last_table, ref int last_index);
    if (table_id != last_table || index != last_index + 1)
      apb_write(ADDR_TBL_ADDR, (table_id << 16) | index);
    apb_write(ADDR_TBL_DATA, data);
    reference.table_write(table_id, index, data);
    last_table = table_id;
    last_index = index;
  endtask

  // flow contexts are written after the clear, which would otherwise overwrite them
  task automatic load_case_tables(bit contexts);
    int last_table = -1;
    int last_index = -1;
    foreach (case_tables[i]) begin
      if ((case_tables[i].table_id == 4) == contexts)
        write_table(case_tables[i].table_id, case_tables[i].index, case_tables[i].data, last_table, last_index);
    end
  endtask

  task automatic clear_contexts();
    logic [31:0] status;
    longint start = cycle;
    apb_write(ADDR_CMD, 32'h1);
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (status[STATUS_CLEARED] && !status[STATUS_CLEAR_BUSY])
        break;
    end
    if (!status[STATUS_CLEARED] || status[STATUS_CLEAR_BUSY])
      fail($sformatf("context clear did not finish, STATUS 0x%08h", status));
    else if (cycle - start > 2100 + 400)
      fail($sformatf("context clear took %0d core_clk cycles", cycle - start));
    reference.clear_contexts();
  endtask

  task automatic start_matcher();
    logic [31:0] status;
    awaiting_restart = 0;
    apb_write(ADDR_CTRL, 32'h1);
    apb_read(ADDR_STATUS, status);
    if (!status[STATUS_RUNNING] || status[STATUS_IDLE])
      fail($sformatf("STATUS 0x%08h after RUN was set", status));
  endtask

  task automatic stop_matcher();
    logic [31:0] status;
    apb_write(ADDR_CTRL, 32'h0);
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (status[STATUS_IDLE])
        break;
    end
    if (!status[STATUS_IDLE] || status[STATUS_RUNNING])
      fail($sformatf("matcher did not stop, STATUS 0x%08h", status));
    if (ready_mode == 1 && status[STATUS_REPORTS_PENDING])
      fail($sformatf("reports pending after drain, STATUS 0x%08h", status));
  endtask

  // expected reports count from the last core reset, as the counters do
  longint base_beats = 0;
  longint base_reports = 0;

  task automatic clear_bench_counts();
    base_beats = accepted_beats;
    base_reports = received_reports;
    reference.clear_counts();
  endtask

  task automatic check_counters(int errors);
    expect_register(ADDR_BEATS, 32'(accepted_beats - base_beats));
    expect_register(ADDR_SEGMENTS, 32'(reference.segments));
    expect_register(ADDR_REPORTS, 32'(received_reports - base_reports));
    expect_register(ADDR_ERRORS, 32'(errors));
  endtask

  task automatic bring_up(string name);
    read_case(name);
    power_on();
    ready_mode = 1;
    check_identity();
    clear_bench_counts();
    load_case_tables(0);
    clear_contexts();
    load_case_tables(1);
    start_matcher();
  endtask

  int lane_count = 2;

  task automatic check_identity();
    logic [31:0] config_value;
    expect_register(ADDR_ID, ID_VALUE);
    apb_read(ADDR_CONFIG, config_value);
    if (config_value[3:0] != 4 || config_value[15:8] != 16 || config_value[27:16] != 256
        || config_value[31:28] != 0 || !(config_value[7:4] inside {2, 3}))
      fail($sformatf("CONFIG reads 0x%08h", config_value));
    lane_count = config_value[7:4] == 3 ? 3 : 2;
  endtask

  // traffic
  bit [63:0] reference_words [4096][$];

  bit [63:0] case_words [4096][$];

  function automatic bit same_words(int flow);
    if (case_words[flow].size() != reference_words[flow].size())
      return 0;
    foreach (case_words[flow][i])
      if (case_words[flow][i] != reference_words[flow][i])
        return 0;
    return 1;
  endfunction

  // every report of a flow goes to that flow's queue; the case's file order is one valid order per flow
  task automatic queue_beats(beat_t beats [$], bit from_case);
    bit [63:0] words [$];
    foreach (reference_words[flow])
      reference_words[flow].delete();
    foreach (beats[i])
      reference.beat(beats[i], words);
    foreach (words[i])
      reference_words[words[i][11:0]].push_back(words[i]);

    if (from_case) begin
      int differences = 0;
      foreach (case_words[flow])
        case_words[flow].delete();
      foreach (case_reports[i])
        case_words[case_reports[i][11:0]].push_back(case_reports[i]);
      foreach (case_words[flow]) begin
        if (!same_words(flow)) begin
          differences++;
          if (differences <= 3)
            fail($sformatf("case %s flow 0x%03h: reports.txt has %0d words, the interface rules give %0d",
                           case_name, flow, case_words[flow].size(), reference_words[flow].size()));
        end
        foreach (case_words[flow][i])
          expected[flow].push_back(case_words[flow][i]);
        outstanding += case_words[flow].size();
      end
    end else begin
      foreach (reference_words[flow]) begin
        foreach (reference_words[flow][i])
          expected[flow].push_back(reference_words[flow][i]);
        outstanding += reference_words[flow].size();
      end
    end

    foreach (beats[i])
      source_queue.push_back(beats[i]);
  endtask

  task automatic wait_drained(longint limit);
    longint start = cycle;
    while (source_queue.size() > 0 || presenting || outstanding > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        int shown = 0;
        fail($sformatf("traffic did not drain in %0d cycles: %0d beats unsent, %0d reports missing",
                       limit, source_queue.size() + int'(presenting), outstanding));
        foreach (expected[flow]) begin
          if (expected[flow].size() > 0 && shown < 4) begin
            shown++;
            note($sformatf("flow 0x%03h waits for %0d reports, next %016h",
                           flow, expected[flow].size(), expected[flow][0]));
          end
        end
        return;
      end
    end

    // anything that arrives now is extra
    repeat (400) @(posedge core_clk);
  endtask

  // flow contexts
  task automatic check_contexts(bit [11:0] flows [$]);
    foreach (flows[i]) begin
      logic [31:0] low;
      logic [31:0] high;
      bit [38:0] actual;
      bit [38:0] wanted = reference.contexts[flows[i]];
      apb_write(ADDR_TBL_ADDR, (4 << 16) | (2 * flows[i]));
      apb_read(ADDR_TBL_DATA, low);
      apb_read(ADDR_TBL_DATA, high);
      actual = {high[6:0], low};
      if (high[31:7] != 0 || actual[8:0] != wanted[8:0] || actual[9] != wanted[9]
          || (wanted[9] && actual[17:10] != wanted[17:10]) || actual[38:18] != wanted[38:18])
        fail($sformatf("flow 0x%03h context reads 0x%010h, expected 0x%010h", flows[i], {high, low}, wanted));
    end
  endtask

  function automatic void case_flows(ref bit [11:0] flows [$]);
    bit seen [4096];
    foreach (case_beats[i]) begin
      if (!seen[case_beats[i].flow]) begin
        seen[case_beats[i].flow] = 1;
        flows.push_back(case_beats[i].flow);
      end
    end
  endfunction

  task automatic finish_case(longint limit);
    wait_drained(limit);
    stop_matcher();
    check_counters(case_count("errors", reference.errors));
    if (case_keys.exists("segments") && case_count("segments", 0) != reference.segments)
      fail($sformatf("case.txt gives %0d segments, the ingress rules give %0d", case_count("segments", 0), reference.segments));
  endtask

  // measurements
  function automatic void report_stalls(longint first, longint last);
    int count = 0;
    string listed = "";
    foreach (stall_cycle[i]) begin
      if (stall_cycle[i] > first && stall_cycle[i] <= last) begin
        count++;
        if (count <= 12)
          listed = {listed, $sformatf(" %0d", stall_cycle[i])};
      end
    end
    if (count > 0)
      note($sformatf("in_tready low in %0d window cycles, first at cycles%s", count, listed));
  endfunction

  function automatic real window_rate(string figure);
    int count = accept_cycle.size();
    int first = count / 8;
    int last = (7 * count) / 8;
    longint bytes = 0;
    longint cycles;
    real rate;
    if (count < 8) begin
      fail("too few beats for a rate window");
      return 0.0;
    end
    for (int i = first + 1; i <= last; i++)
      bytes += accept_size[i];
    cycles = accept_cycle[last] - accept_cycle[first];
    rate = real'(bytes) / real'(cycles);
    if (cycles < 2000)
      note($sformatf("rate window is only %0d cycles", cycles));
    report_stalls(accept_cycle[first], accept_cycle[last]);
    $display("FIGURE %s %0.3f", figure, rate);
    $display("FIGURE %s_window_start_ns %0.1f", figure, real'(accept_cycle[first]) * core_period);
    $display("FIGURE %s_window_end_ns %0.1f", figure, real'(accept_cycle[last]) * core_period);
    return rate;
  endfunction

  function automatic int step_loop_cycles();
    int counts [int];
    int busiest = -1;
    longint first_seen [int];
    longint spacings [$];
    int pairs [$];
    foreach (report_word[i])
      counts[int'(report_word[i][11:0])]++;
    foreach (counts[flow])
      if (busiest < 0 || counts[flow] > counts[busiest])
        busiest = flow;
    foreach (report_word[i]) begin
      int pair = int'(report_word[i][59:40]);
      if (report_word[i][11:0] == busiest && !first_seen.exists(pair)) begin
        first_seen[pair] = report_cycle[i];
        pairs.push_back(pair);
      end
    end
    for (int i = pairs.size() / 4; i < (3 * pairs.size()) / 4; i++)
      if (pairs[i + 1] == pairs[i] + 1)
        spacings.push_back(first_seen[pairs[i + 1]] - first_seen[pairs[i]]);
    if (spacings.size() < 16) begin
      fail($sformatf("flow 0x%03h gives only %0d report spacings", busiest, spacings.size()));
      return 0;
    end
    spacings.sort();
    return int'(spacings[spacings.size() / 2]);
  endfunction

  // a further case in the same run; counters carry on from the first
  task automatic play_case(string name);
    bit [11:0] flows [$];
    int earlier_segments = reference.segments;
    read_case(name);
    load_case_tables(0);
    clear_contexts();
    load_case_tables(1);
    start_matcher();
    queue_beats(case_beats, 1);
    wait_drained(50000);
    stop_matcher();
    check_counters(reference.errors);
    if (reference.segments - earlier_segments != case_count("segments", 0))
      fail($sformatf("case.txt gives %0d segments, the ingress rules give %0d", case_count("segments", 0),
                     reference.segments - earlier_segments));
    case_flows(flows);
    check_contexts(flows);
  endtask

  // runs
  task automatic run_plain(string name, longint limit);
    bit [11:0] flows [$];
    bring_up(name);
    queue_beats(case_beats, 1);
    finish_case(limit);
    case_flows(flows);
    check_contexts(flows);
  endtask

  task automatic run_workload();
    real rate;
    bring_up("workload");
    log_accepts = 1;
    queue_beats(case_beats, 1);
    wait_drained(50000);
    log_accepts = 0;
    rate = window_rate("bytes_per_cycle");
    if (rate < 16.0)
      fail($sformatf("sustained rate %0.3f bytes per cycle is below 16", rate));
    stop_matcher();
    check_counters(case_count("errors", 0));
  endtask

  task automatic run_offroot();
    bring_up("offroot");
    log_accepts = 1;
    queue_beats(case_beats, 1);
    wait_drained(50000);
    log_accepts = 0;
    void'(window_rate("offroot_bytes_per_cycle"));
    stop_matcher();
    check_counters(case_count("errors", 0));
    play_case("crowd");
  endtask

  task automatic run_steploop();
    int spacing;
    bring_up("steploop");
    log_reports = 1;
    queue_beats(case_beats, 1);
    wait_drained(50000);
    log_reports = 0;
    spacing = step_loop_cycles();
    $display("FIGURE step_loop_cycles %0d", spacing);
    if (spacing > 4)
      fail($sformatf("step loop measured at %0d cycles", spacing));
    stop_matcher();
    check_counters(case_count("errors", 0));
  endtask

  task automatic run_chain();
    logic [31:0] conflicts;
    logic [31:0] chains;
    bring_up("chain");
    queue_beats(case_beats, 1);
    finish_case(50000);
    apb_read(ADDR_CONFLICTS, conflicts);
    apb_read(ADDR_CHAINS, chains);
    note($sformatf("CONFLICTS %0d, CHAINS %0d", conflicts, chains));
    if (conflicts == 0)
      fail("no bank conflict counted");
    if (chains == 0)
      fail("no chained pass counted");
    check_fairness("starve");
    check_fairness("starve_odd");
  endtask

  // eight flows of one slice want one bank in every slot (bank 0 in starve, bank 1 in starve_odd).
  // with per-slot last-loser arbitration each context wins at least every other attempt, so no
  // flow can end far behind the others
  task automatic check_fairness(string name);
    longint start;
    longint finish [int];
    longint first_end = -1;
    longint last_end = -1;
    read_case(name);
    load_case_tables(0);
    clear_contexts();
    start_matcher();
    report_word.delete();
    report_cycle.delete();
    log_reports = 1;
    start = cycle;
    queue_beats(case_beats, 1);
    wait_drained(50000);
    log_reports = 0;
    foreach (report_word[i])
      finish[int'(report_word[i][11:0])] = report_cycle[i];
    foreach (finish[flow]) begin
      if (first_end < 0 || finish[flow] < first_end)
        first_end = finish[flow];
      if (finish[flow] > last_end)
        last_end = finish[flow];
    end
    note($sformatf("%s: %0d flows of one slice ended between cycles %0d and %0d after the start",
                   name, finish.num(), first_end - start, last_end - start));
    if (finish.num() < 2 || 4 * (last_end - first_end) > last_end - start)
      fail("bank arbitration let some flows of one slice fall far behind");
    stop_matcher();
  endtask

  // the gap before a flow's second segment grows by one cycle per flow
  task automatic run_handover();
    int rank [int];
    bit open_segment [int];
    beat_t beats [$];
    bring_up("handover");
    beats = case_beats;
    foreach (beats[i]) begin
      int flow = beats[i].flow;
      if (!rank.exists(flow)) begin
        rank[flow] = rank.num();
        open_segment[flow] = 0;
      end else if (!open_segment[flow]) begin
        beats[i].gap = rank[flow] % 41;
      end
      open_segment[flow] = !beats[i].last;
    end
    queue_beats(beats, 1);
    finish_case(50000);
  endtask

  // random gaps, and RUN cleared for a while in mid-traffic
  task automatic run_segments();
    beat_t beats [$];
    logic [31:0] status;
    longint paused;
    bring_up("segments");
    beats = case_beats;
    foreach (beats[i])
      beats[i].gap = random_below(2) == 0 ? random_below(4) : 0;
    queue_beats(beats, 1);

    wait (accepted_beats >= case_beats.size() / 2);
    apb_write(ADDR_CTRL, 32'h0);
    apb_read(ADDR_STATUS, status);
    if (status[STATUS_RUNNING])
      fail("STATUS.RUNNING stayed set after RUN was cleared");
    repeat (200) @(posedge core_clk);
    paused = accepted_beats;
    if (!segment_boundary)
      fail("ingress closed inside a segment after RUN was cleared");
    repeat (300) begin
      @(posedge core_clk);
      if (in_tready)
        fail("in_tready high while RUN is clear");
    end
    if (accepted_beats != paused)
      fail("beats accepted while RUN is clear");
    expect_register(ADDR_CTRL, 32'h0);
    apb_write(ADDR_CTRL, 32'h1);

    finish_case(50000);
  endtask

  task automatic run_onebyte();
    bring_up("onebyte");
    ready_mode = 2;
    ready_percent = 40;
    queue_beats(case_beats, 1);
    wait_drained(50000);
    ready_mode = 1;
    stop_matcher();
    check_counters(case_count("errors", 0));
  endtask

  // flows of one slice, with offsets close to the wrap
  function automatic void credit_flows(ref bit [11:0] flows [$]);
    for (int flow = 12'h101; flows.size() < 12; flow += 7)
      if (slice_of(12'(flow)) == 2)
        flows.push_back(12'(flow));
  endfunction

  task automatic preset_contexts(bit [11:0] flows [$]);
    int last_table = -1;
    int last_index = -1;
    foreach (flows[i]) begin
      bit [38:0] value = {21'h1F_FFFF - 21'(64 * i + 31), 8'h00, 1'b0, 9'd0};
      write_table(4, 2 * flows[i], value[31:0], last_table, last_index);
      write_table(4, 2 * flows[i] + 1, {25'd0, value[38:32]}, last_table, last_index);
    end
  endtask

  function automatic void credit_traffic(bit [11:0] flows [$], bit [7:0] alphabet [$], int count, ref beat_t beats [$]);
    beats.delete();
    for (int i = 0; i < count; i++) begin
      beat_t item;
      int size = random_below(3) == 0 ? 1 + random_below(16) : 16;
      item.flow = flows[random_below(flows.size())];
      item.keep = 16'((32'd1 << size) - 1);
      item.last = 1;
      item.gap = 0;
      item.data = '0;
      for (int j = 0; j < size; j++)
        item.data[8 * j +: 8] = alphabet[random_below(alphabet.size())];
      beats.push_back(item);
    end
  endfunction

  function automatic void tiny_traffic(bit [11:0] flows [$], bit [7:0] alphabet [$], int count, ref beat_t beats [$]);
    beats.delete();
    for (int i = 0; i < count; i++) begin
      beat_t item;
      int size = 1 + random_below(4);
      item.flow = flows[random_below(flows.size())];
      item.keep = 16'((32'd1 << size) - 1);
      item.last = 1;
      item.gap = 0;
      item.data = '0;
      for (int j = 0; j < size; j++)
        item.data[8 * j +: 8] = alphabet[random_below(alphabet.size())];
      beats.push_back(item);
    end
  endfunction

  // one segment of text, full beats and a last beat from byte 0, with a gap before its first beat
  function automatic void add_segment(ref beat_t beats [$], input bit [11:0] flow, input string text, input int gap);
    for (int start = 0; start < text.len(); start += 16) begin
      beat_t item;
      int size = text.len() - start < 16 ? text.len() - start : 16;
      item.flow = flow;
      item.keep = 16'((32'd1 << size) - 1);
      item.last = start + 16 >= text.len();
      item.gap = start == 0 ? gap : 0;
      item.data = '0;
      for (int j = 0; j < size; j++)
        item.data[8 * j +: 8] = text[start + j];
      beats.push_back(item);
    end
  endfunction

  function automatic string repeated(string piece, int count);
    string text = "";
    for (int i = 0; i < count; i++)
      text = {text, piece};
    return text;
  endfunction

  task automatic hold_reports(int cycles, longint start);
    longint earlier;
    ready_mode = 0;
    repeat (cycles - 500) @(posedge core_clk);
    earlier = accepted_beats;
    repeat (500) @(posedge core_clk);
    if (accepted_beats != earlier)
      fail("ingress still open after 2,000 cycles of report backpressure");
    if (accepted_beats == start)
      fail("no beat accepted under report backpressure");
  endtask

  task automatic run_credits();
    bit [11:0] flows [$];
    bit [7:0] alphabet [$];
    bit seen [256];
    beat_t beats [$];
    logic [31:0] status;
    longint start_beats;

    read_case("onebyte");
    foreach (case_beats[i])
      for (int j = 0; j < beat_bytes(case_beats[i].keep); j++)
        seen[case_beats[i].data[8 * j +: 8]] = 1;
    foreach (seen[value])
      if (seen[value])
        alphabet.push_back(8'(value));
    credit_flows(flows);

    power_on();
    ready_mode = 1;
    clear_bench_counts();
    load_case_tables(0);
    clear_contexts();
    preset_contexts(flows);
    credit_traffic(flows, alphabet, 400, beats);
    queue_beats(beats, 0);
    ready_mode = 0;
    start_beats = accepted_beats;
    start_matcher();
    hold_reports(2000, start_beats);
    apb_read(ADDR_STATUS, status);
    if (!status[STATUS_REPORTS_PENDING] || status[STATUS_IDLE])
      fail($sformatf("STATUS 0x%08h under report backpressure", status));
    ready_mode = 1;
    wait_drained(50000);

    // core reset with every buffer full
    credit_traffic(flows, alphabet, 400, beats);
    start_beats = accepted_beats;
    queue_beats(beats, 0);
    hold_reports(2000, start_beats);
    core_reset(CORE_RESET_NS);
    source_flush();
    drop_expected();
    reference.reset_ingress();
    wait_core_ready();
    apb_write(ADDR_CTRL, 32'h1, APB_ERROR);
    clear_bench_counts();
    clear_contexts();
    preset_contexts(flows);

    // the first beat waits for in_tready, so it goes in the first cycle after RUN
    credit_traffic(flows, alphabet, 400, beats);
    queue_beats(beats, 0);
    start_beats = accepted_beats;
    start_matcher();
    hold_reports(2000, start_beats);
    ready_mode = 1;
    wait_drained(50000);
    stop_matcher();
    check_counters(0);
    check_contexts(flows);

    clear_contexts();
    start_matcher();
    check_waiting_slots(flows);
    check_slow_successor(flows);

    // segments of one to four bytes, so that segment ends of both lanes often meet in one cycle
    tiny_traffic(flows, alphabet, 800, beats);
    queue_beats(beats, 0);
    wait_drained(50000);
    stop_matcher();
    check_counters(0);
    check_contexts(flows);
  endtask

  task automatic release_reports();
    for (int wait_cycles = 0; wait_cycles < 20000 && (source_queue.size() > 0 || presenting); wait_cycles++)
      @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    ready_mode = 1;
    wait_drained(20000);
  endtask

  // six flows with a report on every byte stall under report backpressure, with successors queued
  // behind them, while three segments keep the other two contexts busy. two fresh segments then
  // wait, with all slots but two occupied, and must still be served once the reports are released
  task automatic check_waiting_slots(bit [11:0] flows [$]);
    beat_t beats [$];
    string dense = repeated("ab", 64);
    string short_dense = repeated("ab", 8);
    ready_mode = 0;
    for (int i = 0; i < 6; i++)
      add_segment(beats, flows[i], dense, 0);
    add_segment(beats, flows[0], short_dense, 200);
    add_segment(beats, flows[1], short_dense, 0);
    add_segment(beats, flows[6], repeated("x", 16), 0);
    add_segment(beats, flows[2], short_dense, 0);
    add_segment(beats, flows[7], dense, 0);
    add_segment(beats, flows[8], dense, 0);
    add_segment(beats, flows[3], short_dense, 0);
    add_segment(beats, flows[9], short_dense, 300);
    add_segment(beats, flows[10], short_dense, 0);
    queue_beats(beats, 0);
    release_reports();
  endtask

  // a context stalls on the last pair of a one-beat segment and waits for the flow's next segment,
  // which arrives over eight beats into the only free slot. it must not start that segment before
  // its last beat
  task automatic check_slow_successor(bit [11:0] flows [$]);
    beat_t beats [$];
    string dense = repeated("ab", 64);
    string short_dense = repeated("ab", 8);
    ready_mode = 0;
    for (int i = 0; i < 6; i++)
      add_segment(beats, flows[i], dense, 0);
    for (int i = 0; i < 7; i++)
      add_segment(beats, flows[i % 6], short_dense, i == 0 ? 200 : 0);
    add_segment(beats, flows[6], repeated("x", 16), 0);
    add_segment(beats, flows[1], short_dense, 0);
    add_segment(beats, flows[7], {repeated("x", 14), "ab"}, 0);
    add_segment(beats, flows[7], dense, 400);
    queue_beats(beats, 0);
    release_reports();
  endtask

  // resets
  task automatic core_reset(real length);
    core_rst_n = 0;
    awaiting_restart = 1;
    reset_edges = 0;
    #(length);
    core_rst_n = 1;
  endtask

  task automatic apb_reset(real length);
    apb_rst_n = 0;
    #(length);
    apb_rst_n = 1;
  endtask

  // the first access starts in the first apb_clk cycle after the pins rise
  task automatic probe_after_reset(bit must_be_ready);
    logic [31:0] data;
    apb_result_t result;
    int waits;
    bit ready = 0;
    apb_drive_now = 1;
    for (int attempt = 0; attempt < 60 && !ready; attempt++) begin
      apb_access(0, ADDR_ID, '0, 4'b0000, data, result, waits);
      if (result == APB_OKAY && data == ID_VALUE)
        ready = 1;
      else if (result != APB_ERROR || data != 0 || must_be_ready)
        fail($sformatf("ID read %0d after reset: %s, 0x%08h", attempt, result_name(result), data));
    end
    if (!ready)
      fail("APB never recovered after reset");
  endtask

  task automatic check_core_reset_state();
    logic [31:0] status;
    expect_register(ADDR_CTRL, 32'h0);
    apb_read(ADDR_STATUS, status);
    if (status[STATUS_RUNNING] || status[STATUS_CLEARED] || status[STATUS_CLEAR_BUSY] || status[STATUS_REPORTS_PENDING])
      fail($sformatf("STATUS 0x%08h after core reset", status));
    expect_register(ADDR_TBL_ADDR, 32'h0);
    for (bit [11:0] address = ADDR_BEATS; address <= ADDR_HIT_STALLS; address += 4)
      expect_register(address, 32'h0);
    apb_write(ADDR_CTRL, 32'h1, APB_ERROR);
    expect_register(ADDR_CTRL, 32'h0);
  endtask

  task automatic restart_after_core_reset();
    source_flush();
    drop_expected();
    reference.reset_ingress();
    clear_bench_counts();
    check_core_reset_state();
    clear_contexts();
    start_matcher();
  endtask

  task automatic replay_case();
    beat_t beats [$];
    beats = case_beats;
    foreach (beats[i])
      beats[i].gap = random_below(3) == 0 ? random_below(3) : 0;
    queue_beats(beats, 1);
  endtask

  task automatic fresh_start();
    stop_matcher();
    clear_contexts();
    start_matcher();
  endtask

  int sweep_results [8];

  // a write may land or fail under a core reset, but never both, and under an APB reset it may land or not
  task automatic reset_during_write(int point, real delay, bit apb_side, ref bit [31:0] class_word);
    logic [31:0] data;
    apb_result_t result;
    int waits;
    bit [31:0] written = class_word ^ (32'h0101_0101 << (point % 4)) ^ 32'(point << 24);
    apb_write(ADDR_TBL_ADDR, 32'h0);
    fork
      apb_access(1, ADDR_TBL_DATA, written, 4'b1111, data, result, waits);
      begin
        #(delay);
        if (apb_side)
          apb_reset(APB_RESET_NS);
        else
          core_reset(CORE_RESET_NS);
      end
    join
    if (apb_side) begin
      probe_after_reset(1);
      apb_write(ADDR_TBL_ADDR, 32'h0);
    end else begin
      wait_core_ready();
      expect_register(ADDR_TBL_ADDR, 32'h0);
    end
    apb_read(ADDR_TBL_DATA, data);
    if (result == APB_OKAY && data != written)
      fail($sformatf("%s reset %0.1f ns into a write: write completed but class map word 0 reads 0x%08h, expected 0x%08h",
                     apb_side ? "APB" : "core", delay, data, written));
    else if (result != APB_OKAY && data != class_word && (!apb_side || data != written))
      fail($sformatf("%s reset %0.1f ns into a write: write ended %s and class map word 0 reads 0x%08h, expected 0x%08h",
                     apb_side ? "APB" : "core", delay, result_name(result), data, class_word));
    if (!apb_side && result == APB_ABANDONED)
      fail($sformatf("core reset %0.1f ns into a write: no response", delay));
    if (apb_side && result == APB_ERROR)
      fail($sformatf("APB reset %0.1f ns into a write: pslverr", delay));
    class_word = data;
    sweep_results[{apb_side, 2'(result)}]++;
  endtask

  task automatic reset_during_read(int point, real delay, bit [31:0] class_word);
    logic [31:0] data;
    apb_result_t result;
    int waits;
    apb_write(ADDR_TBL_ADDR, 32'h0);
    fork
      apb_access(0, ADDR_TBL_DATA, '0, 4'b0000, data, result, waits);
      begin
        #(delay);
        core_reset(CORE_RESET_NS);
      end
    join
    if (!(result == APB_OKAY && data == class_word) && !(result == APB_ERROR && data == 0))
      fail($sformatf("core reset %0.1f ns into a read: %s, 0x%08h, expected 0x%08h", delay, result_name(result), data, class_word));
    wait_core_ready();
  endtask

  task automatic run_resets();
    logic [31:0] data;
    apb_result_t result;
    int waits;
    bit [31:0] class_word;
    int third;
    longint start_beats;

    bring_up("reset");
    ready_mode = 2;
    ready_percent = 70;
    third = case_beats.size() / 3;

    // core reset alone in mid-traffic
    start_beats = accepted_beats;
    replay_case();
    wait (accepted_beats - start_beats >= third);
    #(0.05 + 0.1 * random_below(10));
    core_reset(CORE_RESET_NS);
    probe_after_reset(0);
    restart_after_core_reset();
    replay_case();
    wait_drained(50000);
    fresh_start();

    // apb reset alone in mid-traffic, with a transfer in progress
    start_beats = accepted_beats;
    replay_case();
    wait (accepted_beats - start_beats >= third);
    fork
      apb_access(0, ADDR_BEATS, '0, 4'b0000, data, result, waits);
      begin
        #(12.0 + random_below(10));
        apb_reset(APB_RESET_NS);
      end
    join
    if (result != APB_ABANDONED)
      fail($sformatf("APB transfer under APB reset ended %s", result_name(result)));
    probe_after_reset(1);
    expect_register(ADDR_CTRL, 32'h1);
    wait_drained(50000);
    stop_matcher();
    check_counters(0);
    clear_contexts();
    start_matcher();

    // both resets in mid-traffic, in either order
    start_beats = accepted_beats;
    replay_case();
    wait (accepted_beats - start_beats >= third);
    fork
      core_reset(CORE_RESET_NS);
      begin
        #(random_below(2) == 0 ? 3.7 : 0.0);
        apb_reset(APB_RESET_NS + 4.0);
      end
    join
    probe_after_reset(0);
    restart_after_core_reset();
    replay_case();
    wait_drained(50000);
    stop_matcher();

    // minimum resets swept across transfers to class map word 0, which TBL_ADDR returns to
    class_word = reference.class_map[0];
    for (int point = 0; point < 64; point++)
      reset_during_write(point, 1.0 + 2.3 * point, 0, class_word);
    for (int point = 0; point < 32; point++)
      reset_during_read(point, 1.0 + 4.3 * point, class_word);
    for (int point = 0; point < 32; point++)
      reset_during_write(point, 1.0 + 4.3 * point, 1, class_word);
    apb_write(ADDR_TBL_ADDR, 32'h0);
    apb_write(ADDR_TBL_DATA, reference.class_map[0]);
    note($sformatf("writes under core reset: %0d completed, %0d pslverr; under APB reset: %0d completed, %0d abandoned",
                   sweep_results[0], sweep_results[1], sweep_results[4], sweep_results[6]));
    if (sweep_results[0] == 0 || sweep_results[1] == 0 || sweep_results[4] == 0 || sweep_results[6] == 0)
      fail("reset sweep did not reach both outcomes of a write");

    // access while the core is held in reset
    core_rst_n = 0;
    awaiting_restart = 1;
    reset_edges = 0;
    #80.0;
    apb_access(0, ADDR_ID, '0, 4'b0000, data, result, waits);
    if (result != APB_ERROR || data != 0 || waits > 4)
      fail($sformatf("ID read during core reset: %s, 0x%08h after %0d wait cycles", result_name(result), data, waits));
    core_rst_n = 1;
    probe_after_reset(0);

    // tables intact after every reset
    restart_after_core_reset();
    replay_case();
    wait_drained(50000);
    stop_matcher();
    check_counters(0);

    check_clear_end();
  endtask

  // end of a context clear
  // apb_clk is exactly a tenth of core_clk here, so a transfer reaches the core only in every
  // tenth cycle of a clear. Stretching one core_clk cycle after the CMD write moves the end of
  // the clear against the next transfer by that much.
  task automatic stretch_core_clock(real extra);
    @(posedge core_clk);
    #(core_period / 4.0);
    core_period += extra;
    @(posedge core_clk);
    #(core_period / 4.0);
    core_period -= extra;
  endtask

  task automatic start_clear_after_reset(real stretch);
    logic [31:0] status = '0;
    core_reset(CORE_RESET_NS);
    wait_core_ready();
    for (int poll = 0; poll < 20 && !status[STATUS_IDLE]; poll++)
      apb_read(ADDR_STATUS, status);
    if (!status[STATUS_IDLE])
      fail($sformatf("STATUS 0x%08h after core reset, expected IDLE", status));
    apb_write(ADDR_CMD, 32'h1);
    fork
      stretch_core_clock(stretch);
    join_none
  endtask

  function automatic bit clear_status_seen(logic [31:0] status, string where);
    if (!status[STATUS_CLEAR_BUSY] && !status[STATUS_CLEARED])
      fail($sformatf("STATUS 0x%08h %s after CMD.CLEAR, expected CLEAR_BUSY or CLEARED", status, where));
    return !status[STATUS_CLEAR_BUSY];
  endfunction

  // one STATUS read or RUN write, delay apb_clk cycles after the CMD write completed
  task automatic access_after_clear(int delay, real stretch, bit write, output bit finished);
    logic [31:0] status;
    apb_result_t result;
    int waits;
    start_clear_after_reset(stretch);
    repeat (delay) @(posedge apb_clk);
    #(DRIVE_DELAY);
    if (write)
      awaiting_restart = 0;
    apb_access(write, write ? ADDR_CTRL : ADDR_STATUS, 32'h1, 4'b1111, status, result, waits);
    if (result == APB_ABANDONED)
      fail("access after CMD.CLEAR not answered");
    if (write)
      finished = result == APB_OKAY;
    else
      finished = clear_status_seen(status, $sformatf("%0d apb_clk cycles and %0.1f ns", delay, stretch));

    // the clocks' phase returns to where the step began, a whole core_clk cycle being no change
    stretch_core_clock($ceil(stretch) - stretch);
  endtask

  task automatic check_clear_end();
    logic [31:0] status;
    realtime start;
    int last_busy = -1;
    int first_done = -1;
    int boundary;
    bit finished;
    bit written;
    int sweep_ends [2] = '{0, 0};

    // back-to-back reads bracket the end of the clear
    start_clear_after_reset(0.0);
    start = $realtime;
    for (int poll = 0; poll < 400 && first_done < 0; poll++) begin
      int delay = int'(($realtime - start) / APB_PERIOD);
      apb_read(ADDR_STATUS, status);
      if (clear_status_seen(status, "while polling"))
        first_done = delay;
      else
        last_busy = delay;
    end
    if (first_done < 0 || last_busy < 0) begin
      fail("context clear end not bracketed by STATUS reads");
      return;
    end

    // one read per apb_clk cycle between them, then the first cycle whose read saw the end
    // swept back over one apb_clk period in half-cycle steps, with a RUN write at each point
    boundary = first_done;
    for (int delay = last_busy + 1; delay < first_done; delay++) begin
      access_after_clear(delay, 0.0, 0, finished);
      if (finished && boundary == first_done)
        boundary = delay;
    end
    for (real stretch = 0.0; stretch <= APB_PERIOD; stretch += 0.5) begin
      access_after_clear(boundary, stretch, 0, finished);
      access_after_clear(boundary, stretch, 1, written);
      sweep_ends[finished]++;
      if (written && !finished)
        fail($sformatf("RUN write %0d apb_clk cycles and %0.1f ns after CMD.CLEAR: okay, while STATUS read CLEAR_BUSY",
                       boundary, stretch));
      if (!written && finished)
        fail($sformatf("RUN write %0d apb_clk cycles and %0.1f ns after CMD.CLEAR: pslverr, while STATUS read CLEARED",
                       boundary, stretch));
    end
    note($sformatf("clear end: STATUS reads %0d to %0d apb_clk cycles after CMD, %0d busy and %0d ended at %0d",
                   last_busy, first_done, sweep_ends[0], sweep_ends[1], boundary));
    if (sweep_ends[0] == 0 || sweep_ends[1] == 0)
      fail("clear end sweep did not cross the end of the clear");
  endtask

  // pslverr cases, checked by the absence of any effect
  task automatic check_register_errors();
    logic [31:0] data;
    apb_read(12'h001, data, APB_ERROR);
    apb_read(12'h00A, data, APB_ERROR);
    apb_read(12'h014, data, APB_ERROR);
    apb_read(12'h030, data, APB_ERROR);
    apb_read(12'h05C, data, APB_ERROR);
    apb_read(12'h100, data, APB_ERROR);
    apb_read(12'hFFC, data, APB_ERROR);
    apb_read(ADDR_CMD, data, APB_ERROR);
    apb_write(12'h009, 32'h1, APB_ERROR);
    apb_write(12'h018, 32'h1, APB_ERROR);
    apb_write(12'h800, 32'h1, APB_ERROR);
    apb_write(ADDR_ID, 32'h0, APB_ERROR);
    apb_write(ADDR_CONFIG, 32'h0, APB_ERROR);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, APB_ERROR);
    apb_write(ADDR_TBL_ADDR, 32'h0001_0005, APB_ERROR, 4'b0011);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_TBL_ADDR, 32'h0);
  endtask

  task automatic check_table_bounds();
    logic [31:0] data;
    int limits [5] = '{32, 256, 2048, 4096, 8192};
    for (int table_id = 0; table_id < 4; table_id++) begin
      apb_write(ADDR_TBL_ADDR, (table_id << 16) | limits[table_id]);
      apb_read(ADDR_TBL_DATA, data, APB_ERROR);
      apb_write(ADDR_TBL_DATA, 32'h0, APB_ERROR);
    end
    apb_write(ADDR_TBL_ADDR, 32'h0005_0000);
    apb_read(ADDR_TBL_DATA, data, APB_ERROR);
    apb_write(ADDR_TBL_ADDR, 32'h0007_0001);
    apb_write(ADDR_TBL_DATA, 32'h0, APB_ERROR);
  endtask

  // every word written, from slice 0, then one nonzero class map word and root entry from each slice and copy
  task automatic check_table_readback();
    logic [31:0] data;
    bit written [int];
    int next_key = -1;
    int copies = 2 * lane_count;
    int class_words [$];
    int root_entries [$];
    foreach (case_tables[i])
      if (case_tables[i].table_id < 4)
        written[(case_tables[i].table_id << 16) | case_tables[i].index] = 1;
    foreach (written[key]) begin
      int table_id = key >> 16;
      int index = key & 16'hFFFF;
      if (key != next_key)
        apb_write(ADDR_TBL_ADDR, key);
      next_key = key + 1;
      apb_read(ADDR_TBL_DATA, data);
      if (data != reference.table_read(table_id, index))
        fail($sformatf("table %0d index %0d reads 0x%08h, expected 0x%08h", table_id, index, data,
                       reference.table_read(table_id, index)));
    end
    foreach (reference.class_map[index])
      if (reference.class_map[index] != 0)
        class_words.push_back(index);
    foreach (reference.root[index])
      if (reference.root[index][18:0] != 0)
        root_entries.push_back(index);
    if (class_words.size() == 0 || root_entries.size() == 0) begin
      fail("case has no nonzero class map word or root entry to read back");
      return;
    end

    // copies beyond the slice's lanes read as zero
    for (int slice = 0; slice < 4; slice++) begin
      for (int copy = 0; copy < 8; copy++) begin
        int index = class_words[(7 * slice + 3 * copy) % class_words.size()];
        bit [31:0] wanted = copy < copies ? reference.class_map[index] : '0;
        apb_write(ADDR_TBL_ADDR, (copy << 24) | (slice << 20) | index);
        apb_read(ADDR_TBL_DATA, data);
        if (data != wanted)
          fail($sformatf("class map %0d in slice %0d copy %0d reads 0x%08h, expected 0x%08h", index, slice, copy,
                         data, wanted));
        index = root_entries[(37 * slice + 101 * copy + 5) % root_entries.size()];
        wanted = copy < lane_count ? reference.table_read(1, index) : '0;
        apb_write(ADDR_TBL_ADDR, (copy << 24) | (slice << 20) | (1 << 16) | index);
        apb_read(ADDR_TBL_DATA, data);
        if (data != wanted)
          fail($sformatf("root entry %0d in slice %0d copy %0d reads 0x%08h, expected 0x%08h", index, slice, copy,
                         data, wanted));
      end
    end
  endtask

  task automatic run_violations();
    logic [31:0] data;
    logic [31:0] status;
    bit [11:0] flows [$];
    int refused_index = -1;
    int last_table = -1;
    int last_index = -1;

    read_case("violations");
    power_on();
    ready_mode = 1;
    check_identity();
    check_register_errors();
    clear_bench_counts();
    load_case_tables(0);
    check_table_bounds();
    check_table_readback();

    // while a clear runs
    apb_write(ADDR_CMD, 32'h1);
    apb_read(ADDR_STATUS, status);
    if (status[STATUS_CLEAR_BUSY]) begin
      apb_write(ADDR_CTRL, 32'h1, APB_ERROR);
      apb_write(ADDR_CMD, 32'h1, APB_ERROR);
      apb_write(ADDR_TBL_ADDR, 32'h0003_0000);
      apb_read(ADDR_TBL_DATA, data, APB_ERROR);
      apb_read(ADDR_STATUS, status);
      if (!status[STATUS_CLEAR_BUSY])
        note("clear finished before its error cases were all made");
    end else begin
      fail($sformatf("STATUS 0x%08h right after CMD.CLEAR", status));
    end
    for (int poll = 0; poll < 100 && !status[STATUS_CLEARED]; poll++)
      apb_read(ADDR_STATUS, status);
    expect_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_TBL_ADDR, 32'h0003_0000);
    reference.clear_contexts();
    load_case_tables(1);
    case_flows(flows);
    check_contexts(flows);

    // while running, with TBL_ADDR on a match list word that the case wrote
    foreach (case_tables[i])
      if (case_tables[i].table_id == 3 && case_tables[i].index % 2 == 0 && refused_index < 0)
        refused_index = case_tables[i].index;
    apb_write(ADDR_TBL_ADDR, (3 << 16) | refused_index);
    start_matcher();
    queue_beats(case_beats, 1);
    apb_read(ADDR_TBL_DATA, data, APB_ERROR);
    apb_write(ADDR_TBL_DATA, 32'hDEAD_BEEF, APB_ERROR);
    apb_write(ADDR_CMD, 32'h1, APB_ERROR);
    apb_write(ADDR_CTRL, 32'h0, APB_ERROR, 4'b0001);
    apb_write(ADDR_ID, 32'h0, APB_ERROR);
    expect_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_TBL_ADDR, (3 << 16) | refused_index);
    finish_case(50000);
    check_contexts(flows);
    apb_write(ADDR_TBL_ADDR, (3 << 16) | refused_index);
    apb_read(ADDR_TBL_DATA, data);
    if (data != reference.table_read(3, refused_index))
      fail($sformatf("match list word %0d reads 0x%08h after a refused write", refused_index, data));

    // counters clear on any write
    apb_write(ADDR_ERRORS, 32'h1234, APB_ANY);
    expect_register(ADDR_ERRORS, 32'h0);
    apb_write(ADDR_BEATS, 32'h0, APB_ANY);
    expect_register(ADDR_BEATS, 32'h0);

    check_long_segment_pause(flows);
  endtask

  // RUN cleared inside a segment of twelve full beats, which ends with its eighth
  task automatic check_long_segment_pause(bit [11:0] flows [$]);
    beat_t beats [$];
    longint start_beats = accepted_beats;
    longint paused;
    start_matcher();
    for (int i = 0; i < 12; i++)
      add_segment(beats, flows[0], "she sells hers h", 40);
    foreach (beats[i])
      beats[i].last = i == 11;
    queue_beats(beats, 0);
    wait (accepted_beats > start_beats);
    apb_write(ADDR_CTRL, 32'h0);
    repeat (8 * 41 + 300) @(posedge core_clk);
    paused = accepted_beats - start_beats;
    if (paused != 8 || in_tready)
      fail($sformatf("%0d beats of an over-long segment accepted after RUN was cleared, expected 8", paused));
    apb_write(ADDR_CTRL, 32'h1);
    wait_drained(50000);
    stop_matcher();
    expect_register(ADDR_ERRORS, 32'h1);
    check_contexts(flows);
  endtask

  // main
  string  test_name = "smoke";
  int     seed = 1;
  real    watchdog_us = 400.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    random_seed(seed);
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.0f us in test %s", watchdog_us, test_name);
    $finish;
  end

  initial begin
    #1;
    case (test_name)
      "smoke": run_plain("smoke", 50000);
      "workload": run_workload();
      "offroot": run_offroot();
      "steploop": run_steploop();
      "chain": run_chain();
      "handover": run_handover();
      "segments": run_segments();
      "firstbyte": run_plain("firstbyte", 50000);
      "onebyte": run_onebyte();
      "credits": run_credits();
      "resets": run_resets();
      "violations": run_violations();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
