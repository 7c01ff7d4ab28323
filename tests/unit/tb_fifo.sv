// Both link FIFOs between unrelated clocks, with every reset in mid-traffic
`timescale 1ns/1ps
module tb_fifo;

  // Clocks, each can be stopped
  real  core_period = 8.695;
  real  link_period = 10.0;
  bit   core_run = 1'b1;
  bit   link_run = 1'b1;
  logic core_clk_pad = 1'b0;
  logic rx_clk_pad = 1'b0;
  logic jtag_tck = 1'b0;

  initial forever begin
    #(core_period / 2);
    if (core_run) core_clk_pad = ~core_clk_pad;
  end

  initial forever begin
    #(link_period / 2);
    if (link_run) rx_clk_pad = ~rx_clk_pad;
  end

  // Resets
  logic rst_n_pad = 1'b0;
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

  clock_reset u_clock_reset (
    .core_clk_pad(core_clk_pad),
    .rx_clk_pad(rx_clk_pad),
    .jtag_tck(jtag_tck),
    .rst_n_pad(rst_n_pad),
    .test_mode(1'b0),
    .scan_clock_enable(1'b0),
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

  // Input direction: link to core
  logic        rx_write_enable;
  logic [25:0] rx_write_data;
  logic        rx_write_ready;
  logic        rx_write_active;
  logic        rx_read_enable;
  logic        rx_read_valid;
  logic [25:0] rx_read_data;

  rx_fifo u_rx_fifo (
    .test_mode(1'b0),
    .write_clk(link_clk),
    .write_rst_n(fifo_link_rst_n),
    .write_enable(rx_write_enable),
    .write_data(rx_write_data),
    .write_ready(rx_write_ready),
    .write_active(rx_write_active),
    .read_clk(core_clk),
    .read_rst_n(fifo_core_rst_n),
    .read_enable(rx_read_enable),
    .read_valid(rx_read_valid),
    .read_data(rx_read_data)
  );

  // Output direction: core to link, the tx FIFO's size
  logic        tx_write_enable;
  logic [32:0] tx_write_data;
  logic        tx_write_ready;
  logic        tx_write_active;
  logic        tx_read_enable;
  logic        tx_read_valid;
  logic [32:0] tx_read_data;

  async_fifo #(
    .WIDTH(33),
    .DEPTH_LOG2(5)
  ) u_tx_fifo (
    .test_mode(1'b0),
    .write_clk(core_clk),
    .write_rst_n(fifo_core_rst_n),
    .write_enable(tx_write_enable),
    .write_data(tx_write_data),
    .write_ready(tx_write_ready),
    .write_active(tx_write_active),
    .read_clk(link_clk),
    .read_rst_n(fifo_link_rst_n),
    .read_enable(tx_read_enable),
    .read_valid(tx_read_valid),
    .read_data(tx_read_data)
  );

  // Traffic
  int  rx_write_percent = 0;
  int  rx_read_percent = 0;
  int  tx_write_percent = 0;
  int  tx_read_percent = 0;
  real rx_latency_limit = 0;
  real tx_latency_limit = 0;

  fifo_traffic #(.WIDTH(26), .SEED(11)) u_rx_traffic (
    .write_clk(link_clk),
    .write_rst_n(fifo_link_rst_n),
    .write_ready(rx_write_ready),
    .write_enable(rx_write_enable),
    .write_data(rx_write_data),
    .read_clk(core_clk),
    .read_rst_n(fifo_core_rst_n),
    .read_valid(rx_read_valid),
    .read_data(rx_read_data),
    .read_enable(rx_read_enable),
    .write_percent(rx_write_percent),
    .read_percent(rx_read_percent),
    .latency_limit_ns(rx_latency_limit)
  );

  fifo_traffic #(.WIDTH(33), .SEED(23)) u_tx_traffic (
    .write_clk(core_clk),
    .write_rst_n(fifo_core_rst_n),
    .write_ready(tx_write_ready),
    .write_enable(tx_write_enable),
    .write_data(tx_write_data),
    .read_clk(link_clk),
    .read_rst_n(fifo_link_rst_n),
    .read_valid(tx_read_valid),
    .read_data(tx_read_data),
    .read_enable(tx_read_enable),
    .write_percent(tx_write_percent),
    .read_percent(tx_read_percent),
    .latency_limit_ns(tx_latency_limit)
  );

  // Deliberately broken designs, to see the checks fail
`ifdef BREAK_FULL
  initial force u_rx_fifo.u_fifo.write_full = 1'b0;
  initial force u_tx_fifo.write_full = 1'b0;
`endif
`ifdef BREAK_HANDSHAKE
  initial force u_rx_fifo.u_fifo.write_active = 1'b1;
  initial force u_tx_fifo.write_active = 1'b1;
