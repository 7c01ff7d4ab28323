// Per-carrier noise tracker with its two store macros.
// A data carrier's two estimates are read on its issue slot and turned into the row scales
// (correction, saturation check, then a seed table and one Newton step of 1/sqrt) while rotation
// runs. Both rows share one pipeline on alternate cycles, row 2 first. When the residual comes
// back from the detector, the loaded rows of every carrier that is not impulse-flagged move
// toward it and are written on slot phase 1.
// A carrier whose index was among the previous 12 data carriers may still have an update of its
// namesake in flight, so its store read depends on link timing. It detects with the estimates
// that its oldest namesake among those 12 updated from, which hold every update from 13 or more
// carriers back, and updates from the estimates that its newest namesake left, which the update
// stage keeps for the last 12 carriers. What the update needs is carried there at slot rate, on a
// clock that ticks once per slot.
module noise_track #(
  // Cycles from issue to residual_valid. The write lands RESIDUAL_LATENCY + 2 edges after the
  // issue, and must come before the read of the 13th later carrier at edge 27, so at most 24.
  // A namesake one slot back leaves its estimates in cycle RESIDUAL_LATENCY - 1 of the next
  // carrier, in time for that carrier's step at any latency.
  parameter int RESIDUAL_LATENCY = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        slot_phase,

  // Issue, slot phase 0
  input  logic        issue_valid,
  input  logic [10:0] issue_carrier,
  input  logic        issue_impulse,

  // Record fields, valid three cycles after issue
  input  logic        record_order,
  input  logic [3:0]  record_load0,
  input  logic [3:0]  record_load1,
  input  logic [9:0]  record_r11,
  input  logic [9:0]  record_r22_re,
  input  logic [9:0]  record_r22_im,

  // Configuration
  input  logic [7:0]  corr_1,
  input  logic [7:0]  corr_2,
  input  logic [7:0]  corr_4,
  input  logic [7:0]  corr_6,
  input  logic [7:0]  corr_8,
  input  logic [11:0] sat_1,
  input  logic [11:0] sat_2,
  input  logic [11:0] sat_4,
  input  logic [11:0] sat_6,
  input  logic [11:0] sat_8,
  input  logic [2:0]  noise_shift,
  input  logic [15:0] noise_fill,

  // Scales, row 2 from cycle 9 and row 1 from cycle 10 after issue, each held for a slot
  output logic [12:0] scale_row2,
  output logic [12:0] scale_row1,

  // Best residual from the detector
  input  logic        residual_valid,
  input  logic [15:0] residual_row2,
  input  logic [15:0] residual_row1,

  // Updated estimates, to the tone map estimator; a threshold T is ceil(g SAT / 256), so that
  // N 256 >= g SAT reads N >= T
  output logic        update_valid,
  output logic [10:0] update_carrier,
  output logic        update_order,
  output logic [3:0]  update_load_row2,
  output logic [3:0]  update_load_row1,
  output logic [19:0] update_gain_row2,
  output logic [19:0] update_gain_row1,
  output logic [16:0] update_threshold_row2,
  output logic [16:0] update_threshold_row1,
  output logic [15:0] update_noise_row2,
  output logic [15:0] update_noise_row1,

  // Host port, only used while the datapath is idle
  input  logic        host_start,
  input  logic        host_write,
  input  logic [10:0] host_index,
  input  logic [31:0] host_write_data,
  output logic        host_done,
  output logic [31:0] host_read_data,
  input  logic        fill_start,
  output logic        fill_done,

  // Memory BIST
  input  logic        bist_enable,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_data,
  output logic [63:0] bist_read_data_0,
  output logic [63:0] bist_read_data_1
);

  // Seed of 1/sqrt for mantissa index 16..63: round(2^18 / sqrt(2 index + 1)),
  // found as the smallest n with (2n + 1)^2 (2 index + 1) > 2^38
  function automatic logic [15:0] seed(input int index);
    logic [63:0] low;
    logic [63:0] high;
    logic [63:0] middle;
    logic [63:0] odd;
    low = 64'd0;
    high = 64'd1 << 17;
    odd = 64'(2 * index + 1);
    while (low < high) begin
      middle = (low + high) >> 1;
      if ((2 * middle + 1) * (2 * middle + 1) * odd > (64'd1 << 38)) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return low[15:0];
  endfunction

  // The Newton step y1 = y0 (3 2^46 - x y0^2) >> 47 is rewritten with x = index 2^11 + low as
  // (KHIGH 2^11 - low y0^3) >> 47, so only an 11-bit by 47-bit product remains in hardware
  function automatic logic [63:0][46:0] cube_table();
    logic [63:0] y0;
    for (int index = 0; index < 64; index++) begin
      y0 = 64'(seed(index < 16 ? 16 : index));
      cube_table[index] = 47'(y0 * y0 * y0);
    end
  endfunction

  function automatic logic [63:0][51:0] khigh_table();
    logic [63:0] y0;
    for (int index = 0; index < 64; index++) begin
      y0 = 64'(seed(index < 16 ? 16 : index));
      khigh_table[index] = 52'(3 * y0 * (64'd1 << 35) - 64'(index < 16 ? 16 : index) * y0 * y0 * y0);
    end
  endfunction

  localparam logic [63:0][46:0] CUBE = cube_table();
  localparam logic [63:0][51:0] KHIGH = khigh_table();

  // Scale of a saturated row whose corrected noise already exceeds 16383: 1/sqrt(65535)
  function automatic logic [12:0] full_scale();
    logic [63:0] difference;
    difference = (64'(KHIGH[31]) << 11) - 64'd2047 * 64'(CUBE[31]);
    return 13'(difference >> 56);
  endfunction

  localparam logic [12:0] SCALE_FULL = full_scale();

  // Issue side
  logic        valid_c1;
  logic        valid_c2;
  logic        valid_c3;
  logic        valid_c4;
  logic [10:0] carrier_c1;
  logic [10:0] carrier_c2;
  logic [10:0] carrier_c3;
  logic [10:0] carrier_c4;
  logic        impulse_c1;
  logic        impulse_c2;
  logic        impulse_c3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c1 <= 1'b0;
      valid_c2 <= 1'b0;
      valid_c3 <= 1'b0;
      valid_c4 <= 1'b0;
    end else begin
      valid_c1 <= issue_valid;
      valid_c2 <= valid_c1;
      valid_c3 <= valid_c2;
      valid_c4 <= valid_c3;
    end
  end

  always_ff @(posedge clk) begin
    carrier_c1 <= issue_carrier;
    carrier_c2 <= carrier_c1;
    carrier_c3 <= carrier_c2;
    carrier_c4 <= carrier_c3;
    impulse_c1 <= issue_impulse;
    impulse_c2 <= impulse_c1;
    impulse_c3 <= impulse_c2;
  end

  // Store port
  logic        store_enable_0;
  logic        store_enable_1;
  logic        store_write;
  logic [8:0]  store_address;
  logic [63:0] store_write_data;
  logic [63:0] store_write_mask;
  logic [63:0] store_read_data_0;
  logic [63:0] store_read_data_1;

  sram_512x64 u_store0 (
    .clk(clk),
    .enable(store_enable_0),
    .write(store_write),
    .address(store_address),
    .write_data(store_write_data),
    .write_mask(store_write_mask),
    .read_data(store_read_data_0),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data_0)
  );

  sram_512x64 u_store1 (
    .clk(clk),
    .enable(store_enable_1),
    .write(store_write),
    .address(store_address),
    .write_data(store_write_data),
    .write_mask(store_write_mask),
    .read_data(store_read_data_1),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data_1)
  );

  // Estimates of the issued carrier, two cycles after the read
  logic [63:0] read_word;
  logic [31:0] read_half;
  logic [31:0] estimate_c2;
  logic [15:0] noise_row2_c3;
  logic [15:0] noise_row1_c3;

  assign read_word = carrier_c2[10] ? store_read_data_1 : store_read_data_0;
  assign read_half = carrier_c2[0] ? read_word[63:32] : read_word[31:0];

  // History of the last 12 data carriers, newest in entry 0, with the estimates each one updated
  // from once its step has run. The distance of the newest namesake (1 to 12, or 0 for none) goes
  // with the carrier to the update.
  logic [11:0]       history_valid;
  logic [11:0][10:0] history_carrier;
  logic [11:0]       history_stepped;
  logic [11:0][31:0] history_base;
  logic              oldest_stepped_c2;
  logic [31:0]       oldest_base_c2;
  logic [3:0]        distance_c2;
  logic [3:0]        distance_c3;
  logic              history_clear;

  always_comb begin
    oldest_stepped_c2 = 1'b0;
    oldest_base_c2 = '0;
    distance_c2 = 4'd0;
    for (int entry = 11; entry >= 0; entry--) begin
      if (history_valid[entry] && history_carrier[entry] == carrier_c2) begin
        distance_c2 = 4'(entry + 1);
      end
    end
    for (int entry = 0; entry < 12; entry++) begin
      if (history_valid[entry] && history_carrier[entry] == carrier_c2) begin
        oldest_stepped_c2 = history_stepped[entry];
        oldest_base_c2 = history_base[entry];
      end
    end
  end

  // Until the oldest namesake has stepped, its update has not landed either, and the store read
  // holds exactly what that namesake updated from
  assign estimate_c2 = oldest_stepped_c2 ? oldest_base_c2 : read_half;

  always_ff @(posedge clk) begin
    noise_row2_c3 <= estimate_c2[15:0];
    noise_row1_c3 <= estimate_c2[31:16];
  end

  // A fill or host write only comes with the pipeline empty, and the store then holds what the
  // next carriers must use, so the history is dropped rather than left to override it.
  assign history_clear = fill_start || (host_start && host_write);

  // Steps run in issue order, so the stepping carrier is the oldest entry not yet stepped. It is
  // still in the history, because its step comes in cycle 24 and the 12th later carrier pushes it
  // out in cycle 26 at the earliest.
  logic        step_valid;
  logic [15:0] step_noise_row2;
  logic [15:0] step_noise_row1;
  logic [11:0] step_entry;
  logic [11:0] step_entry_shifted;

  always_comb begin
    step_entry = '0;
    for (int entry = 0; entry < 12; entry++) begin
      if (history_valid[entry] && !history_stepped[entry]) begin
        step_entry = 12'd1 << entry;
      end
    end
    step_entry = step_valid ? step_entry : 12'd0;
    step_entry_shifted = valid_c2 ? {step_entry[10:0], 1'b0} : step_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
      history_stepped <= '0;
    end else if (history_clear) begin
      history_valid <= '0;
      history_stepped <= '0;
    end else begin
      if (valid_c2) begin
        history_valid <= {history_valid[10:0], 1'b1};
      end
      history_stepped <= (valid_c2 ? {history_stepped[10:0], 1'b0} : history_stepped)
                         | step_entry_shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_c2) begin
      history_carrier <= {history_carrier[10:0], carrier_c2};
    end
    for (int entry = 0; entry < 12; entry++) begin
      if (step_entry_shifted[entry]) begin
        history_base[entry] <= {step_noise_row1, step_noise_row2};
      end else if (valid_c2 && entry > 0) begin
        history_base[entry] <= history_base[entry - 1];
      end
    end
    distance_c3 <= distance_c2;
  end

  // Rows of the carrier: row 2 carries stream p (the order field), row 1 stream q
  logic [3:0]  load_row2_c3;
  logic [3:0]  load_row1_c3;
  logic        update_row2_c4;
  logic        update_row1_c4;
  logic        order_c4;
  logic [3:0]  distance_c4;
  logic [3:0]  load_row2_c4;
  logic [3:0]  load_row1_c4;
  logic [15:0] noise_row2_c4;
  logic [15:0] noise_row1_c4;
  logic [9:0]  r11_c4;

  assign load_row2_c3 = record_order ? record_load1 : record_load0;
  assign load_row1_c3 = record_order ? record_load0 : record_load1;

  always_ff @(posedge clk) begin
    update_row2_c4 <= !impulse_c3 && load_row2_c3 != 4'd0;
    update_row1_c4 <= !impulse_c3 && load_row1_c3 != 4'd0;
    order_c4 <= record_order;
    distance_c4 <= distance_c3;
    load_row2_c4 <= load_row2_c3;
    load_row1_c4 <= load_row1_c3;
    noise_row2_c4 <= noise_row2_c3;
    noise_row1_c4 <= noise_row1_c3;
    r11_c4 <= record_r11;
  end

  // Row pipeline, stage 0: row 2 straight from the record in cycle 3, row 1 in cycle 4
  function automatic logic [7:0] correction(input logic [3:0] load);
    case (load)
      4'd1: return corr_1;
      4'd2: return corr_2;
      4'd4: return corr_4;
      4'd6: return corr_6;
      4'd8: return corr_8;
      default: return 8'd16;
    endcase
  endfunction

  function automatic logic [11:0] saturation(input logic [3:0] load);
    case (load)
      4'd1: return sat_1;
      4'd2: return sat_2;
      4'd4: return sat_4;
      4'd6: return sat_6;
      4'd8: return sat_8;
      default: return 12'd0;
    endcase
  endfunction

  logic signed [10:0] stage0_gain_a;
  logic signed [10:0] stage0_gain_b;
  logic [15:0]        stage0_noise;
  logic [3:0]         stage0_load;
  logic [7:0]         stage0_corr;
  logic [19:0]        stage0_square_a;
  logic [19:0]        stage0_square_b;

  always_comb begin
    if (valid_c3) begin
      stage0_gain_a = {record_r22_re[9], record_r22_re};
      stage0_gain_b = {record_r22_im[9], record_r22_im};
      stage0_noise = noise_row2_c3;
      stage0_load = load_row2_c3;
    end else begin
      stage0_gain_a = {1'b0, r11_c4};
      stage0_gain_b = 11'sd0;
      stage0_noise = noise_row1_c4;
      stage0_load = load_row1_c4;
    end
  end

  assign stage0_corr = correction(stage0_load);
  assign stage0_square_a = 20'(stage0_gain_a * stage0_gain_a);
  assign stage0_square_b = 20'(stage0_gain_b * stage0_gain_b);

  logic        stage1_row_valid;
  logic        stage1_row_is_2;
  logic [19:0] stage1_square_a;
  logic [19:0] stage1_square_b;
  logic [15:0] stage1_corr_high;
  logic [15:0] stage1_corr_low;
  logic [15:0] stage1_noise;
  logic [3:0]  stage1_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_row_valid <= 1'b0;
    end else begin
      stage1_row_valid <= valid_c3 || valid_c4;
    end
  end

  always_ff @(posedge clk) begin
    stage1_row_is_2 <= valid_c3;
    stage1_square_a <= stage0_square_a;
    stage1_square_b <= stage0_square_b;
    stage1_corr_high <= stage0_noise[15:8] * stage0_corr;
    stage1_corr_low <= stage0_noise[7:0] * stage0_corr;
    stage1_noise <= stage0_noise;
    stage1_load <= stage0_load;
  end

  // Stage 1: gain, corrected noise and its normalization to [2^15, 2^17) by an even shift
  logic [23:0] stage1_corrected;
  logic [15:0] stage1_noise_corrected;
  logic [15:0] stage1_noise_floor;
  logic [3:0]  stage1_pair;
  logic [16:0] stage1_mantissa;

  assign stage1_corrected = {stage1_corr_high, 8'd0} + {8'd0, stage1_corr_low};
  assign stage1_noise_corrected = stage1_corrected[23:20] != 4'd0 ? 16'hFFFF : 16'(stage1_corrected >> 4);
  assign stage1_noise_floor = stage1_noise_corrected == 16'd0 ? 16'd1 : stage1_noise_corrected;

  // Pair k holds bits 2k and 2k-1; the leading one moves to bit 16 or 15
  always_comb begin
    stage1_pair = 4'd0;
    for (int k = 1; k < 9; k++) begin
      if (stage1_noise_floor[2 * k - 1] || (k < 8 && stage1_noise_floor[(2 * k) % 16])) begin
        stage1_pair = 4'(k);
      end
    end
  end

  assign stage1_mantissa = {1'b0, stage1_noise_floor} << (5'd16 - {stage1_pair, 1'b0});

  logic              stage2_row_valid;
  logic              stage2_row_is_2;
  logic [19:0]       stage2_gain;
  logic [16:0]       stage2_mantissa;
  logic [3:0]        stage2_pair;
  logic              stage2_corrected_large;
  logic [15:0]       stage2_noise;
  logic [3:0]        stage2_load;
  logic [11:0]       stage2_sat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_row_valid <= 1'b0;
    end else begin
      stage2_row_valid <= stage1_row_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_row_is_2 <= stage1_row_is_2;
    stage2_gain <= stage1_square_a + stage1_square_b;
    stage2_mantissa <= stage1_mantissa;
    stage2_pair <= stage1_pair;
    stage2_corrected_large <= stage1_noise_corrected[15:14] != 2'd0;
    stage2_noise <= stage1_noise;
    stage2_load <= stage1_load;
    stage2_sat <= saturation(stage1_load);
  end

  // Stage 2: seed cube, and the saturation product in two halves
  logic              stage3_row_valid;
  logic              stage3_row_is_2;
  logic [19:0]       stage3_gain;
  logic [46:0]       stage3_cube;
  logic [5:0]        stage3_index;
  logic [10:0]       stage3_low;
  logic [3:0]        stage3_pair;
  logic              stage3_corrected_large;
  logic [21:0]       stage3_sat_low;
  logic [21:0]       stage3_sat_high;
  logic [15:0]       stage3_noise;
  logic              stage3_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_row_valid <= 1'b0;
    end else begin
      stage3_row_valid <= stage2_row_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_row_is_2 <= stage2_row_is_2;
    stage3_gain <= stage2_gain;
    stage3_cube <= CUBE[stage2_mantissa[16:11]];
    stage3_index <= stage2_mantissa[16:11];
    stage3_low <= stage2_mantissa[10:0];
    stage3_pair <= stage2_pair;
    stage3_corrected_large <= stage2_corrected_large;
    stage3_sat_low <= stage2_gain[9:0] * stage2_sat;
    stage3_sat_high <= stage2_gain[19:10] * stage2_sat;
    stage3_noise <= stage2_noise;
    stage3_loaded <= stage2_load != 4'd0;
  end

  // Stage 3: the 11 x 47 product in four slices, and the saturation test
  logic [31:0] stage3_sat_product;
  logic [24:0] stage3_threshold;

  assign stage3_sat_product = {stage3_sat_high, 10'd0} + {10'd0, stage3_sat_low};
  assign stage3_threshold = {1'b0, stage3_sat_product[31:8]} + {24'd0, stage3_sat_product[7:0] != 8'd0};

  logic              stage4_row_valid;
  logic              stage4_row_is_2;
  logic [22:0]       stage4_slice_0;
  logic [22:0]       stage4_slice_1;
  logic [22:0]       stage4_slice_2;
  logic [21:0]       stage4_slice_3;
  logic [5:0]        stage4_index;
  logic [3:0]        stage4_pair;
  logic              stage4_corrected_large;
  logic              stage4_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_row_valid <= 1'b0;
    end else begin
      stage4_row_valid <= stage3_row_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_row_is_2 <= stage3_row_is_2;
    stage4_slice_0 <= stage3_low * stage3_cube[11:0];
    stage4_slice_1 <= stage3_low * stage3_cube[23:12];
    stage4_slice_2 <= stage3_low * stage3_cube[35:24];
    stage4_slice_3 <= stage3_low * stage3_cube[46:36];
    stage4_index <= stage3_index;
    stage4_pair <= stage3_pair;
    stage4_corrected_large <= stage3_corrected_large;
    stage4_saturated <= stage3_loaded && {8'd0, stage3_noise, 8'd0} >= stage3_sat_product;
  end

  // Stage 4: Newton step result
  logic [62:0] stage4_newton;

  assign stage4_newton = {KHIGH[stage4_index], 11'd0}
                  - {5'd0, stage4_slice_3, 36'd0}
                  - {16'd0, stage4_slice_2, 24'd0}
                  - {28'd0, stage4_slice_1, 12'd0}
                  - {40'd0, stage4_slice_0};

  logic              stage5_row_valid;
  logic              stage5_row_is_2;
  logic [15:0]       stage5_newton;
  logic [3:0]        stage5_pair;
  logic              stage5_corrected_large;
  logic              stage5_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_row_valid <= 1'b0;
    end else begin
      stage5_row_valid <= stage4_row_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_row_is_2 <= stage4_row_is_2;
    stage5_newton <= 16'(stage4_newton >> 47);
    stage5_pair <= stage4_pair;
    stage5_corrected_large <= stage4_corrected_large;
    stage5_saturated <= stage4_saturated;
  end

  // Stage 5: undo the normalization and clamp. Saturation multiplies the corrected noise by 4,
  // which only moves the shift by one, unless that product is clamped to 65535. A corrected
  // noise of 0 is taken as 1 either way, and both shifts of its y1 (32765) clamp to 8191.
  logic [3:0]  stage5_shift;
  logic [15:0] stage5_shifted;
  logic [12:0] stage5_scale;

  assign stage5_shift = stage5_pair + 4'd1 + {3'd0, stage5_saturated};
  assign stage5_shifted = stage5_newton >> stage5_shift;

  always_comb begin
    if (stage5_saturated && stage5_corrected_large) begin
      stage5_scale = SCALE_FULL;
    end else if (stage5_shifted[15:13] != 3'd0) begin
      stage5_scale = 13'd8191;
    end else if (stage5_shifted == 16'd0) begin
      stage5_scale = 13'd1;
    end else begin
      stage5_scale = stage5_shifted[12:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage5_row_valid && stage5_row_is_2) begin
      scale_row2 <= stage5_scale;
    end
    if (stage5_row_valid && !stage5_row_is_2) begin
      scale_row1 <= stage5_scale;
    end
  end

  // Values the update needs, held per row after stage 3 so that both rows meet in cycle 8
  logic [19:0] gain_row2_held;
  logic [19:0] gain_row1_held;
  logic [16:0] threshold_row2_held;
  logic [16:0] threshold_row1_held;
  logic [16:0] stage3_threshold_limited;

  assign stage3_threshold_limited = stage3_threshold[24:16] != 9'd0 ? 17'h10000 : stage3_threshold[16:0];

  always_ff @(posedge clk) begin
    if (stage3_row_valid && stage3_row_is_2) begin
      gain_row2_held <= stage3_gain;
      threshold_row2_held <= stage3_threshold_limited;
    end
    if (stage3_row_valid && !stage3_row_is_2) begin
      gain_row1_held <= stage3_gain;
      threshold_row1_held <= stage3_threshold_limited;
    end
  end

  // Slot-rate delay lines. The slot clock ticks at the end of phase 0 cycles, which are the
  // even cycles after issue, so a line stage holds a carrier for the two cycles of a slot.
  logic slot_clk;

  clock_gate u_slot_gate (
    .clock(clk),
    .enable(!slot_phase),
    .test_enable(test_mode),
    .gated_clock(slot_clk)
  );

  // Line A from cycle 4 and line B from cycle 8 both end in cycles 23 and 24. Line N, with the
  // estimates read and the namesake's distance, ends a slot earlier for the base choice.
  localparam int A_WIDTH = 11 + 1 + 1 + 1 + 4 + 4;
  localparam int A_DEPTH = (RESIDUAL_LATENCY - 4) / 2;
  localparam int N_WIDTH = 4 + 16 + 16;
  localparam int B_WIDTH = 20 + 20 + 17 + 17;
  localparam int B_DEPTH = (RESIDUAL_LATENCY - 8) / 2;

  logic [A_DEPTH-1:0]              line_a_valid;
  logic [A_DEPTH-1:0][A_WIDTH-1:0] line_a;
  logic [A_DEPTH-2:0][N_WIDTH-1:0] line_n;
  logic [B_DEPTH-1:0][B_WIDTH-1:0] line_b;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_a_valid <= '0;
    end else begin
      line_a_valid <= {line_a_valid[A_DEPTH-2:0], valid_c4};
    end
  end

  always_ff @(posedge slot_clk) begin
    line_a <= {line_a[A_DEPTH-2:0], carrier_c4, update_row2_c4, update_row1_c4, order_c4,
               load_row2_c4, load_row1_c4};
    line_n <= {line_n[A_DEPTH-3:0], distance_c4, noise_row1_c4, noise_row2_c4};
    line_b <= {line_b[B_DEPTH-2:0], gain_row2_held, gain_row1_held, threshold_row2_held,
               threshold_row1_held};
  end

  // Update, N + ((E - N) >>> shift) = (E + N (2^shift - 1)) >> shift, with the product taken a
  // cycle ahead so that the residual needs only one add
  logic [10:0] carrier_ahead;
  logic        update_row2_ahead;
  logic        update_row1_ahead;
  logic        order_ahead;
  logic [3:0]  load_row2_ahead;
  logic [3:0]  load_row1_ahead;
  logic [15:0] noise_row2_ahead;
  logic [15:0] noise_row1_ahead;

  assign {carrier_ahead, update_row2_ahead, update_row1_ahead, order_ahead, load_row2_ahead,
          load_row1_ahead} = line_a[A_DEPTH-1];

  logic [10:0] step_carrier;
  logic        step_row2;
  logic        step_row1;
  logic        step_order;
  logic [3:0]  step_load_row2;
  logic [3:0]  step_load_row1;
  logic [B_WIDTH-1:0] step_line_b;
  logic [22:0] step_product_row2;
  logic [22:0] step_product_row1;

  // Base of the update: the estimates that the newest namesake left, else those read. The update
  // stage keeps the estimates left by the last 12 carriers, {update_noise, left_estimate}, newest
  // first. The base is picked in cycle 22, when the carrier one place back may still be in its
  // step and the entries then sit one place nearer. A namesake in that step is taken from
  // update_noise in cycle 23 instead.
  logic [10:0][31:0] left_estimate;
  logic [15:0][31:0] base_choice;
  logic [3:0]        distance_early;
  logic [3:0]        choice_early;
  logic [31:0]       base_held;
  logic              base_pending;

  assign distance_early = line_n[A_DEPTH-2][35:32];
  assign choice_early = (step_valid && distance_early != 4'd0) ? distance_early - 4'd1
                                                                : distance_early;
  assign base_choice = {96'd0, left_estimate, update_noise_row1, update_noise_row2,
                        line_n[A_DEPTH-2][31:0]};

  always_ff @(posedge clk) begin
    base_held <= base_choice[choice_early];
    base_pending <= step_valid && distance_early == 4'd1;
  end

  assign {noise_row1_ahead, noise_row2_ahead} =
      base_pending ? {update_noise_row1, update_noise_row2} : base_held;

  // The line ends hold for two cycles; the step takes them once, in the phase 1 cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= line_a_valid[A_DEPTH-1] && slot_phase;
    end
  end

  always_ff @(posedge clk) begin
    step_carrier <= carrier_ahead;
    step_row2 <= update_row2_ahead;
    step_row1 <= update_row1_ahead;
    step_order <= order_ahead;
    step_load_row2 <= load_row2_ahead;
    step_load_row1 <= load_row1_ahead;
    step_line_b <= line_b[B_DEPTH-1];
    step_noise_row2 <= noise_row2_ahead;
    step_noise_row1 <= noise_row1_ahead;
    step_product_row2 <= ({7'd0, noise_row2_ahead} << noise_shift) - {7'd0, noise_row2_ahead};
    step_product_row1 <= ({7'd0, noise_row1_ahead} << noise_shift) - {7'd0, noise_row1_ahead};
  end

  logic [23:0] moved_row2;
  logic [23:0] moved_row1;
  logic [15:0] new_row2;
  logic [15:0] new_row1;

  assign moved_row2 = ({8'd0, residual_row2} + {1'b0, step_product_row2}) >> noise_shift;
  assign moved_row1 = ({8'd0, residual_row1} + {1'b0, step_product_row1}) >> noise_shift;

  // The moved value never exceeds 65535, only the lower clamp is needed
  always_comb begin
    if (!step_row2) begin
      new_row2 = step_noise_row2;
    end else if (moved_row2 == 24'd0) begin
      new_row2 = 16'd1;
    end else begin
      new_row2 = moved_row2[15:0];
    end
    if (!step_row1) begin
      new_row1 = step_noise_row1;
    end else if (moved_row1 == 24'd0) begin
      new_row1 = 16'd1;
    end else begin
      new_row1 = moved_row1[15:0];
    end
  end

  logic update_row2;
  logic update_row1;
  logic write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      update_valid <= step_valid && residual_valid;
      if (step_valid && residual_valid && (step_row2 || step_row1)) begin
        write_pending <= 1'b1;
      end else if (slot_phase) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      update_carrier <= step_carrier;
      update_order <= step_order;
      update_load_row2 <= step_load_row2;
      update_load_row1 <= step_load_row1;
      {update_gain_row2, update_gain_row1, update_threshold_row2, update_threshold_row1} <= step_line_b;
      update_noise_row2 <= new_row2;
      update_noise_row1 <= new_row1;
      update_row2 <= step_row2;
      update_row1 <= step_row1;
    end
  end

  // Estimates left by the carriers before, shifted once per step on a clock of their own
  logic step_clk;

  clock_gate u_step_gate (
    .clock(clk),
    .enable(step_valid),
    .test_enable(test_mode),
    .gated_clock(step_clk)
  );

  always_ff @(posedge step_clk) begin
    left_estimate <= {left_estimate[9:0], update_noise_row1, update_noise_row2};
  end

  // Host access and fill sequencing
  logic       host_busy;
  logic [1:0] host_wait;
  logic       host_reading;
  logic       fill_busy;
  logic [8:0] fill_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy <= 1'b0;
      host_wait <= 2'd0;
      host_reading <= 1'b0;
      host_done <= 1'b0;
      fill_busy <= 1'b0;
      fill_address <= 9'd0;
      fill_done <= 1'b0;
    end else begin
      host_done <= 1'b0;
      fill_done <= 1'b0;
      if (host_start) begin
        host_busy <= 1'b1;
        host_reading <= !host_write;
        host_wait <= host_write ? 2'd0 : 2'd1;
      end else if (host_busy && host_wait != 2'd0) begin
        host_wait <= host_wait - 2'd1;
      end else if (host_busy) begin
        host_busy <= 1'b0;
        host_done <= 1'b1;
      end
      if (fill_start) begin
        fill_busy <= 1'b1;
        fill_address <= 9'd0;
      end else if (fill_busy) begin
        fill_address <= fill_address + 9'd1;
        if (fill_address == 9'd511) begin
          fill_busy <= 1'b0;
          fill_done <= 1'b1;
        end
      end
    end
  end

  logic [63:0] host_word;

  assign host_word = host_index[10] ? store_read_data_1 : store_read_data_0;

  always_ff @(posedge clk) begin
    if (host_busy && host_wait == 2'd0 && host_reading) begin
      host_read_data <= host_index[0] ? host_word[63:32] : host_word[31:0];
    end
  end

  // Store requests: reads on phase 0 at issue, updates on phase 1, host and fill while idle
  logic        update_write;
  logic [31:0] update_half_mask;

  assign update_write = write_pending && slot_phase;
  assign update_half_mask = {{16{update_row1}}, {16{update_row2}}};

  always_comb begin
    store_enable_0 = 1'b0;
    store_enable_1 = 1'b0;
    store_write = 1'b0;
    store_address = 9'd0;
    store_write_data = '0;
    store_write_mask = '0;
    if (issue_valid) begin
      store_enable_0 = !issue_carrier[10];
      store_enable_1 = issue_carrier[10];
      store_address = issue_carrier[9:1];
    end else if (update_write) begin
      store_enable_0 = !update_carrier[10];
      store_enable_1 = update_carrier[10];
      store_write = 1'b1;
      store_address = update_carrier[9:1];
      store_write_data = {2{update_noise_row1, update_noise_row2}};
      store_write_mask = update_carrier[0] ? {update_half_mask, 32'd0} : {32'd0, update_half_mask};
    end else if (fill_busy) begin
      store_enable_0 = 1'b1;
      store_enable_1 = 1'b1;
      store_write = 1'b1;
      store_address = fill_address;
      store_write_data = {4{noise_fill}};
      store_write_mask = '1;
    end else if (host_start) begin
      store_enable_0 = !host_index[10];
      store_enable_1 = host_index[10];
      store_write = host_write;
      store_address = host_index[9:1];
      store_write_data = {2{host_write_data}};
      store_write_mask = host_index[0] ? {32'hFFFFFFFF, 32'd0} : {32'd0, 32'hFFFFFFFF};
    end
  end

  // The stepping carrier owns the oldest entry not yet stepped
  always @(posedge clk) begin
    if (rst_n && step_valid) begin
      assert (step_entry != 12'd0);
      for (int entry = 0; entry < 12; entry++) begin
        if (step_entry[entry]) begin
          assert (history_carrier[entry] == step_carrier);
        end
      end
    end
  end

endmodule
