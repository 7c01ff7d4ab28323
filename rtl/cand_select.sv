// First-stream candidate list of the list detector.
// It slices conj(r22) z2 against multiples of |r22|^2 per axis, evaluates the noise-scaled
// distance D1 of the 3x3 window (or smaller) around the slice, and hands the K nearest points
// to the lanes in ascending order.
// For every first-stream bit it also hands on the smallest D1 among the window points whose bit
// differs from the nearest point's, which llr_maxlog takes as the counter-hypothesis when no
// lane holds that value.
// The front end takes the I axis in the first cycle of a slot and the Q axis in the second, and
// the module also times the row-1 operands that every lane shares to the lanes' own stages.
module cand_select #(
  parameter int K = 4,
  parameter int TAG_WIDTH = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic [TAG_WIDTH-1:0]         in_tag,
  input  logic signed [12:0]           z2_re,
  input  logic signed [12:0]           z2_im,
  input  logic signed [9:0]            r22_re,
  input  logic signed [9:0]            r22_im,
  input  logic [12:0]                  s1,
  input  logic [3:0]                   load_p,
  input  logic signed [12:0]           z1_re,
  input  logic signed [12:0]           z1_im,
  input  logic signed [9:0]            r12_re,
  input  logic signed [9:0]            r12_im,
  input  logic [9:0]                   r11,
  input  logic [12:0]                  s2,                 // one cycle after in_valid
  input  logic [3:0]                   load_q,
  output logic                         out_valid,
  output logic [TAG_WIDTH-1:0]         out_tag,
  output logic [K-1:0]                 lane_valid,
  output logic [K-1:0][3:0]            lane_gray_i,
  output logic [K-1:0][3:0]            lane_gray_q,
  output logic [K-1:0][15:0]           lane_d1,
  output logic [K-1:0][4:0]            lane_level_a,
  output logic [K-1:0][4:0]            lane_level_b,
  output logic signed [12:0]           row_z1,
  output logic signed [9:0]            row_r12_re,
  output logic signed [9:0]            row_r12_im,
  output logic [12:0]                  row_s2,
  output logic [9:0]                   row_r11,
  output logic [11:0]                  row_r11_x3,
  output logic [12:0]                  row_r11_x5,
  output logic [12:0]                  row_r11_x7,
  output logic [2:0]                   row_m,
  output logic [7:0][13:0]             row_level_unscaled,
  output logic [7:0][26:0]             row_level_scaled,
  output logic [7:0][15:0]             counter_d1,         // cycles o+1 and o+2
  output logic [7:0]                   counter_valid
);

  localparam int LATENCY = 6;
  localparam int SLOTS = 9;

  // Marks a missing point, above any real D1 (32,768 at most)
  localparam logic [15:0] NO_POINT = 16'hFFFF;

  // Bits per axis for a raw loading code; reserved codes are unloaded
  function automatic logic [2:0] axis_bits_i(input logic [3:0] code);
    case (code)
      4'd1: return 3'd1;
      4'd2: return 3'd1;
      4'd4: return 3'd2;
      4'd6: return 3'd3;
      4'd8: return 3'd4;
      default: return 3'd0;
    endcase
  endfunction

  function automatic logic [2:0] axis_bits_q(input logic [3:0] code);
    case (code)
      4'd2: return 3'd1;
      4'd4: return 3'd2;
      4'd6: return 3'd3;
      4'd8: return 3'd4;
      default: return 3'd0;
    endcase
  endfunction

  // a^2 + b^2 of two saturated values, each given as {sign, 7-bit one's complement magnitude}
  // (sat_magnitude), from the partial products of both in one sum. A negative value v has
  // |v| = m + 1 with m = ~v[6:0], and (m + s)^2 = m^2 + s (2m + 1), so no negation precedes
  // the squares.
  function automatic logic [15:0] square_sum(input logic [7:0] a, input logic [7:0] b);
    logic [1:0][6:0] magnitude;
    logic [1:0] sign;
    logic [15:0] sum;
    magnitude = {b[6:0], a[6:0]};
    sign = {b[7], a[7]};
    sum = '0;
    for (int n = 0; n < 2; n++) begin
      sum = sum + 16'(sign[n]);
      for (int i = 0; i < 7; i++) begin
        sum = sum + (16'(magnitude[n][i]) << (2 * i))
              + (16'(sign[n] & magnitude[n][i]) << (i + 1));
        for (int j = i + 1; j < 7; j++) begin
          sum = sum + (16'(magnitude[n][i] & magnitude[n][j]) << (i + j + 1));
        end
      end
    end
    return sum;
  endfunction

  // A multiple (1, 3, 5 or 7) of |r22|^2 as one sum of partial products, so that each multiple
  // gets its own adder tree and no carry chain precedes another. The magnitudes are taken as
  // one's complements and the sign bit added back through (m + s)^2 = m^2 + s (2m + 1).
  function automatic logic [22:0] gain_times(input logic signed [9:0] a,
                                             input logic signed [9:0] b,
                                             input logic [2:0] factor);
    logic [1:0][8:0] magnitude;
    logic [1:0] sign;
    logic [22:0] sum;
    sign = {b[9], a[9]};
    magnitude[0] = a[8:0] ^ {9{sign[0]}};
    magnitude[1] = b[8:0] ^ {9{sign[1]}};
    sum = '0;
    for (int n = 0; n < 2; n++) begin
      sum = sum + 23'(factor & {3{sign[n]}});
      for (int i = 0; i < 9; i++) begin
        sum = sum + (23'(factor & {3{magnitude[n][i]}}) << (2 * i))
              + (23'(factor & {3{sign[n] & magnitude[n][i]}}) << (i + 1));
        for (int j = i + 1; j < 9; j++) begin
          sum = sum + (23'(factor & {3{magnitude[n][i] & magnitude[n][j]}}) << (i + j + 1));
        end
      end
    end
    return sum;
  endfunction

  // A value saturated to 8 bits, as {sign, 7-bit one's complement magnitude} for square_sum.
  // The range is checked by sign extension, shorter than two comparisons: a value outside
  // [-128, 127] saturates to 127 or -128, whose magnitudes are 127 with the sign's +1.
  function automatic logic [7:0] sat_magnitude(input logic signed [18:0] value);
    logic outside;
    outside = !(value[18:7] == '0 || value[18:7] == '1);
    return {value[18], (value[6:0] ^ {7{value[18]}}) | {7{outside}}};
  endfunction

  // Level of index k on an axis of m bits, as 2k + 1 - 2^m (odd) before the spacing shift
  function automatic logic signed [5:0] odd_level(input logic [3:0] k, input logic [2:0] m);
    return 6'(signed'({1'b0, k, 1'b1})) - 6'(signed'(7'd1 << m));
  endfunction

  // Table selection of a level: {negative, one-hot odd multiple}; all zero for an unused axis
  function automatic logic [8:0] level_select(input logic [3:0] k, input logic [2:0] m);
    logic signed [5:0] odd;
    logic [2:0] index;
    odd = odd_level(k, m);
    index = odd[5] ? 3'((-odd - 6'sd1) >>> 1) : 3'((odd - 6'sd1) >>> 1);
    if (m == 3'd0) begin
      return '0;
    end
    return {odd[5], 8'(1) << index};
  endfunction

  // R times a level, picked from the odd-multiple table of R already shifted by h, as a term
  // to add; the sign is applied as a one's complement here and a carry bit at the adder, so that
  // no separate negation sits in front of the adder
  function automatic logic [27:0] table_term(input logic [7:0][26:0] entries,
                                             input logic [8:0] select,
                                             input logic subtract);
    logic [26:0] picked;
    logic invert;
    picked = '0;
    for (int n = 0; n < 8; n++) begin
      picked = picked | (entries[n] & {27{select[n]}});
    end
    invert = (select[8] ^ subtract) && (select[7:0] != 8'd0);
    return {invert, picked ^ {27{invert}}};
  endfunction

  function automatic logic [15:0] smaller(input logic [15:0] a, input logic [15:0] b);
    return (b < a) ? b : a;
  endfunction

  // Line or pair of neighbouring lines whose points differ from the nearest point in one bit.
  // Three neighbouring Gray labels change each bit at most once, so no other pattern occurs.
  function automatic logic [15:0] line_pick(input logic [15:0] first,
                                            input logic [15:0] last,
                                            input logic [1:0][15:0] pair,
                                            input logic [2:0] differs);
    case (differs)
      3'b001: return first;
      3'b011: return pair[0];
      3'b110: return pair[1];
      3'b100: return last;
      default: return NO_POINT;
    endcase
  endfunction

  logic [6:0] stage_valid;
  logic [TAG_WIDTH-1:0] tag_pipe [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int n = 1; n < LATENCY; n++) begin
      tag_pipe[n] <= tag_pipe[n - 1];
    end
  end

  assign out_valid = stage_valid[LATENCY - 1];
  assign out_tag = tag_pipe[LATENCY - 1];

  // Inputs kept for the Q-axis cycle
  logic signed [12:0] held_z2_re;
  logic signed [12:0] held_z2_im;
  logic signed [9:0] held_r22_re;
  logic signed [9:0] held_r22_im;
  logic [12:0] held_s1;

  always_ff @(posedge clk) begin
    held_z2_re <= z2_re;
    held_z2_im <= z2_im;
    held_r22_re <= r22_re;
    held_r22_im <= r22_im;
    held_s1 <= s1;
  end

  // Stage 1: u, Z = z2 s1 and R = r22 s1 of one axis
  logic signed [12:0] operand_x;
  logic signed [12:0] operand_y;
  logic signed [9:0] coeff_x;
  logic signed [10:0] coeff_y;
  logic signed [9:0] coeff_r;
  logic [12:0] scale_p;

  // The Q-axis cycle is taken from the valid flop, to keep in_valid off the operand selects
  always_comb begin
    if (!stage_valid[0]) begin
      operand_x = z2_re;
      operand_y = z2_im;
      coeff_x = r22_re;
      coeff_y = 11'(r22_im);
      coeff_r = r22_re;
      scale_p = s1;
    end else begin
      operand_x = held_z2_im;
      operand_y = held_z2_re;
      coeff_x = held_r22_re;
      coeff_y = -11'(held_r22_im);
      coeff_r = held_r22_im;
      scale_p = held_s1;
    end
  end

  logic signed [23:0] u_s1;
  logic signed [25:0] z_s1;
  logic signed [22:0] r_s1;
  logic [19:0] gain_s1;
  logic [21:0] gain_x3_s1;
  logic [22:0] gain_x5_s1;
  logic [22:0] gain_x7_s1;
  logic [2:0] mp_i_s1;
  logic [2:0] mp_q_s1;

  always_ff @(posedge clk) begin
    u_s1 <= 24'(coeff_x * operand_x + coeff_y * operand_y);
    z_s1 <= 26'(operand_x * signed'({1'b0, scale_p}));
    r_s1 <= 23'(coeff_r * signed'({1'b0, scale_p}));
    mp_i_s1 <= axis_bits_i(load_p);
    mp_q_s1 <= axis_bits_q(load_p);
  end

  // |r22|^2 and its odd multiples serve both axes, so they are held for the slot
  always_ff @(posedge clk) begin
    if (in_valid) begin
      gain_s1 <= 20'(gain_times(r22_re, r22_im, 3'd1));
      gain_x3_s1 <= 22'(gain_times(r22_re, r22_im, 3'd3));
      gain_x5_s1 <= gain_times(r22_re, r22_im, 3'd5);
      gain_x7_s1 <= gain_times(r22_re, r22_im, 3'd7);
    end
  end

  // Stage 2: slice one axis and build the odd-multiple table of its R
  logic axis_first_s2;
  logic [2:0] mp_i_s2;
  logic [2:0] mp_q_s2;
  logic signed [25:0] z_s2;

  assign axis_first_s2 = stage_valid[0];

  always_ff @(posedge clk) begin
    mp_i_s2 <= mp_i_s1;
    mp_q_s2 <= mp_q_s1;
    z_s2 <= z_s1;
  end

  logic [2:0] slice_bits;
  logic [2:0] table_bits;
  logic signed [24:0] gain_multiple [8];
  logic [15:1] at_or_above;
  logic [3:0] fine_index;
  logic [3:0] k_hat;
  logic [3:0] window_start;
  logic [2:0][8:0] window_select;
  logic signed [26:0] odd_multiple [8];
  logic [7:0][26:0] table_entry;

  always_comb begin
    slice_bits = axis_first_s2 ? mp_i_s1 : mp_q_s2;
    table_bits = axis_first_s2 ? mp_i_s1 : mp_i_s2;

    gain_multiple[0] = '0;
    gain_multiple[1] = 25'(gain_s1);
    gain_multiple[2] = 25'(gain_s1) <<< 1;
    gain_multiple[3] = 25'(gain_x3_s1);
    gain_multiple[4] = 25'(gain_s1) <<< 2;
    gain_multiple[5] = 25'(gain_x5_s1);
    gain_multiple[6] = 25'(gain_x3_s1) <<< 1;
    gain_multiple[7] = 25'(gain_x7_s1);
    for (int j = 1; j < 16; j++) begin
      if (j >= 8) begin
        at_or_above[j] = 26'(u_s1) >= 26'(gain_multiple[j - 8]) <<< 1;
      end else begin
        at_or_above[j] = 26'(u_s1) >= -(26'(gain_multiple[8 - j]) <<< 1);
      end
    end

    // The comparisons are monotone in j, so a binary search finds the count
    fine_index[3] = at_or_above[8];
    fine_index[2] = at_or_above[{fine_index[3], 3'b100}];
    fine_index[1] = at_or_above[{fine_index[3:2], 2'b10}];
    fine_index[0] = at_or_above[{fine_index[3:1], 1'b1}];
    k_hat = (slice_bits == 3'd0) ? 4'd0 : fine_index >> (3'd4 - slice_bits);

    if (slice_bits < 3'd2) begin
      window_start = 4'd0;
    end else if (k_hat == 4'd0) begin
      window_start = 4'd0;
    end else if (5'(k_hat) - 5'd1 > (5'd1 << slice_bits) - 5'd3) begin
      window_start = 4'((5'd1 << slice_bits) - 5'd3);
    end else begin
      window_start = k_hat - 4'd1;
    end
    for (int i = 0; i < 3; i++) begin
      window_select[i] = level_select(window_start + 4'(i), slice_bits);
    end

    odd_multiple[0] = 27'(r_s1);
    odd_multiple[1] = 27'(r_s1) + (27'(r_s1) <<< 1);
    odd_multiple[2] = 27'(r_s1) + (27'(r_s1) <<< 2);
    odd_multiple[3] = (27'(r_s1) <<< 3) - 27'(r_s1);
    odd_multiple[4] = (27'(r_s1) <<< 3) + 27'(r_s1);
    odd_multiple[5] = (27'(r_s1) <<< 3) + odd_multiple[1];
    odd_multiple[6] = (27'(r_s1) <<< 3) + odd_multiple[2];
    odd_multiple[7] = (27'(r_s1) <<< 4) - 27'(r_s1);
    for (int n = 0; n < 8; n++) begin
      table_entry[n] = 27'(odd_multiple[n] <<< (3'd4 - table_bits));
    end
  end

  // Table and window of the I axis (first) and of the Q axis (second), one cycle apart
  logic [7:0][26:0] table_late;
  logic [7:0][26:0] table_early;
  logic [3:0] start_late;
  logic [3:0] start_early;
  logic [2:0][8:0] select_late;
  logic [2:0][8:0] select_early;

  always_ff @(posedge clk) begin
    table_late <= table_entry;
    table_early <= table_late;
    start_late <= window_start;
    start_early <= start_late;
    select_late <= window_select;
    select_early <= select_late;
  end

  // Stage 3a: Z_re + 512 - R_re L_I for the three I levels
  logic [2:0] mp_i_s3;
  logic [2:0] mp_q_s3;
  logic [2:0][27:0] partial_re;
  logic [2:0][27:0] partial_re_next;
  logic [27:0] term_re_i [3];

  always_ff @(posedge clk) begin
    mp_i_s3 <= mp_i_s2;
    mp_q_s3 <= mp_q_s2;
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      term_re_i[i] = table_term(table_late, select_late[i], 1'b1);
      partial_re_next[i] = 28'(z_s2) + 28'sd512 + 28'(signed'(term_re_i[i][26:0]))
                           + 28'(term_re_i[i][27]);
    end
  end

  always_ff @(posedge clk) begin
    partial_re <= partial_re_next;
  end

  // Stage 3b: both components of the nine scaled residuals
  logic [27:0] re_times_q [3];
  logic [27:0] im_times_q [3];
  logic [27:0] im_times_i [3];
  logic signed [28:0] error_re [SLOTS];
  logic signed [28:0] im_part_q [3];
  logic signed [18:0] shifted_re [SLOTS];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      re_times_q[i] = table_term(table_early, select_late[i], 1'b1);
      im_times_q[i] = table_term(table_late, select_late[i], 1'b0);
      im_times_i[i] = table_term(table_late, select_early[i], 1'b1);
    end
    for (int s = 0; s < SLOTS; s++) begin
      error_re[s] = 29'(signed'(partial_re[s % 3])) + 29'(signed'(im_times_q[s / 3][26:0]))
                    + 29'(im_times_q[s / 3][27]);
    end
    for (int q = 0; q < 3; q++) begin
      im_part_q[q] = 29'(z_s2) + 29'sd512 + 29'(signed'(re_times_q[q][26:0]))
                     + 29'(re_times_q[q][27]);
    end
  end

  logic [3:0] start_i_s4;
  logic [3:0] start_q_s4;
  logic [2:0] mp_i_s4;
  logic [2:0] mp_q_s4;

  // The imaginary part keeps its last add for stage 4: the two table terms and
  // a four-operand sum did not fit one cycle at the slow corner. Stage 4 needs bits 28 to 10
  // of im_part_q + im_times_i alone. The I-level term, ready early in stage 3, takes its
  // sign's carry bit there, and stage 3 also forms the low ten bits of both operands apart
  // from im_part_q's own add, with the carry into bit 10 of each slot, so that stage 4 adds
  // 19 bits of two operands and that carry.
  logic signed [27:0] im_times_full [3];
  logic [9:0] im_part_low [3];
  logic [SLOTS-1:0] im_carry_10;
  logic [18:0] im_part_q_s4 [3];
  logic signed [17:0] im_times_i_s4 [3];
  logic [SLOTS-1:0] im_carry_10_s4;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      im_times_full[n] = 28'(signed'(im_times_i[n][26:0])) + 28'(im_times_i[n][27]);
      im_part_low[n] = 10'(z_s2) + 10'd512 + re_times_q[n][9:0] + 10'(re_times_q[n][27]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      im_carry_10[s] = 11'(im_part_low[s / 3]) + 11'(im_times_full[s % 3][9:0]) >= 11'd1024;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      shifted_re[s] <= 19'(error_re[s] >>> 10);
    end
    for (int n = 0; n < 3; n++) begin
      im_part_q_s4[n] <= im_part_q[n][28:10];
      im_times_i_s4[n] <= im_times_full[n][27:10];
    end
    im_carry_10_s4 <= im_carry_10;
    start_i_s4 <= start_early;
    start_q_s4 <= start_late;
    mp_i_s4 <= mp_i_s3;
    mp_q_s4 <= mp_q_s3;
  end

  // Stage 4: D1 of every slot; the saturation is done here to keep stage 3 short
  logic [15:0] distance [SLOTS];
  logic [3:0] start_i_s5;
  logic [3:0] start_q_s5;
  logic [2:0] mp_i_s5;
  logic [2:0] mp_q_s5;

  // The imaginary residual is bits 28 to 10 of im_part_q + im_times_i, saturated, of which
  // the square needs bits 16 to 10 and whether bits 28 to 17 are a sign extension. Bits 28
  // to 17 are added apart from the lower bits, and their sum X is judged for both values of
  // the carry out of bit 16 (a carry select): X + 1 is a sign extension when X[11:1] is all
  // ones, and its sign is X[11] flipped when X[10:0] is all ones. The range check thus runs
  // beside the lower add instead of after the whole one.
  logic [18:0] term_im [SLOTS];
  logic [7:0] low_im [SLOTS];
  logic [11:0] high_im [SLOTS];
  logic [1:0] high_outside [SLOTS];
  logic [1:0] high_sign [SLOTS];
  logic im_sign [SLOTS];
  logic im_outside [SLOTS];
  logic [7:0] magnitude_im [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      term_im[s] = 19'(im_times_i_s4[s % 3]);
      low_im[s] = 8'(im_part_q_s4[s / 3][6:0]) + 8'(term_im[s][6:0]) + 8'(im_carry_10_s4[s]);
      high_im[s] = im_part_q_s4[s / 3][18:7] + term_im[s][18:7];
      high_outside[s][0] = !(high_im[s] == '0 || high_im[s] == '1);
      high_outside[s][1] = !(high_im[s][11:1] == '1);
      high_sign[s][0] = high_im[s][11];
      high_sign[s][1] = high_im[s][11] ^ (high_im[s][10:0] == '1);
      im_sign[s] = high_sign[s][low_im[s][7]];
      im_outside[s] = high_outside[s][low_im[s][7]];
      magnitude_im[s] = {im_sign[s], (low_im[s][6:0] ^ {7{im_sign[s]}}) | {7{im_outside[s]}}};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      distance[s] <= square_sum(sat_magnitude(shifted_re[s]), magnitude_im[s]);
    end
    start_i_s5 <= start_i_s4;
    start_q_s5 <= start_q_s4;
    mp_i_s5 <= mp_i_s4;
    mp_q_s5 <= mp_q_s4;
  end

  // Stage 5: rank the slots and hand the K first to the lanes
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] precedes [SLOTS];
  logic [3:0] rank [SLOTS];
  logic [K-1:0] pick_valid;
  logic [K-1:0][15:0] pick_d1;
  logic [1:0] pick_step_i [K];
  logic [1:0] pick_step_q [K];
  logic [3:0] pick_k_i [K];
  logic [3:0] pick_k_q [K];
  logic signed [4:0] pick_level_i [K];
  logic signed [4:0] pick_level_q [K];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = ((s % 3) < ((mp_i_s5 >= 3'd2) ? 3 : (mp_i_s5 == 3'd1) ? 2 : 1))
                      && ((s / 3) < ((mp_q_s5 >= 3'd2) ? 3 : (mp_q_s5 == 3'd1) ? 2 : 1));
    end

    // A slot precedes another when its D1 is smaller, or equal with a lower slot number
    for (int a = 0; a < SLOTS; a++) begin
      for (int b = 0; b < SLOTS; b++) begin
        if (a < b) begin
          precedes[a][b] = slot_valid[a] && (!slot_valid[b] || distance[a] <= distance[b]);
        end else if (a > b) begin
          precedes[a][b] = !(slot_valid[b] && (!slot_valid[a] || distance[b] <= distance[a]));
        end else begin
          precedes[a][b] = 1'b0;
        end
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      rank[s] = '0;
      for (int a = 0; a < SLOTS; a++) begin
        rank[s] = rank[s] + 4'(precedes[a][s]);
      end
    end

    // Lane l takes the slot of rank l; its point follows from the slot's place in the window
    for (int l = 0; l < K; l++) begin
      pick_valid[l] = 1'b0;
      pick_d1[l] = '0;
      pick_step_i[l] = '0;
      pick_step_q[l] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (rank[s] == 4'(l)) begin
          pick_valid[l] = pick_valid[l] | slot_valid[s];
          pick_d1[l] = pick_d1[l] | distance[s];
          pick_step_i[l] = pick_step_i[l] | 2'(s % 3);
          pick_step_q[l] = pick_step_q[l] | 2'(s / 3);
        end
      end
      pick_k_i[l] = start_i_s5 + 4'(pick_step_i[l]);
      pick_k_q[l] = start_q_s5 + 4'(pick_step_q[l]);
      pick_level_i[l] = (mp_i_s5 == 3'd0) ? 5'sd0
                        : 5'(odd_level(pick_k_i[l], mp_i_s5) <<< (3'd4 - mp_i_s5));
      pick_level_q[l] = (mp_q_s5 == 3'd0) ? 5'sd0
                        : 5'(odd_level(pick_k_q[l], mp_q_s5) <<< (3'd4 - mp_q_s5));
    end
  end

  // Lane outputs; the level pair turns to (L_Q, -L_I) in the second cycle
  always_ff @(posedge clk) begin
    lane_valid <= pick_valid;
    lane_d1 <= pick_d1;
    for (int l = 0; l < K; l++) begin
      lane_gray_i[l] <= pick_k_i[l] ^ (pick_k_i[l] >> 1);
      lane_gray_q[l] <= pick_k_q[l] ^ (pick_k_q[l] >> 1);
    end
    for (int l = 0; l < K; l++) begin
      if (stage_valid[4]) begin
        lane_level_a[l] <= pick_level_i[l];
        lane_level_b[l] <= pick_level_q[l];
      end else begin
        lane_level_a[l] <= lane_level_b[l];
        lane_level_b[l] <= -lane_level_a[l];
      end
    end
  end

  // Stage 5, beside the ranking: D1 minima of each window column and row. An I-axis bit depends
  // on the column alone and a Q-axis bit on the row alone.
  logic [15:0] masked [SLOTS];
  logic [2:0][15:0] column_min;
  logic [2:0][15:0] row_min;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      masked[s] = slot_valid[s] ? distance[s] : NO_POINT;
    end
    for (int n = 0; n < 3; n++) begin
      column_min[n] = smaller(smaller(masked[n], masked[n + 3]), masked[n + 6]);
      row_min[n] = smaller(smaller(masked[3 * n], masked[3 * n + 1]), masked[3 * n + 2]);
    end
  end

  logic [2:0][15:0] column_min_s6;
  logic [2:0][15:0] row_min_s6;
  logic [3:0] start_i_s6;
  logic [3:0] start_q_s6;

  always_ff @(posedge clk) begin
    column_min_s6 <= column_min;
    row_min_s6 <= row_min;
    start_i_s6 <= start_i_s5;
    start_q_s6 <= start_q_s5;
  end

  // Stage 6: per bit, the lines whose label differs from lane 0's, which holds the nearest point
  logic [1:0][15:0] column_pair;
  logic [1:0][15:0] row_pair;
  logic [3:0] column_gray [3];
  logic [3:0] row_gray [3];
  logic [2:0] column_differs [4];
  logic [2:0] row_differs [4];
  logic [7:0][15:0] counter_pick;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      column_pair[n] = smaller(column_min_s6[n], column_min_s6[n + 1]);
      row_pair[n] = smaller(row_min_s6[n], row_min_s6[n + 1]);
    end
    for (int n = 0; n < 3; n++) begin
      column_gray[n] = (start_i_s6 + 4'(n)) ^ ((start_i_s6 + 4'(n)) >> 1);
      row_gray[n] = (start_q_s6 + 4'(n)) ^ ((start_q_s6 + 4'(n)) >> 1);
    end
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 3; n++) begin
        column_differs[c][n] = column_gray[n][c] != lane_gray_i[0][c];
        row_differs[c][n] = row_gray[n][c] != lane_gray_q[0][c];
      end
      counter_pick[c] = line_pick(column_min_s6[0], column_min_s6[2], column_pair,
                                  column_differs[c]);
      counter_pick[c + 4] = line_pick(row_min_s6[0], row_min_s6[2], row_pair, row_differs[c]);
    end
  end

  // Held for the slot, so that the core's slot-rate line can take them on phase 0
  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      counter_d1 <= counter_pick;
      for (int c = 0; c < 8; c++) begin
        counter_valid[c] <= counter_pick[c] != NO_POINT;
      end
    end
  end

  // Row-1 operands, delayed to the lanes' first stage
  logic signed [12:0] z1_re_pipe [LATENCY];
  logic signed [12:0] z1_im_pipe [LATENCY];
  logic signed [9:0] r12_re_pipe [LATENCY - 1];
  logic signed [9:0] r12_im_pipe [LATENCY - 1];
  logic [9:0] r11_pipe [LATENCY];
  logic [12:0] s2_pipe [LATENCY - 1];
  logic [2:0] mq_i_pipe [LATENCY];
  logic [2:0] mq_q_pipe [LATENCY];

  always_ff @(posedge clk) begin
    z1_re_pipe[0] <= z1_re;
    z1_im_pipe[0] <= z1_im;
    r12_re_pipe[0] <= r12_re;
    r12_im_pipe[0] <= r12_im;
    r11_pipe[0] <= r11;
    s2_pipe[0] <= s2;
    mq_i_pipe[0] <= axis_bits_i(load_q);
    mq_q_pipe[0] <= axis_bits_q(load_q);
    for (int n = 1; n < LATENCY; n++) begin
      z1_re_pipe[n] <= z1_re_pipe[n - 1];
      z1_im_pipe[n] <= z1_im_pipe[n - 1];
      r11_pipe[n] <= r11_pipe[n - 1];
      mq_i_pipe[n] <= mq_i_pipe[n - 1];
      mq_q_pipe[n] <= mq_q_pipe[n - 1];
    end
    for (int n = 1; n < LATENCY - 1; n++) begin
      r12_re_pipe[n] <= r12_re_pipe[n - 1];
      r12_im_pipe[n] <= r12_im_pipe[n - 1];
      s2_pipe[n] <= s2_pipe[n - 1];
    end
  end

  // Group for the lanes' first stage: cycles o and o+1
  always_ff @(posedge clk) begin
    row_z1 <= stage_valid[4] ? z1_re_pipe[LATENCY - 2] : z1_im_pipe[LATENCY - 1];
    if (stage_valid[4]) begin
      row_r12_re <= r12_re_pipe[LATENCY - 2];
      row_r12_im <= r12_im_pipe[LATENCY - 2];
    end
  end

  // Group for the lanes' slicer: cycles o+1 and o+2
  logic [2:0] row_m_second;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      row_s2 <= s2_pipe[LATENCY - 2];
      row_r11 <= r11_pipe[LATENCY - 1];
      row_r11_x3 <= 12'(r11_pipe[LATENCY - 1]) + (12'(r11_pipe[LATENCY - 1]) << 1);
      row_r11_x5 <= 13'(r11_pipe[LATENCY - 1]) + (13'(r11_pipe[LATENCY - 1]) << 2);
      row_r11_x7 <= (13'(r11_pipe[LATENCY - 1]) << 3) - 13'(r11_pipe[LATENCY - 1]);
      row_m_second <= mq_q_pipe[LATENCY - 1];
    end
    row_m <= stage_valid[5] ? mq_i_pipe[LATENCY - 1] : row_m_second;
  end

  // Group for the lanes' residuals: cycles o+2 and o+3
  logic [22:0] r11_scaled;
  logic [2:0] mq_i_late;
  logic [26:0] scaled_multiple [8];
  logic [13:0] unscaled_multiple [8];

  always_ff @(posedge clk) begin
    r11_scaled <= r11_pipe[LATENCY - 1] * s2_pipe[LATENCY - 2];
    mq_i_late <= mq_i_pipe[LATENCY - 1];
  end

  always_comb begin
    scaled_multiple[0] = 27'(r11_scaled);
    scaled_multiple[1] = 27'(r11_scaled) + (27'(r11_scaled) << 1);
    scaled_multiple[2] = 27'(r11_scaled) + (27'(r11_scaled) << 2);
    scaled_multiple[3] = (27'(r11_scaled) << 3) - 27'(r11_scaled);
    scaled_multiple[4] = (27'(r11_scaled) << 3) + 27'(r11_scaled);
    scaled_multiple[5] = (27'(r11_scaled) << 3) + scaled_multiple[1];
    scaled_multiple[6] = (27'(r11_scaled) << 3) + scaled_multiple[2];
    scaled_multiple[7] = (27'(r11_scaled) << 4) - 27'(r11_scaled);
    unscaled_multiple[0] = 14'(row_r11);
    unscaled_multiple[1] = 14'(row_r11_x3);
    unscaled_multiple[2] = 14'(row_r11_x5);
    unscaled_multiple[3] = 14'(row_r11_x7);
    unscaled_multiple[4] = (14'(row_r11) << 3) + 14'(row_r11);
    unscaled_multiple[5] = (14'(row_r11) << 3) + 14'(row_r11_x3);
    unscaled_multiple[6] = (14'(row_r11) << 3) + 14'(row_r11_x5);
    unscaled_multiple[7] = (14'(row_r11) << 3) + 14'(row_r11_x7);
  end

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      for (int n = 0; n < 8; n++) begin
        row_level_scaled[n] <= scaled_multiple[n] << (3'd4 - mq_i_late);
        row_level_unscaled[n] <= unscaled_multiple[n] << (3'd4 - mq_i_late);
      end
    end
  end

  // One carrier per slot
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && stage_valid[0]));
    end
  end

endmodule