`endif

  int errors = 0;

  task automatic set_traffic(input int rx_write, input int rx_read, input int tx_write, input int tx_read);
    rx_write_percent = rx_write;
    rx_read_percent = rx_read;
    tx_write_percent = tx_write;
    tx_read_percent = tx_read;
  endtask

  // Fill both FIFOs part way, so that the reset meets pointers away from zero
  task automatic fill_part_way();
    set_traffic(100, 0, 100, 0);
    #(7 * link_period);
    set_traffic(100, 100, 100, 100);
    #(3 * link_period);
    set_traffic(100, 0, 100, 0);
    #(3 * link_period);
    if (u_rx_fifo.u_fifo.write_binary == 0 || u_rx_traffic.expected.size() == 0
        || u_tx_fifo.write_binary == 0 || u_tx_traffic.expected.size() == 0) begin
      $display("ERROR: FIFOs not filled before the reset (rx %0d, tx %0d words)",
               u_rx_traffic.expected.size(), u_tx_traffic.expected.size());
      errors++;
    end
  endtask

  // After release both sides must stay empty until the first new write
  task automatic check_empty_after_release();
    wait (fifo_core_rst_n && fifo_link_rst_n);
    set_traffic(0, 100, 0, 100);
    repeat (8) @(posedge link_clk);
    if (rx_read_valid || tx_read_valid) begin
      $display("ERROR: a FIFO is not empty after reset at %0t", $realtime);
      errors++;
    end
    set_traffic(100, 100, 100, 100);
  endtask

  localparam int RESET_DATAPATH = 0;
  localparam int RESET_LINK = 1;
  localparam int RESET_PIN = 2;

  task automatic reset_mid_traffic(input int which);
    fill_part_way();
    #(0.3);
    if (which == RESET_PIN) rst_n_pad = 1'b0;
    else if (which == RESET_LINK) link_reset = 1'b1;
    else datapath_reset = 1'b1;
    #(0.3);
    if (!(fifo_core_rst_n == 1'b0 && fifo_link_rst_n == 1'b0)) begin
      $display("ERROR: reset %0d did not reset both FIFO sides at once", which);
      errors++;
    end
    // Keep writing into the reset, every cycle
    set_traffic(100, 100, 100, 100);
    #(23 * link_period);
    if (which == RESET_PIN) rst_n_pad = 1'b1;
    else if (which == RESET_LINK) link_reset = 1'b0;
    else datapath_reset = 1'b0;
    check_empty_after_release();
    #(300 * link_period);
    $display("reset %0d in mid-traffic done at %0t", which, $realtime);
  endtask

  // Release with one clock stopped, so the two sides leave reset far apart
  task automatic reset_with_stopped_clock(input bit stop_core);
    fill_part_way();
    #(0.3);
    datapath_reset = 1'b1;
    #(20 * link_period);
    if (stop_core) core_run = 1'b0;
    else link_run = 1'b0;
    datapath_reset = 1'b0;
    set_traffic(100, 100, 100, 100);
    #(2000);
    core_run = 1'b1;
    link_run = 1'b1;
    check_empty_after_release();
    #(300 * link_period);
    $display("release with the %s clock stopped done at %0t", stop_core ? "core" : "link", $realtime);
  endtask

  initial begin
    #(100.3);
    rst_n_pad = 1'b1;
    #(200);

    // Sparse writes, eager reader: every word must be readable within 3 reader cycles
    rx_latency_limit = 3 * core_period + 0.01;
    tx_latency_limit = 3 * link_period + 0.01;
    set_traffic(15, 100, 15, 100);
    #(20000);
    rx_latency_limit = 0;
    tx_latency_limit = 0;
    $display("latency: rx worst %0.2f ns (limit %0.2f), tx worst %0.2f ns (limit %0.2f)",
             u_rx_traffic.worst_latency, 3 * core_period, u_tx_traffic.worst_latency, 3 * link_period);

    // Mixed and full traffic
    set_traffic(60, 70, 70, 60);
    #(20000);
    set_traffic(95, 30, 95, 30);
    #(10000);

    // Resets in mid-traffic
    reset_mid_traffic(RESET_DATAPATH);
    reset_mid_traffic(RESET_LINK);
    reset_mid_traffic(RESET_PIN);
    reset_with_stopped_clock(1'b1);
    reset_with_stopped_clock(1'b0);

    // Other clock ratios
    core_period = 23.0;
    set_traffic(60, 70, 70, 60);
    #(30000);
    core_period = 8.695;
    link_period = 31.0;
    #(30000);
    link_period = 10.0;
    set_traffic(0, 100, 0, 100);
    #(2000);

    errors += u_rx_traffic.errors + u_tx_traffic.errors;
    $display("rx words %0d written, %0d read; tx words %0d written, %0d read",
             u_rx_traffic.words_written, u_rx_traffic.words_read,
             u_tx_traffic.words_written, u_tx_traffic.words_read);
    if (u_rx_traffic.words_read < 4000 || u_tx_traffic.words_read < 4000) begin
      $display("ERROR: too little traffic");
      errors++;
    end
    if (errors == 0) $display("PASS tb_fifo");
    else $display("FAIL tb_fifo with %0d errors", errors);
    $finish;
  end

  initial begin
    #(5_000_000);
    $display("FAIL tb_fifo: watchdog");
    $finish;
  end

endmodule
