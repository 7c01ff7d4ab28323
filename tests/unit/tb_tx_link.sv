// tx_link: word format, frame flag, overflow and resets, against a reference packer
`timescale 1ns/1ps
module tb_tx_link;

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

  // Unit under test
  logic        llr_valid = 1'b0;
  logic [63:0] llr_vector = '0;
  logic [4:0]  llr_count = '0;
  logic        symbol_first = 1'b0;
  logic        overflow;
  logic        dropped;
  logic        busy;
  logic        forward_stop = 1'b0;
  logic        tx_clk;
  logic [31:0] tx_data;
  logic        tx_frame;
  logic        tx_valid;

  tx_link u_tx_link (
    .core_clk(core_clk),
    .datapath_rst_n(datapath_rst_n),
    .fifo_core_rst_n(fifo_core_rst_n),
    .llr_valid(llr_valid),
    .llr_vector(llr_vector),
    .llr_count(llr_count),
    .symbol_first(symbol_first),
    .overflow(overflow),
    .dropped(dropped),
    .busy(busy),
    .link_clk(link_clk),
    .fifo_link_rst_n(fifo_link_rst_n),
    .test_mode(forward_stop),
    .tx_clk(tx_clk),
    .tx_data(tx_data),
    .tx_frame(tx_frame),
    .tx_valid(tx_valid)
  );

`ifdef BREAK_MASK
  initial force u_tx_link.llr_masked = u_tx_link.llr_vector;
`endif
`ifdef BREAK_PAIR
  initial force u_tx_link.first_written = 1'b1;
`endif
`ifdef BREAK_FRAME
  initial force u_tx_link.frame_pending = 1'b0;
