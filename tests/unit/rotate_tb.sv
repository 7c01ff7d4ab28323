// Unit bench of rotate against vectors from the reference model
`timescale 1ns / 1ps

module rotate_tb #(
  parameter int K = 4
);

  localparam int FIELDS = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [15:0] in_tag = '0;
  logic signed [11:0] y1_re, y1_im, y2_re, y2_im;
  logic signed [8:0] a_re, a_im, b_re, b_im;
  logic out_valid;
  logic [15:0] out_tag;
  logic signed [12:0] z1_re, z1_im, z2_re, z2_im;

  rotate #(.TAG_WIDTH(16)) dut (.*);

  always #4.3475 clk = ~clk;

  logic [31:0] memory [0:(1 << 20) - 1];
  int count;
  longint cycle = 0;
  longint issued [0:65535];
  int checked = 0;
  int errors = 0;
  string path;

  function automatic logic [31:0] field(input int vector, input int index);
    return memory[1 + vector * FIELDS + index];
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/detector/vectors/rotate.hex";
    end
    $readmemh(path, memory);
    count = memory[0];
    {y1_re, y1_im, y2_re, y2_im, a_re, a_im, b_re, b_im} = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int v = 0; v < count; v++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_tag = 16'(v);
      issued[v] = cycle;
      y1_re = field(v, 0);
      y1_im = field(v, 1);
      y2_re = field(v, 2);
      y2_im = field(v, 3);
      a_re = field(v, 4);
      a_im = field(v, 5);
      b_re = field(v, 6);
      b_im = field(v, 7);
      // The second cycle of the slot carries noise, and some slots are longer
      @(negedge clk);
      in_valid = 1'b0;
      {y1_re, y1_im, y2_re, y2_im} = {$urandom, $urandom};
      {a_re, a_im, b_re, b_im} = {$urandom, $urandom};
      repeat ($urandom_range(0, 7) == 0 ? $urandom_range(1, 3) : 0) @(negedge clk);
    end
    repeat (10) @(negedge clk);
    if (checked != count) begin
      $display("rotate_tb: %0d of %0d vectors came out", checked, count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rotate_tb (%0d vectors)", checked);
    end else begin
      $display("FAIL rotate_tb (%0d errors)", errors);
    end
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (out_valid) begin
      if (out_tag !== 16'(checked) || cycle - issued[out_tag] != longint'(dut.LATENCY)) begin
        errors++;
        $display("rotate_tb: vector %0d came out as tag %0d after %0d cycles", checked, out_tag,
                 cycle - issued[out_tag]);
      end
      if (z1_re !== 13'(field(out_tag, 8)) || z1_im !== 13'(field(out_tag, 9))
          || z2_re !== 13'(field(out_tag, 10)) || z2_im !== 13'(field(out_tag, 11))) begin
        errors++;
        if (errors < 10) begin
          $display("rotate_tb: vector %0d z1 (%0d, %0d) z2 (%0d, %0d), expected (%0d, %0d) (%0d, %0d)",
                   out_tag, z1_re, z1_im, z2_re, z2_im, $signed(13'(field(out_tag, 8))),
                   $signed(13'(field(out_tag, 9))), $signed(13'(field(out_tag, 10))),
                   $signed(13'(field(out_tag, 11))));
        end
      end
      checked++;
    end
  end

  initial begin
    #50ms;
    $display("FAIL rotate_tb (watchdog)");
    $finish;
  end

endmodule
