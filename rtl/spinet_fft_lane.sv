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

  // The natural latency is 72 cycles for 32 points and 56 for 16, so a plain
  // delay of 21 words before the output register gives exactly 93 and 77.
  localparam int PAD = 21;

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

  // A shifted sum rounds half to even. The increment matters only for an odd
  // total, where bit 0 of u and v differ, and bit 1 of the total then
  // follows from bits 1 and 0 of the operands. It therefore enters as the
  // adder's carry-in, with no second adder after the sum.
  function automatic logic signed [23:0] sum_part(input logic signed [18:0] u, input logic signed [18:0] v, input logic shift);
    logic signed [23:0] total;
    logic               round;
    round = shift && (u[1] ^ v[1]);
    total = 24'(u) + 24'(v) + {23'd0, round};
    return shift ? total >>> 1 : total;
  endfunction

  function automatic logic signed [23:0] difference_part(input logic signed [18:0] u, input logic signed [18:0] v, input logic shift);
    logic signed [23:0] total;
    logic               round;
    round = shift && !(u[1] ^ v[1] ^ u[0]);
    total = 24'(u) - 24'(v) + {23'd0, round};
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

  // C, C + S and S - C of the exponents that the general rotation uses, where
  // C and S are cos and -sin of 2 pi e / 32 with 17 fraction bits. The sums
  // are written out as constants, so the table adds no carry chain in front
  // of the products.
  function automatic logic [56:0] coefficients(input logic [4:0] index);
    case (index)
      5'd0: return {19'sd131072, 19'sd131072, -19'sd131072};
      5'd1: return {19'sd128553, 19'sd102982, -19'sd154124};
      5'd2: return {19'sd121095, 19'sd70936, -19'sd171254};
      5'd3: return {19'sd108982, 19'sd36162, -19'sd181802};
      5'd4: return {19'sd92682, 19'sd0, -19'sd185364};
      5'd5: return {19'sd72820, -19'sd36162, -19'sd181802};
      5'd6: return {19'sd50159, -19'sd70936, -19'sd171254};
      5'd7: return {19'sd25571, -19'sd102982, -19'sd154124};
      5'd8: return {19'sd0, -19'sd131072, -19'sd131072};
      5'd9: return {-19'sd25571, -19'sd154124, -19'sd102982};
      5'd10: return {-19'sd50159, -19'sd171254, -19'sd70936};
      5'd12: return {-19'sd92682, -19'sd185364, 19'sd0};
      5'd14: return {-19'sd121095, -19'sd171254, 19'sd70936};
      5'd15: return {-19'sd128553, -19'sd154124, 19'sd102982};
      5'd18: return {-19'sd121095, -19'sd70936, 19'sd171254};
      5'd21: return {-19'sd72820, 19'sd36162, 19'sd181802};
      default: return '0;
    endcase
  endfunction

  // PASS CONFIGURATION
  // The configuration is held for a pass and its drain and changes only while
  // the lane is empty. Its copy is loaded at the same edge as the first
  // element of a pass, so both reach the input register together.
  logic       pass_points32;
  logic       pass_inverse;
  logic [4:0] pass_shift;

  always_ff @(posedge clk) begin
    pass_points32 <= cfg_points32;
    pass_inverse <= cfg_inverse;
    pass_shift <= cfg_shift;
  end

  // INPUT REGISTER AND LINE POSITION
  logic        in_valid_q;
  logic [37:0] in_word;
  logic [4:0]  position;     // element position in the input register
  logic [4:0]  next_position;
  logic [4:0]  last_position;
  logic        pass_start;
  logic        group_start;
  logic [6:1]  group_valid;   // valid bit of the 16-cycle groups 1 to 6 back

  // Lines are whole groups of 16 cycles in both sizes. A pass starts only
  // once the one before has drained, so its start clears the history, which
  // the latency of the other size would read wrongly.
  assign last_position = pass_points32 ? 5'd31 : 5'd15;
  assign next_position = in_valid && in_first ? 5'd0 : (position + 5'd1) & last_position;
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
      position <= next_position;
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
    back = pass_points32 ? 5'(back32 % 32) : 5'(back16 % 16);
    return (position - back) & last_position;
  endfunction

  // Every 3-bit group index is legal. Entry 7 lies beyond the last group that
  // is tracked, which the pipeline never reaches.
  logic [7:0] history;

  assign history = pass_start ? 8'd0 : {1'b0, group_valid, in_valid_q};

  function automatic logic slot_valid(input int back32, input int back16);
    logic [6:0] back;
    logic [2:0] group;
    back = pass_points32 ? 7'(back32) : 7'(back16);
    group = back[6:4] + 3'(position[3:0] < back[3:0]);
    return history[group];
  endfunction

  // STAGE CONTROL
  // Slots of the elements at the stage inputs, rotators, reorder circuits and
  // output register, given as cycles behind the input register for 32 and 16
  // points. Selects that drive whole words are registered from the slot one
  // cycle younger, so they come straight from a flop.
  logic [4:0] stage_valid;
  logic [4:0] stage_first_next;
  logic [4:0] stage_first;
  logic [4:0] general_slot_next;
  logic       general_valid;
  logic       rotate3_valid;
  logic [4:0] rotate0_slot_next;
  logic [4:0] trivial_slot_next;
  logic [4:0] rotate3_slot_next;
  logic [4:0] reorder_a_slot_next;
  logic [4:0] reorder_b_slot_next;
  logic [4:0] final_slot;
  logic       final_valid;

  always_comb begin
    stage_first_next[0] = !next_position[4];
    stage_first_next[1] = !slot(17, 13)[3];
    stage_first_next[2] = !slot(31, 23)[2];
    stage_first_next[3] = !slot(37, 33)[1];
    stage_first_next[4] = !slot(44, 40)[0];
    stage_valid[0] = in_valid_q;
    stage_valid[1] = slot_valid(18, 14);
    stage_valid[2] = slot_valid(32, 24);
    stage_valid[3] = slot_valid(38, 34);
    stage_valid[4] = slot_valid(45, 41);
    rotate0_slot_next = slot(16, 12);
    trivial_slot_next = slot(36, 22);
    general_slot_next = slot(26, 28);
    general_valid = slot_valid(31, 33);
    rotate3_slot_next = slot(40, 36);
    rotate3_valid = slot_valid(44, 40);
    reorder_a_slot_next = slot(46, 42);
    reorder_b_slot_next = slot(62, 50);
    final_slot = slot(91, 75);
    final_valid = slot_valid(91, 75);
  end

  always_ff @(posedge clk) begin
    stage_first <= stage_first_next;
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

    assign bypass = s == 0 && !pass_points32;
    assign delayed = SPAN % 2 == 0 ? ~delay[SPAN - 1] : delay[SPAN - 1];

    always_comb begin
      upper_re = sum_part(real_part(delayed), real_part(stage_in[s]), pass_shift[s]);
      upper_im = sum_part(imaginary_part(delayed), imaginary_part(stage_in[s]), pass_shift[s]);
      lower_re = difference_part(real_part(delayed), real_part(stage_in[s]), pass_shift[s]);
      lower_im = difference_part(imaginary_part(delayed), imaginary_part(stage_in[s]), pass_shift[s]);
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
  logic        rotate0_turn;

  always_ff @(posedge clk) begin
    rotate0_turn <= pass_points32 && rotate0_slot_next[4:3] == 2'b11;
    rotate0_out <= rotate0_turn ? minus_j(stage_out[0]) : stage_out[0];
  end

  // TRIVIAL AND GENERAL ROTATORS
  // The general rotator follows stage 1 of a 32-point line and stage 2 of a
  // 16-point line, and the trivial one takes the other place, so one of each
  // serves both sizes with the same latency. Each stage input register takes
  // its word from whichever rotator serves it.
  logic [37:0] trivial_in;
  logic [37:0] trivial_next;
  logic        trivial_turn;
  logic [37:0] general_in;
  logic [37:0] general_next;
  logic [37:0] stage2_input;
  logic [37:0] stage3_input;

  assign trivial_in = pass_points32 ? stage_out[2] : stage_out[1];
  assign general_in = pass_points32 ? stage_out[1] : stage_out[2];
  assign trivial_next = trivial_turn ? minus_j(trivial_in) : trivial_in;

  always_ff @(posedge clk) begin
    if (pass_points32) begin
      trivial_turn <= trivial_slot_next[2:1] == 2'b11;
    end
    else begin
      trivial_turn <= trivial_slot_next[3:2] == 2'b11;
    end
  end

  // exponent of the general rotation, registered beside its input word
  logic [4:0] exponent;
  logic [2:0] exponent_base;
  logic [1:0] exponent_scale;
  logic [4:0] general_exponent;

  always_comb begin
    if (pass_points32) begin
      exponent_base = general_slot_next[2:0];
      exponent_scale = {general_slot_next[3], general_slot_next[4]};
    end
    else begin
      exponent_base = {general_slot_next[1:0], 1'b0};
      exponent_scale = {general_slot_next[2], general_slot_next[3]};
    end
    exponent = 5'(exponent_base) * 5'(exponent_scale);
  end

  always_ff @(posedge clk) begin
    general_exponent <= exponent;
  end

  // The rotation uses three products: C (a + b), b (C + S) and a (S - C).
  // The coefficients are looked up a cycle ahead of the products, and each
  // is split at bit 9 so that a product stage holds two short
  // multiplications. The high and low halves are combined in a stage of
  // their own before the rounded sum.
  logic signed [18:0] general_a;
  logic signed [18:0] general_b;
  logic signed [19:0] general_sum;
  logic signed [18:0] coefficient [3];
  logic signed [29:0] product_high [3];
  logic signed [28:0] product_low [3];
  logic signed [30:0] high_re;
  logic signed [30:0] high_im;
  logic signed [29:0] low_re;
  logic signed [29:0] low_im;
  logic signed [39:0] full_re;
  logic signed [39:0] full_im;
  logic signed [21:0] rotated_re;
  logic signed [21:0] rotated_im;
  logic               general_over;

  always_ff @(posedge clk) begin
    general_a <= real_part(general_in);
    general_b <= imaginary_part(general_in);
    general_sum <= 20'(real_part(general_in)) + 20'(imaginary_part(general_in));
    {coefficient[0], coefficient[1], coefficient[2]} <= coefficients(general_exponent);
  end

  always_ff @(posedge clk) begin
    product_high[0] <= general_sum * $signed(coefficient[0][18:9]);
    product_low[0] <= general_sum * $signed({1'b0, coefficient[0][8:0]});
    product_high[1] <= general_b * $signed(coefficient[1][18:9]);
    product_low[1] <= general_b * $signed({1'b0, coefficient[1][8:0]});
    product_high[2] <= general_a * $signed(coefficient[2][18:9]);
    product_low[2] <= general_a * $signed({1'b0, coefficient[2][8:0]});
  end

  always_ff @(posedge clk) begin
    high_re <= 31'(product_high[0]) - 31'(product_high[1]);
    high_im <= 31'(product_high[0]) + 31'(product_high[2]);
    low_re <= 30'(product_low[0]) - 30'(product_low[1]);
    low_im <= 30'(product_low[0]) + 30'(product_low[2]);
  end

  always_comb begin
    full_re = (40'(high_re) <<< 9) + 40'(low_re) + 40'sd65536;
    full_im = (40'(high_im) <<< 9) + 40'(low_im) + 40'sd65536;
  end

  always_ff @(posedge clk) begin
    rotated_re <= 22'(full_re >>> 17);
    rotated_im <= 22'(full_im >>> 17);
  end

  assign general_next = {clamp(24'(rotated_re)), clamp(24'(rotated_im))};
  assign general_over = general_valid && (over(24'(rotated_re)) || over(24'(rotated_im)));

  always_ff @(posedge clk) begin
    stage2_input <= pass_points32 ? general_next : trivial_next;
    stage3_input <= pass_points32 ? trivial_next : general_next;
  end

  assign stage_in[0] = pass_inverse ? {in_word[18:0], in_word[37:19]} : in_word;
  assign stage_in[1] = rotate0_out;
  assign stage_in[2] = stage2_input;
  assign stage_in[3] = stage3_input;

  // ROTATION AFTER STAGE 3
  // Multiples of W^4 for 32 points, -j for 16. W^4 gives re = K (a + b) and
  // im = K (b - a), and W^12 gives re = K (b - a) and im = -K (a + b); -K x
  // is K (~x) + K, which keeps the rounding of the negated product exact, so
  // x2 is held inverted for W^12. K is split at bit 9 like the general
  // coefficients, and a word that is not multiplied takes the high product
  // x 2^8 with no rounding, which the sum returns unchanged.
  localparam logic signed [8:0] K_HIGH = 9'sd181;
  localparam logic signed [4:0] K_LOW = 5'sd10;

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
  logic signed [27:0] rotate3_high1;
  logic signed [27:0] rotate3_high2;
  logic signed [23:0] rotate3_low1;
  logic signed [23:0] rotate3_low2;
  logic               rotate3_round;
  logic               rotate3_negated;
  logic signed [38:0] rotate3_bias1;
  logic signed [38:0] rotate3_bias2;
  logic signed [38:0] rotate3_full1;
  logic signed [38:0] rotate3_full2;
  logic signed [21:0] rotate3_y1;
  logic signed [21:0] rotate3_y2;
  logic [37:0]        rotate3_out;
  logic               rotate3_over;

  always_ff @(posedge clk) begin
    if (pass_points32) begin
      rotate3_w4 <= rotate3_slot_next[0] && rotate3_slot_next[2] && !rotate3_slot_next[1];
      rotate3_minus_j <= rotate3_slot_next[0] && rotate3_slot_next[1] && !rotate3_slot_next[2];
      rotate3_w12 <= rotate3_slot_next[0] && rotate3_slot_next[1] && rotate3_slot_next[2];
    end
    else begin
      rotate3_w4 <= 1'b0;
      rotate3_minus_j <= rotate3_slot_next[1:0] == 2'b11;
      rotate3_w12 <= 1'b0;
    end
  end

  always_comb begin
    rotate3_a = real_part(stage_out[3]);
    rotate3_b = imaginary_part(stage_out[3]);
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

  // partial products
  always_ff @(posedge clk) begin
    rotate3_high1 <= rotate3_multiply ? 28'(rotate3_x1) * 28'(K_HIGH) : 28'(rotate3_x1) <<< 8;
    rotate3_high2 <= rotate3_multiply ? 28'(rotate3_x2) * 28'(K_HIGH) : 28'(rotate3_x2) <<< 8;
    rotate3_low1 <= rotate3_multiply ? 24'(rotate3_x1) * 24'(K_LOW) : 24'sd0;
    rotate3_low2 <= rotate3_multiply ? 24'(rotate3_x2) * 24'(K_LOW) : 24'sd0;
    rotate3_round <= rotate3_multiply;
    rotate3_negated <= rotate3_negate;
  end

  // rounded sums
  always_comb begin
    if (!rotate3_round) begin
      rotate3_bias1 = 39'sd0;
      rotate3_bias2 = 39'sd0;
    end
    else begin
      rotate3_bias1 = 39'sd65536;
      rotate3_bias2 = rotate3_negated ? 39'(K) + 39'sd65536 : 39'sd65536;
    end
    rotate3_full1 = (39'(rotate3_high1) <<< 9) + 39'(rotate3_low1) + rotate3_bias1;
    rotate3_full2 = (39'(rotate3_high2) <<< 9) + 39'(rotate3_low2) + rotate3_bias2;
  end

  always_ff @(posedge clk) begin
    rotate3_y1 <= 22'(rotate3_full1 >>> 17);
    rotate3_y2 <= 22'(rotate3_full2 >>> 17);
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

  assign reorder_a_loop = pass_points32 ? reorder_a_delay[14] : reorder_a_delay[6];
  assign reorder_b_loop = ~(pass_points32 ? reorder_b_delay[5] : reorder_b_delay[1]);

  always_ff @(posedge clk) begin
    reorder_a_early <= (pass_points32 ? reorder_a_slot_next[4] : reorder_a_slot_next[3]) && !reorder_a_slot_next[0];
    reorder_b_early <= (pass_points32 ? reorder_b_slot_next[3] : reorder_b_slot_next[2]) && !reorder_b_slot_next[1];
  end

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
    out_data <= pass_inverse ? {padded[18:0], padded[37:19]} : padded;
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