`endif

  // Reference packer: the expected words, with whether each one must appear
  logic [32:0] expected [$];
  bit          expected_must [$];
  realtime     expected_at [$];
  int          expected_epoch [$];
  int          epoch = 0;
  realtime     reset_at = -1;
  bit          reference_frame_pending = 1'b0;
  bit          words_must = 1'b1;
  int          words_generated = 0;
  int          words_out = 0;
  int          dropped_pulses = 0;
  int          overflow_pulses = 0;
  int          errors = 0;
  realtime     worst_latency = 0;
  int          seed = 3;
  int          tag = 0;

  task automatic apply_carrier(input int count, input bit first, input bit with_tag);
    logic [63:0] vector;
    logic [63:0] masked;
    bit          frame;
    @(negedge core_clk_pad);
    vector = {$random(seed), $random(seed)};
    if (with_tag) begin
      vector[15:0] = 16'(tag);
      vector[47:32] = 16'(tag);
      tag++;
    end
    masked = '0;
    for (int index = 0; index < count; index++) begin
      masked[4*index +: 4] = vector[4*index +: 4];
    end
    llr_valid = 1'b1;
    llr_vector = vector;
    llr_count = 5'(count);
    symbol_first = first;
    frame = first | reference_frame_pending;
    if (!datapath_rst_n) begin
      reference_frame_pending = 1'b0;
    end else if (count == 0) begin
      reference_frame_pending = frame;
    end else begin
      reference_frame_pending = 1'b0;
      expected.push_back({frame, masked[31:0]});
      expected_must.push_back(words_must);
      expected_at.push_back($realtime);
      expected_epoch.push_back(epoch);
      words_generated++;
      if (count > 8) begin
        expected.push_back({1'b0, masked[63:32]});
        expected_must.push_back(words_must);
        expected_at.push_back(-1);
        expected_epoch.push_back(epoch);
        words_generated++;
      end
    end
    @(negedge core_clk_pad);
    llr_valid = 1'b0;
    llr_vector = {$random(seed), $random(seed)};
    llr_count = $random(seed);
    symbol_first = $random(seed);
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) @(negedge core_clk_pad);
  endtask

  // Output checks, half a link cycle after each launching edge
  logic [32:0] head;
  bit          pair_open = 1'b0;
  bit          skipped;

  always @(posedge link_clk) begin
    if (tx_valid !== 1'b1 && tx_valid !== 1'b0) begin
      if ($realtime > 0) begin
        $display("ERROR: tx_valid unknown at %0t", $realtime);
        errors++;
      end
    end else if (!tx_valid) begin
      if (tx_data !== 32'd0 || tx_frame !== 1'b0) begin
        $display("ERROR: idle link drives data %h frame %b at %0t", tx_data, tx_frame, $realtime);
        errors++;
      end
    end else begin
      words_out++;
      skipped = 1'b0;
      while (expected.size() != 0 && expected[0] !== {tx_frame, tx_data}) begin
        skipped = 1'b1;
        if (expected_must[0]) begin
          head = expected[0];
          $display("ERROR: word %h (frame %b) missing, got %h (frame %b) at %0t",
                   head[31:0], head[32], tx_data, tx_frame, $realtime);
          errors++;
        end
        void'(expected.pop_front());
        void'(expected_must.pop_front());
        void'(expected_at.pop_front());
        void'(expected_epoch.pop_front());
      end
      if (expected.size() == 0) begin
        $display("ERROR: unexpected word %h (frame %b) at %0t", tx_data, tx_frame, $realtime);
        errors++;
      end else begin
        if (expected_at[0] >= 0 && $realtime - link_period / 2 - expected_at[0] > worst_latency) begin
          worst_latency = $realtime - link_period / 2 - expected_at[0];
        end
        // A carrier's second word only ever follows its first
        if (expected_at[0] < 0 && (skipped || !pair_open)) begin
          $display("ERROR: second word %h sent without its first at %0t", tx_data, $realtime);
          errors++;
        end
        pair_open = expected_at[0] >= 0 && expected.size() > 1 && expected_at[1] < 0;
        if (expected_epoch[0] != epoch && $realtime > reset_at + link_period) begin
          $display("ERROR: word %h from before the reset sent at %0t", tx_data, $realtime);
          errors++;
        end
        void'(expected.pop_front());
        void'(expected_must.pop_front());
        void'(expected_at.pop_front());
        void'(expected_epoch.pop_front());
      end
    end
  end

  // Words leave on the falling edge of link_clk, and only a reset may clear them at another time
  always @(tx_valid or tx_frame or tx_data) begin
    if ((tx_valid !== 1'b0 || tx_frame !== 1'b0 || tx_data !== 32'd0) && link_clk !== 1'b0) begin
      $display("ERROR: tx word %h (valid %b, frame %b) changes with link_clk at %b at %0t",
               tx_data, tx_valid, tx_frame, link_clk, $realtime);
      errors++;
    end
  end

  always @(posedge core_clk) begin
    if (dropped) dropped_pulses++;
    if (overflow) overflow_pulses++;
  end

  // Forwarded clock
  always @(link_clk) begin
    #(0.5);
    if (tx_clk !== (forward_stop ? 1'b0 : link_clk)) begin
      $display("ERROR: tx_clk %b with link_clk %b at %0t", tx_clk, link_clk, $realtime);
      errors++;
    end
  end

  task automatic drain(input string phase);
    gap(200);
    while (expected.size() != 0) begin
      if (expected_must[0]) begin
        head = expected[0];
        $display("ERROR: %s: word %h never sent", phase, head[31:0]);
        errors++;
      end
      void'(expected.pop_front());
      void'(expected_must.pop_front());
      void'(expected_at.pop_front());
      void'(expected_epoch.pop_front());
    end
    $display("%s: %0d words generated, %0d out, %0d dropped, %0d overflow", phase,
             words_generated, words_out, dropped_pulses, overflow_pulses);
  endtask

  task automatic clear_counts();
    words_generated = 0;
    words_out = 0;
    dropped_pulses = 0;
    overflow_pulses = 0;
  endtask

  // Mixed traffic: symbols of random length, some with no LLRs at their start
  task automatic traffic(input int symbols, input int spacing);
    for (int symbol = 0; symbol < symbols; symbol++) begin
      int carriers;
      carriers = 1 + ($unsigned($random(seed)) % 12);
      for (int carrier = 0; carrier < carriers; carrier++) begin
        int count;
        count = $unsigned($random(seed)) % 24;
        if (count > 16) count = (count > 20) ? 0 : 16;
        apply_carrier(count, carrier == 0, 1'b0);
        gap(spacing - 2 + ($unsigned($random(seed)) % 2));
      end
    end
  endtask

  task automatic reset_mid_traffic(input int which);
    words_must = 1'b0;
    fork
      traffic(30, 2);
      begin
        #(400.3);
        epoch++;
        reset_at = $realtime;
        if (which == 0) datapath_reset = 1'b1;
        else if (which == 1) link_reset = 1'b1;
        else rst_n_pad = 1'b0;
        #(120);
        if (which == 0) datapath_reset = 1'b0;
        else if (which == 1) link_reset = 1'b0;
        else rst_n_pad = 1'b1;
      end
    join
    drain("reset, cut traffic");
    if ((which == 1 && dropped_pulses == 0) || overflow_pulses != 0) begin
      $display("ERROR: reset %0d: words refused in reset count as dropped and never as overflow", which);
      errors++;
    end
    clear_counts();
    words_must = 1'b1;
    traffic(20, 3);
    drain("after reset");
    if (words_out != words_generated || dropped_pulses != 0) begin
      $display("ERROR: reset %0d: traffic after release lost words", which);
      errors++;
    end
  endtask

  initial begin
    #(100.3);
    rst_n_pad = 1'b1;
    gap(20);

    // Format and frame flag, with an idle link in between
    clear_counts();
    apply_carrier(0, 1'b1, 1'b0);
    gap(3);
    apply_carrier(3, 1'b0, 1'b0);
    gap(3);
    apply_carrier(8, 1'b0, 1'b0);
    gap(3);
    apply_carrier(9, 1'b1, 1'b0);
    gap(3);
    apply_carrier(16, 1'b0, 1'b0);
    gap(40);
    traffic(300, 3);
    drain("format");
    if (words_out != words_generated || dropped_pulses != 0 || overflow_pulses != 0) begin
      $display("ERROR: words lost without overflow");
      errors++;
    end
    $display("latency from llr_valid to the launching edge: worst %0.2f ns", worst_latency);
    if (worst_latency > 2 * core_period + 3 * link_period + 0.5) begin
      $display("ERROR: tx latency too long");
      errors++;
    end

    // Overflow: 16 LLRs every slot is more than the link carries
    clear_counts();
    words_must = 1'b0;
    for (int carrier = 0; carrier < 300; carrier++) begin
      apply_carrier(16, carrier == 0, 1'b1);
    end
    drain("overflow");
    if (overflow_pulses == 0 || overflow_pulses > dropped_pulses
        || words_out + dropped_pulses != words_generated) begin
      $display("ERROR: overflow accounting");
      errors++;
    end
    words_must = 1'b1;
    clear_counts();

    // Resets in mid-traffic
    reset_mid_traffic(0);
    reset_mid_traffic(1);
    reset_mid_traffic(2);

    // Forwarded clock held in test mode
    forward_stop = 1'b1;
    gap(10);
    forward_stop = 1'b0;
    gap(10);

    if (errors == 0) $display("PASS tb_tx_link");
    else $display("FAIL tb_tx_link with %0d errors", errors);
    $finish;
  end

  initial begin
    #(3_000_000);
    $display("FAIL tb_tx_link: watchdog");
    $finish;
  end

endmodule
