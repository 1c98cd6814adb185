// Phase sequencer, command handling and configuration shadows of the core.
module spinet_seq #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,

  // commands from the crossing
  input  logic             cmd_valid,
  input  logic [1:0]       cmd_op,
  input  logic [11:0]      cmd_addr,
  input  logic [31:0]      cmd_wdata,
  input  logic [13:0]      cmd_shift_fwd,
  input  logic [13:0]      cmd_shift_inv,
  output logic             cmd_done,
  output logic [31:0]      cmd_rdata,

  // status levels
  output logic             st_busy,
  output logic             st_bist_busy,
  output logic             st_bist_done,
  output logic [9:0]       st_bist_fail,
  output logic             st_saturated,

  // phases
  output logic             load_start,
  input  logic             load_done,
  output logic             pass_start,
  output logic [1:0]       pass_kind,
  output logic             pass_fused,
  input  logic             pass_done,
  output logic             unload_start,
  input  logic             unload_done,

  // lane configuration, held through a pass and its drain
  output logic             lane_points32,
  output logic             lane_inverse,
  output logic [4:0]       lane_shift,

  // clamps
  input  logic [LANES-1:0] lane_sat,
  input  logic [LANES-1:0] ssm_sat,
  input  logic             unpack_sat,

  // influence table access
  output logic             table_valid,
  output logic             table_write,
  output logic [11:0]      table_address,
  output logic [31:0]      table_wdata,
  input  logic [31:0]      infl_pair,

  // BIST hand-off
  output logic             bist_start,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [9:0]       bist_fail,

  // clock gate enables
  output logic             lane_clock_enable,
  output logic             ssm_clock_enable,
  output logic             pack_clock_enable,
  output logic             unpack_clock_enable,
  output logic             bist_clock_enable
);

  localparam logic [1:0] OP_START = 2'd0;
  localparam logic [1:0] OP_BIST = 2'd1;
  localparam logic [1:0] OP_TABLE_WRITE = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    PASS,
    UNLOAD,
    BIST,
    TABLE_READ
  } state_t;

  state_t     state;
  logic [2:0] pass_index;
  logic [1:0] read_wait;
  logic       bist_seen;
  logic [13:0] shift_fwd;
  logic [13:0] shift_inv;

  // PASS CONFIGURATION
  // x, y, z, fused, inverse z, inverse y, inverse x
  logic [2:0] next_pass;
  logic [1:0] next_kind;
  logic       next_points32;
  logic       next_inverse;
  logic [4:0] next_shift;

  assign next_pass = state == LOAD ? 3'd0 : pass_index + 3'd1;

  always_comb begin
    case (next_pass)
      3'd0: begin
        next_kind = 2'd0;
        next_points32 = 1'b0;
        next_inverse = 1'b0;
        next_shift = {shift_fwd[3:0], 1'b0};
      end
      3'd1: begin
        next_kind = 2'd1;
        next_points32 = 1'b1;
        next_inverse = 1'b0;
        next_shift = shift_fwd[8:4];
      end
      3'd2: begin
        next_kind = 2'd2;
        next_points32 = 1'b1;
        next_inverse = 1'b0;
        next_shift = shift_fwd[13:9];
      end
      3'd3: begin
        next_kind = 2'd3;
        next_points32 = 1'b1;
        next_inverse = 1'b0;
        next_shift = 5'd0;
      end
      3'd4: begin
        next_kind = 2'd2;
        next_points32 = 1'b1;
        next_inverse = 1'b1;
        next_shift = shift_inv[4:0];
      end
      3'd5: begin
        next_kind = 2'd1;
        next_points32 = 1'b1;
        next_inverse = 1'b1;
        next_shift = shift_inv[9:5];
      end
      default: begin
        next_kind = 2'd0;
        next_points32 = 1'b0;
        next_inverse = 1'b1;
        next_shift = {shift_inv[13:10], 1'b0};
      end
    endcase
  end

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pass_index <= '0;
      read_wait <= '0;
      bist_seen <= 1'b0;
      cmd_done <= 1'b0;
      st_busy <= 1'b0;
      st_bist_busy <= 1'b0;
      st_bist_done <= 1'b0;
      st_bist_fail <= '0;
      load_start <= 1'b0;
      pass_start <= 1'b0;
      pass_kind <= '0;
      pass_fused <= 1'b0;
      unload_start <= 1'b0;
      table_valid <= 1'b0;
      table_write <= 1'b0;
      bist_start <= 1'b0;
      lane_clock_enable <= 1'b0;
      ssm_clock_enable <= 1'b0;
      pack_clock_enable <= 1'b0;
      unpack_clock_enable <= 1'b0;
      bist_clock_enable <= 1'b0;
    end
    else begin
      cmd_done <= 1'b0;
      load_start <= 1'b0;
      pass_start <= 1'b0;
      unload_start <= 1'b0;
      table_valid <= 1'b0;
      bist_start <= 1'b0;

      case (state)
        IDLE: begin
          if (cmd_valid) begin
            case (cmd_op)
              OP_START: begin
                state <= LOAD;
                st_busy <= 1'b1;
                load_start <= 1'b1;
                pack_clock_enable <= 1'b1;
                cmd_done <= 1'b1;
              end
              OP_BIST: begin
                state <= BIST;
                bist_seen <= 1'b0;
                st_bist_busy <= 1'b1;
                st_bist_done <= 1'b0;
                st_bist_fail <= '0;
                bist_start <= 1'b1;
                bist_clock_enable <= 1'b1;
                cmd_done <= 1'b1;
              end
              OP_TABLE_WRITE: begin
                table_valid <= 1'b1;
                table_write <= 1'b1;
                cmd_done <= 1'b1;
              end
              default: begin
                state <= TABLE_READ;
                read_wait <= '0;
                table_valid <= 1'b1;
                table_write <= 1'b0;
              end
            endcase
          end
        end

        LOAD: begin
          if (load_done) begin
            state <= PASS;
            pack_clock_enable <= 1'b0;
            lane_clock_enable <= 1'b1;
            pass_index <= next_pass;
            pass_start <= 1'b1;
            pass_kind <= next_kind;
          end
        end

        PASS: begin
          if (pass_done) begin
            if (pass_index == 3'd6) begin
              state <= UNLOAD;
              lane_clock_enable <= 1'b0;
              unpack_clock_enable <= 1'b1;
              unload_start <= 1'b1;
            end
            else begin
              pass_index <= next_pass;
              pass_start <= 1'b1;
              pass_kind <= next_kind;
              pass_fused <= next_pass == 3'd3;
              lane_clock_enable <= next_pass != 3'd3;
              ssm_clock_enable <= next_pass == 3'd3;
            end
          end
        end

        UNLOAD: begin
          if (unload_done) begin
            state <= IDLE;
            st_busy <= 1'b0;
            unpack_clock_enable <= 1'b0;
          end
        end

        // The BIST raises busy at its start pulse and clears it when done.
        BIST: begin
          if (bist_busy) begin
            bist_seen <= 1'b1;
          end
          if (bist_seen && !bist_busy) begin
            state <= IDLE;
            st_bist_busy <= 1'b0;
            st_bist_done <= bist_done;
            st_bist_fail <= bist_fail;
            bist_clock_enable <= 1'b0;
          end
        end

        // Read data is in infl_pair three cycles after the request.
        TABLE_READ: begin
          read_wait <= read_wait + 2'd1;
          if (read_wait == 2'd3) begin
            state <= IDLE;
            cmd_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Commands that arrive while the core is occupied are acknowledged
      // without effect, so the crossing never waits forever.
      if (cmd_valid && state != IDLE) begin
        cmd_done <= 1'b1;
      end
    end
  end

  // SHADOWS AND TABLE REQUEST
  always_ff @(posedge clk) begin
    if (state == IDLE && cmd_valid) begin
      table_address <= cmd_addr;
      table_wdata <= cmd_wdata;
      if (cmd_op == OP_START) begin
        shift_fwd <= cmd_shift_fwd;
        shift_inv <= cmd_shift_inv;
      end
    end
    if (state == TABLE_READ && read_wait == 2'd3) begin
      cmd_rdata <= infl_pair;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == LOAD && load_done) || (state == PASS && pass_done)) begin
      lane_points32 <= next_points32;
      lane_inverse <= next_inverse;
      lane_shift <= next_shift;
    end
  end

  // SATURATION STICKY
  // A gated unit holds its last sat output, so it counts only while clocked.
  logic lanes_live;
  logic ssms_live;
  logic clamp_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_live <= 1'b0;
      ssms_live <= 1'b0;
      clamp_seen <= 1'b0;
      st_saturated <= 1'b0;
    end
    else begin
      lanes_live <= lane_clock_enable;
      ssms_live <= ssm_clock_enable;
      clamp_seen <= (lanes_live && lane_sat != '0) || (ssms_live && ssm_sat != '0) || unpack_sat;
      if (state == IDLE && cmd_valid && cmd_op == OP_START) begin
        st_saturated <= 1'b0;
      end
      else if (clamp_seen) begin
        st_saturated <= 1'b1;
      end
    end
  end

endmodule
