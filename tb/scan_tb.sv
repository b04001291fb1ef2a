// Scan shift through every chain of a routed cps_tile, or of cps_top with SCAN_TOP defined
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;
  localparam int WINDOW = 128;
  localparam int MARGIN = 64;

`ifdef SCAN_TOP
  localparam string LEVEL = "top";
  localparam int CHAINS = 9;
  localparam bit [CHAINS-1:0] ON_PCLK = 9'b1_0000_0000;
`else
  localparam string LEVEL = "tile";
  localparam int CHAINS = 4;
  localparam bit [CHAINS-1:0] ON_PCLK = '0;
`endif

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are held at zero and resets released, since shift must not depend on them.
`ifdef SCAN_TOP
  cps_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .quad_valid  (1'b0),
    .quad_x      ('0),
    .quad_y      ('0),
    .quad_rate   ('0),
    .quad_msaa   ('0),
    .quad_prim   ('0),
    .quad_cover  ('0),
    .prim_valid  (1'b0),
    .prim_index  ('0),
    .prim_record ('0),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  cps_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .bc_wake   (1'b0),
    .bc_sel    (1'b0),
    .bc_data   ('0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int expected [CHAINS];
  int measured [CHAINS];
  bit inverting [CHAINS];
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  int flops;
  int longest [2] = '{0, 0};
  int total = 0;
  int failed = 0;

  // pattern source, one xorshift generator a chain
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Shift the chains of one clock for a number of cycles. The input is set in the low phase and the output sampled
  // just before the rising edge, so a chain of L flops shows input k at output k + L.
  task automatic shift(bit use_pclk, int cycles);
    repeat (cycles) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_PCLK[chain] == use_pclk) begin
          scan_in[chain] = next_bit(chain);
          sent[chain].push_back(scan_in[chain]);
        end
      end
      #(PERIOD_NS / 8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_PCLK[chain] == use_pclk) begin
          seen[chain].push_back(scan_out[chain]);
        end
      end
      #(PERIOD_NS / 8);
      if (use_pclk) pclk = 1'b1;
      else clk = 1'b1;
      #(PERIOD_NS / 2);
      if (use_pclk) pclk = 1'b0;
      else clk = 1'b0;
    end
  endtask

  // The delay and polarity at which the last WINDOW outputs repeat the input, or -1 where none does
  task automatic measure(int chain);
    int count = seen[chain].size();
    measured[chain] = -1;
    for (int delay = 0; delay <= count - WINDOW && measured[chain] < 0; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int k = count - WINDOW; k < count && match; k++) begin
          match = seen[chain][k] === (sent[chain][k - delay] ^ polarity[0]);
        end
        if (match) begin
          measured[chain] = delay;
          inverting[chain] = polarity[0];
          break;
        end
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "no expected length for chain %0d (+length%0d=N)", chain, chain);
      end
      if (expected[chain] > longest[ON_PCLK[chain]]) longest[ON_PCLK[chain]] = expected[chain];
    end
    if ($value$plusargs($sformatf("length%0d=%%d", CHAINS), longest[0])) begin
      $fatal(1, "more expected lengths than the %0d chains", CHAINS);
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "no scan flop count (+flops=N)");
    end

    // Each clock shifts alone, so that a flop on the other clock stops its chain.
    for (int use_pclk = 0; use_pclk < 2; use_pclk++) begin
      if (longest[use_pclk] > 0) begin
        shift(use_pclk[0], longest[use_pclk] + MARGIN + WINDOW);
      end
    end

    // verdict per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock;
      bit odd;
      clock = ON_PCLK[chain] ? "pclk" : "clk";
      odd = expected[chain] % 2;
      measure(chain);
      if (measured[chain] < 0) begin
        $display("chain %0d %s: no copy of the input at scan_out, expected %0d flops", chain, clock, expected[chain]);
        failed++;
        continue;
      end
      total += measured[chain];
      $display("chain %0d %s: %0d flops, %s, expected %0d flops, %s", chain, clock, measured[chain],
               inverting[chain] ? "inverting" : "not inverting", expected[chain], odd ? "inverting" : "not inverting");
      if (measured[chain] != expected[chain] || inverting[chain] != odd) failed++;
    end

    // Every scan flop of the netlist must sit on some chain.
    $display("scan flops: %0d on the chains, %0d in the netlist", total, flops);
    if (failed > 0) $display("FAIL scan_shift %s chains=%0d/%0d", LEVEL, CHAINS - failed, CHAINS);
    else if (total != flops) $display("FAIL scan_shift %s flops=%0d/%0d", LEVEL, total, flops);
    else $display("PASS scan_shift %s chains=%0d", LEVEL, CHAINS);
    $finish;
  end

endmodule
