// Split, scale and merge of one bin pair every four cycles on three shared multipliers.
module spinet_ssm (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [37:0] in_a,
  input  logic [37:0] in_b,
  input  logic [31:0] in_g,
  input  logic [3:0]  in_kx,
  input  logic        in_self,

  output logic        out_valid,
  output logic [37:0] out_z1,
  output logic [37:0] out_z2,
  output logic        out_self,
  output logic        sat
);

  // Every register below is written in a fixed cycle of an item, counted
  // from in_valid, and read within the next four cycles, before the next
  // item writes it. The split multiplier runs in cycles 2 to 5, the scale
  // multiplier in 6 to 9 and the merge multiplier in 12 to 15.

  // ARITHMETIC
  function automatic logic signed [18:0] clamp(input logic signed [23:0] value);
    if (value > 24'sd262143) begin
      return 19'sd262143;
    end
    if (value < -24'sd262143) begin
      return -19'sd262143;
    end
    return value[18:0];
  endfunction

  function automatic logic over(input logic signed [23:0] value);
    return value > 24'sd262143 || value < -24'sd262143;
  endfunction

  // Halves round half to even. The increment only matters for an odd
  // result, whose bit 1 then follows from bits 1 and 0 of the operands, so
  // it is the carry-in of the one adder.
  function automatic logic signed [23:0] half_sum(input logic signed [18:0] u, input logic signed [18:0] v);
    logic signed [23:0] total;
    total = 24'(u) + 24'(v) + {23'd0, u[1] ^ v[1]};
    return total >>> 1;
  endfunction

  function automatic logic signed [23:0] half_difference(input logic signed [18:0] u, input logic signed [18:0] v);
    logic signed [23:0] total;
    total = 24'(u) - 24'(v) + {23'd0, !(u[1] ^ v[1] ^ u[0])};
    return total >>> 1;
  endfunction

  // cos and -sin of 2 pi kx / 32 with 17 fraction bits
  function automatic logic [37:0] twiddle(input logic [3:0] kx);
    case (kx)
      4'd0: return {19'sd131072, 19'sd0};
      4'd1: return {19'sd128553, -19'sd25571};
      4'd2: return {19'sd121095, -19'sd50159};
      4'd3: return {19'sd108982, -19'sd72820};
      4'd4: return {19'sd92682, -19'sd92682};
      4'd5: return {19'sd72820, -19'sd108982};
      4'd6: return {19'sd50159, -19'sd121095};
      4'd7: return {19'sd25571, -19'sd128553};
      4'd8: return {19'sd0, -19'sd131072};
      default: return '0;
    endcase
  endfunction

  // ITEM STEPS
  logic [23:1] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end
    else begin
      step <= {step[22:1], in_valid};
    end
  end

  assign out_valid = step[23];

  always_ff @(posedge clk) begin
    if (!rst && in_valid) begin
      assert (step[3:1] == 3'b000)
        else $error("spinet_ssm: an item less than four cycles after the one before");
    end
  end

  // INPUT REGISTERS (cycles 1 to 4)
  logic signed [18:0] a_re;
  logic signed [18:0] a_im;
  logic signed [18:0] b_re;
  logic signed [18:0] b_im;
  logic [31:0]        g_in;
  logic [3:0]         kx_in;
  logic               self_in;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      a_re <= in_a[37:19];
      a_im <= in_a[18:0];
      b_re <= in_self ? in_a[37:19] : in_b[37:19];
      b_im <= in_self ? in_a[18:0] : in_b[18:0];
      g_in <= in_g;
      kx_in <= in_kx;
      self_in <= in_self;
    end
  end

  // SPLIT
  logic signed [23:0] o_re_wide;
  logic signed [23:0] o_im_wide;
  logic signed [23:0] e_re_wide;
  logic signed [23:0] e_im_wide;
  logic [37:0]        split_twiddle;
  logic signed [18:0] split_c;
  logic signed [18:0] split_s;

  always_comb begin
    o_re_wide = half_sum(a_im, b_im);
    o_im_wide = half_difference(b_re, a_re);
    e_re_wide = half_sum(a_re, b_re);
    e_im_wide = half_difference(a_im, b_im);
    split_twiddle = twiddle(kx_in);
    split_c = split_twiddle[37:19];
    split_s = split_twiddle[18:0];
  end

  // split operands: O.re C and O.im (-S) give F.re, O.re S and O.im C give F.im
  logic signed [18:0] split_x;
  logic signed [18:0] split_w;

  always_ff @(posedge clk) begin
    split_x <= step[1] || step[3] ? clamp(o_re_wide) : clamp(o_im_wide);
    if (step[1] || step[4]) begin
      split_w <= split_c;
    end
    else begin
      split_w <= step[2] ? -split_s : split_s;
    end
  end

  // E and the influence pair move on for cycles 5 to 8
  logic signed [18:0] e_re;
  logic signed [18:0] e_im;
  logic [31:0]        g_pair;
  logic [3:0]         kx_split;
  logic               self_split;

  always_ff @(posedge clk) begin
    if (step[4]) begin
      e_re <= clamp(e_re_wide);
      e_im <= clamp(e_im_wide);
      g_pair <= g_in;
      kx_split <= kx_in;
      self_split <= self_in;
    end
  end

  // SPLIT MULTIPLIER (cycles 2 to 5, sums in 3 to 6)
  // Each coefficient is cut into digits of 7, 6 and 6 bits, so that the
  // product stage holds three short multiplications and the sum adds them.
  logic signed [25:0] split_high;
  logic signed [24:0] split_middle;
  logic signed [24:0] split_low;
  logic               split_restart;
  logic signed [38:0] split_acc;

  always_ff @(posedge clk) begin
    split_high <= split_x * $signed(split_w[18:12]);
    split_middle <= split_x * $signed({1'b0, split_w[11:6]});
    split_low <= split_x * $signed({1'b0, split_w[5:0]});
    split_restart <= step[2] || step[4];
    split_acc <= (split_restart ? 39'sd65536 : split_acc) + (39'(split_high) <<< 12) + (39'(split_middle) <<< 6) + 39'(split_low);
  end

  // X1 AND X2 (F.re in cycle 5, F.im in cycle 7)
  logic signed [23:0] f_wide;
  logic signed [18:0] f_part;
  logic signed [18:0] e_part;
  logic signed [19:0] x1;
  logic signed [19:0] x2;
  logic signed [19:0] x2_held;

  always_comb begin
    f_wide = 24'(split_acc >>> 17);
    f_part = clamp(f_wide);
    e_part = step[5] ? e_re : e_im;
    x1 = 20'(e_part) + 20'(f_part);
    x2 = step[5] ? 20'(e_part) - 20'(f_part) : 20'(f_part) - 20'(e_part);
  end

  always_ff @(posedge clk) begin
    x2_held <= x2;
  end

  // SCALE MULTIPLIER (operands in cycles 5 to 8, products in 6 to 9)
  // X1.re G1, X2.re G2, X1.im G1, X2.im G2, with G cut into digits of 6, 5
  // and 5 bits
  logic signed [19:0] scale_x;
  logic [15:0]        scale_g;
  logic signed [25:0] scale_high;
  logic signed [24:0] scale_middle;
  logic signed [24:0] scale_low;
  logic signed [36:0] scale_full;
  logic signed [23:0] y_wide;
  logic signed [18:0] y;
  logic signed [18:0] y_last;
  logic signed [18:0] y_before;

  always_ff @(posedge clk) begin
    scale_x <= step[5] || step[7] ? x1 : x2_held;
    scale_g <= step[5] || step[7] ? g_pair[31:16] : g_pair[15:0];
    scale_high <= scale_x * $signed({1'b0, scale_g[15:10]});
    scale_middle <= scale_x * $signed({1'b0, scale_g[9:5]});
    scale_low <= scale_x * $signed({1'b0, scale_g[4:0]});
  end

  always_comb begin
    scale_full = (37'(scale_high) <<< 10) + (37'(scale_middle) <<< 5) + 37'(scale_low) + 37'sd32768;
    y_wide = 24'(scale_full >>> 16);
    y = clamp(y_wide);
  end

  // Y1.re, Y2.re, Y1.im and Y2.im in cycles 7 to 10
  always_ff @(posedge clk) begin
    y_last <= y;
    y_before <= y_last;
  end

  // MERGE SUMS (Ey.re and Fy.re in cycle 9, Ey.im and Fy.im in cycle 11)
  logic signed [23:0] y_sum;
  logic signed [23:0] y_difference;
  logic signed [18:0] ey_re;
  logic signed [18:0] fy_re;
  logic signed [18:0] ey_im;
  logic signed [18:0] fy_im;
  logic signed [18:0] ey_re_late;
  logic [3:0]         kx_scale;
  logic [3:0]         kx_merge;
  logic               self_scale;
  logic               self_merge;
  logic               self_late;

  // Y1 and Y2 are within the clamp range, so these halves fit 19 bits
  always_comb begin
    y_sum = half_sum(y_before, y_last);
    y_difference = half_difference(y_before, y_last);
  end

  always_ff @(posedge clk) begin
    if (step[8]) begin
      kx_scale <= kx_split;
      self_scale <= self_split;
    end
    if (step[9]) begin
      ey_re <= y_sum[18:0];
      fy_re <= y_difference[18:0];
    end
    if (step[10]) begin
      kx_merge <= kx_scale;
    end
    if (step[11]) begin
      ey_im <= y_difference[18:0];
      fy_im <= y_sum[18:0];
    end
    if (step[12]) begin
      self_merge <= self_scale;
    end
    if (step[13]) begin
      ey_re_late <= ey_re;
    end
  end

  // MERGE MULTIPLIER (operands in cycles 11 to 14, products in 12 to 15)
  // Fy.re C and Fy.im S give Oy.re, Fy.re (-S) and Fy.im C give Oy.im
  logic [37:0]        merge_twiddle;
  logic signed [18:0] merge_c;
  logic signed [18:0] merge_s;
  logic signed [18:0] merge_x;
  logic signed [18:0] merge_w;
  logic signed [25:0] merge_high;
  logic signed [24:0] merge_middle;
  logic signed [24:0] merge_low;
  logic               merge_restart;
  logic signed [38:0] merge_acc;

  always_comb begin
    merge_twiddle = twiddle(kx_merge);
    merge_c = merge_twiddle[37:19];
    merge_s = merge_twiddle[18:0];
  end

  always_ff @(posedge clk) begin
    merge_x <= step[11] || step[13] ? fy_re : fy_im;
    if (step[11] || step[14]) begin
      merge_w <= merge_c;
    end
    else begin
      merge_w <= step[12] ? merge_s : -merge_s;
    end
    merge_high <= merge_x * $signed(merge_w[18:12]);
    merge_middle <= merge_x * $signed({1'b0, merge_w[11:6]});
    merge_low <= merge_x * $signed({1'b0, merge_w[5:0]});
    merge_restart <= step[12] || step[14];
    merge_acc <= (merge_restart ? 39'sd65536 : merge_acc) + (39'(merge_high) <<< 12) + (39'(merge_middle) <<< 6) + 39'(merge_low);
  end

  // Z (Oy.re in cycle 15 gives the imaginary parts, Oy.im in cycle 17 the
  // real parts)
  logic signed [23:0] oy_wide;
  logic signed [18:0] oy;
  logic signed [18:0] ey_part;
  logic signed [23:0] z_plus;
  logic signed [23:0] z_minus;
  logic signed [18:0] z1_im;
  logic signed [18:0] z2_im;
  logic signed [18:0] z1_re;
  logic signed [18:0] z2_re;

  always_comb begin
    oy_wide = 24'(merge_acc >>> 17);
    oy = clamp(oy_wide);
    ey_part = step[15] ? ey_im : ey_re_late;
    z_plus = 24'(ey_part) + 24'(oy);
    z_minus = step[15] ? 24'(oy) - 24'(ey_part) : 24'(ey_part) - 24'(oy);
  end

  always_ff @(posedge clk) begin
    if (step[15]) begin
      z1_im <= clamp(z_plus);
      z2_im <= clamp(z_minus);
      self_late <= self_merge;
    end
    if (step[17]) begin
      z1_re <= clamp(z_minus);
      z2_re <= clamp(z_plus);
    end
  end

  // OUTPUT (cycle 19, held to cycle 23)
  always_ff @(posedge clk) begin
    if (step[19]) begin
      out_z1 <= {z1_re, z1_im};
      out_z2 <= {z2_re, z2_im};
      out_self <= self_late;
    end
  end

  // SATURATION
  // Z2 of a self-mirrored item is never written, so its clamps do not count.
  logic [9:0] clamped;

  always_comb begin
    clamped[0] = step[1] && over(o_re_wide);
    clamped[1] = step[2] && over(o_im_wide);
    clamped[2] = step[4] && (over(e_re_wide) || over(e_im_wide));
    clamped[3] = (step[5] || step[7]) && over(f_wide);
    clamped[4] = (step[7] || step[8] || step[9] || step[10]) && over(y_wide);
    clamped[5] = (step[15] || step[17]) && over(oy_wide);
    clamped[6] = step[15] && over(z_plus);
    clamped[7] = step[15] && !self_merge && over(z_minus);
    clamped[8] = step[17] && over(z_minus);
    clamped[9] = step[17] && !self_late && over(z_plus);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sat <= 1'b0;
    end
    else begin
      sat <= |clamped;
    end
  end

endmodule
