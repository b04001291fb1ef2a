// Compute-domain side of the APB crossing: the bank select copy, the domain's readiness and the table commands.
// The APB target raises xfer_req with its data held. This side synchronizes the request, captures the held data,
// carries out the transfer, raises xfer_ack and drops it again after xfer_req falls. A table command holds off one
// quad (table_take) and uses the SRAM cycle that this frees. After a reset the domain raises bank_request and stays
// not ready, so quad_ready and prim_ready stay low, until a bank transfer has brought the bank from CTRL. The APB
// domain reads copies of the acknowledge, the readiness and the bank that are cleared as soon as rst_n asserts
// (crossing_reset_n), so it never acts on values that this domain's reset has not yet cleared, even at power-up or
// with clk stopped. Nothing in this domain reads the copies, since their clear falls at any time in the cycle.
module cps_command
  import cps_pkg::*;
  import cps_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        crossing_reset_n,
  input  logic                        reset_n,

  input  logic                        xfer_req,
  input  logic                        xfer_table,
  input  logic                        xfer_write,
  input  logic                        bank_master,
  input  logic [ROW_ADDR_BITS-1:0]    xfer_row,
  input  logic [1:0]                  xfer_part,
  input  logic [PART_BITS-1:0]        table_data,
  output logic                        xfer_ack,

  output logic                        compute_ready,
  output logic                        bank_active,
  output logic                        crossing_ready,
  output logic                        crossing_bank,
  output logic                        bank_request,

  output logic                        table_take,
  output logic                        table_slot,
  output logic [TABLE_PARTS-1:0]      table_enable,
  output logic [TABLE_PARTS-1:0]      table_write,
  output logic [ROW_ADDR_BITS-1:0]    command_row,
  output logic [PART_BITS-1:0]        command_data,
  output logic [PART_GROUPS-1:0]      read_load,
  output logic [PART_GROUPS-1:0][1:0] read_part
);

  logic                 xfer_req_sync;
  logic                 acknowledged;
  logic                 acknowledge_next;
  logic                 request_open;
  logic                 command_busy;
  logic                 command_refused;
  logic [PART_GROUPS:0] command_load;
  logic                 command_start;
  logic                 command_table;
  logic                 command_write;
  logic                 command_bank;
  logic [1:0]           command_part;
  logic                 bank_take;
  logic                 table_go;
  logic                 command_finish;

  cps_sync u_req_sync (
    .clk     (clk),
    .data_in (xfer_req),
    .data_out(xfer_req_sync)
  );

  assign request_open = xfer_req_sync & !acknowledged & !command_busy;
  assign bank_take = command_start & !command_table;
  assign table_take = command_start & command_table & compute_ready;

  // Held data from the APB domain, captured one cycle after the request is seen
  always_ff @(posedge clk) begin
    command_load <= {(PART_GROUPS + 1){request_open}};
  end

  always_ff @(posedge clk) begin
    if (command_load[PART_GROUPS]) begin
      command_table <= xfer_table;
      command_write <= xfer_write;
      command_bank <= bank_master;
      command_row <= xfer_row;
      command_part <= xfer_part;
    end
  end

  for (genvar group = 0; group < PART_GROUPS; group++) begin : g_data
    localparam int LOW = group * PART_GROUP_BITS;

    always_ff @(posedge clk) begin
      if (command_load[group]) begin
        command_data[LOW +: PART_GROUP_BITS] <= table_data[LOW +: PART_GROUP_BITS];
      end
    end
  end

  // Bank select copy and readiness
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compute_ready <= 1'b0;
      bank_active <= 1'b0;
    end else if (bank_take) begin
      compute_ready <= 1'b1;
      bank_active <= command_bank;
    end
  end

  // Steps: request seen at A, data captured at A+1, quad held off at A+2, SRAM cycle from A+3 to A+4, read data
  // held and the acknowledge raised at A+5. A table command that finds the domain not ready is refused: it is not
  // acknowledged, and the APB target withdraws it.
  always_comb begin
    acknowledge_next = acknowledged;
    if (bank_take | command_finish) begin
      acknowledge_next = 1'b1;
    end else if (!xfer_req_sync & !command_busy) begin
      acknowledge_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledged <= 1'b0;
    end else begin
      acknowledged <= acknowledge_next;
    end
  end

  // Copies for the APB domain
  always_ff @(posedge clk or negedge crossing_reset_n) begin
    if (!crossing_reset_n) begin
      xfer_ack <= 1'b0;
      crossing_ready <= 1'b0;
      crossing_bank <= 1'b0;
      bank_request <= 1'b0;
    end else if (!reset_n) begin
      xfer_ack <= 1'b0;
      crossing_ready <= 1'b0;
      crossing_bank <= 1'b0;
      bank_request <= 1'b0;
    end else begin
      xfer_ack <= acknowledge_next;
      bank_request <= !compute_ready & !bank_take;
      if (bank_take) begin
        crossing_ready <= 1'b1;
        crossing_bank <= command_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_busy <= 1'b0;
      command_refused <= 1'b0;
      command_start <= 1'b0;
      table_go <= 1'b0;
      table_slot <= 1'b0;
      table_enable <= '0;
      table_write <= '0;
      command_finish <= 1'b0;
    end else begin
      command_start <= command_load[PART_GROUPS];
      table_go <= table_take;
      table_slot <= table_go;
      for (int part = 0; part < TABLE_PARTS; part++) begin
        table_enable[part] <= table_go & (command_part == 2'(part));
        table_write[part] <= table_go & command_write & (command_part == 2'(part));
      end
      command_finish <= table_slot;

      if (request_open) begin
        command_busy <= 1'b1;
      end else if (bank_take | command_finish | (command_refused & !xfer_req_sync)) begin
        command_busy <= 1'b0;
      end

      if (command_start & command_table & !compute_ready) begin
        command_refused <= 1'b1;
      end else if (!xfer_req_sync) begin
        command_refused <= 1'b0;
      end
    end
  end

  // Read enables, one copy per group of bits; they follow table_slot, which is reset
  always_ff @(posedge clk) begin
    read_load <= {PART_GROUPS{table_slot & !command_write}};
    read_part <= {PART_GROUPS{command_part}};
  end

endmodule
