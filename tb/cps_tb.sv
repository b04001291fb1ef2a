// Self-checking testbench of cps_top, driven by the case files in tests/cases/<run>/
module cps_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Case file sizes and layouts
  localparam int QUAD_EVENTS = 8192;
  localparam int APB_EVENTS = 4096;
  localparam int RESULTS = 8192;
  localparam int QUAD_EVENT_BITS = 820;
  localparam int APB_EVENT_BITS = 84;
  localparam int EXPECT_BITS = 896;
  localparam int RESULT_BITS = 448;

  // Quad stream kinds
  localparam logic [3:0] KIND_END = 4'd0;
  localparam logic [3:0] KIND_QUAD = 4'd1;
  localparam logic [3:0] KIND_RECORD = 4'd2;
  localparam logic [3:0] KIND_QUAD_AND_RECORD = 4'd3;
  localparam logic [3:0] KIND_IDLE = 4'd4;
  localparam logic [3:0] KIND_RESET = 4'd5;
  localparam logic [3:0] KIND_SIGNAL = 4'd6;
  localparam logic [3:0] KIND_WAIT = 4'd7;
  localparam logic [3:0] KIND_DRAIN = 4'd8;

  // APB stream kinds
  localparam logic [3:0] APB_END = 4'd0;
  localparam logic [3:0] APB_WRITE = 4'd1;
  localparam logic [3:0] APB_READ = 4'd2;
  localparam logic [3:0] APB_IDLE = 4'd3;
  localparam logic [3:0] APB_RESET = 4'd4;
  localparam logic [3:0] APB_POLL = 4'd5;
  localparam logic [3:0] APB_SIGNAL = 4'd6;
  localparam logic [3:0] APB_WAIT = 4'd7;

  localparam logic [11:0] TABLE_CMD_ADDRESS = 12'h00C;
  localparam int POLL_READS = 1000;

  // The reset reaches the outputs through a synchronizer, two plain stages and the output registers
  localparam int RESET_SETTLE_CYCLES = 5;
  localparam int INITIAL_RESET_CYCLES = 16;
  localparam int INITIAL_APB_RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int TAIL_CYCLES = 64;
  localparam int DETAILED_MISSES = 20;

  // Ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic quad_valid = 1'b0;
  logic quad_ready;
  logic [11:0] quad_x = '0;
  logic [11:0] quad_y = '0;
  logic [2:0] quad_rate = '0;
  logic [1:0] quad_msaa = '0;
  logic [7:0] quad_prim = '0;
  logic [255:0] quad_cover = '0;
  logic prim_valid = 1'b0;
  logic prim_ready;
  logic [7:0] prim_index = '0;
  logic [511:0] prim_record = '0;
  logic res_valid;
  logic [447:0] res_data;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  cps_top dut (.*);

  // Case files
  logic [QUAD_EVENT_BITS-1:0] quad_events [QUAD_EVENTS];
  logic [APB_EVENT_BITS-1:0] apb_events [APB_EVENTS];
  logic [EXPECT_BITS-1:0] expected [RESULTS];

  string test_name = "workload";
  real period_ns = 0.833;

  // Run state shared by the streams and the monitor
  int misses = 0;
  int progress = 0;
  bit reset_seen = 1'b0;
  bit checking = 1'b0;
  bit apb_checking = 1'b0;
  bit quad_stream_done = 1'b0;
  bit apb_stream_done = 1'b0;
  bit quad_signals [65536];
  bit apb_signals [65536];
  bit offering = 1'b0;
  int offered_number = 0;
  int table_commands = 0;
  int reset_low_cycles = 0;
  longint cycle = 0;

  typedef struct packed {
    logic [31:0] number;
    logic [63:0] accept_cycle;
  } flight_entry_t;

  flight_entry_t in_flight [$];

  task automatic report_miss(input string text);
    misses++;
    if (misses <= DETAILED_MISSES)
      $error("run %s, cycle %0d: %s", test_name, cycle, text);
    else if (misses == DETAILED_MISSES + 1)
      $display("run %s: further misses are counted, not printed", test_name);
  endtask

  // Clocks
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // pclk starts at an odd offset, so its edges drift against clk
  initial begin
    #1.371;
    forever begin
      pclk = 1'b1;
      #2.5 pclk = 1'b0;
      #2.5;
    end
  end

  // Reading the case files
  function automatic bit read_case(input string name, input bit is_apb, input bit is_expect);
    string path;
    int file;
    path = $sformatf("tests/cases/%s/%s.hex", test_name, name);
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("run %s: cannot open %s", test_name, path);
      return 1'b0;
    end
    $fclose(file);
    if (is_expect)
      $readmemh(path, expected);
    else if (is_apb)
      $readmemh(path, apb_events);
    else
      $readmemh(path, quad_events);
    return 1'b1;
  endfunction

  function automatic bit stream_has_end(input bit is_apb);
    if (is_apb) begin
      for (int i = 0; i < APB_EVENTS; i++)
        if (apb_events[i][APB_EVENT_BITS-1 -: 4] === APB_END)
          return 1'b1;
    end else begin
      for (int i = 0; i < QUAD_EVENTS; i++)
        if (quad_events[i][QUAD_EVENT_BITS-1 -: 4] === KIND_END)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    foreach (quad_signals[i]) begin
      quad_signals[i] = 1'b0;
      apb_signals[i] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    if (!(read_case("quads", 1'b0, 1'b0) && read_case("apb", 1'b1, 1'b0) && read_case("expect", 1'b0, 1'b1))) begin
      $error("case files of run %s are missing", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (!stream_has_end(1'b0) || !stream_has_end(1'b1)) begin
      $error("a case file of run %s has no END word within the bench's buffers", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Result fields named in a mismatch
  function automatic string field_differences(input logic [RESULT_BITS-1:0] want, input logic [RESULT_BITS-1:0] got);
    string text = "";
    for (int c = 0; c < 4; c++) begin
      if (got[64*c +: 32] !== want[64*c +: 32])
        text = {text, $sformatf(" b1[%0d] %h/%h", c, want[64*c +: 32], got[64*c +: 32])};
      if (got[64*c+32 +: 32] !== want[64*c+32 +: 32])
        text = {text, $sformatf(" b2[%0d] %h/%h", c, want[64*c+32 +: 32], got[64*c+32 +: 32])};
    end
    if (got[287:256] !== want[287:256])
      text = {text, $sformatf(" ddx_b1 %h/%h", want[287:256], got[287:256])};
    if (got[319:288] !== want[319:288])
      text = {text, $sformatf(" ddx_b2 %h/%h", want[319:288], got[319:288])};
    if (got[351:320] !== want[351:320])
      text = {text, $sformatf(" ddy_b1 %h/%h", want[351:320], got[351:320])};
    if (got[383:352] !== want[383:352])
      text = {text, $sformatf(" ddy_b2 %h/%h", want[383:352], got[383:352])};
    if (got[420:384] !== want[420:384])
      text = {text, $sformatf(" quad_fields %h/%h", want[420:384], got[420:384])};
    if (got[424:421] !== want[424:421])
      text = {text, $sformatf(" snapped %b/%b", want[424:421], got[424:421])};
    if (got[428:425] !== want[428:425])
      text = {text, $sformatf(" empty %b/%b", want[428:425], got[428:425])};
    if (got[429] !== want[429])
      text = {text, $sformatf(" illegal %b/%b", want[429], got[429])};
    if (got[447:430] !== want[447:430])
      text = {text, $sformatf(" zero_bits %h/%h", want[447:430], got[447:430])};
    return text;
  endfunction

  // Compute-domain reset as the monitor sees it
  always @(posedge clk)
    reset_low_cycles <= (rst_n === 1'b1) ? 0 : (reset_low_cycles < 1000 ? reset_low_cycles + 1 : reset_low_cycles);

  // Monitor of quads, records and results
  int results = 0;
  int dropped = 0;
  int records_accepted = 0;
  int latency = -1;
  bit switched = 1'b0;
  bit reset_flushed = 1'b0;

  // Sustained stretch for the throughput figure
  bit stretch_open = 1'b0;
  longint stretch_first = 0;
  longint stretch_last = 0;
  int stretch_quads = 0;
  int stretch_records = 0;
  int stretch_commands = 0;
  int stretch_records_base = 0;
  int stretch_commands_base = 0;
  int best_quads = 0;
  int best_cycles = 0;
  int best_records = 0;
  int best_commands = 0;

  task automatic close_stretch();
    if (stretch_open && stretch_quads > best_quads) begin
      best_quads = stretch_quads;
      best_cycles = int'(stretch_last - stretch_first + 1);
      best_records = stretch_records;
      best_commands = stretch_commands;
    end
    stretch_open = 1'b0;
  endtask

  task automatic check_result(input flight_entry_t entry);
    logic [RESULT_BITS-1:0] old_result;
    logic [RESULT_BITS-1:0] new_result;
    int measured;
    bit matches_old;
    bit matches_new;
    measured = int'(cycle - 1 - longint'(entry.accept_cycle));
    if (latency < 0)
      latency = measured;
    else if (measured != latency)
      report_miss($sformatf("quad %0d accepted at cycle %0d has latency %0d, earlier quads had %0d",
                            entry.number, entry.accept_cycle, measured, latency));
    old_result = expected[entry.number][RESULT_BITS-1:0];
    new_result = expected[entry.number][2*RESULT_BITS-1:RESULT_BITS];
    matches_old = (res_data === old_result);
    matches_new = (res_data === new_result);
    if (switched && !matches_new)
      report_miss($sformatf("quad %0d (after the bank switch) differs, expected/got:%s\n  expected %h\n  got      %h",
                            entry.number, field_differences(new_result, res_data), new_result, res_data));
    else if (!switched && !matches_old && !matches_new)
      report_miss($sformatf("quad %0d differs, expected/got:%s\n  expected %h\n  got      %h",
                            entry.number, field_differences(old_result, res_data), old_result, res_data));
    else if (matches_new && !matches_old)
      switched = 1'b1;
    results++;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;

    // Outputs are judged once the first reset has acted
    if (reset_low_cycles >= RESET_SETTLE_CYCLES)
      reset_seen = 1'b1;

    // Quads in flight at a reset are dropped
    if (reset_low_cycles > 0 && !reset_flushed && (reset_low_cycles >= RESET_SETTLE_CYCLES || rst_n === 1'b1)) begin
      dropped += in_flight.size();
      in_flight.delete();
      reset_flushed = 1'b1;
    end
    if (reset_low_cycles == 0)
      reset_flushed = 1'b0;

    // Results
    if (reset_seen && res_valid === 1'b1) begin
      progress++;
      if (in_flight.size() == 0)
        report_miss("result with no accepted quad in flight");
      else
        check_result(in_flight.pop_front());
    end else if (checking && res_valid !== 1'b0) begin
      report_miss("res_valid is unknown");
    end else if (checking && res_data !== '0) begin
      report_miss($sformatf("res_data is not zero while res_valid is low: %h", res_data));
    end

    // Records and quads accepted at this edge
    if (prim_valid === 1'b1 && prim_ready === 1'b1)
      records_accepted++;
    if (offering) begin
      if (quad_valid === 1'b1 && quad_ready === 1'b1) begin
        if (!stretch_open) begin
          stretch_open = 1'b1;
          stretch_first = cycle;
          stretch_quads = 0;
          stretch_records_base = records_accepted - ((prim_valid === 1'b1 && prim_ready === 1'b1) ? 1 : 0);
          stretch_commands_base = table_commands;
        end
        stretch_quads++;
        stretch_last = cycle;
        stretch_records = records_accepted - stretch_records_base;
        stretch_commands = table_commands - stretch_commands_base;
      end
    end else begin
      close_stretch();
    end
    if (quad_valid === 1'b1 && quad_ready === 1'b1) begin
      in_flight.push_back('{number: offered_number, accept_cycle: cycle});
      progress++;
    end
  end

  // Port rules of every run
  quad_ready_after_record: assert property (@(posedge clk) disable iff (!checking)
    prim_valid && prim_ready |=> !quad_ready)
    else report_miss("quad_ready is high in the cycle after an accepted record");

  prim_ready_after_record: assert property (@(posedge clk) disable iff (!checking)
    prim_valid && prim_ready |=> !prim_ready)
    else report_miss("prim_ready is high in the cycle after an accepted record");

  quiet_in_reset: assert property (@(posedge clk)
    reset_low_cycles >= RESET_SETTLE_CYCLES |-> !res_valid && !quad_ready && !prim_ready)
    else report_miss("res_valid, quad_ready or prim_ready is not low while rst_n is held low");

  error_with_ready: assert property (@(posedge pclk) disable iff (!apb_checking)
    apb_pslverr |-> apb_pready)
    else report_miss("apb_pslverr is high without apb_pready");

  // Quad and record stream. Inputs change at the falling edge, so that no simulator can hand a new value to the
  // rising edge that launched it.
  task automatic offer_quad(input logic [292:0] quad, input int number);
    quad_valid = 1'b1;
    {quad_cover, quad_prim, quad_msaa, quad_rate, quad_y, quad_x} = quad;
    offered_number = number;
    offering = 1'b1;
    do
      @(posedge clk);
    while (quad_ready !== 1'b1);
    @(negedge clk);
    quad_valid = 1'b0;
  endtask

  task automatic offer_record(input logic [7:0] index, input logic [511:0] record);
    prim_valid = 1'b1;
    prim_index = index;
    prim_record = record;
    offering = 1'b1;
    do
      @(posedge clk);
    while (prim_ready !== 1'b1);
    @(negedge clk);
    prim_valid = 1'b0;
  endtask

  // Both are raised only in a cycle in which both readys are high, so both are taken at one edge
  task automatic offer_quad_and_record(input logic [292:0] quad, input logic [7:0] index,
                                       input logic [511:0] record, input int number);
    offering = 1'b1;
    while ((quad_ready === 1'b1 && prim_ready === 1'b1) !== 1'b1)
      @(negedge clk);
    {quad_cover, quad_prim, quad_msaa, quad_rate, quad_y, quad_x} = quad;
    prim_index = index;
    prim_record = record;
    offered_number = number;
    quad_valid = 1'b1;
    prim_valid = 1'b1;
    @(negedge clk);
    quad_valid = 1'b0;
    prim_valid = 1'b0;
  endtask

  task automatic stop_offering();
    quad_valid = 1'b0;
    prim_valid = 1'b0;
    offering = 1'b0;
  endtask

  initial begin
    logic [QUAD_EVENT_BITS-1:0] word;
    logic [815:0] payload;
    int number;

    // Initial reset of the compute domain
    number = 0;
    repeat (INITIAL_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    for (int index = 0; index < QUAD_EVENTS; index++) begin
      word = quad_events[index];
      payload = word[815:0];
      if (word[819:816] === KIND_END)
        break;
      case (word[819:816])
        KIND_QUAD: begin
          offer_quad(payload[292:0], number);
          number++;
        end
        KIND_RECORD:
          offer_record(payload[7:0], payload[519:8]);
        KIND_QUAD_AND_RECORD: begin
          offer_quad_and_record(payload[292:0], payload[300:293], payload[812:301], number);
          number++;
        end
        KIND_IDLE: begin
          stop_offering();
          repeat (int'(payload[15:0])) begin
            @(negedge clk);
            progress++;
          end
        end
        KIND_RESET: begin
          stop_offering();
          rst_n = 1'b0;
          repeat (int'(payload[15:0])) begin
            @(negedge clk);
            progress++;
          end
          rst_n = 1'b1;
        end
        KIND_SIGNAL:
          quad_signals[payload[15:0]] = 1'b1;
        KIND_WAIT: begin
          stop_offering();
          while (!apb_signals[payload[15:0]])
            @(negedge clk);
        end
        KIND_DRAIN: begin
          stop_offering();
          while (in_flight.size() != 0)
            @(negedge clk);
        end
        default:
          report_miss($sformatf("quad stream event %0d has unknown kind %0d", index, word[819:816]));
      endcase
      progress++;
    end
    stop_offering();
    quad_stream_done = 1'b1;
  end

  // APB stream
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [APB_EVENT_BITS-1:0] word;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] read_data;
    logic error;
    int reads;

    repeat (INITIAL_APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    apb_checking = 1'b1;

    for (int index = 0; index < APB_EVENTS; index++) begin
      word = apb_events[index];
      address = word[11:0];
      value = word[43:12];
      mask = word[75:44];
      if (word[83:80] === APB_END)
        break;
      case (word[83:80])
        APB_WRITE: begin
          apb_transfer(1'b1, address, value, read_data, error);
          if (error !== word[44])
            report_miss($sformatf("APB event %0d: write %h to %h ended with pslverr %b, expected %b",
                                  index, value, address, error, word[44]));
          if (address[11:2] == TABLE_CMD_ADDRESS[11:2] && error === 1'b0)
            table_commands++;
        end
        APB_READ: begin
          apb_transfer(1'b0, address, 32'h0, read_data, error);
          if ((read_data & mask) !== (value & mask) || error !== word[76])
            report_miss($sformatf("APB event %0d: read %h gave %h pslverr %b, expected %h under mask %h pslverr %b",
                                  index, address, read_data, error, value, mask, word[76]));
        end
        APB_IDLE:
          repeat (int'(word[15:0])) begin
            @(negedge pclk);
            progress++;
          end
        APB_RESET: begin
          presetn = 1'b0;
          repeat (int'(word[15:0])) begin
            @(negedge pclk);
            progress++;
          end
          presetn = 1'b1;
        end
        APB_POLL: begin
          reads = 0;
          do begin
            apb_transfer(1'b0, address, 32'h0, read_data, error);
            reads++;
            progress++;
          end while ((read_data & mask) !== (value & mask) && reads < POLL_READS);
          if ((read_data & mask) !== (value & mask))
            report_miss($sformatf("APB event %0d: %0d reads of %h never gave %h under mask %h, last %h",
                                  index, reads, address, value, mask, read_data));
        end
        APB_SIGNAL:
          apb_signals[word[15:0]] = 1'b1;
        APB_WAIT:
          while (!quad_signals[word[15:0]])
            @(negedge pclk);
        default:
          report_miss($sformatf("APB stream event %0d has unknown kind %0d", index, word[83:80]));
      endcase
      progress++;
    end
    apb_stream_done = 1'b1;
  end

  // Watchdog
  initial begin
    int seen;
    int quiet;
    seen = -1;
    quiet = 0;
    forever begin
      @(posedge clk);
      if (progress != seen) begin
        seen = progress;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > WATCHDOG_CYCLES) begin
        $error("run %s made no progress for %0d cycles: quad stream %s, APB stream %s, %0d quads in flight",
               test_name, WATCHDOG_CYCLES, quad_stream_done ? "done" : "waiting",
               apb_stream_done ? "done" : "waiting", in_flight.size());
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // End of run
  initial begin
    real throughput;
    wait (quad_stream_done && apb_stream_done);
    while (in_flight.size() != 0)
      @(posedge clk);
    repeat (TAIL_CYCLES) @(posedge clk);
    close_stretch();

    $display("run %s: %0d results checked, %0d quads dropped at resets, %0d records, %0d table commands",
             test_name, results, dropped, records_accepted, table_commands);
    if (test_name == "workload") begin
      if (best_cycles - best_records - best_commands > 0)
        throughput = real'(best_quads) / real'(best_cycles - best_records - best_commands);
      else
        throughput = 0.0;
      $display("run %s: %0d quads in a window of %0d cycles with %0d records and %0d table commands",
               test_name, best_quads, best_cycles, best_records, best_commands);
      $display("FIGURE quad_throughput %0.4f", throughput);

      // Each record and table command may cost one quad slot, and nothing else may
      if (best_quads < best_cycles - best_records - best_commands)
        report_miss($sformatf("sustained throughput below one quad a cycle less records and table commands (%0d quads)",
                              best_quads));
    end
    if (latency < 0)
      report_miss("no result was seen");
    else
      $display("FIGURE latency_cycles %0d", latency);

    if (misses != 0) begin
      $display("run %s: %0d checks failed", test_name, misses);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
