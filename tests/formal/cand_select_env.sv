// cand_select against its mutant. With SPECIFIED set, carriers arrive at most one per slot, as
// frame_ctrl issues them. Without it, in_valid is free and the unit's own slot check can fail.
module cand_select_env #(
  parameter bit SPECIFIED = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_request,
  input  logic               in_tag,
  input  logic signed [12:0] z2_re,
  input  logic signed [12:0] z2_im,
  input  logic signed [9:0]  r22_re,
  input  logic signed [9:0]  r22_im,
  input  logic [12:0]        s1,
  input  logic [3:0]         load_p,
  input  logic signed [12:0] z1_re,
  input  logic signed [12:0] z1_im,
  input  logic signed [9:0]  r12_re,
  input  logic signed [9:0]  r12_im,
  input  logic [9:0]         r11,
  input  logic [12:0]        s2,
  input  logic [3:0]         load_q
);

  localparam int K = 2;

  // One carrier per slot. A request in the cycle after a carrier is dropped rather than
  // excluded, which keeps the harness free of assumptions.
  logic in_valid;
  logic in_previous;

  assign in_valid = in_request && !(SPECIFIED && in_previous);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_previous <= 1'b0;
    end else begin
      in_previous <= in_valid;
    end
  end

  // Both copies
  logic                   out_valid [2];
  logic                   out_tag [2];
  logic [K-1:0]           lane_valid [2];
  logic [K-1:0][3:0]      lane_gray_i [2];
  logic [K-1:0][3:0]      lane_gray_q [2];
  logic [K-1:0][15:0]     lane_d1 [2];
  logic [K-1:0][4:0]      lane_level_a [2];
  logic [K-1:0][4:0]      lane_level_b [2];
  logic signed [12:0]     row_z1 [2];
  logic signed [9:0]      row_r12_re [2];
  logic signed [9:0]      row_r12_im [2];
  logic [12:0]            row_s2 [2];
  logic [9:0]             row_r11 [2];
  logic [11:0]            row_r11_x3 [2];
  logic [12:0]            row_r11_x5 [2];
  logic [12:0]            row_r11_x7 [2];
  logic [2:0]             row_m [2];
  logic [7:0][13:0]       row_level_unscaled [2];
  logic [7:0][26:0]       row_level_scaled [2];
  logic [7:0][15:0]       counter_d1 [2];
  logic [7:0]             counter_valid [2];

  cand_select #(
    .K(K),
    .TAG_WIDTH(1)
  ) u_design (
    .clk, .rst_n, .in_valid, .in_tag, .z2_re, .z2_im, .r22_re, .r22_im, .s1, .load_p,
    .z1_re, .z1_im, .r12_re, .r12_im, .r11, .s2, .load_q,
    .out_valid(out_valid[0]), .out_tag(out_tag[0]), .lane_valid(lane_valid[0]),
    .lane_gray_i(lane_gray_i[0]), .lane_gray_q(lane_gray_q[0]), .lane_d1(lane_d1[0]),
    .lane_level_a(lane_level_a[0]), .lane_level_b(lane_level_b[0]),
    .row_z1(row_z1[0]), .row_r12_re(row_r12_re[0]), .row_r12_im(row_r12_im[0]),
    .row_s2(row_s2[0]), .row_r11(row_r11[0]), .row_r11_x3(row_r11_x3[0]),
    .row_r11_x5(row_r11_x5[0]), .row_r11_x7(row_r11_x7[0]), .row_m(row_m[0]),
    .row_level_unscaled(row_level_unscaled[0]), .row_level_scaled(row_level_scaled[0]),
    .counter_d1(counter_d1[0]), .counter_valid(counter_valid[0])
  );

  cand_select_mutant #(
    .K(K),
    .TAG_WIDTH(1)
  ) u_mutant (
    .clk, .rst_n, .in_valid, .in_tag, .z2_re, .z2_im, .r22_re, .r22_im, .s1, .load_p,
    .z1_re, .z1_im, .r12_re, .r12_im, .r11, .s2, .load_q,
    .out_valid(out_valid[1]), .out_tag(out_tag[1]), .lane_valid(lane_valid[1]),
    .lane_gray_i(lane_gray_i[1]), .lane_gray_q(lane_gray_q[1]), .lane_d1(lane_d1[1]),
    .lane_level_a(lane_level_a[1]), .lane_level_b(lane_level_b[1]),
    .row_z1(row_z1[1]), .row_r12_re(row_r12_re[1]), .row_r12_im(row_r12_im[1]),
    .row_s2(row_s2[1]), .row_r11(row_r11[1]), .row_r11_x3(row_r11_x3[1]),
    .row_r11_x5(row_r11_x5[1]), .row_r11_x7(row_r11_x7[1]), .row_m(row_m[1]),
    .row_level_unscaled(row_level_unscaled[1]), .row_level_scaled(row_level_scaled[1]),
    .counter_d1(counter_d1[1]), .counter_valid(counter_valid[1])
  );

  // Every output in every cycle
  always_comb begin
    assert (out_valid[0] == out_valid[1]);
    assert (out_tag[0] == out_tag[1]);
    assert (lane_valid[0] == lane_valid[1]);
    assert (lane_gray_i[0] == lane_gray_i[1]);
    assert (lane_gray_q[0] == lane_gray_q[1]);
    assert (lane_d1[0] == lane_d1[1]);
    assert (lane_level_a[0] == lane_level_a[1]);
    assert (lane_level_b[0] == lane_level_b[1]);
    assert (row_z1[0] == row_z1[1]);
    assert (row_r12_re[0] == row_r12_re[1]);
    assert (row_r12_im[0] == row_r12_im[1]);
    assert (row_s2[0] == row_s2[1]);
    assert (row_r11[0] == row_r11[1]);
    assert (row_r11_x3[0] == row_r11_x3[1]);
    assert (row_r11_x5[0] == row_r11_x5[1]);
    assert (row_r11_x7[0] == row_r11_x7[1]);
    assert (row_m[0] == row_m[1]);
    assert (row_level_unscaled[0] == row_level_unscaled[1]);
    assert (row_level_scaled[0] == row_level_scaled[1]);
    assert (counter_d1[0] == counter_d1[1]);
    assert (counter_valid[0] == counter_valid[1]);
  end

endmodule
