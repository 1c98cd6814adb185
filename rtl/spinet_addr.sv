// Bank addresses of every pass, in the line and item order of the schedule.
module spinet_addr #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst,

  // pass control
  input  logic                         pass_start,
  input  logic [1:0]                   pass_kind,    // 0 x, 1 y, 2 z, 3 fused
  output logic                         pass_done,

  // requests, one cycle ahead of the bank input registers
  output logic [2*LANES-1:0]           rd_valid,
  output logic [2*LANES-1:0][2:0]      rd_bank,
  output logic [2*LANES-1:0][10:0]     rd_word,
  output logic [2*LANES-1:0]           wr_valid,
  output logic [2*LANES-1:0][2:0]      wr_bank,
  output logic [2*LANES-1:0][10:0]     wr_word,
  output logic                         infl_valid,
  output logic                         infl_select,  // 0 infl0, 1 infl1
  output logic [10:0]                  infl_word,

  // lane and split-scale-merge inputs, aligned with the read port registers
  output logic                         lane_in_valid,
  output logic                         lane_in_first,
  output logic [LANES-1:0]             ssm_in_valid,
  output logic                         ssm_in_self,
  output logic [3:0]                   ssm_in_kx,

  // beat addresses of load and unload
  input  logic [11:0]                  load_beat,
  output logic [3:0][2:0]              load_bank,
  output logic [10:0]                  load_word,
  input  logic [11:0]                  unload_beat,
  output logic [3:0][2:0]              unload_bank,
  output logic [10:0]                  unload_word
);

  localparam int PORTS = 2 * LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [12:0] LAST_COUNT = 13'(16384 / LANES - 1);
  localparam logic [2:0] LANE_COUNT = 3'(LANES);

  localparam logic [1:0] KIND_X = 2'd0;
  localparam logic [1:0] KIND_Y = 2'd1;
  localparam logic [1:0] KIND_FUSED = 2'd3;

  // BANK HASH
  function automatic logic [2:0] hx(input logic [3:0] v);
    logic [2:0] h;
    case ({v[3], v[2:0]})
      4'd8: h = 3'd1;
      4'd9: h = 3'd6;
      4'd10: h = 3'd7;
      4'd11: h = 3'd4;
      4'd12: h = 3'd5;
      4'd13: h = 3'd2;
      4'd14: h = 3'd3;
      4'd15: h = 3'd0;
      default: h = v[2:0];
    endcase
    return h;
  endfunction

  function automatic logic [2:0] hy(input logic [4:0] v);
    logic [2:0] h;
    case ({v[4], v[2:0]})
      4'd8: h = 3'd2;
      4'd9: h = 3'd5;
      4'd10: h = 3'd4;
      4'd11: h = 3'd7;
      4'd12: h = 3'd6;
      4'd13: h = 3'd1;
      4'd14: h = 3'd0;
      4'd15: h = 3'd3;
      default: h = v[2:0];
    endcase
    return h;
  endfunction

  function automatic logic [2:0] hz(input logic [4:0] v);
    logic [2:0] h;
    case ({v[4], v[2:0]})
      4'd8: h = 3'd4;
      4'd9: h = 3'd3;
      4'd10: h = 3'd2;
      4'd11: h = 3'd1;
      4'd12: h = 3'd0;
      4'd13: h = 3'd7;
      4'd14: h = 3'd6;
      4'd15: h = 3'd5;
      default: h = v[2:0];
    endcase
    return h;
  endfunction

  // low three bits of x in the aligned group x[3] whose hash is h
  function automatic logic [2:0] hx_inverse(input logic x3, input logic [2:0] h);
    logic [2:0] v;
    case ({x3, h})
      4'd8: v = 3'd7;
      4'd9: v = 3'd0;
      4'd10: v = 3'd5;
      4'd11: v = 3'd6;
      4'd12: v = 3'd3;
      4'd13: v = 3'd4;
      4'd14: v = 3'd1;
      4'd15: v = 3'd2;
      default: v = h;
    endcase
    return v;
  endfunction

  // low three bits of y in the aligned group with y[4] whose hash is h
  function automatic logic [2:0] hy_inverse(input logic y4, input logic [2:0] h);
    logic [2:0] v;
    case ({y4, h})
      4'd8: v = 3'd6;
      4'd9: v = 3'd5;
      4'd10: v = 3'd0;
      4'd11: v = 3'd7;
      4'd12: v = 3'd2;
      4'd13: v = 3'd1;
      4'd14: v = 3'd4;
      4'd15: v = 3'd3;
      default: v = h;
    endcase
    return v;
  endfunction

  // {bank, word} of element n of a line; line = LANES*slot + lane
  function automatic logic [13:0] line_element(input logic [1:0] kind, input logic [9:0] line, input logic [4:0] n);
    logic [2:0] hash;
    logic [2:0] bank;
    logic [3:0] x;
    logic [4:0] y;
    logic [4:0] z;
    hash = line[2:0];
    if (kind == KIND_X) begin
      z = line[9:5];
      y = {line[4:3], hy_inverse(line[4], hash ^ hz(z))};
      x = n[3:0];
      bank = hx(x) ^ hash;
    end
    else if (kind == KIND_Y) begin
      z = line[8:4];
      x = {line[3], hx_inverse(line[3], hash ^ hz(z))};
      y = n;
      bank = hy(y) ^ hash;
    end
    else begin
      y = line[8:4];
      x = {line[3], hx_inverse(line[3], hash ^ hy(y))};
      z = n;
      bank = hz(z) ^ hash;
    end
    return {bank, x[3], y, z};
  endfunction

  // PASS KIND AND WRITE-BACK LAUNCH
  logic [1:0] kind;
  logic       axis_x;
  logic       fused;
  logic [6:0] launch_count;
  logic [6:0] latency;
  logic [1:0] stream_start;

  // Decoded copies of the kind drive the wide address selects.
  always_ff @(posedge clk) begin
    if (rst) begin
      kind <= KIND_X;
      axis_x <= 1'b1;
      fused <= 1'b0;
    end
    else if (pass_start) begin
      kind <= pass_kind;
      axis_x <= pass_kind == KIND_X;
      fused <= pass_kind == KIND_FUSED;
    end
  end

  // The write stream repeats the read stream exactly D cycles later.
  always_comb begin
    case (pass_kind)
      KIND_X: latency = 7'd80;
      KIND_FUSED: latency = 7'd26;
      default: latency = 7'd96;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_count <= '0;
    end
    else if (pass_start) begin
      launch_count <= latency;
    end
    else if (launch_count != 7'd0) begin
      launch_count <= launch_count - 7'd1;
    end
  end

  assign stream_start[0] = pass_start;
  assign stream_start[1] = launch_count == 7'd1;

  // READ AND WRITE STREAMS
  // Stream 0 issues the reads and stream 1 the write-backs.
  logic [1:0]                  active;
  logic [1:0]                  stream_last;
  logic [1:0][12:0]            count;
  logic [1:0][1:0]             phase;
  logic [1:0][3:0]             item_x;
  logic [1:0][4:0]             item_y;
  logic [1:0][4:0]             item_z;
  logic [1:0]                  issue;
  logic [1:0]                  item_self;
  logic [1:0][4:0]             element;
  logic [1:0][PORTS-1:0]       next_valid;
  logic [1:0][PORTS-1:0][2:0]  next_bank;
  logic [1:0][PORTS-1:0][10:0] next_word;
  logic [11:0]                 infl_address;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic [9:0]  slot_line;
    logic        edge_plane;
    logic        y_last;
    logic        z_last;
    logic        item_last;
    logic [3:0]  mirror_x;
    logic [4:0]  mirror_y;
    logic [4:0]  mirror_z;
    logic [2:0]  bank_a;
    logic [2:0]  bank_b;
    logic [10:0] word_a;
    logic [10:0] word_b;
    logic [LANE_BITS-1:0] item_lane;

    // element index and first line of the slot
    assign element[s] = axis_x ? {1'b0, count[s][3:0]} : count[s][4:0];
    assign slot_line = axis_x ? 10'(count[s][12:4] * LANES) : 10'(count[s][12:5] * LANES);

    // fused item order: kx 0 to 8, then kz, then ky
    assign edge_plane = item_x[s][2:0] == 3'd0;
    assign y_last = edge_plane && item_z[s][3:0] == 4'd0 ? item_y[s] == 5'd16 : item_y[s] == 5'd31;
    assign z_last = edge_plane ? item_z[s] == 5'd16 : item_z[s] == 5'd31;
    assign item_last = item_x[s] == 4'd8 && z_last && y_last;
    assign item_self[s] = edge_plane && item_y[s][3:0] == 4'd0 && item_z[s][3:0] == 4'd0;
    assign issue[s] = {1'b0, phase[s]} < LANE_COUNT;
    assign item_lane = phase[s][LANE_BITS-1:0];

    assign stream_last[s] = fused ? item_last && {1'b0, phase[s]} == LANE_COUNT - 3'd1 : count[s] == LAST_COUNT;

    always_ff @(posedge clk) begin
      if (rst) begin
        active[s] <= 1'b0;
        count[s] <= '0;
        phase[s] <= '0;
        item_x[s] <= '0;
        item_y[s] <= '0;
        item_z[s] <= '0;
      end
      else if (stream_start[s]) begin
        active[s] <= 1'b1;
        count[s] <= '0;
        phase[s] <= '0;
        item_x[s] <= '0;
        item_y[s] <= '0;
        item_z[s] <= '0;
      end
      else if (active[s]) begin
        if (stream_last[s]) begin
          active[s] <= 1'b0;
        end
        count[s] <= count[s] + 13'd1;
        phase[s] <= phase[s] + 2'd1;
        if (fused && issue[s]) begin
          if (!y_last) begin
            item_y[s] <= item_y[s] + 5'd1;
          end
          else begin
            item_y[s] <= '0;
            if (!z_last) begin
              item_z[s] <= item_z[s] + 5'd1;
            end
            else begin
              item_z[s] <= '0;
              item_x[s] <= item_x[s] + 4'd1;
            end
          end
        end
      end
    end

    // bin and mirror of the fused item
    assign mirror_x = 4'd0 - item_x[s];
    assign mirror_y = 5'd0 - item_y[s];
    assign mirror_z = 5'd0 - item_z[s];
    assign bank_a = hx(item_x[s]) ^ hy(item_y[s]) ^ hz(item_z[s]);
    assign bank_b = hx(mirror_x) ^ hy(mirror_y) ^ hz(mirror_z);
    assign word_a = {item_x[s][3], item_y[s], item_z[s]};
    assign word_b = {mirror_x[3], mirror_y, mirror_z};

    // port requests of this stream
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      logic [13:0] fft_target;

      if (p < LANES) begin : g_lane_port
        assign fft_target = line_element(kind, slot_line + 10'(p), element[s]);
      end
      else begin : g_pair_port
        assign fft_target = '0;
      end

      always_comb begin
        if (fused) begin
          if (p % 2 == 0) begin
            next_valid[s][p] = active[s] && issue[s] && 32'(item_lane) == p / 2;
            next_bank[s][p] = bank_a;
            next_word[s][p] = word_a;
          end
          else begin
            next_valid[s][p] = active[s] && issue[s] && 32'(item_lane) == p / 2 && !item_self[s];
            next_bank[s][p] = bank_b;
            next_word[s][p] = word_b;
          end
        end
        else begin
          next_valid[s][p] = active[s] && p < LANES;
          next_bank[s][p] = fft_target[13:11];
          next_word[s][p] = fft_target[10:0];
        end
      end
    end
  end

  // INFLUENCE ADDRESS
  // Word 289*kx + 17*kz' + ky' with folded ky' and kz'.
  logic [4:0] fold_y;
  logic [4:0] fold_z;

  assign fold_y = item_y[0] > 5'd16 ? 5'd0 - item_y[0] : item_y[0];
  assign fold_z = item_z[0] > 5'd16 ? 5'd0 - item_z[0] : item_z[0];
  assign infl_address = 12'(item_x[0]) * 12'd289 + 12'(fold_z) * 12'd17 + 12'(fold_y);

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= '0;
      wr_valid <= '0;
      infl_valid <= 1'b0;
      pass_done <= 1'b0;
    end
    else begin
      rd_valid <= next_valid[0];
      wr_valid <= next_valid[1];
      infl_valid <= active[0] && fused && issue[0];
      pass_done <= active[1] && stream_last[1];
    end
  end

  always_ff @(posedge clk) begin
    rd_bank <= next_bank[0];
    rd_word <= next_word[0];
    wr_bank <= next_bank[1];
    wr_word <= next_word[1];
    infl_select <= infl_address[11];
    infl_word <= infl_address[10:0];
  end

  // LANE CONTROL
  // Three stages after the request register the data is in the read port registers.
  logic [3:0]                  lane_valid_pipe;
  logic [3:0]                  lane_first_pipe;
  logic [3:0][LANES-1:0]       ssm_valid_pipe;
  logic [3:0]                  ssm_self_pipe;
  logic [3:0][3:0]             ssm_kx_pipe;
  logic [LANES-1:0]            ssm_request;

  for (genvar l = 0; l < LANES; l++) begin : g_ssm_request
    assign ssm_request[l] = active[0] && fused && issue[0] && 32'(phase[0][LANE_BITS-1:0]) == l;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid_pipe <= '0;
      ssm_valid_pipe <= '0;
    end
    else begin
      lane_valid_pipe <= {lane_valid_pipe[2:0], active[0] && !fused};
      ssm_valid_pipe <= {ssm_valid_pipe[2:0], ssm_request};
    end
  end

  always_ff @(posedge clk) begin
    lane_first_pipe <= {lane_first_pipe[2:0], element[0] == 5'd0};
    ssm_self_pipe <= {ssm_self_pipe[2:0], item_self[0]};
    ssm_kx_pipe <= {ssm_kx_pipe[2:0], item_x[0]};
  end

  assign lane_in_valid = lane_valid_pipe[3];
  assign lane_in_first = lane_first_pipe[3];
  assign ssm_in_valid = ssm_valid_pipe[3];
  assign ssm_in_self = ssm_self_pipe[3];
  assign ssm_in_kx = ssm_kx_pipe[3];

  // LOAD AND UNLOAD BEATS
  // Beat b holds packed x = 4*(b mod 4) + m, y = b[6:2] and z = b[11:7].
  for (genvar m = 0; m < 4; m++) begin : g_beat
    assign load_bank[m] = hx({load_beat[1:0], 2'(m)}) ^ hy(load_beat[6:2]) ^ hz(load_beat[11:7]);
    assign unload_bank[m] = hx({unload_beat[1:0], 2'(m)}) ^ hy(unload_beat[6:2]) ^ hz(unload_beat[11:7]);
  end

  assign load_word = {load_beat[1], load_beat[6:2], load_beat[11:7]};
  assign unload_word = {unload_beat[1], unload_beat[6:2], unload_beat[11:7]};

endmodule
