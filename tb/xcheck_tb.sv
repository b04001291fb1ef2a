// Four-state run of cps_top: no control output and no bit of res_data is unknown after reset, idle and with traffic
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 0.833;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;

  // The APB domain's recovery takes up to 16 pclk cycles, some 100 clk cycles
  localparam int IDLE_CYCLES = 200;
  localparam int TAIL_CYCLES = 64;
  localparam int RESULT_WAIT_CYCLES = 100;
  localparam int APB_WAIT_CYCLES = 64;
  localparam int SHOWN_UNKNOWNS = 10;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_TABLE_ROW = 12'h008;
  localparam logic [11:0] ADDRESS_TABLE_CMD = 12'h00C;
  localparam logic [11:0] ADDRESS_TABLE_DATA = 12'h010;
  localparam logic [31:0] COMMAND_COMMIT = 32'd1;

  // 4x4 coarse pixels with 4x MSAA, 64 samples each, in bank 0: row 4 * 6 + 2
  localparam logic [2:0] QUAD_RATE = 3'd6;
  localparam logic [1:0] QUAD_MSAA = 2'd2;
  localparam int TABLE_ROW = 26;
  localparam logic [7:0] PRIMITIVE = 8'd5;
  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;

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

  // Clocks
  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0) clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  // pclk starts at an odd offset, so its edges drift against clk
  initial begin
    #1.371;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0) pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // Unknown outputs, sampled between the edges of clk
  bit watching = 1'b0;
  int watched_cycles = 0;
  int unknowns = 0;
  int failures = 0;
  string phase = "reset";

  task automatic note_unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= SHOWN_UNKNOWNS)
      $display("unknown %s = %s at %.3f ns, %s", name, value, $realtime, phase);
  endtask

  always @(negedge clk) begin
    if (watching) begin
      watched_cycles++;
      if ($isunknown(quad_ready))
        note_unknown("quad_ready", $sformatf("%b", quad_ready));
      if ($isunknown(prim_ready))
        note_unknown("prim_ready", $sformatf("%b", prim_ready));
      if ($isunknown(res_valid))
        note_unknown("res_valid", $sformatf("%b", res_valid));
      if ($isunknown(res_data))
        note_unknown("res_data", $sformatf("%h", res_data));
      if ($isunknown(apb_pready))
        note_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr))
        note_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  task automatic fail(input string text);
    failures++;
    $display("failed: %s", text);
  endtask

  // APB access; inputs change after the rising edge, and the wait for pready is bounded
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic error);
    int cycles;
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_WAIT_CYCLES);
    error = (apb_pready === 1'b1) ? apb_pslverr : 1'b1;
    if (apb_pready !== 1'b1)
      fail($sformatf("APB access to %h did not complete in %0d pclk cycles", address, APB_WAIT_CYCLES));
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Table row: entry k at offset (5k mod 16, 11k mod 16) with rank k
  function automatic logic [1023:0] table_row();
    logic [1023:0] row = '0;
    for (int k = 0; k < 64; k++)
      row[14*k +: 14] = {6'(k), 4'((11 * k) % 16), 4'((5 * k) % 16)};
    return row;
  endfunction

  // Record: open edges (A = B = 0, C = 1) and the planes 1/w = 1, b1 = x and b2 = y
  function automatic logic [511:0] record();
    logic [511:0] bits = '0;
    for (int e = 0; e < 3; e++)
      bits[72*e+32 +: 40] = 40'd1;
    bits[311:280] = FP32_ONE;
    bits[343:312] = FP32_ONE;
    bits[471:440] = FP32_ONE;
    return bits;
  endfunction

  task automatic write_table_row();
    logic [1023:0] row = table_row();
    logic error;
    for (int part = 0; part < 4; part++) begin
      for (int word = 0; word < 8; word++) begin
        apb_access(1'b1, ADDRESS_TABLE_DATA + 12'(4 * word), row[256*part + 32*word +: 32], error);
        if (error !== 1'b0)
          fail($sformatf("TABLE_DATA%0d write ended with an error", word));
      end
      apb_access(1'b1, ADDRESS_TABLE_ROW, {22'd0, 2'(part), 2'd0, 6'(TABLE_ROW)}, error);
      if (error !== 1'b0)
        fail("TABLE_ROW write ended with an error");
      apb_access(1'b1, ADDRESS_TABLE_CMD, COMMAND_COMMIT, error);
      if (error !== 1'b0)
        fail($sformatf("commit of part %0d ended with an error", part));
    end
  endtask

  task automatic write_record();
    @(negedge clk);
    prim_index = PRIMITIVE;
    prim_record = record();
    prim_valid = 1'b1;
    do
      @(posedge clk);
    while (prim_ready !== 1'b1);
    @(negedge clk);
    prim_valid = 1'b0;
  endtask

  int quads_accepted = 0;
  int results = 0;

  always @(posedge clk) begin
    if (quad_valid === 1'b1 && quad_ready === 1'b1)
      quads_accepted++;
    if (res_valid === 1'b1)
      results++;
  end

  task automatic offer_quad();
    @(negedge clk);
    quad_x = 12'd100;
    quad_y = 12'd200;
    quad_rate = QUAD_RATE;
    quad_msaa = QUAD_MSAA;
    quad_prim = PRIMITIVE;
    quad_cover = {64'h0000_0000_0000_0000, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0F0F_0F0F_0000_0001, 64'h8000_0000_00FF_0000};
    quad_valid = 1'b1;
    do
      @(posedge clk);
    while (quad_ready !== 1'b1);
    @(negedge clk);
    quad_valid = 1'b0;
  endtask

  initial begin
    logic error;

    // both resets, then watch from the later release
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    watching = 1'b1;

    // no traffic
    phase = "idle after reset";
    repeat (IDLE_CYCLES) @(negedge clk);

    // The memories start unknown, so the quad's table row and record are written first, or its result would be too.
    phase = "table and record writes";
    write_table_row();
    write_record();

    // one quad and one APB access, then its result
    phase = "quad and APB access";
    fork
      offer_quad();
      begin
        apb_access(1'b1, ADDRESS_CTRL, 32'd0, error);
        if (error !== 1'b0)
          fail("CTRL write ended with an error");
      end
    join
    phase = "result";
    fork : wait_result
      wait (results > 0);
      repeat (RESULT_WAIT_CYCLES) @(negedge clk);
    join_any
    disable wait_result;
    phase = "idle after the result";
    repeat (TAIL_CYCLES) @(negedge clk);

    if (quads_accepted != 1)
      fail($sformatf("%0d quads accepted, expected 1", quads_accepted));
    if (results != 1)
      fail($sformatf("%0d results seen, expected 1", results));
    if (unknowns > 0)
      fail($sformatf("%0d unknown output values", unknowns));

    $display("xcheck: %0d clk cycles watched, %0d unknown output values", watched_cycles, unknowns);
    if (failures > 0) begin
      $error("xcheck failed");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
