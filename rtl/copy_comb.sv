// Copy combiner for robust modes: sums of the first four LLRs per copy group.
// The group's sums are read two cycles ahead of the LLRs, so the add and the forward mux take
// one cycle, and the new sums are written back in the following cycle. A copy on the adjacent
// carrier has read its group before that write, so it takes the sums from the sum register
// instead. The output is registered, two cycles after the LLRs whether copies are on or off.
module copy_comb (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration
  input  logic        copy_enable,
  input  logic [3:0]  copies,
  input  logic [9:0]  groups,
  input  logic [2:0]  copy_shift,

  // Announcement of the next carrier, two cycles ahead of its LLRs
  input  logic        ahead_valid,
  input  logic        ahead_first,

  // LLRs from the detector
  input  logic        llr_valid,
  input  logic [63:0] llr_vector,
  input  logic [4:0]  llr_count,
  input  logic        llr_first,

  // To the packer
  output logic        out_valid,
  output logic [63:0] out_vector,
  output logic [4:0]  out_count,
  output logic        out_first,

  // Host port, only used while the datapath is idle
  input  logic        host_start,
  input  logic        host_write,
  input  logic [9:0]  host_group,
  input  logic [31:0] host_write_data,
  output logic        host_done,
  output logic [31:0] host_read_data,

  // Memory BIST
  input  logic        bist_enable,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_data,
  output logic [63:0] bist_read_data
);

  // Group and copy index of each carrier, counted from the first carrier of its symbol
  logic [9:0] next_group;
  logic [3:0] next_copy;
  logic [9:0] ahead_group;
  logic [3:0] ahead_copy;

  always_comb begin
    if (ahead_first) begin
      ahead_group = 10'd0;
      ahead_copy = 4'd0;
    end else begin
      ahead_group = next_group;
      ahead_copy = next_copy;
    end
  end

  // The copy index stops at 15, which is past every allowed copy count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_group <= 10'd0;
      next_copy <= 4'd0;
    end else if (ahead_valid) begin
      if (ahead_group == groups) begin
        next_group <= 10'd0;
        next_copy <= ahead_copy == 4'd15 ? 4'd15 : ahead_copy + 4'd1;
      end else begin
        next_group <= ahead_group + 10'd1;
        next_copy <= ahead_copy;
      end
    end
  end

  logic ahead_combine;
  logic ahead_read;

  assign ahead_combine = copy_enable && ahead_copy < copies;
  assign ahead_read = ahead_valid && ahead_combine && ahead_copy != 4'd0;

  // Two cycles to the LLRs
  logic       combine_1;
  logic       combine_2;
  logic       last_1;
  logic       last_2;
  logic       base_zero_1;
  logic       base_zero_2;
  logic [9:0] group_1;
  logic [9:0] group_2;

  always_ff @(posedge clk) begin
    combine_1 <= ahead_combine;
    combine_2 <= combine_1;
    last_1 <= ahead_copy == copies - 4'd1;
    last_2 <= last_1;
    base_zero_1 <= ahead_copy == 4'd0;
    base_zero_2 <= base_zero_1;
    group_1 <= ahead_group;
    group_2 <= group_1;
  end

  // Store: reads two cycles ahead, write-back one cycle after the LLRs
  logic        sum_write;
  logic [9:0]  sum_group;
  logic [31:0] sum;
  logic [63:0] store_read_data;
  logic        store_enable;
  logic        store_write;
  logic [8:0]  store_address;
  logic [63:0] store_write_data;
  logic [63:0] store_write_mask;

  always_comb begin
    store_enable = 1'b0;
    store_write = 1'b0;
    store_address = ahead_group[9:1];
    store_write_data = {2{sum}};
    store_write_mask = sum_group[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    if (ahead_read) begin
      store_enable = 1'b1;
    end else if (sum_write) begin
      store_enable = 1'b1;
      store_write = 1'b1;
      store_address = sum_group[9:1];
    end else if (host_start) begin
      store_enable = 1'b1;
      store_write = host_write;
      store_address = host_group[9:1];
      store_write_data = {2{host_write_data}};
      store_write_mask = host_group[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  sram_512x64 u_store (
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

  // Base sums: zero for the first copy, the sum register when the previous carrier wrote the
  // same group after this carrier's read, else the stored sums
  logic [31:0] stored;
  logic [31:0] base;
  logic        sum_written;

  assign stored = group_2[0] ? store_read_data[63:32] : store_read_data[31:0];

  always_comb begin
    if (base_zero_2) begin
      base = 32'd0;
    end else if (sum_written && sum_group == group_2) begin
      base = sum;
    end else begin
      base = stored;
    end
  end

  // Add, LLRs beyond the carrier's count taken as 0. The saturation to 8 bits never acts: a
  // group starts from zero in each symbol and takes at most 15 LLRs of -8..7, so |sum| <= 120.
  logic [31:0] added;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [3:0] value;
      value = llr_count > 5'(j) ? llr_vector[4 * j +: 4] : 4'd0;
      added[8 * j +: 8] = base[8 * j +: 8] + {{4{value[3]}}, value};
    end
  end

  // Sum register or the pass-through vector, sharing one stage
  logic        stage_valid;
  logic        stage_combine;
  logic        stage_last;
  logic [63:0] stage_vector;
  logic [4:0]  stage_count;
  logic        stage_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      sum_write <= 1'b0;
      sum_written <= 1'b0;
    end else begin
      stage_valid <= llr_valid;
      sum_write <= llr_valid && combine_2;
      sum_written <= sum_write;
    end
  end

  always_ff @(posedge clk) begin
    if (llr_valid) begin
      stage_combine <= combine_2;
      stage_last <= last_2;
      stage_vector <= combine_2 ? {32'd0, added} : llr_vector;
      stage_count <= llr_count;
      stage_first <= llr_first;
      sum_group <= group_2;
    end
  end

  assign sum = stage_vector[31:0];

  // Output: rounded sums of the last copy, nothing for earlier copies
  logic [15:0] combined;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [7:0] partial;
      logic signed [8:0] rounded;
      partial = $signed(sum[8 * j +: 8]);
      if (copy_shift == 3'd0) begin
        rounded = {partial[7], partial};
      end else begin
        rounded = ($signed({partial[7], partial}) + $signed(9'd1 << (copy_shift - 3'd1))) >>> copy_shift;
      end
      if (rounded > 9'sd7) begin
        combined[4 * j +: 4] = 4'sd7;
      end else if (rounded < -9'sd7) begin
        combined[4 * j +: 4] = -4'sd7;
      end else begin
        combined[4 * j +: 4] = rounded[3:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      out_first <= stage_first;
      if (!stage_combine) begin
        out_vector <= stage_vector;
        out_count <= stage_count;
      end else if (stage_last) begin
        out_vector <= {48'd0, combined};
        out_count <= stage_count;
      end else begin
        out_vector <= 64'd0;
        out_count <= 5'd0;
      end
    end
  end

  // Host access sequencing
  logic       host_busy;
  logic [1:0] host_wait;
  logic       host_reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy <= 1'b0;
      host_wait <= 2'd0;
      host_reading <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_done <= 1'b0;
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
    end
  end

  always_ff @(posedge clk) begin
    if (host_busy && host_wait == 2'd0 && host_reading) begin
      host_read_data <= host_group[0] ? store_read_data[63:32] : store_read_data[31:0];
    end
  end

endmodule
