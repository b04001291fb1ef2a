// One stage of a side's result chain, placed under its tile
module cps_result_or
  import cps_pkg::*;
  import cps_top_pkg::*;
(
  input  logic [CHAIN_BITS-1:0]  chain_in,
  input  logic                   tile_valid,
  input  logic [RESULT_BITS-1:0] tile_data,
  output logic [CHAIN_BITS-1:0]  chain_out
);

  assign chain_out = chain_in | {tile_valid, tile_data};

endmodule
