// clock_reset: root muxes, scan clock gate, reset release per domain, test-mode masking
`timescale 1ns/1ps
module tb_clock_reset;

  logic core_clk_pad = 1'b0;
  logic rx_clk_pad = 1'b0;
  logic jtag_tck = 1'b0;

  initial forever #(4.3475) core_clk_pad = ~core_clk_pad;
  initial forever #(5.0) rx_clk_pad = ~rx_clk_pad;
  initial forever #(25.0) jtag_tck = ~jtag_tck;

  logic rst_n_pad = 1'b1;
  logic test_mode = 1'b0;
  logic scan_clock_enable = 1'b0;
  logic link_reset = 1'b0;
  logic datapath_reset = 1'b0;
  logic core_clk;
  logic link_clk;
  logic core_rst_n;
  logic datapath_rst_n;
  logic fifo_core_rst_n;
  logic link_rst_n;
  logic link_count_rst_n;
  logic fifo_link_rst_n;
  logic tck_rst_n;

  clock_reset u_dut (
    .core_clk_pad(core_clk_pad),
    .rx_clk_pad(rx_clk_pad),
    .jtag_tck(jtag_tck),
    .rst_n_pad(rst_n_pad),
    .test_mode(test_mode),
    .scan_clock_enable(scan_clock_enable),
    .link_reset(link_reset),
    .datapath_reset(datapath_reset),
    .core_clk(core_clk),
    .link_clk(link_clk),
    .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .fifo_core_rst_n(fifo_core_rst_n),
    .link_rst_n(link_rst_n),
    .link_count_rst_n(link_count_rst_n),
    .fifo_link_rst_n(fifo_link_rst_n),
    .tck_rst_n(tck_rst_n)
  );

`ifdef BREAK_MASK
  initial force u_dut.u_datapath_sync.clear_n = u_dut.datapath_request_n;
`endif

  int errors = 0;

  // Resets in the order {core, datapath, fifo_core, link, link_count, fifo_link, tck}
  function automatic logic [6:0] resets();
    return {core_rst_n, datapath_rst_n, fifo_core_rst_n, link_rst_n, link_count_rst_n, fifo_link_rst_n, tck_rst_n};
  endfunction

  task automatic expect_resets(input string what, input logic [6:0] expected);
    if (resets() !== expected) begin
      $display("ERROR: %s: resets %b, expected %b at %0t", what, resets(), expected, $realtime);
      errors++;
    end
  endtask

  // Release must take exactly two edges of the domain's clock
  task automatic expect_release(input string what, input int core_edges, input int link_edges);
    int core_count;
    int link_count;
    core_count = 0;
    link_count = 0;
    fork
      begin
        while (!(core_rst_n && datapath_rst_n && fifo_core_rst_n)) begin
          @(posedge core_clk);
          #(0.1);
          core_count++;
        end
      end
      begin
        while (!(link_rst_n && link_count_rst_n && fifo_link_rst_n)) begin
          @(posedge link_clk);
          #(0.1);
          link_count++;
        end
      end
    join
    if (core_count != core_edges || link_count != link_edges) begin
      $display("ERROR: %s: released after %0d core and %0d link edges", what, core_count, link_count);
      errors++;
    end
  endtask

  int scan_edges = 0;
  int core_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge link_clk) begin
    if (test_mode && link_clk !== core_clk) begin
      $display("ERROR: roots differ in test mode");
      errors++;
    end
  end

  initial begin
    #(20.1);

    // rst_n: asynchronous assert everywhere, release per domain
    rst_n_pad = 1'b0;
    #(0.5);
    expect_resets("rst_n asserted", 7'b0000000);
    #(100);
    @(negedge core_clk_pad);
    rst_n_pad = 1'b1;
    #(0.1);
    expect_resets("rst_n just released", 7'b0000000);
    expect_release("rst_n", 2, 2);
    wait (tck_rst_n);
    #(200);
    expect_resets("after rst_n", 7'b1111111);

    // Register bits reset their own domains only
    @(negedge core_clk_pad);
    link_reset = 1'b1;
    #(0.5);
    expect_resets("link_reset", 7'b1100101);
    #(50);
    link_reset = 1'b0;
    expect_release("link_reset", 2, 2);

    @(negedge core_clk_pad);
    datapath_reset = 1'b1;
    #(0.5);
    expect_resets("datapath_reset", 7'b1001101);
    #(50);
    datapath_reset = 1'b0;
    expect_release("datapath_reset", 2, 2);
    #(50);
    expect_resets("after register resets", 7'b1111111);

    // Test mode: roots take the gated tck, every reset but the TAP's is held off
    @(negedge jtag_tck);
    test_mode = 1'b1;
    core_edges = 0;
    #(200);
    if (core_edges != 0) begin
      $display("ERROR: %0d scan clock edges with the gate closed", core_edges);
      errors++;
    end
    @(negedge jtag_tck);
    scan_clock_enable = 1'b1;
    repeat (3) @(negedge jtag_tck);
    scan_clock_enable = 1'b0;
    #(200);
    if (core_edges != 3) begin
      $display("ERROR: %0d scan clock edges, expected 3", core_edges);
      errors++;
    end
    rst_n_pad = 1'b0;
    link_reset = 1'b1;
    datapath_reset = 1'b1;
    #(0.5);
    expect_resets("test mode with every request", 7'b1111110);
    // The synchronizer flops themselves must not be cleared, or a chain would lose its pattern
    if ({u_dut.u_core_sync.clear_n, u_dut.u_datapath_sync.clear_n, u_dut.u_fifo_core_sync.clear_n,
         u_dut.u_link_sync.clear_n, u_dut.u_link_count_sync.clear_n, u_dut.u_fifo_link_sync.clear_n} !== 6'b111111) begin
      $display("ERROR: a reset synchronizer is cleared in test mode");
      errors++;
    end
    #(100);
    link_reset = 1'b0;
    datapath_reset = 1'b0;

    // Leaving test mode: rst_n clears the TAP, which drops test_mode
    test_mode = 1'b0;
    #(0.5);
    expect_resets("test mode left under rst_n", 7'b0000000);
    #(100);
    rst_n_pad = 1'b1;
    expect_release("after test mode", 2, 2);
    if (core_clk !== core_clk_pad || link_clk !== rx_clk_pad) begin
      $display("ERROR: roots do not follow the pads");
      errors++;
    end

    if (errors == 0) $display("PASS tb_clock_reset");
    else $display("FAIL tb_clock_reset with %0d errors", errors);
    $finish;
  end

endmodule
