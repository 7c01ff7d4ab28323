// Rotation of the two receive ports by the first column (a, b) of the unitary factor.
// z1 = conj(a) y1 + conj(b) y2 and z2 = -b y1 + a y2 share one complex multiply-add: the first
// cycle of a slot forms z1 and the second forms z2 from the held inputs.
// Each component is rounded by 8 bits and saturated to 13 bits.
module rotate #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [TAG_WIDTH-1:0]   in_tag,
  input  logic signed [11:0]     y1_re,
  input  logic signed [11:0]     y1_im,
  input  logic signed [11:0]     y2_re,
  input  logic signed [11:0]     y2_im,
  input  logic signed [8:0]      a_re,
  input  logic signed [8:0]      a_im,
  input  logic signed [8:0]      b_re,
  input  logic signed [8:0]      b_im,
  output logic                   out_valid,
  output logic [TAG_WIDTH-1:0]   out_tag,
  output logic signed [12:0]     z1_re,
  output logic signed [12:0]     z1_im,
  output logic signed [12:0]     z2_re,
  output logic signed [12:0]     z2_im
);

  localparam int LATENCY = 3;

  function automatic logic signed [12:0] round_sat13(input logic signed [23:0] value);
    logic signed [15:0] rounded;
    rounded = 16'((value + 24'sd128) >>> 8);
    if (rounded > 16'sd4095) begin
      return 13'sd4095;
    end
    if (rounded < -16'sd4096) begin
      return -13'sd4096;
    end
    return rounded[12:0];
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

  // Inputs kept for the z2 cycle
  logic signed [11:0] held_y1_re;
  logic signed [11:0] held_y1_im;
  logic signed [11:0] held_y2_re;
  logic signed [11:0] held_y2_im;
  logic signed [8:0] held_a_re;
  logic signed [8:0] held_a_im;
  logic signed [8:0] held_b_re;
  logic signed [8:0] held_b_im;

  always_ff @(posedge clk) begin
    held_y1_re <= y1_re;
    held_y1_im <= y1_im;
    held_y2_re <= y2_re;
    held_y2_im <= y2_im;
    held_a_re <= a_re;
    held_a_im <= a_im;
    held_b_re <= b_re;
    held_b_im <= b_im;
  end

  // Coefficients of y1 and y2: (conj a, conj b) for z1, then (-b, a) for z2
  logic signed [11:0] x1_re;
  logic signed [11:0] x1_im;
  logic signed [11:0] x2_re;
  logic signed [11:0] x2_im;
  logic signed [9:0] w1_re;
  logic signed [9:0] w1_im;
  logic signed [9:0] w2_re;
  logic signed [9:0] w2_im;

  // The z2 cycle is taken from the valid flop, to keep in_valid off the operand selects
  always_comb begin
    if (!stage_valid[0]) begin
      x1_re = y1_re;
      x1_im = y1_im;
      x2_re = y2_re;
      x2_im = y2_im;
      w1_re = 10'(a_re);
      w1_im = -10'(a_im);
      w2_re = 10'(b_re);
      w2_im = -10'(b_im);
    end else begin
      x1_re = held_y1_re;
      x1_im = held_y1_im;
      x2_re = held_y2_re;
      x2_im = held_y2_im;
      w1_re = -10'(held_b_re);
      w1_im = -10'(held_b_im);
      w2_re = 10'(held_a_re);
      w2_im = 10'(held_a_im);
    end
  end

  // Stage 1: one complex product per port
  logic signed [22:0] port1_re;
  logic signed [22:0] port1_im;
  logic signed [22:0] port2_re;
  logic signed [22:0] port2_im;

  always_ff @(posedge clk) begin
    port1_re <= 23'(w1_re * x1_re - w1_im * x1_im);
    port1_im <= 23'(w1_re * x1_im + w1_im * x1_re);
    port2_re <= 23'(w2_re * x2_re - w2_im * x2_im);
    port2_im <= 23'(w2_re * x2_im + w2_im * x2_re);
  end

  // Stage 2: sum, round and saturate; z1 waits one cycle for z2
  logic signed [12:0] sum_re;
  logic signed [12:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= round_sat13(24'(port1_re) + 24'(port2_re));
    sum_im <= round_sat13(24'(port1_im) + 24'(port2_im));
    z1_re <= sum_re;
    z1_im <= sum_im;
  end

  assign z2_re = sum_re;
  assign z2_im = sum_im;

  // One carrier per slot
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && stage_valid[0]));
    end
  end

endmodule
