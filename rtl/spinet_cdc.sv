// Reset conditioning, command handshake and status crossing between the fabric and core clocks.
module spinet_cdc (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        core_rst_sync_n,      // core reset synchronizer output
  input  logic        fabric_rst_sync_n,    // fabric reset synchronizer output
  output logic        core_rst,
  output logic        fabric_rst,

  // Core side
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [11:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic [13:0] cmd_shift_fwd,
  output logic [13:0] cmd_shift_inv,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic        st_busy,
  input  logic        st_bist_busy,
  input  logic        st_bist_done,
  input  logic [9:0]  st_bist_fail,
  input  logic        st_saturated,

  // Fabric side
  input  logic        fab_cmd_start,
  input  logic [1:0]  fab_cmd_op,
  input  logic [11:0] fab_cmd_addr,
  input  logic [31:0] fab_cmd_wdata,
  input  logic [13:0] fab_cmd_shift_fwd,
  input  logic [13:0] fab_cmd_shift_inv,
  output logic        fab_cmd_idle,
  output logic        fab_cmd_ack,
  output logic [31:0] fab_cmd_rdata,
  output logic        fab_core_in_reset,
  output logic        fab_busy,
  output logic        fab_conv_done,
  output logic        fab_bist_busy,
  output logic        fab_bist_done,
  output logic [9:0]  fab_bist_fail,
  output logic        fab_saturated
);

  localparam logic [3:0] STRETCH_CYCLES = 4'd8;

  localparam logic [1:0] CORE_WAIT_LOW = 2'd0;
  localparam logic [1:0] CORE_IDLE     = 2'd1;
  localparam logic [1:0] CORE_CHECK    = 2'd2;
  localparam logic [1:0] CORE_EXEC     = 2'd3;

  // RESET CONDITIONING

  logic       core_rst_stage1_q;
  logic       core_rst_q;
  logic [3:0] stretch_q;
  logic       fabric_rst_stage1_q;
  logic       fabric_rst_q;

  // The second core flop also holds the reset while the stretch counter runs,
  // so that the fabric samples every core reset, however short the pin's pulse.
  always_ff @(posedge clk_core) begin
    core_rst_stage1_q <= ~core_rst_sync_n;
    core_rst_q <= core_rst_stage1_q | (stretch_q != 4'd0);
    if (core_rst_stage1_q)
      stretch_q <= STRETCH_CYCLES;
    else if (stretch_q != 4'd0)
      stretch_q <= stretch_q - 4'd1;
  end

  always_ff @(posedge clk_fabric) begin
    fabric_rst_stage1_q <= ~fabric_rst_sync_n;
    fabric_rst_q <= fabric_rst_stage1_q;
  end

  assign core_rst = core_rst_q;
  assign fabric_rst = fabric_rst_q;

  // FABRIC REQUEST AND HELD DATA

  logic        req_q;
  logic [1:0]  hold_op_q;
  logic [11:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic [13:0] hold_shift_fwd_q;
  logic [13:0] hold_shift_inv_q;
  logic        ack_fabric;
  logic        core_in_reset_fabric;

  always_ff @(posedge clk_fabric) begin
    if (fabric_rst_q)
      req_q <= 1'b0;
    else if (fab_cmd_start)
      req_q <= 1'b1;
    else if (ack_fabric || core_in_reset_fabric)
      req_q <= 1'b0;
  end

  // Held data changes only while the request is low.
  always_ff @(posedge clk_fabric) begin
    if (fab_cmd_start) begin
      hold_op_q <= fab_cmd_op;
      hold_addr_q <= fab_cmd_addr;
      hold_wdata_q <= fab_cmd_wdata;
      hold_shift_fwd_q <= fab_cmd_shift_fwd;
      hold_shift_inv_q <= fab_cmd_shift_inv;
    end
  end

  assign fab_cmd_idle = ~req_q & ~ack_fabric;
  assign fab_cmd_ack = req_q & ack_fabric;

  // CORE HANDSHAKE

  logic        req_core;
  logic [1:0]  core_state_q;
  logic [1:0]  check_count_q;
  logic        cmd_valid_q;
  logic        ack_q;
  logic [1:0]  capture_op_q;
  logic [11:0] capture_addr_q;
  logic [31:0] capture_wdata_q;
  logic [13:0] capture_shift_fwd_q;
  logic [13:0] capture_shift_inv_q;
  logic [31:0] ack_rdata_q;
  logic        capture;

  spinet_sync u_sync_req (
    .clk (clk_core),
    .d   (req_q),
    .q   (req_core)
  );

  assign capture = (core_state_q == CORE_IDLE) & req_core;

  // A request is acted on only if it is still high three cycles after the
  // capture, so a request dropped by a fabric reset never acts on changing data.
  always_ff @(posedge clk_core) begin
    cmd_valid_q <= 1'b0;
    if (core_rst_q) begin
      core_state_q <= CORE_WAIT_LOW;
      check_count_q <= 2'd0;
      ack_q <= 1'b0;
    end else begin
      case (core_state_q)
        CORE_WAIT_LOW: begin
          if (!req_core) begin
            core_state_q <= CORE_IDLE;
            ack_q <= 1'b0;
          end
        end
        CORE_IDLE: begin
          check_count_q <= 2'd0;
          if (req_core)
            core_state_q <= CORE_CHECK;
        end
        CORE_CHECK: begin
          check_count_q <= check_count_q + 2'd1;
          if (check_count_q == 2'd2) begin
            if (req_core) begin
              core_state_q <= CORE_EXEC;
              cmd_valid_q <= 1'b1;
            end else begin
              core_state_q <= CORE_IDLE;
            end
          end
        end
        CORE_EXEC: begin
          if (cmd_done) begin
            core_state_q <= CORE_WAIT_LOW;
            ack_q <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      capture_op_q <= hold_op_q;
      capture_addr_q <= hold_addr_q;
      capture_wdata_q <= hold_wdata_q;
      capture_shift_fwd_q <= hold_shift_fwd_q;
      capture_shift_inv_q <= hold_shift_inv_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_state_q == CORE_EXEC && cmd_done)
      ack_rdata_q <= cmd_rdata;
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_op = capture_op_q;
  assign cmd_addr = capture_addr_q;
  assign cmd_wdata = capture_wdata_q;
  assign cmd_shift_fwd = capture_shift_fwd_q;
  assign cmd_shift_inv = capture_shift_inv_q;

  // Read data is held while the acknowledge is high and is taken by the
  // fabric only in the cycle in which the synchronized acknowledge is seen.
  assign fab_cmd_rdata = ack_rdata_q;

  // STATUS SYNCHRONIZERS

  logic       busy_fabric;
  logic       bist_busy_fabric;
  logic       bist_done_fabric;
  logic [9:0] bist_fail_fabric;
  logic       saturated_fabric;

  spinet_sync u_sync_ack (
    .clk (clk_fabric),
    .d   (ack_q),
    .q   (ack_fabric)
  );

  spinet_sync u_sync_core_rst (
    .clk (clk_fabric),
    .d   (core_rst_q),
    .q   (core_in_reset_fabric)
  );

  spinet_sync u_sync_busy (
    .clk (clk_fabric),
    .d   (st_busy),
    .q   (busy_fabric)
  );

  spinet_sync u_sync_bist_busy (
    .clk (clk_fabric),
    .d   (st_bist_busy),
    .q   (bist_busy_fabric)
  );

  spinet_sync u_sync_bist_done (
    .clk (clk_fabric),
    .d   (st_bist_done),
    .q   (bist_done_fabric)
  );

  spinet_sync #(
    .WIDTH (10)
  ) u_sync_bist_fail (
    .clk (clk_fabric),
    .d   (st_bist_fail),
    .q   (bist_fail_fabric)
  );

  spinet_sync u_sync_saturated (
    .clk (clk_fabric),
    .d   (st_saturated),
    .q   (saturated_fabric)
  );

  // END OF CONVOLUTION AND BIST

  logic busy_prev_q;
  logic busy_end_q;
  logic bist_busy_prev_q;
  logic bist_end_q;

  // A falling busy level is held one more cycle before it counts as an end,
  // because the core reset that may have caused it crosses on its own
  // synchronizer and can arrive a fabric cycle later.
  always_ff @(posedge clk_fabric) begin
    if (fabric_rst_q) begin
      busy_prev_q <= 1'b0;
      busy_end_q <= 1'b0;
      bist_busy_prev_q <= 1'b0;
      bist_end_q <= 1'b0;
    end else begin
      busy_prev_q <= busy_fabric;
      busy_end_q <= busy_prev_q & ~busy_fabric & ~core_in_reset_fabric;
      bist_busy_prev_q <= bist_busy_fabric;
      bist_end_q <= bist_busy_prev_q & ~bist_busy_fabric & ~core_in_reset_fabric;
    end
  end

  // Busy stays high until the cycle in which the end is decided, so a status
  // read shows either busy or the end.
  assign fab_core_in_reset = core_in_reset_fabric;
  assign fab_conv_done = busy_end_q & ~core_in_reset_fabric;
  assign fab_busy = busy_fabric | busy_prev_q | (busy_end_q & ~fab_conv_done);
  assign fab_bist_done = bist_end_q & ~core_in_reset_fabric & bist_done_fabric;
  assign fab_bist_busy = bist_busy_fabric | bist_busy_prev_q | (bist_end_q & ~fab_bist_done);
  assign fab_bist_fail = bist_fail_fabric;
  assign fab_saturated = saturated_fabric;

endmodule
