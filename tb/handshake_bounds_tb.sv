// APB wait states and compute-domain recovery of cps_top, over the phases of pclk against clk
module handshake_bounds_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Sweep
  parameter int PHASES = 240;
  parameter int RELEASE_OFFSETS = 80;
  parameter int ACCESS_OFFSETS = 16;
  parameter int RST_LAST_DELAYS = 16;
  parameter int PRESET_LAST_CASES = 8;
  parameter int PRESET_ALONE_CASES = 8;
  parameter int PRESET_ACCESS_CASES = 4;

  // Bounds
  parameter int CTRL_WAIT_BOUND = 7;
  parameter int COMMAND_WAIT_BOUND = 8;
  parameter int RELOAD_WAIT_BOUND = 12;
  parameter real RECOVERY_BOUND_PCLK = 5.0;
  parameter int PRESET_REACH_BOUND = 3;

  // Times in ps. The halves of clk are 417 and 416 ps, so its period stays 833 ps at this precision.
  localparam int CLK_PERIOD_PS = 833;
  localparam int CLK_LOW_PS = 417;
  localparam int PCLK_PERIOD_PS = 5000;
  localparam int PCLK_START_PS = 1371;
  localparam int DRIVE_SKEW_PS = 100;
  localparam int SAMPLE_SKEW_PS = 50;

  localparam int RESET_LOW_CYCLES = 8;
  localparam int PRESET_LOW_CYCLES = 2;
  localparam int PRESET_LOW_EXTRA_PS = 1700;
  localparam int RESET_LOW_EXTRA_PS = 2900;
  localparam int INITIAL_RESET_CYCLES = 16;
  localparam int INITIAL_PRESET_CYCLES = 4;
  localparam int ACCESS_LIMIT = 64;
  localparam int SETTLE_LIMIT = 200;
  localparam int REACH_LIMIT = 16;
  localparam int WATCH_TAIL_CYCLES = 8;
  localparam int SHOWN_OVERRUNS = 8;
  localparam int SHOWN_TRACES = 4;
  localparam int TRACE_LINES = 400;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_TABLE_ROW = 12'h008;
  localparam logic [11:0] ADDRESS_TABLE_CMD = 12'h00C;
  localparam logic [11:0] ADDRESS_TABLE_DATA = 12'h010;
  localparam logic [31:0] COMMAND_COMMIT = 32'd1;
  localparam logic [31:0] COMMAND_READ = 32'd2;

  // Staging row 41, part 3
  localparam logic [31:0] TABLE_ROW_VALUE = {22'd0, 2'd3, 2'd0, 6'd41};

  // Target handshake states
  localparam logic [2:0] STATE_RECOVER = 3'd0;
  localparam logic [2:0] STATE_IDLE = 3'd1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic quad_valid = 1'b0;
  logic quad_ready;
  logic [11:0] quad_x = 12'd64;
  logic [11:0] quad_y = 12'd32;
  logic [2:0] quad_rate = 3'd2;
  logic [1:0] quad_msaa = 2'd1;
  logic [7:0] quad_prim = 8'd3;
  logic [255:0] quad_cover = {4{64'hFFFF_0000_FFFF_0001}};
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

  // Internal signals of the crossing
  logic [2:0] target_state;
  logic control_reset_n;
  logic xfer_req;
  logic xfer_ack;
  logic xfer_ack_stage;
  logic xfer_ack_sync;
  logic xfer_req_sync;
  logic compute_ready;
  logic compute_ready_sync;
  logic bank_request;
  logic bank_request_sync;
  logic command_busy;

  assign target_state = dut.u_apb_target.state;
  assign control_reset_n = dut.u_apb_target.control_reset_n;
  assign xfer_req = dut.u_apb_target.xfer_req;
  assign xfer_ack = dut.u_apb_target.xfer_ack;
  assign xfer_ack_stage = dut.u_apb_target.u_ack_sync.stage1;
  assign xfer_ack_sync = dut.u_apb_target.xfer_ack_sync;
  assign xfer_req_sync = dut.u_command.xfer_req_sync;
  assign compute_ready = dut.u_command.compute_ready;
  assign compute_ready_sync = dut.u_apb_target.compute_ready_sync;
  assign bank_request = dut.u_apb_target.bank_request;
  assign bank_request_sync = dut.u_apb_target.bank_request_sync;
  assign command_busy = dut.u_command.command_busy;

  // Plusarg overrides
  int phases = PHASES;
  int release_offsets = RELEASE_OFFSETS;
  int access_offsets = ACCESS_OFFSETS;
  int ctrl_wait_bound = CTRL_WAIT_BOUND;
  int command_wait_bound = COMMAND_WAIT_BOUND;
  int reload_wait_bound = RELOAD_WAIT_BOUND;
  real recovery_bound_pclk = RECOVERY_BOUND_PCLK;
  int preset_reach_bound = PRESET_REACH_BOUND;

  // Clocks
  initial begin
    forever begin
      #(CLK_LOW_PS / 1000.0) clk = 1'b1;
      #((CLK_PERIOD_PS - CLK_LOW_PS) / 1000.0) clk = 1'b0;
    end
  end

  // pclk
  int pclk_stretch_ps = 0;

  initial begin
    #(PCLK_START_PS / 1000.0);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_PS / 2000.0);
      pclk = 1'b0;
      #((PCLK_PERIOD_PS / 2 + pclk_stretch_ps) / 1000.0);
      pclk_stretch_ps = 0;
    end
  end

  // $realtime is copied to a real first: Verilator truncates it to whole ns inside the cast
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // Names are picked by if, not by a conditional operator, which pads string literals to one width in Verilator
  function automatic string access_name(input bit command);
    if (command)
      return "TABLE_CMD";
    return "CTRL";
  endfunction

  function automatic string later_name(input bit recovery_later);
    if (recovery_later)
      return "APB recovery";
    return "rst_n";
  endfunction

  task automatic wait_ps(input longint delay_ps);
    if (delay_ps > 0)
      #(delay_ps / 1000.0);
  endtask

  task automatic wait_until_ps(input longint target_ps);
    wait_ps(target_ps - now_ps());
  endtask

  // The next rising edge of pclk comes phase_ps after a rising edge of clk. The stretch is set while pclk is high,
  // before the low half reads it, and slows that one cycle by less than a clk period.
  task automatic set_pclk_phase(input int phase_ps, output longint edge_ps);
    longint natural_ps;
    int current_ps;
    @(posedge pclk);
    natural_ps = now_ps() + PCLK_PERIOD_PS;
    current_ps = int'((natural_ps - CLK_LOW_PS) % CLK_PERIOD_PS);
    pclk_stretch_ps = (phase_ps - current_ps + CLK_PERIOD_PS) % CLK_PERIOD_PS;
    edge_ps = natural_ps + pclk_stretch_ps;
  endtask

  // Event times
  longint recovery_end_ps = -1;
  longint quad_ready_rise_ps = -1;
  logic [2:0] state_before = 'x;

  always @(target_state) begin
    if (state_before === STATE_RECOVER && target_state !== STATE_RECOVER)
      recovery_end_ps = now_ps();
    state_before = target_state;
  end

  // Only the first rise after the time is cleared counts, since a table command's quad slot makes another one
  always @(posedge quad_ready)
    if (quad_ready_rise_ps < 0)
      quad_ready_rise_ps = now_ps();

  // Quad traffic
  bit quads_on = 1'b0;
  string traffic = "no_quads";
  int quads_accepted = 0;

  always @(negedge clk)
    quad_valid <= quads_on;

  always @(posedge clk)
    if (quad_valid === 1'b1 && quad_ready === 1'b1)
      quads_accepted++;

  // quad_ready watch through presetn pulses
  bit watching_quad_ready = 1'b0;
  int quad_ready_drops = 0;

  always @(posedge clk)
    if (watching_quad_ready && quad_ready !== 1'b1)
      quad_ready_drops++;

  // Trial trace
  bit tracing = 1'b0;
  int trial_edge = 0;
  longint trace_line_ps = -1;
  string trace[$];

  always @(posedge pclk)
    trial_edge++;

  always @(rst_n, presetn, apb_psel, apb_penable, apb_pready, apb_pslverr, quad_ready, target_state, control_reset_n,
           xfer_req, xfer_req_sync, xfer_ack, xfer_ack_sync, compute_ready, compute_ready_sync, bank_request,
           bank_request_sync) begin
    if (tracing && trace.size() < TRACE_LINES) begin
      if (trace_line_ps == now_ps())
        void'(trace.pop_back());
      trace_line_ps = now_ps();
      trace.push_back($sformatf(
        "%11.3f ns edge %3d  rst_n %b presetn %b  psel %b penable %b pready %b pslverr %b  state %0d reset_n %b  req %b req_sync %b ack %b ack_sync %b  ready %b ready_sync %b  bank_request %b request_sync %b  quad_ready %b",
        $realtime, trial_edge, rst_n, presetn, apb_psel, apb_penable, apb_pready, apb_pslverr, target_state,
        control_reset_n, xfer_req, xfer_req_sync, xfer_ack, xfer_ack_sync, compute_ready, compute_ready_sync,
        bank_request, bank_request_sync, quad_ready));
    end
  end

  task automatic trace_start();
    trace.delete();
    trace_line_ps = -1;
    trial_edge = 0;
    tracing = 1'b1;
  endtask

  int traces_shown = 0;

  task automatic show_trace(input string title);
    if (traces_shown < SHOWN_TRACES) begin
      traces_shown++;
      $display("trace of %s (edges counted from the trial's start)", title);
      foreach (trace[i])
        $display("  %s", trace[i]);
    end
  endtask

  // Figures
  typedef struct {
    real largest;
    real smallest;
    int count;
    string largest_case;
    string smallest_case;
  } figure_t;

  figure_t figures[string];

  function automatic void note_one(input string name, input real value, input string condition);
    figure_t entry;
    if (figures.exists(name)) begin
      entry = figures[name];
    end else begin
      entry.largest = value;
      entry.smallest = value;
      entry.count = 0;
      entry.largest_case = condition;
      entry.smallest_case = condition;
    end
    if (value > entry.largest) begin
      entry.largest = value;
      entry.largest_case = condition;
    end
    if (value < entry.smallest) begin
      entry.smallest = value;
      entry.smallest_case = condition;
    end
    entry.count++;
    figures[name] = entry;
  endfunction

  function automatic void note(input string name, input real value, input string condition);
    note_one(name, value, condition);
    note_one({name, "_", traffic}, value, condition);
  endfunction

  // Overruns, shown with traces
  int overruns = 0;

  task automatic measure(input string name, input real value, input real bound, input string condition);
    note(name, value, condition);
    if (value > bound) begin
      overruns++;
      if (overruns <= SHOWN_OVERRUNS)
        $display("over bound: %s %.3f > %.3f, %s", name, value, bound, condition);
      show_trace($sformatf("%s %.3f, %s", name, value, condition));
    end
  endtask

  // Timeouts
  int timeouts = 0;

  task automatic timed_out(input string what, input string condition);
    timeouts++;
    if (timeouts <= SHOWN_OVERRUNS)
      $display("timeout: %s, %s", what, condition);
    show_trace($sformatf("timeout: %s, %s", what, condition));
  endtask

  // APB access, starting now with its setup phase. Wait states are the access-phase edges with apb_pready low,
  // which is sampled at the falling edge before each of them.
  task automatic apb_access(input logic [11:0] address, input logic [31:0] data, output int waits,
                            output logic error, input string condition);
    logic ready;
    logic ready_error;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    wait_ps(DRIVE_SKEW_PS);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      ready = apb_pready;
      ready_error = apb_pslverr;
      @(posedge pclk);
      if (ready === 1'b1)
        break;
      waits++;
      if (waits >= ACCESS_LIMIT) begin
        timed_out($sformatf("access to %h did not complete in %0d pclk cycles", address, ACCESS_LIMIT), condition);
        break;
      end
    end
    error = (ready === 1'b1) ? ready_error : 1'bx;
    wait_ps(DRIVE_SKEW_PS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Crossing at rest
  task automatic settle(input string condition);
    int cycles = 0;
    while (!(rst_n === 1'b1 && presetn === 1'b1 && compute_ready === 1'b1 && compute_ready_sync === 1'b1
             && bank_request_sync === 1'b0 && target_state === STATE_IDLE && apb_pready === 1'b0
             && xfer_req === 1'b0 && xfer_req_sync === 1'b0 && command_busy === 1'b0 && xfer_ack === 1'b0
             && xfer_ack_stage === 1'b0 && xfer_ack_sync === 1'b0)) begin
      @(posedge pclk);
      cycles++;
      if (cycles >= SETTLE_LIMIT) begin
        timed_out("the crossing did not come to rest", condition);
        break;
      end
    end
    tracing = 1'b0;
  endtask

  task automatic wait_quad_ready(input string condition);
    int cycles = 0;
    while (quad_ready_rise_ps < 0) begin
      @(posedge pclk);
      cycles++;
      if (cycles >= SETTLE_LIMIT) begin
        timed_out("quad_ready did not rise", condition);
        break;
      end
    end
  endtask

  task automatic wait_recovery_end(input string condition);
    int cycles = 0;
    while (recovery_end_ps < 0) begin
      @(posedge pclk);
      cycles++;
      if (cycles >= SETTLE_LIMIT) begin
        timed_out("the APB target did not leave its recovery", condition);
        break;
      end
    end
  endtask

  // Recovery from the later event
  int early_quad_ready = 0;

  task automatic measure_recovery(input string name, input longint release_ps, input string condition);
    longint later_ps;
    later_ps = (recovery_end_ps > release_ps) ? recovery_end_ps : release_ps;
    if (quad_ready_rise_ps <= later_ps) begin
      early_quad_ready++;
      $display("early quad_ready: %s, rise at %.3f ns, later event at %.3f ns, %s", name,
               quad_ready_rise_ps / 1000.0, later_ps / 1000.0, condition);
      show_trace($sformatf("early quad_ready, %s", condition));
    end
    measure(name, (quad_ready_rise_ps - later_ps) / 1000.0, recovery_bound_pclk * PCLK_PERIOD_PS / 1000.0,
            $sformatf("%s, later event %s", condition, later_name(later_ps != release_ps)));
  endtask

  // presetn reach in pclk edges
  task automatic measure_preset_reach(input string condition);
    int edges = 0;
    int reach_edges = 0;
    int hold_edges = 0;
    while ((reach_edges == 0 || hold_edges == 0) && edges < REACH_LIMIT) begin
      @(posedge pclk);
      edges++;
      wait_ps(SAMPLE_SKEW_PS);
      if (reach_edges == 0 && control_reset_n === 1'b0)
        reach_edges = edges;
      if (hold_edges == 0 && control_reset_n === 1'b0 && target_state === STATE_RECOVER && apb_pready === 1'b0)
        hold_edges = edges;
    end
    if (reach_edges == 0)
      reach_edges = REACH_LIMIT + 1;
    if (hold_edges == 0)
      hold_edges = REACH_LIMIT + 1;
    measure("preset_reach_edges", reach_edges, preset_reach_bound, condition);
    measure("preset_hold_edges", hold_edges, preset_reach_bound, condition);
  endtask

  // Trials
  int trials = 0;
  int rest_errors = 0;
  int reload_ctrl_errors = 0;
  int reload_command_errors = 0;
  int preset_cut_errors = 0;

  function automatic int release_offset_ps(input int index);
    return ((2 * (index % release_offsets) + 1) * PCLK_PERIOD_PS) / (2 * release_offsets);
  endfunction

  task automatic rest_access(input int phase_ps, input string name, input logic [11:0] address,
                             input logic [31:0] data, input int bound);
    longint edge_ps;
    int waits;
    logic error;
    string condition;
    condition = $sformatf("%s, phase %0d ps, %s", name, phase_ps, traffic);
    trials++;
    settle(condition);
    trace_start();
    set_pclk_phase(phase_ps, edge_ps);
    wait_ps(DRIVE_SKEW_PS);
    apb_access(address, data, waits, error, condition);
    if (error !== 1'b0) begin
      rest_errors++;
      $display("error response: %s", condition);
    end
    measure(name, waits, bound, condition);
  endtask

  // rst_n pulse, then one access
  task automatic reload_access(input int phase_ps, input int offset_ps, input int low_ps, input int access_edge,
                               input bit command, input logic [31:0] data);
    longint edge_ps;
    longint release_ps;
    int waits;
    logic error;
    string name;
    string condition;
    if (command)
      name = "reload_command_wait";
    else
      name = "reload_ctrl_wait";
    condition = $sformatf("%s %0d, phase %0d ps, rst_n low %0d ps released %0d ps after a pclk edge, setup edge %0d after the release, %s",
                          access_name(command), data, phase_ps, low_ps, offset_ps, access_edge + 1, traffic);
    trials++;
    settle(condition);
    trace_start();
    set_pclk_phase(phase_ps, edge_ps);
    release_ps = edge_ps + 3 * PCLK_PERIOD_PS + offset_ps;
    wait_until_ps(release_ps - low_ps);
    rst_n = 1'b0;
    wait_until_ps(release_ps);
    rst_n = 1'b1;
    quad_ready_rise_ps = -1;
    if (access_edge > 0) begin
      repeat (access_edge) @(posedge pclk);
      wait_ps(DRIVE_SKEW_PS);
    end
    apb_access(command ? ADDRESS_TABLE_CMD : ADDRESS_CTRL, data, waits, error, condition);
    if (error === 1'b1) begin
      if (command)
        reload_command_errors++;
      else
        reload_ctrl_errors++;
      note({name, "_error"}, waits, condition);
    end
    measure(name, waits, reload_wait_bound, $sformatf("%s, pslverr %b", condition, error));
    wait_quad_ready(condition);
    note("reload_access_recovery_ns", (quad_ready_rise_ps - release_ps) / 1000.0, condition);
  endtask

  task automatic rst_alone(input int phase_ps, input int offset_ps, input int low_ps);
    longint edge_ps;
    longint release_ps;
    string condition;
    condition = $sformatf("rst_n alone, phase %0d ps, low %0d ps, released %0d ps after a pclk edge, %s",
                          phase_ps, low_ps, offset_ps, traffic);
    trials++;
    settle(condition);
    trace_start();
    set_pclk_phase(phase_ps, edge_ps);
    release_ps = edge_ps + 3 * PCLK_PERIOD_PS + offset_ps;
    wait_until_ps(release_ps - low_ps);
    rst_n = 1'b0;
    wait_until_ps(release_ps);
    rst_n = 1'b1;
    quad_ready_rise_ps = -1;
    wait_quad_ready(condition);
    measure_recovery("recovery_rst_alone_ns", release_ps, condition);
  endtask

  // Both resets, rst_n released last
  task automatic rst_last(input int phase_ps, input int offset_ps, input int delay_ps);
    longint edge_ps;
    longint preset_release_ps;
    longint release_ps;
    string condition;
    condition = $sformatf("both resets, presetn released %0d ps after a pclk edge, rst_n %0d ps later, phase %0d ps, %s",
                          offset_ps, delay_ps, phase_ps, traffic);
    trials++;
    settle(condition);
    trace_start();
    set_pclk_phase(phase_ps, edge_ps);
    preset_release_ps = edge_ps + 4 * PCLK_PERIOD_PS + offset_ps;
    release_ps = preset_release_ps + delay_ps;
    wait_until_ps(preset_release_ps - PRESET_LOW_CYCLES * PCLK_PERIOD_PS - PRESET_LOW_EXTRA_PS);
    rst_n = 1'b0;
    presetn = 1'b0;
    recovery_end_ps = -1;
    fork
      measure_preset_reach(condition);
      begin
        wait_until_ps(preset_release_ps);
        presetn = 1'b1;
        wait_until_ps(release_ps);
        rst_n = 1'b1;
        quad_ready_rise_ps = -1;
        wait_recovery_end(condition);
        wait_quad_ready(condition);
      end
    join
    measure_recovery("recovery_rst_last_ns", release_ps, condition);
  endtask

  // Both resets, presetn released last
  task automatic preset_last(input int phase_ps, input int offset_ps, input int gap_ps);
    longint edge_ps;
    longint preset_release_ps;
    longint release_ps;
    string condition;
    condition = $sformatf("both resets, presetn released %0d ps after a pclk edge and %0d ps after rst_n, phase %0d ps, %s",
                          offset_ps, gap_ps, phase_ps, traffic);
    trials++;
    settle(condition);
    trace_start();
    set_pclk_phase(phase_ps, edge_ps);
    preset_release_ps = edge_ps + 4 * PCLK_PERIOD_PS + offset_ps + gap_ps;
    release_ps = preset_release_ps - gap_ps;
    wait_until_ps(release_ps - RESET_LOW_CYCLES * CLK_PERIOD_PS - RESET_LOW_EXTRA_PS);
    rst_n = 1'b0;
    presetn = 1'b0;
    recovery_end_ps = -1;
    fork
      measure_preset_reach(condition);
      begin
        wait_until_ps(release_ps);
        rst_n = 1'b1;
        quad_ready_rise_ps = -1;
        wait_until_ps(preset_release_ps);
        presetn = 1'b1;
        wait_recovery_end(condition);
        wait_quad_ready(condition);
      end
    join
    measure_recovery("recovery_preset_last_ns", release_ps, condition);
  endtask

  // presetn alone, no access
  task automatic preset_alone(input int phase_ps, input int offset_ps, input int low_ps);
    longint edge_ps;
    longint fall_ps;
    int drops_before;
    string condition;
    condition = $sformatf("presetn alone, falling %0d ps after a pclk edge, low %0d ps, phase %0d ps, %s",
                          offset_ps, low_ps, phase_ps, traffic);
    trials++;
    settle(condition);
    trace_start();
    set_pclk_phase(phase_ps, edge_ps);
    fall_ps = edge_ps + PCLK_PERIOD_PS + offset_ps;
    wait_until_ps(fall_ps);
    presetn = 1'b0;
    recovery_end_ps = -1;
    drops_before = quad_ready_drops;
    watching_quad_ready = 1'b1;
    fork
      measure_preset_reach(condition);
      begin
        wait_until_ps(fall_ps + low_ps);
        presetn = 1'b1;
        wait_recovery_end(condition);
        repeat (WATCH_TAIL_CYCLES) @(posedge pclk);
      end
    join
    watching_quad_ready = 1'b0;
    if (quad_ready_drops != drops_before) begin
      $display("quad_ready low in %0d clk cycles: %s", quad_ready_drops - drops_before, condition);
      show_trace($sformatf("quad_ready low, %s", condition));
    end
    note("preset_quad_ready_low_cycles", quad_ready_drops - drops_before, condition);
  endtask

  // presetn during an access
  task automatic preset_during_access(input int phase_ps, input bit command, input int fall_edge,
                                      input int offset_ps);
    longint edge_ps;
    longint fall_ps;
    int waits;
    logic error;
    string condition;
    condition = $sformatf("presetn falling %0d ps after edge %0d of a %s access, phase %0d ps, %s", offset_ps,
                          fall_edge, access_name(command), phase_ps, traffic);
    trials++;
    settle(condition);
    trace_start();
    set_pclk_phase(phase_ps, edge_ps);
    wait_ps(DRIVE_SKEW_PS);
    fall_ps = edge_ps + fall_edge * PCLK_PERIOD_PS + offset_ps;
    fork
      apb_access(command ? ADDRESS_TABLE_CMD : ADDRESS_CTRL, command ? COMMAND_COMMIT : 32'd1, waits, error,
                 condition);
      begin
        wait_until_ps(fall_ps);
        presetn = 1'b0;
        fork
          measure_preset_reach(condition);
          begin
            wait_until_ps(fall_ps + PRESET_LOW_CYCLES * PCLK_PERIOD_PS + offset_ps);
            presetn = 1'b1;
          end
        join
      end
    join
    if (error === 1'b1)
      preset_cut_errors++;
    note("preset_cut_wait", waits, condition);
  endtask

  // Setup writes
  task automatic setup_registers();
    int waits;
    logic error;
    for (int word = 0; word < 8; word++) begin
      @(posedge pclk);
      wait_ps(DRIVE_SKEW_PS);
      apb_access(ADDRESS_TABLE_DATA + 12'(4 * word), 32'h1357_9BDF ^ (32'h0101_0101 * word), waits, error,
                 "TABLE_DATA write");
      note("plain_wait", waits, "TABLE_DATA write");
      if (error !== 1'b0)
        rest_errors++;
    end
    @(posedge pclk);
    wait_ps(DRIVE_SKEW_PS);
    apb_access(ADDRESS_TABLE_ROW, TABLE_ROW_VALUE, waits, error, "TABLE_ROW write");
    note("plain_wait", waits, "TABLE_ROW write");
    if (error !== 1'b0)
      rest_errors++;
  endtask

  // Report
  int failures = 0;

  function automatic void show_count(input string name);
    if (figures.exists(name)) begin
      $display("FIGURE %s_max %0d", name, $rtoi(figures[name].largest));
      $display("FIGURE %s_min %0d", name, $rtoi(figures[name].smallest));
    end
  endfunction

  // Time figures
  function automatic void show_time(input string base, input string kind);
    string name;
    name = {base, "_ns", kind};
    if (figures.exists(name)) begin
      $display("FIGURE %s%s_max_ns %.3f", base, kind, figures[name].largest);
      $display("FIGURE %s%s_max_pclk %.3f", base, kind, figures[name].largest * 1000.0 / PCLK_PERIOD_PS);
      $display("FIGURE %s%s_min_ns %.3f", base, kind, figures[name].smallest);
      $display("FIGURE %s%s_min_pclk %.3f", base, kind, figures[name].smallest * 1000.0 / PCLK_PERIOD_PS);
    end
  endfunction

  function automatic void show_cases(input string name);
    if (figures.exists(name)) begin
      $display("case %s max: %s", name, figures[name].largest_case);
      $display("case %s min: %s", name, figures[name].smallest_case);
    end
  endfunction

  function automatic void verdict(input string name, input bit passed, input string reason);
    if (passed) begin
      $display("PASS %s", name);
    end else begin
      failures++;
      $display("FAIL %s: %s", name, reason);
    end
  endfunction

  function automatic void check_bound(input string check, input string name, input real bound);
    if (!figures.exists(name))
      verdict(check, 1'b0, "unmeasured");
    else
      verdict(check, figures[name].largest <= bound,
              $sformatf("maximum %.3f exceeds %.3f, %s", figures[name].largest, bound, figures[name].largest_case));
  endfunction

  initial begin
    string kinds[3];
    longint start_ps;
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("release_offsets=%d", release_offsets));
    void'($value$plusargs("access_offsets=%d", access_offsets));
    void'($value$plusargs("ctrl_wait_bound=%d", ctrl_wait_bound));
    void'($value$plusargs("command_wait_bound=%d", command_wait_bound));
    void'($value$plusargs("reload_wait_bound=%d", reload_wait_bound));
    void'($value$plusargs("recovery_bound_pclk=%f", recovery_bound_pclk));
    void'($value$plusargs("preset_reach_bound=%d", preset_reach_bound));
    $display("bounds: CTRL %0d, TABLE_CMD %0d, during the reload %0d wait states; recovery %.3f pclk cycles; presetn reach %0d pclk edges",
             ctrl_wait_bound, command_wait_bound, reload_wait_bound, recovery_bound_pclk, preset_reach_bound);
    $display("sweep: %0d phases, %0d release offsets, %0d access offsets", phases, release_offsets, access_offsets);

    // Both resets, then staging
    fork
      begin
        repeat (INITIAL_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (INITIAL_PRESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    settle("initial reset");
    setup_registers();
    start_ps = now_ps();

    // Without and with quads
    for (int pass = 0; pass < 2; pass++) begin
      quads_on = pass == 1;
      if (quads_on)
        traffic = "quads";
      else
        traffic = "no_quads";
      for (int phase = 0; phase < phases; phase++) begin
        int phase_ps;
        phase_ps = (phase * CLK_PERIOD_PS) / phases;

        rest_access(phase_ps, "ctrl_wait", ADDRESS_CTRL, 32'd1, ctrl_wait_bound);
        rest_access(phase_ps, "ctrl_wait", ADDRESS_CTRL, 32'd0, ctrl_wait_bound);
        rest_access(phase_ps, "commit_wait", ADDRESS_TABLE_CMD, COMMAND_COMMIT, command_wait_bound);
        rest_access(phase_ps, "read_wait", ADDRESS_TABLE_CMD, COMMAND_READ, command_wait_bound);

        for (int offset = 0; offset < access_offsets; offset++) begin
          int low_ps;
          low_ps = RESET_LOW_CYCLES * CLK_PERIOD_PS + (offset % 4) * 1700;
          reload_access(phase_ps, release_offset_ps(phase * 7 + offset * 3), low_ps, offset, 1'b0,
                        32'(offset % 2));
          reload_access(phase_ps, release_offset_ps(phase * 7 + offset * 3 + 1), low_ps, offset, 1'b1,
                        (offset % 2 == 0) ? COMMAND_COMMIT : COMMAND_READ);
        end

        for (int offset = 0; offset < release_offsets; offset++)
          rst_alone(phase_ps, release_offset_ps(offset), RESET_LOW_CYCLES * CLK_PERIOD_PS + (offset % 3) * 2300);

        for (int delay = 0; delay < RST_LAST_DELAYS; delay++)
          rst_last(phase_ps, release_offset_ps(phase + delay * 3), delay * 3000 + (phase * 3000) / phases);

        for (int gap = 0; gap < PRESET_LAST_CASES; gap++)
          preset_last(phase_ps, release_offset_ps(phase * 3 + gap * 5),
                      20 * PCLK_PERIOD_PS + (gap * PCLK_PERIOD_PS) / PRESET_LAST_CASES + phase * 13);

        // Fall offsets
        for (int fall = 0; fall < PRESET_ALONE_CASES; fall++) begin
          int offset_ps;
          offset_ps = (fall == 0) ? 1 : (fall == PRESET_ALONE_CASES - 1) ? PCLK_PERIOD_PS - 1
                    : release_offset_ps(phase + fall * (release_offsets / PRESET_ALONE_CASES + 1));
          preset_alone(phase_ps, offset_ps, PRESET_LOW_CYCLES * PCLK_PERIOD_PS + fall * 1300);
        end

        for (int access = 0; access < PRESET_ACCESS_CASES; access++)
          preset_during_access(phase_ps, access % 2 == 1, (phase + access * 3) % 10,
                               release_offset_ps(phase * 5 + access));
      end
    end
    quads_on = 1'b0;
    settle("end");

    // Figures
    $display("trials: %0d, swept %.3f us", trials, (now_ps() - start_ps) / 1.0e6);
    $display("FIGURE quads_accepted %0d", quads_accepted);
    show_count("plain_wait");
    kinds = '{"", "_no_quads", "_quads"};
    foreach (kinds[i]) begin
      show_count({"ctrl_wait", kinds[i]});
      show_count({"commit_wait", kinds[i]});
      show_count({"read_wait", kinds[i]});
      show_count({"reload_ctrl_wait", kinds[i]});
      show_count({"reload_command_wait", kinds[i]});
      show_count({"reload_ctrl_wait_error", kinds[i]});
      show_count({"reload_command_wait_error", kinds[i]});
    end
    $display("FIGURE reload_ctrl_trials %0d", figures.exists("reload_ctrl_wait") ? figures["reload_ctrl_wait"].count : 0);
    $display("FIGURE reload_ctrl_errors %0d", reload_ctrl_errors);
    $display("FIGURE reload_command_trials %0d",
             figures.exists("reload_command_wait") ? figures["reload_command_wait"].count : 0);
    $display("FIGURE reload_command_errors %0d", reload_command_errors);
    foreach (kinds[i]) begin
      show_time("recovery_rst_alone", kinds[i]);
      show_time("recovery_rst_last", kinds[i]);
      show_time("recovery_preset_last", kinds[i]);
      show_time("reload_access_recovery", kinds[i]);
    end
    show_count("preset_quad_ready_low_cycles");
    show_count("preset_reach_edges");
    show_count("preset_hold_edges");
    show_count("preset_cut_wait");
    $display("FIGURE preset_cut_errors %0d", preset_cut_errors);
    $display("FIGURE rest_errors %0d", rest_errors);
    $display("FIGURE early_quad_ready %0d", early_quad_ready);
    $display("FIGURE timeouts %0d", timeouts);

    show_cases("ctrl_wait");
    show_cases("commit_wait");
    show_cases("read_wait");
    show_cases("reload_ctrl_wait");
    show_cases("reload_command_wait");
    show_cases("recovery_rst_alone_ns");
    show_cases("recovery_rst_last_ns");
    show_cases("recovery_preset_last_ns");
    show_cases("reload_access_recovery_ns");

    // Checks
    check_bound("plain_wait", "plain_wait", 0);
    check_bound("ctrl_wait", "ctrl_wait", ctrl_wait_bound);
    check_bound("commit_wait", "commit_wait", command_wait_bound);
    check_bound("read_wait", "read_wait", command_wait_bound);
    verdict("rest_errors", rest_errors == 0, $sformatf("%0d accesses at rest ended with apb_pslverr", rest_errors));
    check_bound("reload_ctrl_wait", "reload_ctrl_wait", reload_wait_bound);
    check_bound("reload_command_wait", "reload_command_wait", reload_wait_bound);
    check_bound("recovery_rst_alone", "recovery_rst_alone_ns", recovery_bound_pclk * PCLK_PERIOD_PS / 1000.0);
    check_bound("recovery_rst_last", "recovery_rst_last_ns", recovery_bound_pclk * PCLK_PERIOD_PS / 1000.0);
    check_bound("recovery_preset_last", "recovery_preset_last_ns", recovery_bound_pclk * PCLK_PERIOD_PS / 1000.0);
    // An access decoded at the edge where the reload would start holds it back by one pclk edge
    check_bound("reload_access_recovery", "reload_access_recovery_ns",
                (recovery_bound_pclk + 1.0) * PCLK_PERIOD_PS / 1000.0);
    verdict("recovery_order", early_quad_ready == 0,
            $sformatf("quad_ready rose before the later release event %0d times", early_quad_ready));
    check_bound("preset_quad_ready", "preset_quad_ready_low_cycles", 0);
    check_bound("preset_reach", "preset_reach_edges", preset_reach_bound);
    check_bound("preset_hold", "preset_hold_edges", preset_reach_bound);
    verdict("completion", timeouts == 0, $sformatf("%0d trials timed out", timeouts));

    if (failures > 0) begin
      $error("%0d bound checks failed", failures);
      $display("BOUNDS FAIL");
    end else begin
      $display("BOUNDS PASS");
    end
    $finish;
  end

endmodule
