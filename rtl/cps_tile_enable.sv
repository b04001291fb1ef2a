// Registered copies of one schedule enable, high in the cycle before each edge of EDGES
module cps_tile_enable
  import cps_tile_pkg::*;
#(
  parameter edge_mask_t EDGES = '0,
  parameter int         COPIES = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [SCHEDULE_BITS-1:0] schedule,
  output logic [COPIES-1:0]        load
);

  localparam int MASTERS = (COPIES + MASTER_LOADS - 1) / MASTER_LOADS;

  // Masters one cycle ahead drive the copies, so no schedule bit sees their fanout
  logic                 due;
  logic [MASTERS-1:0]   master;

  always_comb begin
    due = 1'b0;
    for (int e = 2; e < SCHEDULE_BITS + 2; e++) begin
      if (EDGES[e]) begin
        due = due | schedule[e-2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      master <= '0;
      load <= '0;
    end else begin
      master <= {MASTERS{due}};
      for (int copy = 0; copy < COPIES; copy++) begin
        load[copy] <= master[copy / MASTER_LOADS];
      end
    end
  end

endmodule
