// AHB-Lite slave, register file and interrupt on the fabric clock.
module spinet_ahb #(
  parameter int LANES = 2
) (
  input  logic        clk,                  // clk_fabric
  input  logic        rst,                  // conditioned fabric reset

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // Crossing to the core
  output logic        fab_cmd_start,
  output logic [1:0]  fab_cmd_op,
  output logic [11:0] fab_cmd_addr,
  output logic [31:0] fab_cmd_wdata,
  output logic [13:0] fab_cmd_shift_fwd,
  output logic [13:0] fab_cmd_shift_inv,
  input  logic        fab_cmd_idle,
  input  logic        fab_cmd_ack,
  input  logic [31:0] fab_cmd_rdata,
  input  logic        fab_core_in_reset,
  input  logic        fab_busy,
  input  logic        fab_conv_done,
  input  logic        fab_bist_busy,
  input  logic        fab_bist_done,
  input  logic [9:0]  fab_bist_fail,
  input  logic        fab_saturated
);

  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_CTRL        = 4'd1;
  localparam logic [3:0] REG_STATUS      = 4'd2;
  localparam logic [3:0] REG_IRQ_STATUS  = 4'd3;
  localparam logic [3:0] REG_IRQ_ENABLE  = 4'd4;
  localparam logic [3:0] REG_SHIFT_FWD   = 4'd5;
  localparam logic [3:0] REG_SHIFT_INV   = 4'd6;
  localparam logic [3:0] REG_BIST_RESULT = 4'd7;
  localparam logic [3:0] REG_INFL_ADDR   = 4'd8;
  localparam logic [3:0] REG_INFL_DATA   = 4'd9;

  localparam logic [1:0] OP_START       = 2'd0;
  localparam logic [1:0] OP_BIST_START  = 2'd1;
  localparam logic [1:0] OP_TABLE_WRITE = 2'd2;
  localparam logic [1:0] OP_TABLE_READ  = 2'd3;

  localparam logic [11:0] TABLE_LAST = 12'd2600;
  localparam logic [31:0] ID_VALUE   = 32'h5346_0000 + LANES;

  // RESPONSE STATE
  // hreadyout and hresp are state bits: 10 idle or last data cycle, 00 wait,
  // 01 first error cycle, 11 second error cycle. In a wait, command_phase_q
  // tells a command in flight from a write that waits for its data.

  logic        hreadyout_q;
  logic        hresp_q;
  logic        command_phase_q;
  logic        issued_q;
  logic [3:0]  data_reg_q;        // register of the current data phase
  logic        data_write_q;      // zero-wait write in its data phase
  logic [1:0]  op_q;
  logic [31:0] hrdata_q;
  logic        irq_q;
  logic        rst_held_q;        // the fabric reset was already high a cycle ago

  // Registers
  logic [1:0]  irq_status_q;
  logic [1:0]  irq_enable_q;
  logic [13:0] shift_fwd_q;
  logic [13:0] shift_inv_q;
  logic [9:0]  bist_result_q;
  logic        bist_done_q;
  logic [11:0] infl_addr_q;
  logic        table_in_order_q;  // INFL_ADDR counts the words loaded from word 0
  logic        table_loaded_q;
  logic        restart_required_q;
  logic        start_pending_q;   // START done, core busy not yet seen
  logic        bist_pending_q;
  logic        core_in_reset_q;

  // ADDRESS PHASE DECODE

  logic       transfer;
  logic [3:0] index;
  logic       address_ok;
  logic       read_only;
  logic       core_free;
  logic       start_ok;
  logic       in_wait;
  logic       in_error_first;
  logic [2:0] ctrl_bits;
  logic       ctrl_several;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign index = ahb_haddr[5:2];
  assign address_ok = (ahb_haddr[1:0] == 2'd0) & (ahb_hsize == 3'd2) & (ahb_haddr[11:6] == 6'd0) & (index <= REG_INFL_DATA);
  assign read_only = (index == REG_ID) | (index == REG_STATUS) | (index == REG_BIST_RESULT);

  assign core_free = ~fab_core_in_reset & ~(start_pending_q | fab_busy) & ~(bist_pending_q | fab_bist_busy);
  assign start_ok = core_free & table_loaded_q & ~restart_required_q;

  assign in_wait = ~hreadyout_q & ~hresp_q;
  assign in_error_first = ~hreadyout_q & hresp_q;

  assign ctrl_bits = ahb_hwdata[2:0];
  assign ctrl_several = (ctrl_bits & (ctrl_bits - 3'd1)) != 3'd0;

  // RESPONSE NEXT STATE

  logic        hreadyout_d;
  logic        hresp_d;
  logic        command_phase_d;
  logic [1:0]  op_d;
  logic        wait_command;
  logic        zero_wait_read;
  logic        zero_wait_write;
  logic        restart_write;
  logic        bist_accept;
  logic        infl_addr_write;
  logic        command_complete;

  always_comb begin
    hreadyout_d = 1'b1;
    hresp_d = 1'b0;
    command_phase_d = 1'b0;
    op_d = op_q;
    wait_command = 1'b0;
    zero_wait_read = 1'b0;
    zero_wait_write = 1'b0;
    restart_write = 1'b0;
    bist_accept = 1'b0;
    infl_addr_write = 1'b0;
    command_complete = 1'b0;

    if (rst && rst_held_q) begin
      // A wait has become an ERROR in the first reset cycle, so from the
      // second the response depends on no state but the first error cycle.
      // This also gives the pair a known value from power-up.
      hreadyout_d = ~transfer;
      hresp_d = transfer | in_error_first;
    end else if (in_error_first) begin
      hresp_d = 1'b1;
    end else if (in_wait) begin
      hreadyout_d = 1'b0;
      if (rst) begin
        hresp_d = 1'b1;
      end else if (command_phase_q) begin
        if (fab_core_in_reset) begin
          hresp_d = 1'b1;
        end else if (fab_cmd_ack) begin
          hreadyout_d = 1'b1;
          command_complete = 1'b1;
        end else begin
          wait_command = 1'b1;
        end
      end else begin
        // Write data is on the bus in this cycle
        case (data_reg_q)
          REG_CTRL: begin
            if (ctrl_several) begin
              hresp_d = 1'b1;
            end else if (ctrl_bits[0]) begin
              wait_command = start_ok;
              op_d = OP_START;
              hresp_d = ~start_ok;
            end else if (ctrl_bits[1]) begin
              wait_command = core_free;
              bist_accept = core_free;
              op_d = OP_BIST_START;
              hresp_d = ~core_free;
            end else begin
              hreadyout_d = 1'b1;
              restart_write = ctrl_bits[2];
            end
          end
          REG_INFL_ADDR: begin
            hreadyout_d = ahb_hwdata[11:0] <= TABLE_LAST;
            hresp_d = ahb_hwdata[11:0] > TABLE_LAST;
            infl_addr_write = ahb_hwdata[11:0] <= TABLE_LAST;
          end
          default: begin
            wait_command = ~fab_core_in_reset;
            op_d = OP_TABLE_WRITE;
            hresp_d = fab_core_in_reset;
          end
        endcase
      end
    end else if (transfer) begin
      if (rst || !address_ok || (ahb_hwrite && read_only)) begin
        hreadyout_d = 1'b0;
        hresp_d = 1'b1;
      end else if (index == REG_INFL_DATA) begin
        hreadyout_d = 1'b0;
        // A table write waits one cycle for its data before the request
        if (!core_free || infl_addr_q > TABLE_LAST) begin
          hresp_d = 1'b1;
        end else if (!ahb_hwrite) begin
          wait_command = 1'b1;
          op_d = OP_TABLE_READ;
        end
      end else if (ahb_hwrite && (index == REG_CTRL || index == REG_INFL_ADDR)) begin
        hreadyout_d = 1'b0;
      end else if (ahb_hwrite) begin
        zero_wait_write = 1'b1;
      end else begin
        zero_wait_read = 1'b1;
      end
    end

    if (wait_command)
      command_phase_d = 1'b1;
  end

  // The request is raised as soon as the previous handshake has returned to zero.
  assign fab_cmd_start = wait_command & ~(command_phase_q & issued_q) & fab_cmd_idle;
  assign fab_cmd_op = op_d;
  assign fab_cmd_addr = infl_addr_q;
  assign fab_cmd_wdata = ahb_hwdata;
  assign fab_cmd_shift_fwd = shift_fwd_q;
  assign fab_cmd_shift_inv = shift_inv_q;

  // REGISTER NEXT STATE

  logic        core_reset_entry;
  logic        start_complete;
  logic        table_write_complete;
  logic        table_read_complete;
  logic [1:0]  irq_status_d;
  logic [1:0]  irq_enable_d;
  logic [13:0] shift_fwd_d;
  logic [13:0] shift_inv_d;
  logic [9:0]  bist_result_d;
  logic        bist_done_d;
  logic [11:0] infl_addr_d;
  logic        table_in_order_d;
  logic        table_loaded_d;
  logic        restart_required_d;
  logic        start_pending_d;
  logic        bist_pending_d;

  assign core_reset_entry = fab_core_in_reset & ~core_in_reset_q;
  assign start_complete = command_complete & (op_q == OP_START);
  assign table_write_complete = command_complete & (op_q == OP_TABLE_WRITE);
  assign table_read_complete = command_complete & (op_q == OP_TABLE_READ);

  always_comb begin
    irq_status_d = irq_status_q;
    irq_enable_d = irq_enable_q;
    shift_fwd_d = shift_fwd_q;
    shift_inv_d = shift_inv_q;
    if (data_write_q) begin
      case (data_reg_q)
        REG_IRQ_STATUS: irq_status_d = irq_status_q & ~ahb_hwdata[1:0];
        REG_IRQ_ENABLE: irq_enable_d = ahb_hwdata[1:0];
        REG_SHIFT_FWD:  shift_fwd_d = ahb_hwdata[13:0];
        default:        shift_inv_d = ahb_hwdata[13:0];
      endcase
    end
    if (fab_conv_done)
      irq_status_d[0] = 1'b1;
    if (fab_bist_done)
      irq_status_d[1] = 1'b1;
  end

  always_comb begin
    bist_result_d = bist_result_q;
    bist_done_d = bist_done_q;
    if (bist_accept) begin
      bist_result_d = 10'd0;
      bist_done_d = 1'b0;
    end else if (fab_bist_done) begin
      bist_result_d = fab_bist_fail;
      bist_done_d = 1'b1;
    end
  end

  // Table load: INFL_ADDR is the load count while every access since the
  // INFL_ADDR write of zero has been an accepted table write.
  always_comb begin
    infl_addr_d = infl_addr_q;
    table_in_order_d = table_in_order_q;
    table_loaded_d = table_loaded_q;
    if (infl_addr_write) begin
      infl_addr_d = ahb_hwdata[11:0];
      table_in_order_d = ahb_hwdata[11:0] == 12'd0;
      table_loaded_d = 1'b0;
    end
    if (table_write_complete || table_read_complete)
      infl_addr_d = infl_addr_q + 12'd1;
    if (table_read_complete)
      table_in_order_d = 1'b0;
    if (table_write_complete && table_in_order_q && infl_addr_q == TABLE_LAST)
      table_loaded_d = 1'b1;
    if (bist_accept || core_reset_entry) begin
      table_in_order_d = 1'b0;
      table_loaded_d = 1'b0;
    end
  end

  always_comb begin
    restart_required_d = restart_required_q;
    if (core_reset_entry)
      restart_required_d = 1'b1;
    else if (restart_write)
      restart_required_d = 1'b0;
  end

  always_comb begin
    start_pending_d = start_pending_q;
    if (start_complete)
      start_pending_d = 1'b1;
    else if (fab_busy || fab_core_in_reset)
      start_pending_d = 1'b0;
    bist_pending_d = bist_pending_q;
    if (command_complete && op_q == OP_BIST_START)
      bist_pending_d = 1'b1;
    else if (fab_bist_busy || fab_core_in_reset)
      bist_pending_d = 1'b0;
  end

  // READ DATA

  logic [7:0]  status;
  logic [31:0] read_value;

  // SATURATED is masked from the start until the core is seen busy, because
  // the core clears its sticky bit at the start and that takes time to cross.
  assign status[0] = start_pending_d | fab_busy;
  assign status[1] = bist_pending_d | fab_bist_busy;
  assign status[2] = table_loaded_d;
  assign status[3] = fab_saturated & ~start_pending_d;
  assign status[4] = bist_done_d;
  assign status[5] = bist_result_d != 10'd0;
  assign status[6] = fab_core_in_reset;
  assign status[7] = restart_required_d;

  always_comb begin
    case (index)
      REG_ID:          read_value = ID_VALUE;
      REG_STATUS:      read_value = {24'd0, status};
      REG_IRQ_STATUS:  read_value = {30'd0, irq_status_d};
      REG_IRQ_ENABLE:  read_value = {30'd0, irq_enable_d};
      REG_SHIFT_FWD:   read_value = {18'd0, shift_fwd_d};
      REG_SHIFT_INV:   read_value = {18'd0, shift_inv_d};
      REG_BIST_RESULT: read_value = {22'd0, bist_result_d};
      REG_INFL_ADDR:   read_value = {20'd0, infl_addr_d};
      default:         read_value = 32'd0;
    endcase
  end

  // FLOPS

  // The response flops have no reset: a transfer in the reset window still
  // gets its ERROR response. From the second reset cycle their next state
  // does not depend on their own unknown start.
  always_ff @(posedge clk) begin
    rst_held_q <= rst;
    hreadyout_q <= hreadyout_d;
    hresp_q <= hresp_d;
    command_phase_q <= command_phase_d;
    issued_q <= wait_command & ((command_phase_q & issued_q) | fab_cmd_start);
    op_q <= op_d;
    data_write_q <= zero_wait_write & ~rst;
    if (transfer)
      data_reg_q <= index;
    if (zero_wait_read)
      hrdata_q <= read_value;
    else if (table_read_complete)
      hrdata_q <= fab_cmd_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status_q <= 2'd0;
      irq_enable_q <= 2'd0;
      shift_fwd_q <= 14'd0;
      shift_inv_q <= 14'd0;
      bist_result_q <= 10'd0;
      bist_done_q <= 1'b0;
      infl_addr_q <= 12'd0;
      table_in_order_q <= 1'b1;
      table_loaded_q <= 1'b0;
      restart_required_q <= 1'b0;
      start_pending_q <= 1'b0;
      bist_pending_q <= 1'b0;
      core_in_reset_q <= 1'b1;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= irq_status_d;
      irq_enable_q <= irq_enable_d;
      shift_fwd_q <= shift_fwd_d;
      shift_inv_q <= shift_inv_d;
      bist_result_q <= bist_result_d;
      bist_done_q <= bist_done_d;
      infl_addr_q <= infl_addr_d;
      table_in_order_q <= table_in_order_d;
      table_loaded_q <= table_loaded_d;
      restart_required_q <= restart_required_d;
      start_pending_q <= start_pending_d;
      bist_pending_q <= bist_pending_d;
      core_in_reset_q <= fab_core_in_reset;
      irq_q <= (irq_status_d & irq_enable_d) != 2'd0;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;
  assign ahb_irq = irq_q;

endmodule
