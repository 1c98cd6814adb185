// Radix-2^2 single-path delay feedback FFT lane that returns each line in natural order.
module spinet_fft_lane (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [37:0] in_data,

  // held for a pass and its drain
  input  logic        cfg_points32,
  input  logic        cfg_inverse,
  input  logic [4:0]  cfg_shift,

  output logic        out_valid,
  output logic        out_first,
  output logic [37:0] out_data,
  output logic        sat
);

  // The natural latency is 70 cycles for 32 points and 54 for 16, so a plain
  // delay of 23 words before the output register gives exactly 93 and 77.
  localparam int PAD = 23;

  // W^4 and W^12 are (K, -K) and (-K, -K)
  localparam logic signed [17:0] K = 18'sd92682;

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

  function automatic logic signed [23:0] sum_part(input logic signed [18:0] u, input logic signed [18:0] v, input logic shift);
    logic signed [23:0] total;
    total = 24'(u) + 24'(v) + {23'd0, shift};
    return shift ? total >>> 1 : total;
  endfunction

  function automatic logic signed [23:0] difference_part(input logic signed [18:0] u, input logic signed [18:0] v, input logic shift);
    logic signed [23:0] total;
    total = 24'(u) - 24'(v) + {23'd0, shift};
    return shift ? total >>> 1 : total;
  endfunction

  function automatic logic signed [18:0] real_part(input logic [37:0] value);
    return value[37:19];
  endfunction

  function automatic logic signed [18:0] imaginary_part(input logic [37:0] value);
    return value[18:0];
  endfunction

  // Multiplication by -j. Every rotated value comes from a clamp, so it is
  // never -262,144 and its negation fits.
  function automatic logic [37:0] minus_j(input logic [37:0] value);
    logic signed [18:0] negated;
    negated = -real_part(value);
    return {imaginary_part(value), negated};
  endfunction

  // cos and -sin of 2 pi e / 32 with 17 fraction bits, for the exponents
  // that the general rotation uses
  function automatic logic [37:0] twiddle(input logic [4:0] index);
    case (index)
      5'd0: return {19'sd131072, 19'sd0};
      5'd1: return {19'sd128553, -19'sd25571};
      5'd2: return {19'sd121095, -19'sd50159};
      5'd3: return {19'sd108982, -19'sd72820};
      5'd4: return {19'sd92682, -19'sd92682};
      5'd5: return {19'sd72820, -19'sd108982};
      5'd6: return {19'sd50159, -19'sd121095};
      5'd7: return {19'sd25571, -19'sd128553};
      5'd8: return {19'sd0, -19'sd131072};
      5'd9: return {-19'sd25571, -19'sd128553};
      5'd10: return {-19'sd50159, -19'sd121095};
      5'd12: return {-19'sd92682, -19'sd92682};
      5'd14: return {-19'sd121095, -19'sd50159};
      5'd15: return {-19'sd128553, -19'sd25571};
      5'd18: return {-19'sd121095, 19'sd50159};
      5'd21: return {-19'sd72820, 19'sd108982};
      default: return '0;
    endcase
  endfunction

  // INPUT REGISTER AND LINE POSITION
  logic        in_valid_q;
  logic [37:0] in_word;
  logic [4:0]  position;     // element position in the input register
  logic [4:0]  last_position;
  logic        pass_start;
  logic        group_start;
  logic [6:1]  group_valid;   // valid bit of the 16-cycle groups 1 to 6 back

  // Lines are whole groups of 16 cycles in both sizes. A pass starts only
  // once the one before has drained, so its start clears the history, which
  // the latency of the other size would read wrongly.
  assign last_position = cfg_points32 ? 5'd31 : 5'd15;
  assign pass_start = in_valid && in_first && !in_valid_q;
  assign group_start = (in_valid && in_first) || position[3:0] == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      position <= '0;
      group_valid <= '0;
    end
    else begin
      in_valid_q <= in_valid;
      if (in_valid && in_first) begin
        position <= '0;
      end
      else begin
        position <= (position + 5'd1) & last_position;
      end
      if (pass_start) begin
        group_valid <= '0;
      end
      else if (group_start) begin
        group_valid <= {group_valid[5:1], in_valid_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    in_word <= in_data;
  end

  // A pass is whole lines back to back.
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (in_valid && !in_valid_q) begin
        assert (in_first)
          else $error("spinet_fft_lane: a pass starts without in_first");
      end
      if (in_valid && in_valid_q) begin
        assert (in_first == (position == last_position))
          else $error("spinet_fft_lane: in_first off a line boundary");
      end
      if (!in_valid && in_valid_q) begin
        assert (position == last_position)
          else $error("spinet_fft_lane: a pass ends inside a line");
      end
    end
  end

  // Slot and valid bit of the element that entered the input register the
  // given number of cycles ago, for 32- and 16-point lines
  function automatic logic [4:0] slot(input int back32, input int back16);
    logic [4:0] back;
    back = cfg_points32 ? 5'(back32 % 32) : 5'(back16 % 16);
    return (position - back) & last_position;
  endfunction

  logic [6:0] history;

  assign history = pass_start ? 7'd0 : {group_valid, in_valid_q};

  function automatic logic slot_valid(input int back32, input int back16);
    int back;
    back = cfg_points32 ? back32 : back16;
    return position[3:0] < 4'(back % 16) ? history[back / 16 + 1] : history[back / 16];
  endfunction

  // STAGE CONTROL
  // Element slots at the stage inputs, rotators, reorder circuits and output
  // register, given as cycles behind the input register for 32 and 16 points
  logic [4:0] stage_slot [5];
  logic [4:0] stage_valid;
  logic [4:0] stage_first;
  logic [4:0] rotate0_slot;
  logic [4:0] trivial_slot;
  logic [4:0] general_slot;
  logic       general_valid;
  logic [4:0] rotate3_slot;
  logic       rotate3_valid;
  logic [4:0] reorder_a_slot;
  logic [4:0] reorder_b_slot;
  logic [4:0] final_slot;
  logic       final_valid;

  always_comb begin
    stage_slot[0] = position;
    stage_slot[1] = slot(18, 14);
    stage_slot[2] = slot(31, 24);
    stage_slot[3] = slot(37, 33);
    stage_slot[4] = slot(43, 39);
    stage_valid[0] = in_valid_q;
    stage_valid[1] = slot_valid(18, 14);
    stage_valid[2] = slot_valid(31, 24);
    stage_valid[3] = slot_valid(37, 33);
    stage_valid[4] = slot_valid(43, 39);
    for (int s = 0; s < 5; s++) begin
      stage_first[s] = !stage_slot[s][4 - s];
    end
    rotate0_slot = slot(17, 13);
    trivial_slot = slot(36, 23);
    general_slot = slot(27, 29);
    general_valid = slot_valid(30, 32);
    rotate3_slot = slot(40, 36);
    rotate3_valid = slot_valid(42, 38);
    reorder_a_slot = slot(45, 41);
    reorder_b_slot = slot(61, 49);
    final_slot = slot(91, 75);
    final_valid = slot_valid(91, 75);
  end

  // BUTTERFLY STAGES
  // Stage s pairs elements 16 >> s apart through a feedback delay of that
  // length. Without stage 0, its delay line stands in for 12 cycles of the
  // latency that a 16-point line lacks.
  // Every delay line holds its odd words inverted. The library's small
  // flip-flops have an inverting output only, so such a chain needs no
  // inverters.
  logic [37:0] stage_in [5];
  logic [37:0] stage_out [5];
  logic [4:0]  stage_over;

  for (genvar s = 0; s < 5; s++) begin : g_stage
    localparam int SPAN = 16 >> s;

    logic [37:0] delay [SPAN];
    logic [37:0] delayed;
    logic [37:0] upper;
    logic [37:0] lower;
    logic [37:0] feed;
    logic [37:0] result;
    logic signed [23:0] upper_re;
    logic signed [23:0] upper_im;
    logic signed [23:0] lower_re;
    logic signed [23:0] lower_im;
    logic        bypass;

    assign bypass = s == 0 && !cfg_points32;
    assign delayed = SPAN % 2 == 0 ? ~delay[SPAN - 1] : delay[SPAN - 1];

    always_comb begin
      upper_re = sum_part(real_part(delayed), real_part(stage_in[s]), cfg_shift[s]);
      upper_im = sum_part(imaginary_part(delayed), imaginary_part(stage_in[s]), cfg_shift[s]);
      lower_re = difference_part(real_part(delayed), real_part(stage_in[s]), cfg_shift[s]);
      lower_im = difference_part(imaginary_part(delayed), imaginary_part(stage_in[s]), cfg_shift[s]);
      upper = {clamp(upper_re), clamp(upper_im)};
      lower = {clamp(lower_re), clamp(lower_im)};
      stage_over[s] = !stage_first[s] && !bypass && stage_valid[s] && (over(upper_re) || over(upper_im) || over(lower_re) || over(lower_im));
      feed = stage_first[s] || bypass ? stage_in[s] : lower;
      result = stage_first[s] ? delayed : upper;
    end

    always_ff @(posedge clk) begin
      delay[0] <= feed;
      for (int k = 1; k < SPAN; k++) begin
        delay[k] <= ~delay[k - 1];
      end
    end

    if (s == 0) begin : g_tap
      always_ff @(posedge clk) begin
        stage_out[s] <= bypass ? ~delay[11] : result;
      end
    end
    else begin : g_plain
      always_ff @(posedge clk) begin
        stage_out[s] <= result;
      end
    end
  end

  // ROTATION AFTER STAGE 0
  logic [37:0] rotate0_out;

  always_ff @(posedge clk) begin
    rotate0_out <= cfg_points32 && rotate0_slot[4:3] == 2'b11 ? minus_j(stage_out[0]) : stage_out[0];
  end

  // TRIVIAL AND GENERAL ROTATORS
  // The general rotator follows stage 1 of a 32-point line and stage 2 of a
  // 16-point line, and the trivial one takes the other place, so one of each
  // serves both sizes with the same latency.
  logic [37:0] trivial_in;
  logic [37:0] trivial_out;
  logic        trivial_turn;
  logic [37:0] general_in;
  logic [37:0] general_out;

  assign trivial_in = cfg_points32 ? stage_out[2] : stage_out[1];
  assign general_in = cfg_points32 ? stage_out[1] : stage_out[2];
  assign trivial_turn = cfg_points32 ? trivial_slot[2:1] == 2'b11 : trivial_slot[3:2] == 2'b11;

  always_ff @(posedge clk) begin
    trivial_out <= trivial_turn ? minus_j(trivial_in) : trivial_in;
  end

  // exponent of the general rotation
  logic [4:0] exponent;
  logic [2:0] exponent_base;
  logic [1:0] exponent_scale;

  always_comb begin
    if (cfg_points32) begin
      exponent_base = general_slot[2:0];
      exponent_scale = {general_slot[3], general_slot[4]};
    end
    else begin
      exponent_base = {general_slot[1:0], 1'b0};
      exponent_scale = {general_slot[2], general_slot[3]};
    end
    exponent = 5'(exponent_base) * 5'(exponent_scale);
  end

  // The rotation uses three products: C (a + b), b (C + S) and a (S - C).
  // Each coefficient is split at bit 9 so that a product stage holds two
  // short multiplications.
  logic signed [18:0] general_a;
  logic signed [18:0] general_b;
  logic signed [19:0] general_sum;
  logic [4:0]         general_exponent;
  logic [37:0]        general_twiddle;
  logic signed [18:0] twiddle_c;
  logic signed [18:0] twiddle_s;
  logic signed [18:0] coefficient [3];
  logic signed [29:0] product_high [3];
  logic signed [28:0] product_low [3];
  logic signed [21:0] rotated_re;
  logic signed [21:0] rotated_im;
  logic signed [39:0] full_re;
  logic signed [39:0] full_im;
  logic               general_over;

  always_ff @(posedge clk) begin
    general_a <= real_part(general_in);
    general_b <= imaginary_part(general_in);
    general_sum <= 20'(real_part(general_in)) + 20'(imaginary_part(general_in));
    general_exponent <= exponent;
  end

  assign general_twiddle = twiddle(general_exponent);
  assign twiddle_c = general_twiddle[37:19];
  assign twiddle_s = general_twiddle[18:0];
  assign coefficient[0] = twiddle_c;
  assign coefficient[1] = twiddle_c + twiddle_s;
  assign coefficient[2] = twiddle_s - twiddle_c;

  always_ff @(posedge clk) begin
    product_high[0] <= general_sum * $signed(coefficient[0][18:9]);
    product_low[0] <= general_sum * $signed({1'b0, coefficient[0][8:0]});
    product_high[1] <= general_b * $signed(coefficient[1][18:9]);
    product_low[1] <= general_b * $signed({1'b0, coefficient[1][8:0]});
    product_high[2] <= general_a * $signed(coefficient[2][18:9]);
    product_low[2] <= general_a * $signed({1'b0, coefficient[2][8:0]});
  end

  always_comb begin
    full_re = ((40'(product_high[0]) - 40'(product_high[1])) <<< 9) + 40'(product_low[0]) - 40'(product_low[1]) + 40'sd65536;
    full_im = ((40'(product_high[0]) + 40'(product_high[2])) <<< 9) + 40'(product_low[0]) + 40'(product_low[2]) + 40'sd65536;
  end

  always_ff @(posedge clk) begin
    rotated_re <= 22'(full_re >>> 17);
    rotated_im <= 22'(full_im >>> 17);
    general_out <= {clamp(24'(rotated_re)), clamp(24'(rotated_im))};
  end

  assign general_over = general_valid && (over(24'(rotated_re)) || over(24'(rotated_im)));

  assign stage_in[0] = cfg_inverse ? {in_word[18:0], in_word[37:19]} : in_word;
  assign stage_in[1] = rotate0_out;
  assign stage_in[2] = cfg_points32 ? general_out : trivial_out;
  assign stage_in[3] = cfg_points32 ? trivial_out : general_out;

  // ROTATION AFTER STAGE 3
  // Multiples of W^4 for 32 points, -j for 16. W^4 gives re = K (a + b) and
  // im = K (b - a), and W^12 gives re = K (b - a) and im = -K (a + b); -K x
  // is K (~x) + K, which keeps the rounding of the negated product exact, so
  // x2 is held inverted for W^12.
  logic signed [18:0] rotate3_a;
  logic signed [18:0] rotate3_b;
  logic               rotate3_identity;
  logic               rotate3_minus_j;
  logic               rotate3_w4;
  logic               rotate3_w12;
  logic signed [19:0] first_sum;
  logic signed [19:0] second_sum;
  logic signed [19:0] rotate3_x1;
  logic signed [19:0] rotate3_x2;
  logic               rotate3_multiply;
  logic               rotate3_negate;
  logic signed [38:0] rotate3_full1;
  logic signed [38:0] rotate3_full2;
  logic signed [21:0] rotate3_y1;
  logic signed [21:0] rotate3_y2;
  logic [37:0]        rotate3_out;
  logic               rotate3_over;

  always_comb begin
    rotate3_a = real_part(stage_out[3]);
    rotate3_b = imaginary_part(stage_out[3]);
    if (cfg_points32) begin
      rotate3_w4 = rotate3_slot[0] && rotate3_slot[2] && !rotate3_slot[1];
      rotate3_minus_j = rotate3_slot[0] && rotate3_slot[1] && !rotate3_slot[2];
      rotate3_w12 = rotate3_slot[0] && rotate3_slot[1] && rotate3_slot[2];
    end
    else begin
      rotate3_w4 = 1'b0;
      rotate3_minus_j = rotate3_slot[1:0] == 2'b11;
      rotate3_w12 = 1'b0;
    end
    rotate3_identity = !rotate3_w4 && !rotate3_minus_j && !rotate3_w12;
    first_sum = 20'(rotate3_minus_j ? 19'sd0 : rotate3_a) + 20'(rotate3_identity ? 19'sd0 : rotate3_b);
    second_sum = 20'(rotate3_minus_j ? 19'sd0 : rotate3_b) - 20'(rotate3_identity ? 19'sd0 : rotate3_a);
  end

  always_ff @(posedge clk) begin
    rotate3_x1 <= rotate3_w12 ? second_sum : first_sum;
    rotate3_x2 <= rotate3_w12 ? ~first_sum : second_sum;
    rotate3_multiply <= rotate3_w4 || rotate3_w12;
    rotate3_negate <= rotate3_w12;
  end

  always_comb begin
    rotate3_full1 = 39'(rotate3_x1) * 39'(K) + 39'sd65536;
    rotate3_full2 = 39'(rotate3_x2) * 39'(K) + (rotate3_negate ? 39'(K) + 39'sd65536 : 39'sd65536);
  end

  always_ff @(posedge clk) begin
    rotate3_y1 <= rotate3_multiply ? 22'(rotate3_full1 >>> 17) : 22'(rotate3_x1);
    rotate3_y2 <= rotate3_multiply ? 22'(rotate3_full2 >>> 17) : 22'(rotate3_x2);
    rotate3_out <= {clamp(24'(rotate3_y1)), clamp(24'(rotate3_y2))};
  end

  assign rotate3_over = rotate3_valid && (over(24'(rotate3_y1)) || over(24'(rotate3_y2)));

  assign stage_in[4] = rotate3_out;

  // REORDER
  // Two bit-exchange circuits swap the index bits (0, 4) and (1, 3) of a
  // 32-point line, or (0, 3) and (1, 2) of a 16-point line. An element whose
  // upper bit is set and lower bit clear bypasses the delay, an element with
  // the opposite pattern goes round it twice, and the others pass it once.
  logic [37:0] reorder_a_delay [15];
  logic [37:0] reorder_a_loop;
  logic        reorder_a_early;
  logic [37:0] reorder_a_out;
  logic [37:0] reorder_b_delay [6];
  logic [37:0] reorder_b_loop;
  logic        reorder_b_early;
  logic [37:0] reorder_b_out;

  assign reorder_a_loop = cfg_points32 ? reorder_a_delay[14] : reorder_a_delay[6];
  assign reorder_a_early = (cfg_points32 ? reorder_a_slot[4] : reorder_a_slot[3]) && !reorder_a_slot[0];
  assign reorder_b_loop = ~(cfg_points32 ? reorder_b_delay[5] : reorder_b_delay[1]);
  assign reorder_b_early = (cfg_points32 ? reorder_b_slot[3] : reorder_b_slot[2]) && !reorder_b_slot[1];

  always_ff @(posedge clk) begin
    reorder_a_delay[0] <= reorder_a_early ? reorder_a_loop : stage_out[4];
    for (int k = 1; k < 15; k++) begin
      reorder_a_delay[k] <= ~reorder_a_delay[k - 1];
    end
    reorder_a_out <= reorder_a_early ? stage_out[4] : reorder_a_loop;
    reorder_b_delay[0] <= reorder_b_early ? reorder_b_loop : reorder_a_out;
    for (int k = 1; k < 6; k++) begin
      reorder_b_delay[k] <= ~reorder_b_delay[k - 1];
    end
    reorder_b_out <= reorder_b_early ? reorder_a_out : reorder_b_loop;
  end

  // LATENCY PAD AND OUTPUT
  logic [37:0] pad [PAD];
  logic [37:0] padded;

  assign padded = PAD % 2 == 0 ? ~pad[PAD - 1] : pad[PAD - 1];

  always_ff @(posedge clk) begin
    pad[0] <= reorder_b_out;
    for (int k = 1; k < PAD; k++) begin
      pad[k] <= ~pad[k - 1];
    end
    out_data <= cfg_inverse ? {padded[18:0], padded[37:19]} : padded;
  end

  // clamps of the stages and rotators, gathered a cycle later
  logic [6:0] clamped;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      clamped <= '0;
      sat <= 1'b0;
    end
    else begin
      out_valid <= final_valid;
      out_first <= final_valid && final_slot == 5'd0;
      clamped <= {stage_over, general_over, rotate3_over};
      sat <= |clamped;
    end
  end

endmodule
