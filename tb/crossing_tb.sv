// Reset faults of the clk/pclk crossing of cps_top: presetn during a table command, and power-up
module crossing_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Clocks
  localparam real CLK_PERIOD_NS = 0.833;
  localparam real CLK_HIGH_NS = 0.416;
  localparam real CLK_FIRST_RISE_NS = 0.4;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real PCLK_FIRST_RISE_NS = 4.9;
  localparam real INPUT_DELAY_NS = 0.1;

  // Resets
  localparam int RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int POWER_RESET_CYCLES = 8;
  localparam int POWER_APB_RESET_CYCLES = 20;
  localparam int STOPPED_RESET_CYCLES = 20;
  localparam int STOPPED_WATCH_CYCLES = 200;
  localparam int STOPPED_APB_RESET_CYCLES = 4;
  localparam int CUT_RESET_CYCLES = 3;

  // quad_ready is checked from the clk rise at which the reset has surely reached the ingress. The APB logic
  // leaves its reset stages no earlier than this many pclk rises after presetn rises.
  localparam int RESET_REACH_CYCLES = 4;
  localparam int APB_RESET_PIPELINE = 4;

  // Bounds
  localparam int APB_WAIT_CYCLES = 64;
  localparam int READY_POLLS = 32;
  localparam int READY_WAIT_CYCLES = 48;
  localparam int QUIET_CYCLES = 24;
  localparam real RUN_LIMIT_NS = 40000.0;

  // Registers
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_TABLE_ROW = 12'h008;
  localparam logic [11:0] ADDRESS_TABLE_CMD = 12'h00C;
  localparam logic [11:0] ADDRESS_TABLE_DATA = 12'h010;
  localparam logic [31:0] COMMAND_COMMIT = 32'd1;
  localparam logic [31:0] COMMAND_READ = 32'd2;
  localparam int TABLE_DATA_WORDS = 8;

  // Row 0 part 0, which the cut command must leave alone, and row 45 part 2, which it names
  localparam logic [31:0] KEPT_ROW = 32'h0000_0000;
  localparam logic [31:0] CUT_ROW = 32'h0000_022D;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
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
  logic presetn = 1'b1;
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

  // Clocks: clk from power-up, pclk from the time pclk_running is set
  bit pclk_running = 1'b0;

  initial begin
    #(CLK_FIRST_RISE_NS);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
      #(CLK_PERIOD_NS - CLK_HIGH_NS);
    end
  end

  initial begin
    wait (pclk_running);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0) pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // Verdict
  string case_name = "none";
  string reasons = "";
  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    reasons = (failures == 1) ? reason : {reasons, "; ", reason};
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("PASS %s", case_name);
      $display("CROSSING PASS");
    end else begin
      $display("FAIL %s: %s", case_name, reasons);
      $display("CROSSING FAIL");
      $error("crossing case %s failed", case_name);
    end
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("still running at %.0f ns", RUN_LIMIT_NS));
    finish_run();
  end

  // APB master: inputs change after the rising edge, and the wait for pready is bounded. The setup returns at
  // the edge that samples the setup phase.
  task automatic apb_setup(input logic write, input logic [11:0] address, input logic [31:0] write_data);
    @(posedge pclk);
    #(INPUT_DELAY_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
  endtask

  task automatic apb_finish(output logic [31:0] read_data, output logic error, output bit completed);
    int cycles = 0;
    #(INPUT_DELAY_NS);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_WAIT_CYCLES);
    completed = apb_pready === 1'b1;
    read_data = apb_prdata;
    error = completed ? apb_pslverr : 1'b1;
    if (!completed)
      fail($sformatf("access to %h did not complete in %0d pclk cycles", apb_paddr, APB_WAIT_CYCLES));
    #(INPUT_DELAY_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data, input string what);
    logic [31:0] read_data;
    logic error;
    bit completed;
    apb_setup(1'b1, address, write_data);
    apb_finish(read_data, error, completed);
    if (completed && error !== 1'b0)
      fail($sformatf("%s ended with pslverr %b", what, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, input string what);
    logic error;
    bit completed;
    apb_setup(1'b0, address, '0);
    apb_finish(read_data, error, completed);
    if (completed && error !== 1'b0)
      fail($sformatf("%s read ended with pslverr %b", what, error));
  endtask

  // Table parts through the staging registers
  function automatic logic [255:0] part_pattern(input logic [31:0] first);
    logic [255:0] data;
    for (int i = 0; i < TABLE_DATA_WORDS; i++)
      data[32*i +: 32] = first + 32'(i) * 32'h0103_0507;
    return data;
  endfunction

  localparam logic [255:0] KEPT_DATA = part_pattern(32'h0D0D_1000);
  localparam logic [255:0] OLD_DATA = part_pattern(32'h4545_2000);
  localparam logic [255:0] STAGED_DATA = part_pattern(32'h5A5A_3000);

  function automatic string part_name(input logic [255:0] data);
    if (data === KEPT_DATA)
      return "row 0 part 0's data";
    if (data === OLD_DATA)
      return "row 45 part 2's old data";
    if (data === STAGED_DATA)
      return "the staged data";
    return $sformatf("%h", data);
  endfunction

  task automatic stage_data(input logic [255:0] data);
    for (int i = 0; i < TABLE_DATA_WORDS; i++)
      apb_write(ADDRESS_TABLE_DATA + 12'(4 * i), data[32*i +: 32], $sformatf("TABLE_DATA%0d write", i));
  endtask

  task automatic read_staged(output logic [255:0] data);
    for (int i = 0; i < TABLE_DATA_WORDS; i++)
      apb_read(ADDRESS_TABLE_DATA + 12'(4 * i), data[32*i +: 32], $sformatf("TABLE_DATA%0d", i));
  endtask

  task automatic commit_part(input logic [31:0] row, input logic [255:0] data);
    stage_data(data);
    apb_write(ADDRESS_TABLE_ROW, row, "TABLE_ROW write");
    apb_write(ADDRESS_TABLE_CMD, COMMAND_COMMIT, $sformatf("commit to %h", row));
  endtask

  task automatic read_part(input logic [31:0] row, output logic [255:0] data);
    apb_write(ADDRESS_TABLE_ROW, row, "TABLE_ROW write");
    apb_write(ADDRESS_TABLE_CMD, COMMAND_READ, $sformatf("read of %h", row));
    read_staged(data);
  endtask

  // Quad slots: clk cycles with quad_ready low while counting, with no quad or record offered
  bit counting = 1'b0;
  int slots_lost = 0;

  always @(posedge clk) begin
    if (counting && quad_ready !== 1'b1)
      slots_lost++;
  end

  // quad_ready after power-up: never unknown once the reset has reached the ingress, and low until ready_allowed
  int clk_rises = 0;
  bit watching = 1'b0;
  bit ready_allowed = 1'b0;
  int unknown_samples = 0;
  int early_samples = 0;
  string first_unknown = "";
  string first_early = "";

  always @(posedge clk) begin
    clk_rises++;
    if (clk_rises == RESET_REACH_CYCLES)
      watching = 1'b1;
  end

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(quad_ready)) begin
        if (unknown_samples == 0)
          first_unknown = $sformatf("after clk rise %0d (%.3f ns, presetn %b)", clk_rises, $realtime, presetn);
        unknown_samples++;
      end else if (quad_ready === 1'b1 && !ready_allowed) begin
        if (early_samples == 0)
          first_early = $sformatf("after clk rise %0d (%.3f ns, presetn %b)", clk_rises, $realtime, presetn);
        early_samples++;
      end
    end
  end

  // Resets fall at t=0 as edges: an asynchronous reset acts only on its edge, so a reset that started low would
  // leave the flops behind it in their power-up state.
  // A simulator applies an asynchronous clear only at its edge, and draws the start state without the clears that a
  // reset synchronizer drawn at 0 would hold. So both synchronizers start at 1, out of reset, and the resets fall
  // 1 ps later as edges that every clear sees. Every other flop keeps its drawn state.
  task automatic assert_resets();
    dut.u_reset.u_sync.stage1_n = 1'b1;
    dut.u_reset.u_sync.rst_sync_n = 1'b1;
    dut.u_preset.u_sync.stage1_n = 1'b1;
    dut.u_preset.u_sync.rst_sync_n = 1'b1;
    #0.001;
    rst_n = 1'b0;
    presetn = 1'b0;
  endtask

  task automatic wait_compute_ready();
    logic [31:0] status = '0;
    int polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status, "STATUS");
      polls++;
    end while (status[1] !== 1'b1 && polls < READY_POLLS);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS.COMPUTE_READY not 1 after %0d reads", READY_POLLS));
  endtask

  // Table command cut by presetn. The setup phase is sampled at edge P0, the access phase from P1, and the master
  // holds the access until it sees pready. presetn falls phase tenths of a pclk cycle after P0 and rises
  // CUT_RESET_CYCLES cycles later.
  task automatic command_case(input logic [31:0] command, input int phase);
    string command_name = (command == COMMAND_COMMIT) ? "commit" : "read";
    logic [255:0] data;
    logic [31:0] read_data;
    logic [31:0] status;
    logic error;
    bit completed;
    bit cut_over = 1'b0;

    // power-up
    pclk_running = 1'b1;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_compute_ready();

    // known contents of both parts
    commit_part(KEPT_ROW, KEPT_DATA);
    commit_part(CUT_ROW, OLD_DATA);
    read_part(KEPT_ROW, data);
    if (data !== KEPT_DATA)
      fail($sformatf("row 0 part 0 read %s after its commit", part_name(data)));
    read_part(CUT_ROW, data);
    if (data !== OLD_DATA)
      fail($sformatf("row 45 part 2 read %s after its commit", part_name(data)));

    // staged data and row
    stage_data(STAGED_DATA);
    apb_write(ADDRESS_TABLE_ROW, CUT_ROW, "TABLE_ROW write");
    repeat (4) @(posedge pclk);

    // the command and the reset
    counting = 1'b1;
    apb_setup(1'b1, ADDRESS_TABLE_CMD, command);
    fork
      begin
        #(phase * PCLK_PERIOD_NS / 10.0 + INPUT_DELAY_NS);
        presetn = 1'b0;
        #(CUT_RESET_CYCLES * PCLK_PERIOD_NS);
        presetn = 1'b1;
        cut_over = 1'b1;
      end
    join_none
    apb_finish(read_data, error, completed);
    wait (cut_over);
    repeat (QUIET_CYCLES) @(posedge pclk);
    counting = 1'b0;
    $display("crossing: %s: %s, %0d quad slots lost", case_name,
             !completed ? "no completion" : (error === 1'b0) ? "completed without error" :
             $sformatf("completed with pslverr %b", error), slots_lost);
    if (slots_lost > 1)
      fail($sformatf("quad_ready low in %0d clk cycles for one command", slots_lost));

    // compute domain still ready
    apb_read(ADDRESS_STATUS, status, "STATUS");
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS reads %h after the reset, compute domain not ready", status));

    // A read leaves its part in TABLE_DATA, and TABLE_DATA keeps its contents through presetn
    if (command == COMMAND_READ) begin
      read_staged(data);
      if (data !== OLD_DATA && data !== STAGED_DATA)
        fail($sformatf("TABLE_DATA holds %s after the cut read", part_name(data)));
      else if (completed && error === 1'b0 && data !== OLD_DATA)
        fail($sformatf("TABLE_DATA holds %s after a read that completed without error", part_name(data)));
    end

    // both parts
    read_part(KEPT_ROW, data);
    if (data !== KEPT_DATA)
      fail($sformatf("row 0 part 0 reads %s after the cut %s", part_name(data), command_name));
    read_part(CUT_ROW, data);
    if (command == COMMAND_COMMIT) begin
      if (data !== OLD_DATA && data !== STAGED_DATA)
        fail($sformatf("row 45 part 2 reads %s after the cut commit", part_name(data)));
      else if (completed && error === 1'b0 && data !== STAGED_DATA)
        fail($sformatf("row 45 part 2 reads %s after a commit that completed without error", part_name(data)));
    end else if (data !== OLD_DATA) begin
      fail($sformatf("row 45 part 2 reads %s after the cut read", part_name(data)));
    end
  endtask

  // After presetn rises: quad_ready may rise once the APB logic is out of its reset stages, and must rise within
  // the recovery and one bank transfer. Then both domains must hold bank 0.
  task automatic check_power_recovery();
    logic [31:0] ctrl;
    logic [31:0] status;
    int cycles = 0;

    fork
      begin
        repeat (APB_RESET_PIPELINE) @(posedge pclk);
        ready_allowed = 1'b1;
      end
    join_none
    while (quad_ready !== 1'b1 && cycles < READY_WAIT_CYCLES) begin
      @(posedge pclk);
      cycles++;
    end
    if (quad_ready !== 1'b1)
      fail($sformatf("quad_ready not high %0d pclk cycles after presetn rose", READY_WAIT_CYCLES));

    apb_read(ADDRESS_CTRL, ctrl, "CTRL");
    apb_read(ADDRESS_STATUS, status, "STATUS");
    $display("crossing: %s: quad_ready high %0d pclk cycles after presetn rose, CTRL %h, STATUS %h", case_name,
             cycles, ctrl, status);
    if (ctrl[0] !== 1'b0)
      fail($sformatf("CTRL.BANK reads %b", ctrl[0]));
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS.BANK_ACTIVE reads %b", status[0]));
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS.COMPUTE_READY reads %b", status[1]));
    if (unknown_samples > 0)
      fail($sformatf("quad_ready unknown in %0d clk cycles, first %s", unknown_samples, first_unknown));
    if (early_samples > 0)
      fail($sformatf("quad_ready high in %0d clk cycles before the APB domain recovered, first %s",
                     early_samples, first_early));
  endtask

  // Both clocks from power-up
  task automatic power_clocks_case();
    fork
      begin
        #(PCLK_FIRST_RISE_NS);
        pclk_running = 1'b1;
      end
    join_none
    fork
      begin
        repeat (POWER_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait (pclk_running);
        repeat (POWER_APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    check_power_recovery();
  endtask

  // pclk stopped while the compute domain leaves reset
  task automatic power_stopped_case();
    repeat (STOPPED_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (STOPPED_WATCH_CYCLES) @(posedge clk);
    if (early_samples > 0)
      $display("crossing: %s: quad_ready high with pclk stopped, first %s", case_name, first_early);

    #(INPUT_DELAY_NS);
    pclk_running = 1'b1;
    repeat (STOPPED_APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    check_power_recovery();
  endtask

  // +case=commit|read with +phase=N (tenths of a pclk cycle after P0), or +case=power_clocks|power_stopped;
  // +label=TEXT is added to the case name
  initial begin
    string name;
    string label;
    int phase;

    assert_resets();
    if (!$value$plusargs("case=%s", name))
      name = "commit";
    if (!$value$plusargs("phase=%d", phase))
      phase = 40;
    if (!$value$plusargs("label=%s", label))
      label = "";

    case (name)
      "commit", "read": begin
        case_name = $sformatf("%s_phase%0d%s", name, phase, label);
        command_case((name == "commit") ? COMMAND_COMMIT : COMMAND_READ, phase);
      end
      "power_clocks": begin
        case_name = {name, label};
        power_clocks_case();
      end
      "power_stopped": begin
        case_name = {name, label};
        power_stopped_case();
      end
      default: begin
        case_name = name;
        fail("unknown case");
      end
    endcase
    finish_run();
  end

endmodule
