// Tone map estimator: bit loading per carrier and stream from the updated noise, and its store.
// Both streams of a carrier go through one pipeline on consecutive cycles. The threshold test
// g 128 >= N_eff TH is done as floor(g 128 / N_eff) >= TH, with one 12-bit quotient per stream
// from a restoring divider, so five multipliers per stream are not needed. The byte of the
// carrier is written on slot phase 1, and the host reads or writes on phase 0 at any time.
module tonemap_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_phase,

  // Configuration
  input  logic [7:0]  corr_1,
  input  logic [7:0]  corr_2,
  input  logic [7:0]  corr_4,
  input  logic [7:0]  corr_6,
  input  logic [7:0]  corr_8,
  input  logic [11:0] th_1,
  input  logic [11:0] th_2,
  input  logic [11:0] th_4,
  input  logic [11:0] th_6,
  input  logic [11:0] th_8,

  // Updated estimates from the noise tracker, held for a slot
  input  logic        update_valid,
  input  logic [10:0] update_carrier,
  input  logic        update_order,
  input  logic [3:0]  update_load_row2,
  input  logic [3:0]  update_load_row1,
  input  logic [19:0] update_gain_row2,
  input  logic [19:0] update_gain_row1,
  input  logic [16:0] update_threshold_row2,
  input  logic [16:0] update_threshold_row1,
  input  logic [15:0] update_noise_row2,
  input  logic [15:0] update_noise_row1,

  // Host port, accepted at any time
  input  logic        host_start,
  input  logic        host_write,
  input  logic [10:0] host_index,
  input  logic [7:0]  host_write_data,
  output logic        host_done,
  output logic [7:0]  host_read_data,

  // Memory BIST
  input  logic        bist_enable,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_data,
  output logic [31:0] bist_read_data
);

  localparam int DIVIDE_STEPS = 12;

  // Stream 0 in the update cycle, stream 1 in the next; stream p (the order field) is on row 2
  logic        second;
  logic        stream_valid;
  logic        on_row2;
  logic [15:0] noise;
  logic [19:0] gain;
  logic [3:0]  load;
  logic [16:0] threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= update_valid;
    end
  end

  assign stream_valid = update_valid || second;
  assign on_row2 = update_order == second;
  assign noise = on_row2 ? update_noise_row2 : update_noise_row1;
  assign gain = on_row2 ? update_gain_row2 : update_gain_row1;
  assign load = on_row2 ? update_load_row2 : update_load_row1;
  assign threshold = on_row2 ? update_threshold_row2 : update_threshold_row1;

  // Stage 0: the stream's operands and its correction factor
  logic        valid_0;
  logic        second_0;
  logic [10:0] carrier_0;
  logic [15:0] noise_0;
  logic [19:0] gain_0;
  logic [3:0]  load_0;
  logic [7:0]  corr_0;
  logic [16:0] threshold_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= stream_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_0 <= second;
    carrier_0 <= update_carrier;
    noise_0 <= noise;
    gain_0 <= gain;
    load_0 <= load;
    threshold_0 <= threshold;
    case (load)
      4'd1: corr_0 <= corr_1;
      4'd2: corr_0 <= corr_2;
      4'd4: corr_0 <= corr_4;
      4'd6: corr_0 <= corr_6;
      4'd8: corr_0 <= corr_8;
      default: corr_0 <= 8'd16;
    endcase
  end

  // Stage 1: correction product in halves, and the saturation test N 256 >= g SAT as N >= T.
  // A saturated stream's estimate is limited to 4, 2, 2, 1, 1 for loadings 8, 6, 4, 2, 1.
  logic        valid_1;
  logic        second_1;
  logic [10:0] carrier_1;
  logic [19:0] gain_1;
  logic [15:0] corr_high_1;
  logic [15:0] corr_low_1;
  logic        saturated_1;
  logic [1:0]  limit_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    second_1 <= second_0;
    carrier_1 <= carrier_0;
    gain_1 <= gain_0;
    corr_high_1 <= noise_0[15:8] * corr_0;
    corr_low_1 <= noise_0[7:0] * corr_0;
    saturated_1 <= load_0 != 4'd0 && {1'b0, noise_0} >= threshold_0;
    case (load_0)
      4'd8: limit_1 <= 2'd2;
      4'd6: limit_1 <= 2'd1;
      4'd4: limit_1 <= 2'd1;
      default: limit_1 <= 2'd0;
    endcase
  end

  // Stage 2: corrected noise
  logic [23:0] corrected_1;

  assign corrected_1 = {corr_high_1, 8'd0} + {8'd0, corr_low_1};

  logic        valid_2;
  logic        second_2;
  logic [10:0] carrier_2;
  logic [19:0] gain_2;
  logic [15:0] corrected_2;
  logic        saturated_2;
  logic [1:0]  limit_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    second_2 <= second_1;
    carrier_2 <= carrier_1;
    gain_2 <= gain_1;
    corrected_2 <= corrected_1[23:20] != 4'd0 ? 16'hFFFF : 16'(corrected_1 >> 4);
    saturated_2 <= saturated_1;
    limit_2 <= limit_1;
  end

  // Stage 3: effective noise, and the quotient's overflow test g 128 >= N_eff 4096
  logic [15:0] effective_2;

  always_comb begin
    if (!saturated_2) begin
      effective_2 = corrected_2;
    end else if (corrected_2[15:14] != 2'd0) begin
      effective_2 = 16'hFFFF;
    end else begin
      effective_2 = {corrected_2[13:0], 2'd0};
    end
  end

  // Divider pipeline, one quotient bit per stage
  logic [DIVIDE_STEPS:0]             divide_valid;
  logic [DIVIDE_STEPS:0]             divide_second;
  logic [DIVIDE_STEPS:0][10:0]       divide_carrier;
  logic [DIVIDE_STEPS:0]             divide_full;
  logic [DIVIDE_STEPS:0][1:0]        divide_limit;
  logic [DIVIDE_STEPS:0]             divide_saturated;
  logic [DIVIDE_STEPS-1:0][15:0]     divide_divisor;
  logic [DIVIDE_STEPS-1:0][15:0]     divide_remainder;
  logic [4:0][4:0]                   divide_dividend;
  logic [DIVIDE_STEPS:0][11:0]       divide_quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_valid <= '0;
    end else begin
      divide_valid <= {divide_valid[DIVIDE_STEPS-1:0], valid_2};
    end
  end

  // A zero N_eff passes every threshold, like an overflowing quotient
  always_ff @(posedge clk) begin
    divide_second[0] <= second_2;
    divide_carrier[0] <= carrier_2;
    divide_full[0] <= {1'b0, gain_2[19:5]} >= effective_2;
    divide_limit[0] <= limit_2;
    divide_saturated[0] <= saturated_2;
    divide_divisor[0] <= effective_2;
    divide_remainder[0] <= {1'b0, gain_2[19:5]};
    divide_dividend[0] <= gain_2[4:0];
    divide_quotient[0] <= 12'd0;
  end

  // The remainder stays below the divisor, so 2R + 1 fits 17 bits. The low 7 dividend bits of
  // g 128 are zero.
  for (genvar step = 0; step < DIVIDE_STEPS; step++) begin : divide
    logic        next_bit;
    logic [16:0] shifted;
    logic [17:0] difference;
    logic        fits;

    if (step < 5) begin : dividend
      assign next_bit = divide_dividend[step][4];
    end else begin : zero
      assign next_bit = 1'b0;
    end

    assign shifted = {divide_remainder[step], next_bit};
    assign difference = {1'b0, shifted} - {2'b0, divide_divisor[step]};
    assign fits = !difference[17];

    always_ff @(posedge clk) begin
      divide_second[step+1] <= divide_second[step];
      divide_carrier[step+1] <= divide_carrier[step];
      divide_full[step+1] <= divide_full[step];
      divide_limit[step+1] <= divide_limit[step];
      divide_saturated[step+1] <= divide_saturated[step];
      divide_quotient[step+1] <= {divide_quotient[step][10:0], fits};
    end

    if (step < DIVIDE_STEPS - 1) begin : carry
      always_ff @(posedge clk) begin
        divide_divisor[step+1] <= divide_divisor[step];
        divide_remainder[step+1] <= fits ? 16'(difference) : shifted[15:0];
      end
    end

    if (step < 4) begin : shift
      always_ff @(posedge clk) begin
        divide_dividend[step+1] <= {divide_dividend[step][3:0], 1'b0};
      end
    end
  end

  // Thresholds, largest loading first
  logic [11:0] quotient;
  logic [3:0]  estimate;
  logic [3:0]  limited;

  assign quotient = divide_full[DIVIDE_STEPS] ? 12'hFFF : divide_quotient[DIVIDE_STEPS];

  always_comb begin
    if (quotient >= th_8) begin
      estimate = 4'd8;
    end else if (quotient >= th_6) begin
      estimate = 4'd6;
    end else if (quotient >= th_4) begin
      estimate = 4'd4;
    end else if (quotient >= th_2) begin
      estimate = 4'd2;
    end else if (quotient >= th_1) begin
      estimate = 4'd1;
    end else begin
      estimate = 4'd0;
    end
    limited = estimate;
    if (divide_saturated[DIVIDE_STEPS]) begin
      case (divide_limit[DIVIDE_STEPS])
        2'd2: limited = estimate > 4'd4 ? 4'd4 : estimate;
        2'd1: limited = estimate > 4'd2 ? 4'd2 : estimate;
        default: limited = estimate > 4'd1 ? 4'd1 : estimate;
      endcase
    end
  end

  // Entry assembly: stream 0's nibble waits for stream 1's
  logic [3:0]  stream0_estimate;
  logic        entry_pending;
  logic [10:0] entry_carrier;
  logic [7:0]  entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_pending <= 1'b0;
    end else if (divide_valid[DIVIDE_STEPS] && divide_second[DIVIDE_STEPS]) begin
      entry_pending <= 1'b1;
    end else if (slot_phase) begin
      entry_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (divide_valid[DIVIDE_STEPS] && !divide_second[DIVIDE_STEPS]) begin
      stream0_estimate <= limited;
    end
    if (divide_valid[DIVIDE_STEPS] && divide_second[DIVIDE_STEPS]) begin
      entry <= {limited, stream0_estimate};
      entry_carrier <= divide_carrier[DIVIDE_STEPS];
    end
  end

  // Host requests wait for phase 0
  logic host_waiting;
  logic host_access;
  logic host_read_1;
  logic host_read_2;

  assign host_access = (host_start || host_waiting) && !slot_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_waiting <= 1'b0;
      host_read_1 <= 1'b0;
      host_read_2 <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_waiting <= (host_start || host_waiting) && slot_phase;
      host_read_1 <= host_access && !host_write;
      host_read_2 <= host_read_1;
      host_done <= (host_access && host_write) || host_read_2;
    end
  end

  // Store: estimator writes on phase 1, host accesses on phase 0
  logic        store_enable;
  logic        store_write;
  logic [8:0]  store_address;
  logic [31:0] store_write_data;
  logic [31:0] store_write_mask;
  logic [31:0] store_read_data;
  logic [10:0] store_index;

  always_comb begin
    store_enable = 1'b0;
    store_write = 1'b0;
    store_index = host_index;
    store_write_data = {4{host_write_data}};
    if (entry_pending && slot_phase) begin
      store_enable = 1'b1;
      store_write = 1'b1;
      store_index = entry_carrier;
      store_write_data = {4{entry}};
    end else if (host_access) begin
      store_enable = 1'b1;
      store_write = host_write;
    end
    store_address = store_index[10:2];
    store_write_mask = {{8{store_index[1:0] == 2'd3}}, {8{store_index[1:0] == 2'd2}},
                        {8{store_index[1:0] == 2'd1}}, {8{store_index[1:0] == 2'd0}}};
  end

  sram_512x32 u_store (
    .clk(clk),
    .enable(store_enable),
    .write(store_write),
    .address(store_address),
    .write_data(store_write_data),
    .write_mask(store_write_mask),
    .read_data(store_read_data),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data)
  );

  always_ff @(posedge clk) begin
    if (host_read_2) begin
      host_read_data <= store_read_data[8 * host_index[1:0] +: 8];
    end
  end

endmodule
