// Bring-up bench of cps_top
`timescale 1ps / 1ps

module top_smoke_tb;

  import cps_pkg::*;

  localparam int CLK_HALF = 417;
  localparam int PCLK_HALF = 2500;
  localparam int QUADS = 40;
  localparam int LATE_QUADS = 12;
  localparam int MAX_LATENCY = 37;
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_TABLE_ROW = 12'h008;
  localparam logic [11:0] ADDRESS_TABLE_CMD = 12'h00C;
  localparam logic [11:0] ADDRESS_TABLE_DATA = 12'h010;

  // Row 5 is bank 0, rate 1, MSAA 1
  localparam int TEST_ROW = 5;

  logic                   clk = 1'b0;
  logic                   pclk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   presetn = 1'b0;
  logic                   quad_valid = 1'b0;
  logic                   quad_ready;
  logic [11:0]            quad_x = '0;
  logic [11:0]            quad_y = '0;
  logic [2:0]             quad_rate = '0;
  logic [1:0]             quad_msaa = '0;
  logic [7:0]             quad_prim = '0;
  logic [255:0]           quad_cover = '0;
  logic                   prim_valid = 1'b0;
  logic                   prim_ready;
  logic [7:0]             prim_index = '0;
  logic [RECORD_BITS-1:0] prim_record = '0;
  logic                   res_valid;
  logic [RESULT_BITS-1:0] res_data;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [TILES:0]         scan_out;

  cps_top u_top (
    .clk        (clk),
    .rst_n      (rst_n),
    .quad_valid (quad_valid),
    .quad_ready (quad_ready),
    .quad_x     (quad_x),
    .quad_y     (quad_y),
    .quad_rate  (quad_rate),
    .quad_msaa  (quad_msaa),
    .quad_prim  (quad_prim),
    .quad_cover (quad_cover),
    .prim_valid (prim_valid),
    .prim_ready (prim_ready),
    .prim_index (prim_index),
    .prim_record(prim_record),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  always #CLK_HALF clk = !clk;
  always #PCLK_HALF pclk = !pclk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    check(!error, $sformatf("APB write to %h completes without error", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    check(!error, $sformatf("APB read of %h completes without error", address));
  endtask

  // Cycle count and the log of accepted quads and records
  int              cycle = 0;
  int              accepted = 0;
  int              returned = 0;
  int              accept_cycle [QUADS + LATE_QUADS];
  logic [36:0]     accept_fields [QUADS + LATE_QUADS];
  logic [255:0]    expected_record [QUADS + LATE_QUADS];
  int              latency = -1;
  int              record_cycle = -10;
  logic [255:0]    record_now [256];
  logic [255:0]    record_next [256];
  logic [127:0]    row_expected = '0;
  bit              row_written = 1'b0;
  int              same_edge = 0;

  always @(posedge clk) begin
    if (cycle == record_cycle + 1) begin
      check(!quad_ready, "quad_ready is low in the cycle after an accepted record");
      check(!prim_ready, "prim_ready is low in the cycle after an accepted record");
    end

    // A quad accepted at the same edge as a record for its index takes the new record
    record_next = record_now;
    if (prim_valid && prim_ready) begin
      record_cycle = cycle;
      record_next[prim_index] = prim_record[255:0];
    end
    if (quad_valid && quad_ready) begin
      accept_cycle[accepted] = cycle;
      accept_fields[accepted] = {quad_prim, quad_msaa, quad_rate, quad_y, quad_x};
      expected_record[accepted] = record_next[quad_prim];
      if (prim_valid && prim_ready && prim_index == quad_prim) begin
        same_edge++;
      end
      accepted++;
    end
    record_now = record_next;

    if (res_valid) begin
      if (returned >= accepted) begin
        check(1'b0, "a result belongs to an accepted quad");
      end else begin
        if (latency < 0) begin
          latency = cycle - 1 - accept_cycle[returned];
        end
        check(cycle - 1 - accept_cycle[returned] == latency, $sformatf("quad %0d has the latency of the first", returned));
        check(res_data[420:384] == accept_fields[returned], $sformatf("quad %0d returns in order", returned));
        check(res_data[255:0] == expected_record[returned], $sformatf("quad %0d carries its record", returned));
        if (row_written) begin
          check(res_data[383:256] == row_expected, $sformatf("quad %0d carries its table row", returned));
        end
      end
      returned++;
    end else if (rst_n) begin
      check(res_data == '0, "res_data is zero while res_valid is low");
    end
    cycle++;
  end

  // Offer one record and wait for it to be accepted
  task automatic send_record(input logic [7:0] index, input logic [RECORD_BITS-1:0] value);
    @(negedge clk);
    prim_valid = 1'b1;
    prim_index = index;
    prim_record = value;
    do begin
      @(posedge clk);
    end while (!prim_ready);
    @(negedge clk);
    prim_valid = 1'b0;
  endtask

  // Offer one quad and wait for it to be accepted
  task automatic send_quad(input int number, input logic [7:0] prim);
    @(negedge clk);
    quad_valid = 1'b1;
    quad_x = 12'(number);
    quad_y = 12'(3 * number);
    quad_rate = 3'd1;
    quad_msaa = 2'd1;
    quad_prim = prim;
    quad_cover = {8{32'(number)}};
    do begin
      @(posedge clk);
    end while (!quad_ready);
  endtask

  logic [31:0] value;
  logic        error;
  logic [255:0] part;

  initial begin
    for (int index = 0; index < 256; index++) begin
      record_now[index] = 'x;
    end

    // Both resets, released at different times
    repeat (10) @(posedge pclk);
    presetn = 1'b1;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;

    wait (quad_ready);
    check(prim_ready, "prim_ready rises with quad_ready");

    // STATUS follows the compute domain through a synchronizer
    repeat (3) @(posedge pclk);
    apb_read(ADDRESS_STATUS, value);
    check(value == 32'h2, $sformatf("STATUS shows the compute domain ready on bank 0 (%h)", value));
    apb_read(ADDRESS_CTRL, value);
    check(value == 32'h0, "CTRL.BANK is 0 after both resets");

    // Table part 0 of row 5: commit, clear the staging, read back
    for (int word = 0; word < 8; word++) begin
      part[32*word +: 32] = 32'h1000_0000 * (word + 1) + 32'h0123_4567;
    end
    apb_write(ADDRESS_TABLE_ROW, 32'(TEST_ROW));
    for (int word = 0; word < 8; word++) begin
      apb_write(ADDRESS_TABLE_DATA + 12'(4 * word), part[32*word +: 32]);
    end
    apb_write(ADDRESS_TABLE_CMD, 32'd1);
    row_expected = part[127:0];
    row_written = 1'b1;
    for (int word = 0; word < 8; word++) begin
      apb_write(ADDRESS_TABLE_DATA + 12'(4 * word), 32'd0);
    end
    apb_write(ADDRESS_TABLE_CMD, 32'd2);
    for (int word = 0; word < 8; word++) begin
      apb_read(ADDRESS_TABLE_DATA + 12'(4 * word), value);
      check(value == part[32*word +: 32], $sformatf("TABLE_DATA%0d reads back the committed part", word));
    end
    apb_access(1'b1, ADDRESS_TABLE_CMD, 32'd3, value, error);
    check(error, "TABLE_CMD 3 completes with an error");

    // Records before traffic
    send_record(8'd3, {16{32'hA5A5_0003}});
    send_record(8'd7, {16{32'h5A5A_0007}});

    // Quads, one record meeting a quad on its index at the same edge
    fork
      begin
        for (int number = 0; number < QUADS; number++) begin
          send_quad(number, (number % 3 == 0) ? 8'd7 : 8'd3);
        end
        @(negedge clk);
        quad_valid = 1'b0;
      end
      begin
        repeat (12) @(posedge clk);
        send_record(8'd3, {16{32'hC3C3_0103}});
      end
      begin
        repeat (6) @(posedge pclk);
        apb_write(ADDRESS_TABLE_CMD, 32'd1);
      end
    join

    repeat (MAX_LATENCY + 8) @(posedge clk);
    check(returned == QUADS, $sformatf("every quad returns (%0d of %0d)", returned, QUADS));
    check(latency > 0 && latency <= MAX_LATENCY, $sformatf("latency %0d is within the bound", latency));

    // Switch to bank 1 and start rewriting bank 0
    row_written = 1'b0;
    apb_write(ADDRESS_CTRL, 32'd1);
    repeat (3) @(posedge pclk);
    apb_read(ADDRESS_STATUS, value);
    check(value == 32'h3, $sformatf("STATUS shows bank 1 after the CTRL write (%h)", value));
    apb_write(ADDRESS_TABLE_ROW, 32'(TEST_ROW));
    apb_write(ADDRESS_TABLE_DATA, 32'hDEAD_BEEF);

    // presetn alone, with quads going on; the first access follows at once
    fork
      begin
        for (int number = QUADS; number < QUADS + LATE_QUADS; number++) begin
          send_quad(number, 8'd7);
        end
        @(negedge clk);
        quad_valid = 1'b0;
      end
      begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
        apb_read(ADDRESS_CTRL, value);
        check(value == 32'h1, $sformatf("CTRL.BANK reads 1 after presetn alone (%h)", value));
      end
    join
    apb_read(ADDRESS_STATUS, value);
    check(value == 32'h3, $sformatf("the compute domain stays on bank 1 through presetn (%h)", value));
    apb_read(ADDRESS_TABLE_ROW, value);
    check(value == 32'h0, "TABLE_ROW is 0 after presetn");
    apb_read(ADDRESS_TABLE_DATA, value);
    check(value == 32'hDEAD_BEEF, "TABLE_DATA keeps its contents through presetn");
    repeat (MAX_LATENCY + 8) @(posedge clk);
    check(returned == QUADS + LATE_QUADS, $sformatf("quads accepted around presetn return (%0d)", returned));

    // rst_n alone: the compute domain comes back on bank 1
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    check(!quad_ready && !prim_ready, "both readys are low in the compute domain's reset");
    rst_n = 1'b1;
    wait (quad_ready);
    repeat (3) @(posedge pclk);
    apb_read(ADDRESS_STATUS, value);
    check(value == 32'h3, $sformatf("the compute domain reloads bank 1 after rst_n alone (%h)", value));

    $display("latency_cycles %0d", latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top smoke bench failed");
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "top smoke bench timed out");
  end

endmodule
