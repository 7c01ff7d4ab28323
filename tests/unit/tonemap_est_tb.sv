// Unit bench of tonemap_est: estimates against g 128 >= N_eff TH written out directly
`timescale 1ns/1ps
module tonemap_est_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        slot_phase = 1'b0;
  logic [7:0]  corr [0:8];
  logic [11:0] sat [0:8];
  logic [11:0] th [0:8];
  logic        update_valid = 1'b0;
  logic [10:0] update_carrier = '0;
  logic        update_order = 1'b0;
  logic [3:0]  update_load_row2 = '0;
  logic [3:0]  update_load_row1 = '0;
  logic [19:0] update_gain_row2 = '0;
  logic [19:0] update_gain_row1 = '0;
  logic [16:0] update_threshold_row2 = '0;
  logic [16:0] update_threshold_row1 = '0;
  logic [15:0] update_noise_row2 = '0;
  logic [15:0] update_noise_row1 = '0;
  logic        host_start = 1'b0;
  logic        host_write = 1'b0;
  logic [10:0] host_index = '0;
  logic [7:0]  host_write_data = '0;
  logic        host_done;
  logic [7:0]  host_read_data;
  logic [31:0] bist_read_data;

  tonemap_est dut (
    .clk, .rst_n, .slot_phase,
    .corr_1(corr[1]), .corr_2(corr[2]), .corr_4(corr[4]), .corr_6(corr[6]), .corr_8(corr[8]),
    .th_1(th[1]), .th_2(th[2]), .th_4(th[4]), .th_6(th[6]), .th_8(th[8]),
    .update_valid, .update_carrier, .update_order, .update_load_row2, .update_load_row1,
    .update_gain_row2, .update_gain_row1, .update_threshold_row2, .update_threshold_row1,
    .update_noise_row2, .update_noise_row1,
    .host_start, .host_write, .host_index, .host_write_data, .host_done, .host_read_data,
    .bist_enable(1'b0), .bist_select(1'b0), .bist_write(1'b0), .bist_read(1'b0),
    .bist_address(9'd0), .bist_data(32'd0), .bist_read_data
  );

  always #4.3475 clk = ~clk;

  always @(posedge clk) slot_phase <= rst_n ? ~slot_phase : 1'b0;

  // Reference estimate, as written in the specification
  function automatic int estimate(int noise, int gain, int load);
    longint n_eff;
    bit saturated;
    int result;
    int candidates [5] = '{8, 6, 4, 2, 1};
    n_eff = (longint'(noise) * (load == 0 ? 16 : corr[load])) >> 4;
    if (n_eff > 65535) n_eff = 65535;
    saturated = load != 0 && longint'(noise) * 256 >= longint'(gain) * sat[load];
    if (saturated) begin
      n_eff = n_eff * 4;
      if (n_eff > 65535) n_eff = 65535;
    end
    result = 0;
    foreach (candidates[index]) begin
      if (result == 0 && longint'(gain) * 128 >= n_eff * th[candidates[index]]) result = candidates[index];
    end
    if (saturated) begin
      case (load)
        8: result = result > 4 ? 4 : result;
        6, 4: result = result > 2 ? 2 : result;
        default: result = result > 1 ? 1 : result;
      endcase
    end
    return result;
  endfunction

  function automatic int threshold(int gain, int load);
    longint value;
    value = (longint'(gain) * (load == 0 ? 0 : sat[load]) + 255) / 256;
    return value > 65536 ? 65536 : int'(value);
  endfunction

  int errors = 0;
  int checks = 0;
  int loads [6] = '{0, 1, 2, 4, 6, 8};
  logic [7:0] expected [2048];

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic host_access(bit write, int index, int data, output int read);
    host_start = 1'b1;
    host_write = write;
    host_index = 11'(index);
    host_write_data = 8'(data);
    tick();
    host_start = 1'b0;
    while (!host_done) tick();
    read = host_read_data;
    tick();
  endtask

  // One update per slot on phase 1, as the noise tracker gives them
  task automatic run(int count, bit wide);
    for (int carrier = 0; carrier < count; carrier++) begin
      int noise [2];
      int gain [2];
      int load [2];
      int order;
      for (int row = 0; row < 2; row++) begin
        load[row] = loads[$urandom_range(0, 5)];
        gain[row] = wide ? $urandom_range(0, (1 << 20) - 1) >> $urandom_range(0, 19) : $urandom_range(0, 8192);
        noise[row] = $urandom_range(0, 65535) >> $urandom_range(0, 15);
        if (carrier % 16 == 0) noise[row] = 0;
        if (carrier % 16 == 1) noise[row] = 65535;
        // unloaded rows keep N_eff = N, so N = 128 puts g = TH exactly on a threshold
        if (carrier % 16 >= 2 && carrier % 16 <= 6) begin
          load[row] = 0;
          noise[row] = 128;
          gain[row] = th[loads[carrier % 16 - 1]] + row - 1;
        end
      end
      order = $urandom_range(0, 1);
      while (!slot_phase) tick();
      update_valid = 1'b1;
      update_carrier = 11'(carrier);
      update_order = order[0];
      update_load_row2 = 4'(load[0]);
      update_load_row1 = 4'(load[1]);
      update_gain_row2 = 20'(gain[0]);
      update_gain_row1 = 20'(gain[1]);
      update_threshold_row2 = 17'(threshold(gain[0], load[0]));
      update_threshold_row1 = 17'(threshold(gain[1], load[1]));
      update_noise_row2 = 16'(noise[0]);
      update_noise_row1 = 16'(noise[1]);
      // stream 0 is on row 2 when the order field is 0
      expected[carrier] = 8'(order == 0
          ? estimate(noise[1], gain[1], load[1]) << 4 | estimate(noise[0], gain[0], load[0])
          : estimate(noise[0], gain[0], load[0]) << 4 | estimate(noise[1], gain[1], load[1]));
      tick();
      update_valid = 1'b0;
      tick();
    end
    repeat (40) tick();
    for (int carrier = 0; carrier < count; carrier++) begin
      int read;
      host_access(1'b0, carrier, 0, read);
      checks++;
      if (read != expected[carrier]) begin
        errors++;
        if (errors < 10) $display("carrier %0d: %02h, expected %02h", carrier, read, expected[carrier]);
      end
    end
  endtask

  initial begin
    int read;
    corr[1] = 16; corr[2] = 17; corr[4] = 18; corr[6] = 20; corr[8] = 24;
    sat[1] = 1365; sat[2] = 1365; sat[4] = 341; sat[6] = 85; sat[8] = 21;
    th[1] = 16; th[2] = 32; th[4] = 159; th[6] = 634; th[8] = 2524;
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (2) tick();

    // host writes land in their own byte
    for (int carrier = 0; carrier < 8; carrier++) host_access(1'b1, carrier, carrier * 17 + 3, read);
    for (int carrier = 0; carrier < 8; carrier++) begin
      host_access(1'b0, carrier, 0, read);
      checks++;
      if (read != carrier * 17 + 3) begin
        errors++;
        $display("host byte %0d: %02h", carrier, read);
      end
    end

    run(2048, 1'b0);
    run(2048, 1'b1);
    // thresholds out of order, and the largest and smallest settings
    th[8] = 10; th[6] = 4095; th[4] = 0; th[2] = 1; th[1] = 4095;
    corr[1] = 255; corr[2] = 0; corr[8] = 1; sat[6] = 4095; sat[4] = 0;
    run(2048, 1'b1);

    $display("%0d checks, %0d errors", checks, errors);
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
