// APB target: the register map, the table row staging and the bank select's master copy (CTRL.BANK).
// Plain accesses complete without wait states. A CTRL write and a table command are carried to the compute domain
// by a four-phase handshake (xfer_req, xfer_ack) with held data, and the access completes when the handshake is
// back at rest. The same handshake brings the bank to the compute domain when it asks after its own reset. After
// this domain's reset the target waits for the handshake to rest and reloads CTRL.BANK from the compute domain.
// xfer_req is cleared as soon as presetn asserts (crossing_reset_n), so the compute domain never takes a request
// that this domain's reset has not yet cleared, even at power-up or with pclk stopped. An access that the reset met
// in its access phase is not carried out after the recovery: it completes with apb_pslverr and changes nothing.
module cps_apb_target
  import cps_pkg::*;
  import cps_top_pkg::*;
(
  input  logic                     pclk,
  input  logic                     crossing_reset_n,
  input  logic                     control_reset_n,
  input  logic [1:0]               response_reset_n,
  input  logic                     register_reset_n,

  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  output logic                     xfer_req,
  output logic                     xfer_table,
  output logic                     xfer_write,
  output logic                     bank_master,
  output logic [ROW_ADDR_BITS-1:0] xfer_row,
  output logic [1:0]               xfer_part,
  output logic [PART_BITS-1:0]     table_data,

  input  logic                     xfer_ack,
  input  logic                     compute_ready,
  input  logic                     bank_request,
  input  logic                     bank_active,
  input  logic [PART_BITS-1:0]     table_read_data
);

  // The compute side can still take a withdrawn request for a few clk cycles and acknowledge it up to six clk
  // cycles later, which shows here within three pclk cycles. So after a withdrawal or a reset the handshake counts
  // as at rest only once xfer_ack_sync has stayed low for four pclk cycles.
  localparam int REST_CYCLES = 4;

  typedef enum logic [2:0] {
    STATE_RECOVER,
    STATE_IDLE,
    STATE_REQUEST,
    STATE_RELEASE,
    STATE_DRAIN
  } handshake_state_t;

  handshake_state_t         state;
  logic [1:0]               rest_count;
  logic                     xfer_for_access;
  logic                     access_active;
  logic                     access_waiting;
  logic                     access_fresh;
  logic                     access_cut;
  logic                     request_next;
  logic [PART_GROUPS-1:0]   readback_load;
  logic [ROW_ADDR_BITS-1:0] row_index;
  logic [1:0]               row_part;

  logic                     xfer_ack_sync;
  logic                     compute_ready_sync;
  logic                     bank_request_sync;
  logic                     bank_active_sync;

  logic [APB_WORD_BITS-1:0] word;
  logic [2:0]               data_word;
  logic                     is_ctrl;
  logic                     is_status;
  logic                     is_row;
  logic                     is_command;
  logic                     is_data;
  logic                     command_known;
  logic                     decode;
  logic                     access_error;
  logic                     access_long;
  logic                     write_ok;
  logic [31:0]              read_value;
  logic                     start_access;
  logic                     finish_at_once;
  logic                     start_reload;
  logic                     abort;
  logic                     rest_reached;

  // Synchronizers from the compute domain
  cps_sync u_ack_sync (
    .clk     (pclk),
    .data_in (xfer_ack),
    .data_out(xfer_ack_sync)
  );

  cps_sync u_ready_sync (
    .clk     (pclk),
    .data_in (compute_ready),
    .data_out(compute_ready_sync)
  );

  cps_sync u_request_sync (
    .clk     (pclk),
    .data_in (bank_request),
    .data_out(bank_request_sync)
  );

  cps_sync u_bank_sync (
    .clk     (pclk),
    .data_in (bank_active),
    .data_out(bank_active_sync)
  );

  // Address decode
  assign word = apb_paddr[11:2];
  assign data_word = 3'(word - WORD_TABLE_DATA);
  assign is_ctrl = word == WORD_CTRL;
  assign is_status = word == WORD_STATUS;
  assign is_row = word == WORD_TABLE_ROW;
  assign is_command = word == WORD_TABLE_CMD;
  assign is_data = (word >= WORD_TABLE_DATA) && (word < WORD_TABLE_DATA + APB_WORD_BITS'(TABLE_DATA_WORDS));
  assign command_known = (apb_pwdata == COMMAND_COMMIT) || (apb_pwdata == COMMAND_READ);

  // An access is decoded once, normally in its setup phase; one that starts during reset or recovery waits for the
  // recovery's end. One that is in its access phase when it is decoded, with no setup phase seen since the reset
  // reached this logic, was open when the reset came: it is cut, and completes with an error.
  assign decode = apb_psel & !access_active & (state != STATE_RECOVER);
  assign access_cut = apb_penable & !access_fresh;

  assign access_error = !(is_ctrl | is_status | is_row | is_command | is_data)
                      | (apb_pwrite & is_status)
                      | (apb_pwrite & is_command & (!command_known | !compute_ready_sync));

  assign access_long = apb_pwrite
                     & ((is_ctrl & (compute_ready_sync | (state != STATE_IDLE)))
                      | (is_command & command_known & compute_ready_sync));

  assign write_ok = decode & apb_pwrite & !access_error & !access_long & !access_cut;

  always_comb begin
    read_value = '0;
    if (is_ctrl) begin
      read_value[0] = bank_master;
    end
    if (is_status) begin
      read_value[1:0] = {compute_ready_sync, bank_active_sync};
    end
    if (is_row) begin
      read_value[9:8] = row_part;
      read_value[5:0] = row_index;
    end
    if (is_data) begin
      read_value = table_data[data_word*32 +: 32];
    end
  end

  // Handshake steps
  assign start_access = (state == STATE_IDLE) & access_waiting & compute_ready_sync;
  assign finish_at_once = (state == STATE_IDLE) & access_waiting & !compute_ready_sync;
  assign start_reload = (state == STATE_IDLE) & !access_waiting & bank_request_sync & !decode;
  assign abort = !xfer_ack_sync & !compute_ready_sync & (xfer_table | !bank_request_sync);
  assign rest_reached = !xfer_ack_sync & (rest_count == 2'(REST_CYCLES - 1));

  // Setup phases seen during the reset and the recovery; the flag is used at the first decode after them
  always_ff @(posedge pclk) begin
    if (!control_reset_n | (state == STATE_RECOVER)) begin
      if (!apb_psel) begin
        access_fresh <= 1'b0;
      end else if (!apb_penable) begin
        access_fresh <= 1'b1;
      end
    end else begin
      access_fresh <= 1'b0;
    end
  end

  // The request: raised from rest, dropped when acknowledged or withdrawn, and cleared by either reset
  assign request_next = control_reset_n
                      & (((state == STATE_IDLE) & (start_access | start_reload))
                       | (xfer_req & !((state == STATE_REQUEST) & (xfer_ack_sync | abort))));

  always_ff @(posedge pclk or negedge crossing_reset_n) begin
    if (!crossing_reset_n) begin
      xfer_req <= 1'b0;
    end else begin
      xfer_req <= request_next;
    end
  end

  always_ff @(posedge pclk) begin
    if (!control_reset_n) begin
      state <= STATE_RECOVER;
      rest_count <= '0;
      xfer_for_access <= 1'b0;
      access_active <= 1'b0;
      access_waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      // End of the access phase
      if (apb_psel & apb_penable & apb_pready) begin
        access_active <= 1'b0;
        apb_pready <= 1'b0;
        apb_pslverr <= 1'b0;
      end

      // Decode
      if (decode) begin
        access_active <= 1'b1;
        access_waiting <= access_long & !access_cut;
        apb_pready <= !access_long | access_cut;
        apb_pslverr <= access_error | access_cut;
      end

      // Handshake
      if (xfer_ack_sync) begin
        rest_count <= '0;
      end else begin
        rest_count <= rest_count + 1'b1;
      end

      case (state)
        STATE_RECOVER: begin
          if (rest_reached) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (start_access | start_reload) begin
            xfer_for_access <= start_access;
            state <= STATE_REQUEST;
          end
          if (finish_at_once) begin
            access_waiting <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= is_command;
          end
        end
        STATE_REQUEST: begin
          if (xfer_ack_sync) begin
            state <= STATE_RELEASE;
          end else if (abort) begin
            rest_count <= '0;
            state <= STATE_DRAIN;
          end
        end
        STATE_RELEASE: begin
          if (!xfer_ack_sync) begin
            state <= STATE_IDLE;
            if (xfer_for_access) begin
              access_waiting <= 1'b0;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b0;
            end
          end
        end
        STATE_DRAIN: begin
          if (rest_reached) begin
            state <= STATE_IDLE;
            if (xfer_for_access) begin
              access_waiting <= 1'b0;
              apb_pready <= 1'b1;
              apb_pslverr <= xfer_table;
            end
          end
        end
        default: begin
          state <= STATE_RECOVER;
        end
      endcase
    end
  end

  // Read data, zero except while a read completes; one reset copy per half
  for (genvar half = 0; half < 2; half++) begin : g_read_data
    always_ff @(posedge pclk) begin
      if (!response_reset_n[half]) begin
        apb_prdata[16*half +: 16] <= '0;
      end else if (decode) begin
        apb_prdata[16*half +: 16] <= (apb_pwrite | access_error | access_cut) ? 16'd0 : read_value[16*half +: 16];
      end else if (apb_psel & apb_penable & apb_pready) begin
        apb_prdata[16*half +: 16] <= '0;
      end
    end
  end

  // TABLE_ROW
  always_ff @(posedge pclk) begin
    if (!register_reset_n) begin
      row_index <= '0;
      row_part <= '0;
    end else if (write_ok & is_row) begin
      row_index <= apb_pwdata[5:0];
      row_part <= apb_pwdata[9:8];
    end
  end

  // CTRL.BANK changes only while the handshake is at rest. The recovery reloads it from the compute domain's
  // copy, or sets bank 0 when that domain has been reset too.
  always_ff @(posedge pclk) begin
    if (state == STATE_RECOVER) begin
      if (rest_reached) begin
        bank_master <= compute_ready_sync & bank_active_sync;
      end
    end else if ((write_ok | start_access | finish_at_once) & is_ctrl) begin
      bank_master <= apb_pwdata[0];
    end
  end

  // Held data of the transfer
  always_ff @(posedge pclk) begin
    if (start_access) begin
      xfer_table <= is_command;
      xfer_write <= apb_pwdata == COMMAND_COMMIT;
      xfer_row <= row_index;
      xfer_part <= row_part;
    end else if (start_reload) begin
      xfer_table <= 1'b0;
    end
  end

  // TABLE_DATA, written by APB or loaded from a table read, one load copy per group of bits
  always_ff @(posedge pclk) begin
    readback_load <= {PART_GROUPS{(state == STATE_REQUEST) & xfer_ack_sync & xfer_table & !xfer_write}};
  end

  for (genvar group = 0; group < PART_GROUPS; group++) begin : g_data
    localparam int LOW = group * PART_GROUP_BITS;
    localparam int WORD_INDEX = LOW / 32;

    always_ff @(posedge pclk) begin
      if (readback_load[group]) begin
        table_data[LOW +: PART_GROUP_BITS] <= table_read_data[LOW +: PART_GROUP_BITS];
      end else if (write_ok & is_data & (data_word == 3'(WORD_INDEX))) begin
        table_data[LOW +: PART_GROUP_BITS] <= apb_pwdata[LOW % 32 +: PART_GROUP_BITS];
      end
    end
  end

endmodule
