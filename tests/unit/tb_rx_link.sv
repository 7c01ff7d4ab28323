// rx_link and rx_fifo: drop until frame after every reset and overflow, and the drop count
`timescale 1ns/1ps
module tb_rx_link;

  real  core_period = 8.695;
  real  link_period = 10.0;
  logic core_clk_pad = 1'b0;
  logic rx_clk_pad = 1'b0;

  initial forever #(core_period / 2) core_clk_pad = ~core_clk_pad;
  initial forever #(link_period / 2) rx_clk_pad = ~rx_clk_pad;

  // Clocks and resets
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
    .jtag_tck(1'b0),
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

  // Units under test
  logic [23:0] rx_data = '0;
  logic        rx_frame = 1'b0;
  logic        rx_valid = 1'b0;
  logic        rx_impulse = 1'b0;
  logic        fifo_write_enable;
  logic [25:0] fifo_write_data;
  logic        fifo_write_ready;
  logic        fifo_write_active;
  logic [2:0]  drop_increment;
  logic        overflow;
  logic        read_enable = 1'b0;
  logic        read_valid;
  logic [25:0] read_data;

  rx_link u_rx_link (
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .link_count_rst_n(link_count_rst_n),
    .rx_data(rx_data),
    .rx_frame(rx_frame),
    .rx_valid(rx_valid),
    .rx_impulse(rx_impulse),
    .fifo_write_enable(fifo_write_enable),
    .fifo_write_data(fifo_write_data),
    .fifo_write_ready(fifo_write_ready),
    .fifo_write_active(fifo_write_active),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .drop_increment(drop_increment),
    .overflow(overflow)
  );

  rx_fifo u_rx_fifo (
    .test_mode(1'b0),
    .write_clk(link_clk),
    .write_rst_n(fifo_link_rst_n),
    .write_enable(fifo_write_enable),
    .write_data(fifo_write_data),
    .write_ready(fifo_write_ready),
    .write_active(fifo_write_active),
    .read_clk(core_clk),
    .read_rst_n(fifo_core_rst_n),
    .read_enable(read_enable),
    .read_valid(read_valid),
    .read_data(read_data)
  );

`ifdef BREAK_HUNT
  initial force u_rx_link.in_frame = 1'b1;
`endif
`ifdef BREAK_COUNT
  initial force u_rx_link.word_dropped = 1'b0;
