// Bring-up bench of cps_tile alone, driven from the files that run_tile.sh writes into build/tile/cases
`timescale 1ps / 1ps

module tile_tb;
  import cps_pkg::*;
  import cps_tile_pkg::*;

  localparam int QUADS = 256;
  localparam int HALF_PERIOD = 417;
  localparam int WATCHDOG_CYCLES = 20000;

  // Stimulus and expected results, one quad a row
  logic [PAYLOAD_BITS-1:0] payloads [QUADS];
  logic [RESULT_BITS-1:0]  expected [QUADS];
  logic [31:0]             gaps [QUADS];
  logic [31:0]             resets [QUADS];
  logic [31:0]             quad_count [1];

  initial begin
    $readmemh("build/tile/cases/payloads.hex", payloads);
    $readmemh("build/tile/cases/expected.hex", expected);
    $readmemh("build/tile/cases/gaps.hex", gaps);
    $readmemh("build/tile/cases/resets.hex", resets);
    $readmemh("build/tile/cases/count.hex", quad_count);
  end

  // Clock
  logic clk;

  initial begin
    clk = 1'b0;
    forever begin
      #HALF_PERIOD clk = ~clk;
    end
  end

  // Tile
  logic                   rst_n;
  logic                   bc_wake;
  logic                   bc_sel;
  logic [BEAT_BITS-1:0]   bc_data;
  logic                   tr_valid;
  logic [RESULT_BITS-1:0] tr_data;
  logic [3:0]             scan_out;

  cps_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  (4'd0),
    .scan_out (scan_out),
    .bc_wake  (bc_wake),
    .bc_sel   (bc_sel),
    .bc_data  (bc_data),
    .tr_valid (tr_valid),
    .tr_data  (tr_data)
  );

  // Edge counter and the beat-0 edge of each quad in flight
  int edge_number;
  int sent;
  int next_result;
  int checked;
  int dropped;
  int failures;
  int latency;
  int beat0_edge [QUADS];

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  // Driver: inputs change on the falling edge, so every input is stable at the rising edge that takes it.
  // Between beats the bus carries other tiles' traffic, here random bits.
  task automatic other_traffic();
    logic [32*((BEAT_BITS + 31) / 32)-1:0] noise;

    for (int word = 0; word < (BEAT_BITS + 31) / 32; word++) begin
      noise[32*word +: 32] = $urandom;
    end
    bc_data = noise[BEAT_BITS-1:0];
  endtask

  task automatic idle_cycles(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      bc_wake = 1'b0;
      bc_sel = 1'b0;
      other_traffic();
    end
  endtask

  task automatic send_quad(input int index);
    logic [2*BEAT_BITS-1:0] payload;

    payload = {{(2*BEAT_BITS - PAYLOAD_BITS){1'b0}}, payloads[index]};
    @(negedge clk);
    bc_wake = 1'b1;
    bc_sel = 1'b0;
    other_traffic();
    @(negedge clk);
    bc_wake = 1'b0;
    bc_sel = 1'b1;
    bc_data = payload[BEAT_BITS-1:0];
    beat0_edge[index] = edge_number + 1;
    @(negedge clk);
    bc_sel = 1'b0;
    bc_data = payload[2*BEAT_BITS-1:BEAT_BITS];
  endtask

  initial begin
    edge_number = 0;
    sent = 0;
    next_result = 0;
    checked = 0;
    dropped = 0;
    failures = 0;
    latency = -1;
    rst_n = 1'b0;
    bc_wake = 1'b0;
    bc_sel = 1'b0;
    bc_data = '0;
    idle_cycles(4);
    rst_n = 1'b1;
    idle_cycles(3);

    for (int i = 0; i < quad_count[0]; i++) begin
      // A reset in mid-traffic drops the quads in flight
      if (resets[i] != 0) begin
        idle_cycles(resets[i]);
        rst_n = 1'b0;
        idle_cycles(3);
        dropped = dropped + sent - next_result;
        next_result = sent;
        rst_n = 1'b1;
      end
      send_quad(i);
      sent = sent + 1;
      idle_cycles(gaps[i]);
    end

    idle_cycles(TILE_LATENCY + 8);
    $display("quads %0d, checked %0d, dropped by reset %0d, failures %0d, latency %0d", sent, checked, dropped,
             failures, latency);
    if (failures == 0 && checked + dropped == sent && latency == TILE_LATENCY) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Checker, sampling on the falling edge
  always @(negedge clk) begin
    if (rst_n && tr_valid) begin
      if (next_result >= sent) begin
        $display("result with no quad in flight at edge %0d", edge_number);
        failures = failures + 1;
      end else begin
        latency = edge_number - beat0_edge[next_result];
        $display("quad %0d latency %0d result %0112h", next_result, latency, tr_data);
        if (tr_data !== expected[next_result]) begin
          $display("quad %0d expected       %0112h", next_result, expected[next_result]);
          failures = failures + 1;
        end
        if (latency != TILE_LATENCY) begin
          $display("quad %0d latency %0d, not %0d", next_result, latency, TILE_LATENCY);
          failures = failures + 1;
        end
        next_result = next_result + 1;
        checked = checked + 1;
      end
    end
    if (!tr_valid && tr_data != '0) begin
      $display("tr_data not zero while tr_valid is low at edge %0d", edge_number);
      failures = failures + 1;
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
