// Unit bench of noise_track: scales and updates against the arithmetic written out directly
`timescale 1ns/1ps
module noise_track_tb;

  localparam int LATENCY = 24;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        slot_phase = 1'b0;
  logic        issue_valid = 1'b0;
  logic [10:0] issue_carrier = '0;
  logic        issue_impulse = 1'b0;
  logic        record_order;
  logic [3:0]  record_load0;
  logic [3:0]  record_load1;
  logic [9:0]  record_r11;
  logic [9:0]  record_r22_re;
  logic [9:0]  record_r22_im;
  logic [7:0]  corr [0:8];
  logic [11:0] sat [0:8];
  logic [2:0]  noise_shift = 3'd3;
  logic [15:0] noise_fill = 16'd1024;
  logic [12:0] scale_row2;
  logic [12:0] scale_row1;
  logic        residual_valid = 1'b0;
  logic [15:0] residual_row2 = '0;
  logic [15:0] residual_row1 = '0;
  logic        update_valid;
  logic [10:0] update_carrier;
  logic        update_order;
  logic [3:0]  update_load_row2;
  logic [3:0]  update_load_row1;
  logic [19:0] update_gain_row2;
  logic [19:0] update_gain_row1;
  logic [16:0] update_threshold_row2;
  logic [16:0] update_threshold_row1;
  logic [15:0] update_noise_row2;
  logic [15:0] update_noise_row1;
  logic        host_start = 1'b0;
  logic        host_write = 1'b0;
  logic [10:0] host_index = '0;
  logic [31:0] host_write_data = '0;
  logic        host_done;
  logic [31:0] host_read_data;
  logic        fill_start = 1'b0;
  logic        fill_done;
  logic [63:0] bist_read_data_0;
  logic [63:0] bist_read_data_1;

  noise_track #(.RESIDUAL_LATENCY(LATENCY)) dut (
    .clk, .rst_n, .test_mode(1'b0), .slot_phase, .issue_valid, .issue_carrier, .issue_impulse,
    .record_order, .record_load0, .record_load1, .record_r11, .record_r22_re, .record_r22_im,
    .corr_1(corr[1]), .corr_2(corr[2]), .corr_4(corr[4]), .corr_6(corr[6]), .corr_8(corr[8]),
    .sat_1(sat[1]), .sat_2(sat[2]), .sat_4(sat[4]), .sat_6(sat[6]), .sat_8(sat[8]),
    .noise_shift, .noise_fill, .scale_row2, .scale_row1,
    .residual_valid, .residual_row2, .residual_row1,
    .update_valid, .update_carrier, .update_order, .update_load_row2, .update_load_row1,
    .update_gain_row2, .update_gain_row1, .update_threshold_row2, .update_threshold_row1,
    .update_noise_row2, .update_noise_row1,
    .host_start, .host_write, .host_index, .host_write_data, .host_done, .host_read_data,
    .fill_start, .fill_done,
    .bist_enable(1'b0), .bist_select(1'b0), .bist_write(1'b0), .bist_read(1'b0),
    .bist_address(9'd0), .bist_data(64'd0), .bist_read_data_0, .bist_read_data_1
  );

  always #4.3475 clk = ~clk;

  // Reference arithmetic, as written in the specification
  function automatic longint unsigned seed(int index);
    // $rtoi truncates, as int() does; a plain cast would round a second time
    return longint'($rtoi(real'(1 << 18) / $sqrt(real'(2 * index + 1)) + 0.5));
  endfunction

  function automatic int rsqrt_scale(int n_eff);
    longint unsigned x;
    longint unsigned y0;
    longint unsigned t;
    longint unsigned y1;
    int exponent;
    int shift;
    x = n_eff < 1 ? 1 : n_eff;
    exponent = $clog2(x + 1) - 1;
    shift = 15 - exponent;
    x = x << shift;
    if (shift % 2 == 1) begin
      x = x << 1;
      shift = shift + 1;
    end
    y0 = seed(int'(x >> 11));
    t = x * y0 * y0;
    // y0 (3 2^46 - t) needs 64 bits unsigned
    y1 = (y0 * ((64'd3 << 46) - t)) >> 47;
    y1 = y1 >> (9 - shift / 2);
    if (y1 < 1) return 1;
    if (y1 > 8191) return 8191;
    return int'(y1);
  endfunction

  function automatic int effective(int noise, int gain, int load, output bit saturated);
    longint n_eff;
    n_eff = (longint'(noise) * (load == 0 ? 16 : corr[load])) >> 4;
    if (n_eff > 65535) n_eff = 65535;
    saturated = load != 0 && longint'(noise) * 256 >= longint'(gain) * sat[load];
    if (saturated) begin
      n_eff = n_eff * 4;
      if (n_eff > 65535) n_eff = 65535;
    end
    return int'(n_eff);
  endfunction

  int errors = 0;
  int checks = 0;
  int loads [6] = '{0, 1, 2, 4, 6, 8};
  int stored_row2 [2048];
  int stored_row1 [2048];

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic host_access(bit write, int index, int data, output int read);
    while (slot_phase != 1'b0) tick();
    host_start = 1'b1;
    host_write = write;
    host_index = 11'(index);
    host_write_data = data;
    tick();
    host_start = 1'b0;
    while (!host_done) tick();
    read = host_read_data;
    tick();
    if (write) history.delete();
  endtask

  task automatic fill();
    while (slot_phase) tick();
    fill_start = 1'b1;
    tick();
    fill_start = 1'b0;
    while (!fill_done) tick();
    history.delete();
    for (int carrier = 0; carrier < 2048; carrier++) begin
      stored_row2[carrier] = 1024;
      stored_row1[carrier] = 1024;
    end
  endtask

  // One carrier per slot with random record and noise, or a gap
  typedef struct {
    int id;
    int carrier;
    int order;
    int load0;
    int load1;
    int r11;
    int r22_re;
    int r22_im;
    int scale_row2;
    int scale_row1;
    int residual_row2;
    int residual_row1;
    int noise_row2;
    int noise_row1;
    bit impulse;
    bit repeated;
  } carrier_t;

  carrier_t pending [$];
  carrier_t in_flight [int];
  int cycle = 0;
  int issued = 0;
  carrier_t history [$];
  int base_row2 [int];
  int base_row1 [int];
  int distinct_repeats = 0;

  always @(posedge clk) begin
    slot_phase <= ~slot_phase;
    cycle <= cycle + 1;
  end

  // A carrier_range of 13 issues in every slot, so each index comes back exactly 13 carriers later
  task automatic run_carriers(int count, int carrier_range, bit force_saturation);
    int sent;
    int issue_cycle [int];
    carrier_t current;
    int result;
    sent = 0;
    while (sent < count || in_flight.size() != 0) begin
      // issue on phase 0
      issue_valid = 1'b0;
      if (slot_phase == 1'b0 && sent < count && (carrier_range == 13 || $urandom_range(0, 3) != 0)) begin
        int noise_value;
        bit saturated;
        int newest;
        current.carrier = carrier_range == 13 ? sent % 13 : $urandom_range(0, carrier_range - 1);
        current.order = $urandom_range(0, 1);
        current.load0 = loads[$urandom_range(0, 5)];
        current.load1 = loads[$urandom_range(0, 5)];
        current.r11 = $urandom_range(0, 1023);
        current.r22_re = $urandom_range(0, 1023);
        current.r22_im = $urandom_range(0, 1023);
        if (force_saturation) begin
          current.r11 = $urandom_range(0, 40);
          current.r22_re = $urandom_range(0, 20);
          current.r22_im = $urandom_range(0, 20);
        end
        current.impulse = $urandom_range(0, 7) == 0;
        current.residual_row2 = $urandom_range(0, 65535) >> $urandom_range(0, 15);
        current.residual_row1 = $urandom_range(0, 65535) >> $urandom_range(0, 15);
        current.id = issued;
        current.repeated = 1'b0;
        current.noise_row2 = stored_row2[current.carrier];
        current.noise_row1 = stored_row1[current.carrier];

        // A repeat detects with the base of its oldest namesake, which holds every earlier update
        // of the index, all from 13 or more carriers back. Those updates are always checked before
        // the issue, and until the oldest namesake's own update is checked no namesake's is, so the
        // store then holds the same value.
        foreach (history[entry]) begin
          if (history[entry].carrier == current.carrier) begin
            if (!current.repeated && base_row2.exists(history[entry].id)) begin
              current.noise_row2 = base_row2[history[entry].id];
              current.noise_row1 = base_row1[history[entry].id];
            end
            current.repeated = 1'b1;
            newest = entry;
          end
        end

        // repeats apart from their newest namesake
        if (current.repeated && (current.noise_row2 != history[newest].noise_row2
                                 || current.noise_row1 != history[newest].noise_row1)) begin
          distinct_repeats++;
        end

        history.push_back(current);
        if (history.size() > 12) void'(history.pop_front());
        issue_valid = 1'b1;
        issue_carrier = 11'(current.carrier);
        issue_impulse = current.impulse;
        in_flight[cycle] = current;
        sent++;
        issued++;
      end

      // record three cycles after issue
      if (in_flight.exists(cycle - 3)) begin
        current = in_flight[cycle - 3];
        record_order = current.order[0];
        record_load0 = 4'(current.load0);
        record_load1 = 4'(current.load1);
        record_r11 = 10'(current.r11);
        record_r22_re = 10'(current.r22_re);
        record_r22_im = 10'(current.r22_im);
      end else begin
        record_order = 1'bx;
        record_load0 = 4'bx;
        record_load1 = 4'bx;
        record_r11 = 10'bx;
        record_r22_re = 10'bx;
        record_r22_im = 10'bx;
      end

      // residual
      residual_valid = 1'b0;
      if (in_flight.exists(cycle - LATENCY)) begin
        current = in_flight[cycle - LATENCY];
        residual_valid = 1'b1;
        residual_row2 = 16'(current.residual_row2);
        residual_row1 = 16'(current.residual_row1);
      end
      tick();

      // scales: both valid in cycle 10
      if (in_flight.exists(cycle - 10)) begin
        int gain_row2;
        int gain_row1;
        int load_row2;
        int load_row1;
        bit saturated;
        int expected_row2;
        int expected_row1;
        int signed_re;
        int signed_im;
        current = in_flight[cycle - 10];
        signed_re = current.r22_re >= 512 ? current.r22_re - 1024 : current.r22_re;
        signed_im = current.r22_im >= 512 ? current.r22_im - 1024 : current.r22_im;
        gain_row2 = signed_re * signed_re + signed_im * signed_im;
        gain_row1 = current.r11 * current.r11;
        load_row2 = current.order ? current.load1 : current.load0;
        load_row1 = current.order ? current.load0 : current.load1;
        expected_row2 = rsqrt_scale(effective(current.noise_row2, gain_row2, load_row2, saturated));
        expected_row1 = rsqrt_scale(effective(current.noise_row1, gain_row1, load_row1, saturated));
        checks++;
        if (scale_row2 != 13'(expected_row2) || scale_row1 != 13'(expected_row1)) begin
          errors++;
          if (errors < 10)
            $display("scale mismatch carrier %0d noise %0d/%0d: got %0d/%0d expected %0d/%0d",
                     current.carrier, current.noise_row2, current.noise_row1,
                     scale_row2, scale_row1, expected_row2, expected_row1);
        end
      end

      // update from the newest estimates of the carrier, which the updates checked in order
      // leave in stored_row2 and stored_row1, kept as the base for later repeats
      if (in_flight.exists(cycle - LATENCY - 1)) begin
        int load_row2;
        int load_row1;
        bit repeated;
        int expected_row2;
        int expected_row1;
        current = in_flight[cycle - LATENCY - 1];
        repeated = current.repeated;
        load_row2 = current.order ? current.load1 : current.load0;
        load_row1 = current.order ? current.load0 : current.load1;
        expected_row2 = stored_row2[current.carrier];
        expected_row1 = stored_row1[current.carrier];
        base_row2[current.id] = expected_row2;
        base_row1[current.id] = expected_row1;

        // a carrier outside the history must have read every earlier update
        if (!repeated && (current.noise_row2 != stored_row2[current.carrier] || current.noise_row1 != stored_row1[current.carrier])) begin
          errors++;
          $display("stale read of carrier %0d outside the history", current.carrier);
        end
        if (!current.impulse && load_row2 != 0) begin
          expected_row2 = expected_row2 + ((current.residual_row2 - expected_row2) >>> noise_shift);
          expected_row2 = expected_row2 < 1 ? 1 : expected_row2;
        end
        if (!current.impulse && load_row1 != 0) begin
          expected_row1 = expected_row1 + ((current.residual_row1 - expected_row1) >>> noise_shift);
          expected_row1 = expected_row1 < 1 ? 1 : expected_row1;
        end
        // gains and saturation thresholds passed on to the tone map
        begin
          longint gain_row2;
          longint gain_row1;
          longint threshold_row2;
          longint threshold_row1;
          int signed_re;
          int signed_im;
          signed_re = current.r22_re >= 512 ? current.r22_re - 1024 : current.r22_re;
          signed_im = current.r22_im >= 512 ? current.r22_im - 1024 : current.r22_im;
          gain_row2 = signed_re * signed_re + signed_im * signed_im;
          gain_row1 = current.r11 * current.r11;
          threshold_row2 = (gain_row2 * (load_row2 == 0 ? 0 : sat[load_row2]) + 255) / 256;
          threshold_row1 = (gain_row1 * (load_row1 == 0 ? 0 : sat[load_row1]) + 255) / 256;
          if (threshold_row2 > 65536) threshold_row2 = 65536;
          if (threshold_row1 > 65536) threshold_row1 = 65536;
          checks++;
          if (update_gain_row2 != 20'(gain_row2) || update_gain_row1 != 20'(gain_row1)
              || update_threshold_row2 != 17'(threshold_row2) || update_threshold_row1 != 17'(threshold_row1)) begin
            errors++;
            if (errors < 10)
              $display("gain or threshold of carrier %0d: %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                       current.carrier, update_gain_row2, update_gain_row1, update_threshold_row2,
                       update_threshold_row1, gain_row2, gain_row1, threshold_row2, threshold_row1);
          end
        end
        checks++;
        if (!update_valid || update_carrier != 11'(current.carrier)
            || update_noise_row2 != 16'(expected_row2) || update_noise_row1 != 16'(expected_row1)) begin
          errors++;
          if (errors < 10)
            $display("update mismatch carrier %0d (%0d %0d impulse %0d loads %0d %0d order %0d noise %0d/%0d residual %0d/%0d): got %0d %0d/%0d expected %0d/%0d",
                     current.carrier, update_carrier, repeated, current.impulse, current.load0, current.load1, current.order,
                     current.noise_row2, current.noise_row1, current.residual_row2, current.residual_row1,
                     update_valid, update_noise_row2, update_noise_row1,
                     expected_row2, expected_row1);
        end
        // skipped rows are masked out of the write
        if (!current.impulse && load_row2 != 0) stored_row2[current.carrier] = expected_row2;
        if (!current.impulse && load_row1 != 0) stored_row1[current.carrier] = expected_row1;
        in_flight.delete(cycle - LATENCY - 1);
      end
    end
  endtask

  // Unloaded rows take N unchanged; loading 8 with CORR 16 and SAT 0 always saturates
  task automatic sweep(bit saturate);
    int read;
    int expected_row2;
    int expected_row1;
    bit saturated;
    corr[8] = 16;
    sat[8] = 0;
    for (int batch = 0; batch < 16; batch++) begin
      for (int carrier = 0; carrier < 2048; carrier++) begin
        int value;
        value = batch * 4096 + carrier * 2;
        host_access(1'b1, carrier, (value + 1) << 16 | value, read);
      end
      for (int carrier = 0; carrier < 2048; carrier++) begin
        int value;
        value = batch * 4096 + carrier * 2;
        while (slot_phase) tick();
        issue_valid = 1'b1;
        issue_carrier = 11'(carrier);
        issue_impulse = 1'b1;
        tick();
        issue_valid = 1'b0;
        tick();
        tick();
        record_order = 1'b0;
        record_load0 = saturate ? 4'd8 : 4'd0;
        record_load1 = saturate ? 4'd8 : 4'd0;
        record_r11 = 10'd5;
        record_r22_re = 10'd3;
        record_r22_im = 10'd4;
        tick();
        repeat (7) tick();
        expected_row2 = rsqrt_scale(effective(value, 25, saturate ? 8 : 0, saturated));
        expected_row1 = rsqrt_scale(effective(value + 1, 25, saturate ? 8 : 0, saturated));
        checks++;
        if (scale_row2 != 13'(expected_row2) || scale_row1 != 13'(expected_row1)) begin
          errors++;
          if (errors < 10)
            $display("sweep mismatch noise %0d: got %0d/%0d expected %0d/%0d",
                     value, scale_row2, scale_row1, expected_row2, expected_row1);
        end
      end

      // Drain the batch before the next host writes. A store write clears the history, which is
      // only allowed with the pipeline empty.
      repeat (40) tick();
    end
    corr[8] = 24;
    sat[8] = 21;
  endtask

  initial begin
    int read;
    corr[1] = 16; corr[2] = 17; corr[4] = 18; corr[6] = 20; corr[8] = 24;
    sat[1] = 1365; sat[2] = 1365; sat[4] = 341; sat[6] = 85; sat[8] = 21;
    record_order = 1'b0;
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (2) tick();

    // fill, then every host-written entry read back
    fill();
    host_access(1'b0, 1234, 0, read);
    checks++;
    if (read != 32'h04000400) begin
      errors++;
      $display("fill read back %h", read);
    end
    for (int carrier = 0; carrier < 64; carrier++) begin
      int value;
      value = $urandom();
      if (carrier % 8 == 0) value = 0;
      if (carrier % 8 == 1) value = 32'hFFFF_FFFF;
      if (carrier % 8 == 2) value = $urandom_range(0, 255) | ($urandom_range(0, 255) << 16);
      host_access(1'b1, carrier, value, read);
      stored_row2[carrier] = value & 16'hFFFF;
      stored_row1[carrier] = (value >> 16) & 16'hFFFF;
    end
    for (int carrier = 0; carrier < 64; carrier++) begin
      host_access(1'b0, carrier, 0, read);
      checks++;
      if (read != (stored_row1[carrier] << 16 | stored_row2[carrier])) begin
        errors++;
        $display("host read back %0d: %h", carrier, read);
      end
    end

    // every corrected noise value, with and without saturation
    sweep(1'b0);
    sweep(1'b1);
    for (int carrier = 0; carrier < 2048; carrier++) begin
      int read_back;
      host_access(1'b0, carrier, 0, read_back);
      stored_row2[carrier] = read_back & 16'hFFFF;
      stored_row1[carrier] = (read_back >> 16) & 16'hFFFF;
    end

    run_carriers(400, 64, 1'b0);
    run_carriers(200, 13, 1'b0);
    run_carriers(200, 3, 1'b0);

    // a host write and a fill drop the history, so carrier 0 detects with the store's estimates
    host_access(1'b1, 0, 32'h0123_4567, read);
    stored_row2[0] = 32'h4567;
    stored_row1[0] = 32'h0123;
    run_carriers(40, 13, 1'b0);
    fill();
    run_carriers(40, 13, 1'b0);
    run_carriers(400, 64, 1'b1);
    corr[8] = 255; corr[1] = 0; sat[8] = 4095; sat[2] = 0; noise_shift = 3'd0;
    run_carriers(400, 16, 1'b0);
    noise_shift = 3'd7;
    run_carriers(400, 2048, 1'b1);

    for (int carrier = 0; carrier < 64; carrier++) begin
      host_access(1'b0, carrier, 0, read);
      checks++;
      if (read != (stored_row1[carrier] << 16 | stored_row2[carrier])) begin
        errors++;
        $display("store after traffic %0d: %h expected %h", carrier, read,
                 stored_row1[carrier] << 16 | stored_row2[carrier]);
      end
    end

    // the random runs must reach repeats whose newest namesake detected with other estimates
    checks++;
    if (distinct_repeats == 0) begin
      errors++;
      $display("no repeat detected apart from its newest namesake");
    end

    $display("%0d checks, %0d errors, %0d repeats apart from their newest namesake", checks, errors,
             distinct_repeats);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
