// Unit bench of copy_comb: copy groups, saturating sums and the adjacent-copy bypass
`timescale 1ns/1ps
module copy_comb_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        copy_enable = 1'b0;
  logic [3:0]  copies = 4'd2;
  logic [9:0]  groups = 10'd0;
  logic [2:0]  copy_shift = 3'd1;
  logic        ahead_valid = 1'b0;
  logic        ahead_first = 1'b0;
  logic        llr_valid = 1'b0;
  logic [63:0] llr_vector = '0;
  logic [4:0]  llr_count = '0;
  logic        llr_first = 1'b0;
  logic        out_valid;
  logic [63:0] out_vector;
  logic [4:0]  out_count;
  logic        out_first;
  logic        host_start = 1'b0;
  logic        host_write = 1'b0;
  logic [9:0]  host_group = '0;
  logic [31:0] host_write_data = '0;
  logic        host_done;
  logic [31:0] host_read_data;
  logic [63:0] bist_read_data;

  copy_comb dut (
    .clk, .rst_n, .copy_enable, .copies, .groups, .copy_shift,
    .ahead_valid, .ahead_first, .llr_valid, .llr_vector, .llr_count, .llr_first,
    .out_valid, .out_vector, .out_count, .out_first,
    .host_start, .host_write, .host_group, .host_write_data, .host_done, .host_read_data,
    .bist_enable(1'b0), .bist_select(1'b0), .bist_write(1'b0), .bist_read(1'b0),
    .bist_address(9'd0), .bist_data(64'd0), .bist_read_data
  );

  always #4.3475 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Reference: sums per group, as the specification writes them
  int sums [1024][4];

  typedef struct {
    logic [63:0] vector;
    int          count;
    bit          first;
    bit          valid;
  } word_t;

  word_t expected [int];

  function automatic int rnd(int value, int shift);
    if (shift == 0) return value;
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic int sat8(int value);
    return value > 127 ? 127 : (value < -128 ? -128 : value);
  endfunction

  function automatic word_t reference(int position, logic [63:0] llrs, int count, bit first);
    word_t result;
    int group;
    int copy_index;
    int g;
    g = groups + 1;
    result.valid = 1'b1;
    result.first = first;
    result.vector = llrs;
    result.count = count;
    if (!copy_enable || position >= copies * g) return result;
    group = position % g;
    copy_index = position / g;
    for (int j = 0; j < 4; j++) begin
      int llr;
      llr = j < count ? int'($signed(llrs[4 * j +: 4])) : 0;
      sums[group][j] = sat8((copy_index == 0 ? 0 : sums[group][j]) + llr);
    end
    result.vector = '0;
    if (copy_index != copies - 1) begin
      result.count = 0;
      return result;
    end
    for (int j = 0; j < 4; j++) begin
      int value;
      value = rnd(sums[group][j], copy_shift);
      value = value > 7 ? 7 : (value < -7 ? -7 : value);
      result.vector[4 * j +: 4] = 4'(value);
    end
    return result;
  endfunction

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // Carriers in every slot, or with random gaps of whole slots; each is announced two cycles
  // before its LLRs
  typedef struct {
    int          position;
    logic [63:0] llrs;
    int          count;
  } carrier_t;

  task automatic run(int symbols, int length, bit gaps);
    carrier_t schedule [int];
    int slot;
    int start;
    int last;
    start = cycle + 4;
    slot = 0;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      for (int position = 0; position < length; position++) begin
        carrier_t carrier;
        carrier.position = position;
        carrier.count = $urandom_range(0, 16);
        carrier.llrs = {$urandom(), $urandom()};
        for (int j = carrier.count; j < 16; j++) begin
          if ($urandom_range(0, 1)) carrier.llrs[4 * j +: 4] = 4'd0;
        end
        slot += gaps ? 1 + $urandom_range(0, 2) : 1;
        schedule[start + 2 * slot] = carrier;
      end
    end
    last = start + 2 * slot;
    while (cycle <= last) begin
      ahead_valid = schedule.exists(cycle + 2);
      ahead_first = 1'b0;
      if (ahead_valid) ahead_first = schedule[cycle + 2].position == 0;
      llr_valid = schedule.exists(cycle);
      if (llr_valid) begin
        carrier_t carrier;
        carrier = schedule[cycle];
        llr_vector = carrier.llrs;
        llr_count = 5'(carrier.count);
        llr_first = carrier.position == 0;
        expected[cycle + 2] = reference(carrier.position, carrier.llrs, carrier.count, carrier.position == 0);
      end
      tick();
    end
    ahead_valid = 1'b0;
    llr_valid = 1'b0;
    repeat (4) tick();
  endtask

  always @(posedge clk) begin
    #0.5;
    if (expected.exists(cycle)) begin
      word_t want;
      want = expected[cycle];
      checks++;
      if (!out_valid || out_count != 5'(want.count) || out_first != want.first
          || (want.count != 0 && out_vector != want.vector)) begin
        errors++;
        if (errors < 10)
          $display("cycle %0d: got %0d %0d %0d %h, expected %0d %0d %h", cycle, out_valid, out_count,
                   out_first, out_vector, want.count, want.first, want.vector);
      end
      expected.delete(cycle);
    end else if (out_valid && rst_n) begin
      errors++;
      $display("cycle %0d: unexpected output", cycle);
    end
  end

  task automatic host_access(bit write, int group, int data, output int read);
    host_start = 1'b1;
    host_write = write;
    host_group = 10'(group);
    host_write_data = data;
    tick();
    host_start = 1'b0;
    while (!host_done) tick();
    read = host_read_data;
    tick();
  endtask

  initial begin
    int read;
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (2) tick();

    run(3, 20, 1'b0);
    copy_enable = 1'b1;
    // adjacent copies of one group, every slot
    copies = 4'd4;
    groups = 10'd0;
    run(4, 13, 1'b0);
    // two groups, copies on every other carrier, then with gaps
    copies = 4'd3;
    groups = 10'd1;
    run(4, 9, 1'b0);
    run(4, 9, 1'b1);
    // many groups and copies, shift 0 and 7
    copies = 4'd15;
    groups = 10'd4;
    copy_shift = 3'd0;
    run(2, 80, 1'b0);
    copy_shift = 3'd7;
    run(2, 80, 1'b1);
    groups = 10'd1023;
    copies = 4'd2;
    copy_shift = 3'd2;
    run(1, 2048, 1'b0);

    // host access to the sums of both halves of a word
    host_access(1'b1, 6, 32'h81_7F_00_05, read);
    host_access(1'b1, 7, 32'h12_34_56_78, read);
    host_access(1'b0, 6, 0, read);
    checks++;
    if (read != 32'h81_7F_00_05) begin
      errors++;
      $display("host read of group 6: %08h", read);
    end
    host_access(1'b0, 7, 0, read);
    checks++;
    if (read != 32'h12_34_56_78) begin
      errors++;
      $display("host read of group 7: %08h", read);
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 2000) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
