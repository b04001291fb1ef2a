// Self-checking bench for the FP32 units, driven from tests/cases/unit_fp
module fp_tb;
  import cps_fp_pkg::*;

  localparam int DEPTH = 32768;

  // The clock stops after the last check, so the run ends without a $finish message.
  logic clk;
  logic running;

  initial begin
    clk = 1'b0;
    running = 1'b1;
    while (running) begin
      #5 clk = ~clk;
    end
  end

  // Vectors
  // Rows past the end of a file keep the all-ones fill, which no vector can equal
  // because every expected result of all ones would be a non-canonical NaN.
  logic [95:0] fmul_vectors [DEPTH];
  logic [95:0] fadd_vectors [DEPTH];
  logic [63:0] frcp_vectors [DEPTH];
  logic [175:0] plane_vectors [DEPTH];
  int          fmul_count;
  int          fadd_count;
  int          frcp_count;
  int          plane_count;

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      fmul_vectors[i] = '1;
      fadd_vectors[i] = '1;
      frcp_vectors[i] = '1;
      plane_vectors[i] = '1;
    end
    $readmemh("tests/cases/unit_fp/fmul.hex", fmul_vectors);
    $readmemh("tests/cases/unit_fp/fadd.hex", fadd_vectors);
    $readmemh("tests/cases/unit_fp/frcp.hex", frcp_vectors);
    $readmemh("tests/cases/unit_fp/plane.hex", plane_vectors);
    fmul_count = 0;
    while (fmul_count < DEPTH && fmul_vectors[fmul_count] != '1) begin
      fmul_count++;
    end
    fadd_count = 0;
    while (fadd_count < DEPTH && fadd_vectors[fadd_count] != '1) begin
      fadd_count++;
    end
    frcp_count = 0;
    while (frcp_count < DEPTH && frcp_vectors[frcp_count] != '1) begin
      frcp_count++;
    end
    plane_count = 0;
    while (plane_count < DEPTH && plane_vectors[plane_count] != '1) begin
      plane_count++;
    end
  end

  // Units
  logic [31:0] fmul_a;
  logic [31:0] fmul_b;
  logic [31:0] fmul_result;

  cps_fmul u_fmul (
    .clk    (clk),
    .a      (fmul_a),
    .b      (fmul_b),
    .result (fmul_result)
  );

  logic [31:0] fadd_a;
  logic [31:0] fadd_b;
  logic [31:0] fadd_result;

  cps_fadd u_fadd (
    .clk    (clk),
    .a      (fadd_a),
    .b      (fadd_b),
    .result (fadd_result)
  );

  logic [31:0] frcp_a;
  logic [31:0] frcp_result;

  cps_frcp u_frcp (
    .clk    (clk),
    .a      (frcp_a),
    .result (frcp_result)
  );

  logic [31:0] plane_a;
  logic [31:0] plane_b;
  logic [31:0] plane_c;
  logic [23:0] plane_x;
  logic [23:0] plane_y;
  logic [31:0] plane_result;

  cps_plane_eval u_plane (
    .clk    (clk),
    .a      (plane_a),
    .b      (plane_b),
    .c      (plane_c),
    .x      (plane_x[20:0]),
    .y      (plane_y[20:0]),
    .result (plane_result)
  );

  // Drive and check
  // Each falling edge checks the result of the vector driven LATENCY cycles earlier
  // and then drives the next vector.
  int passed;
  int failed;
  int fmul_failed;
  int fadd_failed;
  int frcp_failed;
  int plane_failed;

  task automatic report_mismatch(input string unit, input int index, input logic [31:0] got,
                                 input logic [31:0] expected, input int unit_failed);
    if (unit_failed <= 10) begin
      $display("%s vector %0d: got %h, expected %h", unit, index, got, expected);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    fmul_failed = 0;
    fadd_failed = 0;
    frcp_failed = 0;
    plane_failed = 0;

    for (int cycle = 0; cycle <= DEPTH + 16; cycle++) begin
      int index;

      @(negedge clk);

      index = cycle - FMUL_LATENCY;
      if (index >= 0 && index < fmul_count) begin
        if (fmul_result === fmul_vectors[index][31:0]) begin
          passed++;
        end else begin
          failed++;
          fmul_failed++;
          report_mismatch("fmul", index, fmul_result, fmul_vectors[index][31:0], fmul_failed);
        end
      end
      {fmul_a, fmul_b} = cycle < fmul_count ? fmul_vectors[cycle][95:32] : 64'd0;

      index = cycle - FADD_LATENCY;
      if (index >= 0 && index < fadd_count) begin
        if (fadd_result === fadd_vectors[index][31:0]) begin
          passed++;
        end else begin
          failed++;
          fadd_failed++;
          report_mismatch("fadd", index, fadd_result, fadd_vectors[index][31:0], fadd_failed);
        end
      end
      {fadd_a, fadd_b} = cycle < fadd_count ? fadd_vectors[cycle][95:32] : 64'd0;

      index = cycle - FRCP_LATENCY;
      if (index >= 0 && index < frcp_count) begin
        if (frcp_result === frcp_vectors[index][31:0]) begin
          passed++;
        end else begin
          failed++;
          frcp_failed++;
          report_mismatch("frcp", index, frcp_result, frcp_vectors[index][31:0], frcp_failed);
        end
      end
      frcp_a = cycle < frcp_count ? frcp_vectors[cycle][63:32] : 32'd0;

      index = cycle - PLANE_LATENCY;
      if (index >= 0 && index < plane_count) begin
        if (plane_result === plane_vectors[index][31:0]) begin
          passed++;
        end else begin
          failed++;
          plane_failed++;
          report_mismatch("plane", index, plane_result, plane_vectors[index][31:0], plane_failed);
        end
      end
      {plane_a, plane_b, plane_c, plane_x, plane_y} = cycle < plane_count ? plane_vectors[cycle][175:32] : 144'd0;
    end

    $display("fmul: %0d vectors, %0d mismatches", fmul_count, fmul_failed);
    $display("fadd: %0d vectors, %0d mismatches", fadd_count, fadd_failed);
    $display("frcp: %0d vectors, %0d mismatches", frcp_count, frcp_failed);
    $display("plane: %0d vectors, %0d mismatches", plane_count, plane_failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "FP unit mismatches");
    end
    running = 1'b0;
  end

endmodule
