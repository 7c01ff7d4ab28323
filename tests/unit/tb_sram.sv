// SRAM wrappers: read latency, bit mask, no write-through, BIST port
`timescale 1ns/1ps
module tb_sram;

  logic clk = 1'b0;

  initial forever #(4.35) clk = ~clk;

  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [8:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '1;
  logic [63:0] read_data;
  logic        bist_enable = 1'b0;
  logic        bist_select = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [8:0]  bist_address = '0;
  logic [63:0] bist_data = '0;
  logic [63:0] bist_read_data;
  logic [31:0] narrow_read_data;
  logic [31:0] narrow_bist_read_data;

  sram_512x64 u_wide (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(read_data),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data)
  );

  sram_512x32 u_narrow (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[31:0]),
    .write_mask(write_mask[31:0]),
    .read_data(narrow_read_data),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data[31:0]),
    .bist_read_data(narrow_bist_read_data)
  );

`ifdef BREAK_MASK
  initial force u_wide.u_macro.A_BM = '1;
`endif

  int errors = 0;

  task automatic check(input string what, input logic [63:0] wide, input logic [63:0] expected);
    if (wide !== expected || narrow_read_data !== expected[31:0]) begin
      $display("ERROR: %s: read %h / %h, expected %h", what, wide, narrow_read_data, expected);
      errors++;
    end
  endtask

  // Requests are set up after the falling edge and performed at the next rising edge
  task automatic access(input bit do_write, input int where, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    enable = 1'b1;
    write = do_write;
    address = 9'(where);
    write_data = data;
    write_mask = mask;
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
    address = $random;
    write_data = {$random, $random};
  endtask

  logic [63:0] pattern [4];
  logic [63:0] previous;

  initial begin
    pattern[0] = 64'h0123456789abcdef;
    pattern[1] = 64'hfedcba9876543210;
    pattern[2] = 64'h5555aaaa3333cccc;
    pattern[3] = 64'h0f0f0f0ff0f0f0f0;

    // Whole words
    for (int index = 0; index < 4; index++) begin
      access(1'b1, 100 * index + 7, pattern[index], '1);
    end

    // Read at edge T, captured at T+1, held afterwards
    for (int index = 0; index < 4; index++) begin
      previous = read_data;
      access(1'b0, 100 * index + 7, '0, '0);
      if (read_data !== previous) begin
        $display("ERROR: read_data changed before the capture edge");
        errors++;
      end
      @(posedge clk);
      #(1);
      check("read after T+1", read_data, pattern[index]);
      if (bist_read_data !== read_data) begin
        $display("ERROR: bist_read_data differs from read_data");
        errors++;
      end
    end

    // A write leaves the last read data alone
    access(1'b1, 500, 64'hdeadbeefcafef00d, '1);
    repeat (2) @(posedge clk);
    #(1);
    check("held across a write", read_data, pattern[3]);

    // Bit mask
    access(1'b1, 7, 64'hffffffffffffffff, 64'h00000000ffff0000);
    access(1'b0, 7, '0, '0);
    @(posedge clk);
    #(1);
    check("masked write", read_data, (pattern[0] & ~64'h00000000ffff0000) | 64'h00000000ffff0000);

    // BIST port, with idle cycles around the switch
    @(negedge clk);
    bist_enable = 1'b1;
    @(negedge clk);
    bist_select = 1'b1;
    bist_write = 1'b1;
    bist_address = 9'd311;
    bist_data = 64'h1122334455667788;
    enable = 1'b1;
    write = 1'b1;
    address = 9'd307;
    write_data = '0;
    @(negedge clk);
    bist_write = 1'b0;
    bist_read = 1'b1;
    enable = 1'b0;
    write = 1'b0;
    @(negedge clk);
    bist_select = 1'b0;
    bist_read = 1'b0;
    @(posedge clk);
    #(1);
    if (bist_read_data !== 64'h1122334455667788 || narrow_bist_read_data !== 32'h55667788) begin
      $display("ERROR: BIST read %h / %h", bist_read_data, narrow_bist_read_data);
      errors++;
    end
    @(negedge clk);
    bist_enable = 1'b0;
    @(negedge clk);
    access(1'b0, 311, '0, '0);
    @(posedge clk);
    #(1);
    check("functional read of a BIST write", read_data, 64'h1122334455667788);
    access(1'b0, 307, '0, '0);
    @(posedge clk);
    #(1);
    check("functional write ignored in BIST", read_data, pattern[3]);

    if (errors == 0) $display("PASS tb_sram");
    else $display("FAIL tb_sram with %0d errors", errors);
    $finish;
  end

endmodule