`endif

  // Record of sent words, indexed by sequence number (the word's data)
  localparam int MAX_WORDS = 16384;
  bit   sent_known [MAX_WORDS];
  bit   sent_frame [MAX_WORDS];
  bit   sent_impulse [MAX_WORDS];
  bit   must_drop [MAX_WORDS];
  int   reader_percent = 100;
  int   sequence_number = 0;
  bit   request_active = 1'b0;
  bit   awaiting_frame = 1'b0;
  int   errors = 0;
  int   sent_valid = 0;
  int   written = 0;
  int   counted = 0;
  int   overflow_pulses = 0;
  int   delivered = 0;
  int   last_delivered = -1;
  int   seed = 5;

  task automatic send_word(input bit frame, input int gap_percent);
    while (($unsigned($random(seed)) % 100) < gap_percent) begin
      @(negedge rx_clk_pad);
      rx_valid = 1'b0;
      rx_frame = $random(seed);
      rx_impulse = $random(seed);
      rx_data = $random(seed);
    end
    @(negedge rx_clk_pad);
    rx_valid = 1'b1;
    rx_frame = frame;
    rx_impulse = $random(seed);
    rx_data = 24'(sequence_number);
    sent_known[sequence_number] = 1'b1;
    sent_frame[sequence_number] = frame;
    sent_impulse[sequence_number] = rx_impulse;
    if (frame) awaiting_frame = 1'b0;
    must_drop[sequence_number] = request_active || awaiting_frame;
    sequence_number++;
    sent_valid++;
  endtask

  task automatic send_symbol(input int words, input int gap_percent);
    for (int index = 0; index < words; index++) begin
      send_word(index == 0, gap_percent);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge rx_clk_pad);
      rx_valid = 1'b0;
    end
  endtask

  // Monitors
  always @(posedge link_clk) begin
    if (fifo_write_enable && fifo_write_ready) written++;
  end

  always @(posedge core_clk) begin
    counted += drop_increment;
    if (overflow) overflow_pulses++;
    if (read_valid && read_enable) begin
      int number;
      number = int'(read_data[23:0]);
      delivered++;
      if (number >= MAX_WORDS || !sent_known[number]) begin
        $display("ERROR: delivered word %0d was never sent", number);
        errors++;
      end else begin
        if (read_data[24] !== sent_frame[number] || read_data[25] !== sent_impulse[number]) begin
          $display("ERROR: word %0d frame/impulse %b%b, sent %b%b", number, read_data[24], read_data[25],
                   sent_frame[number], sent_impulse[number]);
          errors++;
        end
        if (must_drop[number]) begin
          $display("ERROR: word %0d was sent in reset or before the first frame, yet delivered", number);
          errors++;
        end
        if (number <= last_delivered) begin
          $display("ERROR: word %0d delivered after word %0d", number, last_delivered);
          errors++;
        end
        if (!read_data[24] && number != last_delivered + 1) begin
          $display("ERROR: word %0d delivered after a drop without a frame start", number);
          errors++;
        end
      end
      last_delivered = number;
    end
  end

  always @(negedge core_clk_pad) begin
    read_enable <= reader_percent > ($unsigned($random(seed)) % 100);
  end

  // Counts are exact between resets of rst_n, once the link is quiet
  task automatic check_counts(input string phase);
    idle(20);
    repeat (40) @(posedge core_clk);
    if (sent_valid != written + counted) begin
      $display("ERROR: %s: %0d words sent, %0d written, %0d counted as dropped", phase, sent_valid, written, counted);
      errors++;
    end
    $display("%s: %0d sent, %0d written, %0d dropped, %0d delivered, %0d overflow pulses",
             phase, sent_valid, written, counted, delivered, overflow_pulses);
  endtask

  task automatic clear_counts();
    sent_valid = 0;
    written = 0;
    counted = 0;
    overflow_pulses = 0;
  endtask

  // A reset in the middle of a long symbol, traffic running through it
  task automatic reset_mid_symbol(input int which);
    fork
      send_symbol(60, 20);
      begin
        #(200.3);
        request_active = 1'b1;
        if (which == 0) datapath_reset = 1'b1;
        else if (which == 1) link_reset = 1'b1;
        else rst_n_pad = 1'b0;
        #(150);
        if (which == 0) datapath_reset = 1'b0;
        else if (which == 1) link_reset = 1'b0;
        else rst_n_pad = 1'b1;
        @(negedge rx_clk_pad);
        @(negedge rx_clk_pad);
        request_active = 1'b0;
        awaiting_frame = 1'b1;
      end
    join
    // The first frame after release may still meet the handshake, the next one may not
    idle(30);
    delivered = 0;
    send_symbol(12, 10);
    idle(30);
    if (delivered != 12) begin
      $display("ERROR: reset %0d: symbol after release delivered %0d of 12 words", which, delivered);
      errors++;
    end
  endtask

  initial begin
    #(100.3);
    rst_n_pad = 1'b1;
    idle(10);
    clear_counts();

    // Words before the first frame are dropped and counted
    awaiting_frame = 1'b1;
    send_word(1'b0, 0);
    send_word(1'b0, 30);
    send_word(1'b0, 0);
    for (int symbol = 0; symbol < 40; symbol++) begin
      send_symbol(2 + ($unsigned($random(seed)) % 30), 25);
    end
    check_counts("framing");
    if (counted != 3 || overflow_pulses != 0) begin
      $display("ERROR: expected exactly the 3 words before the first frame to drop");
      errors++;
    end

    // Overflow: the reader stops, the FIFO fills, rx_link hunts for the next frame
    clear_counts();
    reader_percent = 0;
    send_symbol(40, 0);
    reader_percent = 100;
    idle(20);
    send_symbol(30, 0);
    send_symbol(30, 5);
    check_counts("overflow");
    if (overflow_pulses == 0) begin
      $display("ERROR: no overflow seen");
      errors++;
    end

    // Resets in mid-symbol
    clear_counts();
    reset_mid_symbol(0);
    check_counts("datapath_reset");
    reset_mid_symbol(1);
    check_counts("link_reset");
    reset_mid_symbol(2);

    // Traffic again after rst_n, with a slow core clock
    idle(10);
    clear_counts();
    core_period = 21.0;
    for (int symbol = 0; symbol < 20; symbol++) begin
      send_symbol(2 + ($unsigned($random(seed)) % 6), 70);
    end
    core_period = 8.695;
    check_counts("slow core");

    if (errors == 0) $display("PASS tb_rx_link");
    else $display("FAIL tb_rx_link with %0d errors", errors);
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("FAIL tb_rx_link: watchdog");
    $finish;
  end

endmodule
