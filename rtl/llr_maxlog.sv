// Max-log LLRs of both streams from the K lane results.
// A first-stream bit takes the smallest d on each side; the best lane's d is one side, the first
// lane in d order that disagrees is the other. When no valid lane disagrees, the other side is
// cand_select's window substitute plus the best lane's row-1 part (d - D1), and a bit without a
// substitute either is clipped to full confidence.
// A second-stream bit takes, per side, the smallest of d (lanes whose q has that value) and d_flip
// (the other lanes), so every q bit has a counter-hypothesis.
// The lanes hand over their I-axis bits in the first cycle of a slot and their Q-axis bits in the
// second, and both halves share one datapath; the LLRs are then rounded, clamped to 4 bits and
// placed in output order.
// The noise tracker gets the residual energies of the lane with the smallest unscaled energy sum
// rather than of the best lane, because d is scaled by the same noise estimates that the tracker
// updates. Every lane rebuilds its p residual from z2, r22 and its labels for this.
module llr_maxlog #(
  parameter int K = 4,
  parameter int TAG_WIDTH = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic [TAG_WIDTH-1:0]        in_tag,
  input  logic [K-1:0]                lane_valid,
  input  logic [K-1:0][15:0]          lane_d,
  input  logic [K-1:0][15:0]          lane_d1,
  input  logic [K-1:0][3:0][15:0]     lane_d_flip,
  input  logic [K-1:0][3:0]           lane_p_gray,
  input  logic [K-1:0][3:0]           lane_q_gray,
  input  logic [K-1:0][9:0]           lane_e2_re,
  input  logic [K-1:0][9:0]           lane_e2_im,
  input  logic [7:0][15:0]            counter_d1,
  input  logic [7:0]                  counter_valid,
  input  logic signed [12:0]          z2_re,
  input  logic signed [12:0]          z2_im,
  input  logic signed [9:0]           r22_re,
  input  logic signed [9:0]           r22_im,
  input  logic [3:0]                  load0,
  input  logic [3:0]                  load1,
  input  logic                        order,
  input  logic                        impulse,
  input  logic [3:0]                  llr_shift,
  input  logic [3:0]                  impulse_shift,
  output logic                        out_valid,
  output logic [TAG_WIDTH-1:0]        out_tag,
  output logic [63:0]                 llr,
  output logic [4:0]                  llr_count,
  output logic [15:0]                 e_row2,
  output logic [15:0]                 e_row1
);

  localparam int LATENCY = 3;

  // Invalid lanes enter the minima above every saturated distance
  localparam logic [16:0] ABSENT = 17'(1 << 16);

  function automatic logic [3:0] effective(input logic [3:0] code);
    case (code)
      4'd1, 4'd2, 4'd4, 4'd6, 4'd8: return code;
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [2:0] axis_bits_i(input logic [3:0] loading);
    return (loading == 4'd1) ? 3'd1 : 3'(loading >> 1);
  endfunction

  function automatic logic [2:0] axis_bits_q(input logic [3:0] loading);
    return (loading == 4'd1) ? 3'd0 : 3'(loading >> 1);
  endfunction

  // Energies take a residual as its sign and the one's complement f of its magnitude, which is
  // the magnitude less the sign. The square (f + s)^2 = f^2 + s (2f + 1) then needs no negation
  // ahead of the partial products.
  function automatic logic [9:0] fold(input logic signed [9:0] value);
    return {value[9], value[8:0] ^ {9{value[9]}}};
  endfunction

  function automatic logic [19:0] square(input logic [9:0] folded);
    logic [8:0] flipped;
    logic [19:0] sum;
    flipped = folded[8:0];
    sum = 20'(folded[9]) + (20'(folded[9] ? flipped : 9'd0) << 1);
    for (int i = 0; i < 9; i++) begin
      sum = sum + (20'(flipped[i]) << (2 * i));
      for (int j = i + 1; j < 9; j++) begin
        sum = sum + (20'(flipped[i] & flipped[j]) << (i + j + 1));
      end
    end
    return sum;
  endfunction

  function automatic logic signed [9:0] sat10(input logic signed [16:0] value);
    if (value > 17'sd511) begin
      return 10'sd511;
    end
    if (value < -17'sd512) begin
      return -10'sd512;
    end
    return value[9:0];
  endfunction

  function automatic logic [15:0] energy(input logic [9:0] re, input logic [9:0] im);
    logic [19:0] sum;
    sum = (square(re) + square(im)) >> 2;
    return (sum > 20'd65535) ? 16'hFFFF : sum[15:0];
  endfunction

  // A level plus 16, from a Gray label on an axis of m bits. Complementing the index negates the
  // level, and 16 marks an unused axis.
  function automatic logic [4:0] level_code(input logic [3:0] label, input logic [2:0] m,
                                            input logic negate);
    logic [3:0] k;
    k[3] = label[3];
    k[2] = k[3] ^ label[2];
    k[1] = k[2] ^ label[1];
    k[0] = k[1] ^ label[0];
    k = k ^ (negate ? 4'((5'd1 << m) - 5'd1) : 4'd0);
    return 5'({k, 1'b1} << (3'd4 - m));
  endfunction

  // base + factor (code - 16) as a single sum of shifted copies of factor
  function automatic logic signed [16:0] add_product(input logic signed [14:0] base,
                                                     input logic signed [9:0] factor,
                                                     input logic [4:0] code);
    logic [16:0] sum;
    sum = 17'(base) - (17'(factor) << 4);
    for (int i = 0; i < 5; i++) begin
      sum = sum + ((17'(factor) << i) & {17{code[i]}});
    end
    return sum;
  endfunction

  function automatic logic [16:0] minimum(input logic [16:0] a, input logic [16:0] b);
    return (b < a) ? b : a;
  endfunction

  logic [2:0] stage_valid;
  logic [TAG_WIDTH-1:0] tag_pipe [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};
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

  // Carrier settings, held for the slot
  logic [3:0] load0_held;
  logic [3:0] load1_held;
  logic order_held;
  logic [4:0] shift_held;
  logic signed [9:0] r22_re_held;
  logic signed [9:0] r22_im_held;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      load0_held <= effective(load0);
      load1_held <= effective(load1);
      order_held <= order;
      shift_held <= 5'(llr_shift) + (impulse ? 5'(impulse_shift) : 5'd0);
      r22_re_held <= r22_re;
      r22_im_held <= r22_im;
    end
  end

  // Stage 1: order the lanes by d, then the four p bits and four q bits of the axis at hand
  logic [3:0] p_label [K];
  logic [3:0] q_label [K];
  logic [63:0] flip [K];
  logic [K-1:0] precedes [K];

  for (genvar l = 0; l < K; l++) begin : g_lane
    assign p_label[l] = lane_p_gray[l];
    assign q_label[l] = lane_q_gray[l];
    assign flip[l] = lane_d_flip[l];
  end

  logic [K-1:0] best;
  logic [15:0] best_d;
  logic [3:0] best_p_bit;

  always_comb begin
    // A lane precedes another when its d is smaller, or equal with a lower index
    for (int a = 0; a < K; a++) begin
      for (int b = 0; b < K; b++) begin
        if (a < b) begin
          precedes[a][b] = lane_valid[a] && (!lane_valid[b] || lane_d[a] <= lane_d[b]);
        end else if (a > b) begin
          precedes[a][b] = !(lane_valid[b] && (!lane_valid[a] || lane_d[b] <= lane_d[a]));
        end else begin
          precedes[a][b] = 1'b0;
        end
      end
    end
    for (int l = 0; l < K; l++) begin
      best[l] = lane_valid[l];
      for (int a = 0; a < K; a++) begin
        best[l] = best[l] && !precedes[a][l];
      end
    end

    best_d = '0;
    best_p_bit = '0;
    for (int l = 0; l < K; l++) begin
      if (best[l]) begin
        best_d = best_d | lane_d[l];
        best_p_bit = best_p_bit | p_label[l];
      end
    end
  end

  // Substitutes of the axis at hand. The sum with the row-1 part is left unsaturated, because
  // only its difference to best_d reaches raw, and that is the substitute less the best D1.
  logic [3:0][15:0] axis_counter_d1;
  logic [3:0] axis_counter_valid;

  assign axis_counter_d1 = stage_valid[0] ? counter_d1[7:4] : counter_d1[3:0];
  assign axis_counter_valid = stage_valid[0] ? counter_valid[7:4] : counter_valid[3:0];

  logic [15:0] best_d_s2;
  logic [3:0] best_p_bit_s2;
  logic [3:0] has_other_s2;
  logic [16:0] other_d_s2 [4];
  logic [16:0] side_min_s2 [4][2];

  always_ff @(posedge clk) begin
    best_d_s2 <= best_d;
    best_p_bit_s2 <= best_p_bit;
  end

  for (genvar c = 0; c < 4; c++) begin : g_bit
    logic [K-1:0] other;
    logic [K-1:0] first_other;
    logic [15:0] other_d;
    logic [16:0] lane_substitute [K];
    logic [16:0] substitute_d;
    logic [16:0] offer [2][K];
    logic [16:0] level_min [2][K];

    always_comb begin
      // p: the first lane in d order whose bit differs from the best lane's
      for (int l = 0; l < K; l++) begin
        other[l] = lane_valid[l] && (p_label[l][c] != best_p_bit[c]);
      end
      for (int l = 0; l < K; l++) begin
        first_other[l] = other[l];
        for (int a = 0; a < K; a++) begin
          first_other[l] = first_other[l] && !(other[a] && precedes[a][l]);
        end
      end
      other_d = '0;
      for (int l = 0; l < K; l++) begin
        if (first_other[l]) begin
          other_d = other_d | lane_d[l];
        end
      end

      // p, no lane on the other side: the substitute plus a row-1 part (d - D1), summed for
      // every lane beside the ranking so that only the best lane's select follows it
      for (int l = 0; l < K; l++) begin
        lane_substitute[l] = 17'(axis_counter_d1[c]) + 17'(lane_d[l]) - 17'(lane_d1[l]);
      end
      substitute_d = '0;
      for (int l = 0; l < K; l++) begin
        if (best[l]) begin
          substitute_d = substitute_d | lane_substitute[l];
        end
      end

      // q: each lane offers d on its own side and d_flip on the other; a tree of minima
      for (int l = 0; l < K; l++) begin
        offer[0][l] = ABSENT;
        offer[1][l] = ABSENT;
        if (lane_valid[l]) begin
          offer[q_label[l][c]][l] = 17'(lane_d[l]);
          offer[!q_label[l][c]][l] = 17'(flip[l][16 * c +: 16]);
        end
      end
      for (int v = 0; v < 2; v++) begin
        for (int l = 0; l < K; l++) begin
          level_min[v][l] = offer[v][l];
        end
        for (int level = 0; level < 3; level++) begin
          for (int l = 0; l < K; l++) begin
            if (l % (2 << level) == 0 && l + (1 << level) < K) begin
              level_min[v][l] = minimum(level_min[v][l], level_min[v][l + (1 << level)]);
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      other_d_s2[c] <= (|other) ? 17'(other_d) : substitute_d;
      has_other_s2[c] <= (|other) || axis_counter_valid[c];
      side_min_s2[c][0] <= level_min[0][0];
      side_min_s2[c][1] <= level_min[1][0];
    end
  end

  // Stage 2: D0 - D1, rounding and clamping of the eight bits of one axis
  logic signed [16:0] raw [8];
  logic signed [17:0] shifted [8];
  logic signed [17:0] rounded [8];
  logic [3:0] value [8];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (best_p_bit_s2[c]) begin
        raw[c] = other_d_s2[c] - 17'(best_d_s2);
      end else begin
        raw[c] = 17'(best_d_s2) - other_d_s2[c];
      end
      raw[c + 4] = side_min_s2[c][0] - side_min_s2[c][1];
    end
    for (int c = 0; c < 8; c++) begin
      // Doubling first makes a shift of 0 come out unrounded
      shifted[c] = (18'(raw[c]) <<< 1) >>> shift_held;
      rounded[c] = (shifted[c] + 18'sd1) >>> 1;
      if (rounded[c] > 18'sd7) begin
        value[c] = 4'd7;
      end else if (rounded[c] < -18'sd7) begin
        value[c] = 4'b1001;
      end else begin
        value[c] = rounded[c][3:0];
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (!has_other_s2[c]) begin
        value[c] = best_p_bit_s2[c] ? 4'd7 : 4'b1001;
      end
    end
  end

  // Output order: slot s carries bit j of stream 0 or 1, picked as {axis, q, Gray bit}; bit 4
  // marks an unused slot
  logic [3:0] stream_loading;
  logic [2:0] bits_i;
  logic [2:0] bits_q;
  logic [3:0] position;
  logic [4:0] slot_pick [16];
  logic [4:0] slot_pick_s3 [16];
  logic [3:0] first_value [8];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      if (5'(s) < 5'(load0_held)) begin
        stream_loading = load0_held;
        position = 4'(s);
        slot_pick[s][2] = order_held;
      end else begin
        stream_loading = load1_held;
        position = 4'(5'(s) - 5'(load0_held));
        slot_pick[s][2] = !order_held;
      end
      bits_i = axis_bits_i(stream_loading);
      bits_q = axis_bits_q(stream_loading);
      if (position < 4'(bits_i)) begin
        slot_pick[s][3] = 1'b0;
        slot_pick[s][1:0] = 2'(4'(bits_i) - 4'd1 - position);
      end else begin
        slot_pick[s][3] = 1'b1;
        slot_pick[s][1:0] = 2'(4'(bits_q) - 4'd1 - (position - 4'(bits_i)));
      end
      slot_pick[s][4] = 5'(s) >= 5'(load0_held) + 5'(load1_held);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      slot_pick_s3[s] <= slot_pick[s];
    end
    for (int c = 0; c < 8; c++) begin
      first_value[c] <= value[c];
    end
  end

  // Tracker lane. Every lane rebuilds its p residual z2 - r22 p on one pair of multipliers, with
  // the I-axis level in the first cycle and the Q-axis level in the second. Each lane squares its
  // q residual in the second cycle and its p residual in the third, where the energies and their
  // sum are registered. The lane sums are compared after that register, in the cycle that the
  // noise tracker takes e_row2 and e_row1 in, so that no compare waits on a square.
  logic [2:0] axis_m;
  logic [2:0] axis_q_held;
  logic signed [9:0] factor_re;
  logic signed [9:0] factor_im;
  logic [K-1:0] tracker_valid;
  logic [K-1:0] tracker_valid_s3;
  logic [K-1:0][15:0] tracker_row2;
  logic [K-1:0][15:0] tracker_row1;
  logic [K-1:0][16:0] tracker_sum;

  assign axis_m = in_valid ? axis_bits_i(effective(order ? load1 : load0)) : axis_q_held;
  assign factor_re = in_valid ? r22_re : r22_im_held;
  assign factor_im = in_valid ? r22_im : r22_re_held;

  always_ff @(posedge clk) begin
    tracker_valid <= lane_valid;
    tracker_valid_s3 <= tracker_valid;
    if (in_valid) begin
      axis_q_held <= axis_bits_q(effective(order ? load1 : load0));
    end
  end

  for (genvar l = 0; l < K; l++) begin : g_tracker
    logic [4:0] code_re;
    logic [4:0] code_im;
    logic signed [14:0] part_re;
    logic signed [14:0] part_im;
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic [9:0] residual_re;
    logic [9:0] residual_im;
    logic [9:0] row1_re;
    logic [9:0] row1_im;
    logic [15:0] energy_row2;
    logic [15:0] energy_row1;

    // re takes -r22_re L_i and then +r22_im L_q, im takes -r22_im L_i and then -r22_re L_q
    assign code_re = level_code(lane_p_gray[l], axis_m, in_valid);
    assign code_im = level_code(lane_p_gray[l], axis_m, 1'b1);
    assign sum_re = add_product(in_valid ? 15'(z2_re) : part_re, factor_re, code_re);
    assign sum_im = add_product(in_valid ? 15'(z2_im) : part_im, factor_im, code_im);
    assign energy_row2 = energy(residual_re, residual_im);

    always_ff @(posedge clk) begin
      part_re <= 15'(sum_re);
      part_im <= 15'(sum_im);
      residual_re <= fold(sat10(sum_re));
      residual_im <= fold(sat10(sum_im));
      row1_re <= fold(lane_e2_re[l]);
      row1_im <= fold(lane_e2_im[l]);
      energy_row1 <= energy(row1_re, row1_im);
      tracker_row2[l] <= energy_row2;
      tracker_row1[l] <= energy_row1;
      tracker_sum[l] <= 17'(energy_row2) + 17'(energy_row1);
    end
  end

  // The lowest lane wins a tie
  logic [K-1:0] outranks [K];
  logic [K-1:0] tracker;

  always_comb begin
    for (int a = 0; a < K; a++) begin
      for (int b = 0; b < K; b++) begin
        outranks[a][b] = 1'b0;
      end
    end
    for (int a = 0; a < K; a++) begin
      for (int b = a + 1; b < K; b++) begin
        outranks[a][b] = tracker_sum[a] <= tracker_sum[b];
        outranks[b][a] = !outranks[a][b];
      end
    end
    for (int l = 0; l < K; l++) begin
      tracker[l] = tracker_valid_s3[l];
      for (int a = 0; a < K; a++) begin
        if (a != l) begin
          tracker[l] = tracker[l] && !(tracker_valid_s3[a] && outranks[a][l]);
        end
      end
    end
    e_row2 = '0;
    e_row1 = '0;
    for (int l = 0; l < K; l++) begin
      if (tracker[l]) begin
        e_row2 = e_row2 | tracker_row2[l];
        e_row1 = e_row1 | tracker_row1[l];
      end
    end
  end

  // Stage 3: both halves meet and take their output places
  logic [3:0] canonical [16];
  logic [63:0] packed_llr;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      canonical[c] = first_value[c];
      canonical[c + 8] = value[c];
    end
    for (int s = 0; s < 16; s++) begin
      packed_llr[4 * s +: 4] = slot_pick_s3[s][4] ? 4'd0 : canonical[slot_pick_s3[s][3:0]];
    end
  end

  always_ff @(posedge clk) begin
    llr <= packed_llr;
    llr_count <= 5'(load0_held) + 5'(load1_held);
  end

  // One carrier per slot
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && stage_valid[0]));
    end
  end

endmodule
