// Core of the detector die: every unit between the pads.
// Carriers leave frame_ctrl on slot phase 0 and follow a fixed schedule, in core cycles after the
// issue: record at 3 (rotation starts), both noise scales at 10 (selection starts), lanes at 16,
// LLR minima at 21, LLRs and residuals at 24, packer at 26. The datapath runs on five gated
// branches of the core clock, opened by frame_ctrl's activity windows, host accesses and BIST.
module mdet_core #(
  parameter int K = 2
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        rx_clk,
  input  logic [23:0] rx_data,
  input  logic        rx_frame,
  input  logic        rx_valid,
  input  logic        rx_impulse,
  output logic        tx_clk,
  output logic [31:0] tx_data,
  output logic        tx_frame,
  output logic        tx_valid,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo
);

  // Schedule, in cycles after the issue. The slot-rate lines below rely on the record arriving in
  // an odd cycle and selection starting in an even one.
  localparam int RECORD_START = 3;
  localparam int SELECT_START = 10;
  localparam int ROTATE_LATENCY = 3;
  localparam int SELECT_LATENCY = 6;
  localparam int LANE_LATENCY = 5;
  localparam int LLR_LATENCY = 3;
  localparam int Z_HOLD = SELECT_START - RECORD_START - ROTATE_LATENCY;
  localparam int LLR_END = SELECT_START + SELECT_LATENCY + LANE_LATENCY + LLR_LATENCY;
  localparam int COPY_LATENCY = 2;
  localparam int TONEMAP_LATENCY = 19;

  // Clock edges after an issue that each branch needs; the detector, noise and copy windows end
  // with the edge that clears their last valid output
  localparam int CHAN_WINDOW = RECORD_START;
  localparam int DETECTOR_WINDOW = LLR_END + 1;
  localparam int NOISE_WINDOW = LLR_END + 2;
  localparam int COPY_WINDOW = LLR_END + COPY_LATENCY + 1;
  localparam int TONEMAP_WINDOW = LLR_END + 1 + TONEMAP_LATENCY;

  // Clocks and resets
  logic core_root;
  logic link_root;
  logic core_rst_n;
  logic datapath_rst_n;
  logic fifo_core_rst_n;
  logic link_rst_n;
  logic link_count_rst_n;
  logic fifo_link_rst_n;
  logic tck_rst_n;
  logic test_mode;
  logic scan_en;
  logic scan_clock_enable;
  logic scan_data_in;
  logic link_reset;
  logic datapath_reset;

  clock_reset u_clock_reset (
    .core_clk_pad(core_clk),
    .rx_clk_pad(rx_clk),
    .jtag_tck(jtag_tck),
    .rst_n_pad(rst_n),
    .test_mode(test_mode),
    .scan_clock_enable(scan_clock_enable),
    .link_reset(link_reset),
    .datapath_reset(datapath_reset),
    .core_clk(core_root),
    .link_clk(link_root),
    .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .fifo_core_rst_n(fifo_core_rst_n),
    .link_rst_n(link_rst_n),
    .link_count_rst_n(link_count_rst_n),
    .fifo_link_rst_n(fifo_link_rst_n),
    .tck_rst_n(tck_rst_n)
  );

  // Test access
  logic        bist_mode_core;
  logic        test_mode_core;
  logic        bist_done;
  logic [11:0] bist_fail;

  test_ctrl u_test (
    .tck(jtag_tck),
    .tck_rst_n(tck_rst_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .core_clk(core_root),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clock_enable(scan_clock_enable),
    .scan_data_in(scan_data_in),
    .scan_data_out(1'b0),
    .bist_mode_core(bist_mode_core),
    .test_mode_core(test_mode_core),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Host interface
  logic [6:0]  reg_address;
  logic        reg_write;
  logic [31:0] reg_write_data;
  logic        reg_read;
  logic [31:0] reg_read_data;

  spi_slave u_spi (
    .clk(core_root),
    .rst_n(core_rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .reg_address(reg_address),
    .reg_write(reg_write),
    .reg_write_data(reg_write_data),
    .reg_read(reg_read),
    .reg_read_data(reg_read_data)
  );

  logic [3:0]  llr_shift;
  logic [3:0]  impulse_shift;
  logic [2:0]  noise_shift;
  logic        copy_enable;
  logic [3:0]  copies;
  logic [9:0]  groups;
  logic [2:0]  copy_shift;
  logic [7:0]  corr_1;
  logic [7:0]  corr_2;
  logic [7:0]  corr_4;
  logic [7:0]  corr_6;
  logic [7:0]  corr_8;
  logic [11:0] sat_1;
  logic [11:0] sat_2;
  logic [11:0] sat_4;
  logic [11:0] sat_6;
  logic [11:0] sat_8;
  logic [11:0] th_1;
  logic [11:0] th_2;
  logic [11:0] th_4;
  logic [11:0] th_6;
  logic [11:0] th_8;
  logic [15:0] noise_fill;
  logic        store_request;
  logic        store_pending;
  logic        store_write;
  logic [1:0]  store_select;
  logic [10:0] store_index;
  logic [95:0] store_write_data;
  logic        store_done;
  logic        store_refused;
  logic [95:0] store_read_data;
  logic        fill_request;
  logic        fill_pending;
  logic        fill_done;
  logic        fill_refused;
  logic        datapath_busy;
  logic        frame_error;
  logic        overflow;
  logic        symbol_done;
  logic [3:0]  drop_increment;

  regs u_regs (
    .clk(core_root),
    .rst_n(core_rst_n),
    .reg_address(reg_address),
    .reg_write(reg_write),
    .reg_write_data(reg_write_data),
    .reg_read(reg_read),
    .reg_read_data(reg_read_data),
    .irq(irq),
    .link_reset(link_reset),
    .datapath_reset(datapath_reset),
    .llr_shift(llr_shift),
    .impulse_shift(impulse_shift),
    .noise_shift(noise_shift),
    .copy_enable(copy_enable),
    .copies(copies),
    .groups(groups),
    .copy_shift(copy_shift),
    .corr_1(corr_1),
    .corr_2(corr_2),
    .corr_4(corr_4),
    .corr_6(corr_6),
    .corr_8(corr_8),
    .sat_1(sat_1),
    .sat_2(sat_2),
    .sat_4(sat_4),
    .sat_6(sat_6),
    .sat_8(sat_8),
    .th_1(th_1),
    .th_2(th_2),
    .th_4(th_4),
    .th_6(th_6),
    .th_8(th_8),
    .noise_fill(noise_fill),
    .store_request(store_request),
    .store_pending(store_pending),
    .store_write(store_write),
    .store_select(store_select),
    .store_index(store_index),
    .store_write_data(store_write_data),
    .store_done(store_done),
    .store_refused(store_refused),
    .store_read_data(store_read_data),
    .fill_request(fill_request),
    .fill_pending(fill_pending),
    .fill_done(fill_done),
    .fill_refused(fill_refused),
    .datapath_busy(datapath_busy),
    .frame_error(frame_error),
    .overflow(overflow),
    .symbol_done(symbol_done),
    .drop_increment(drop_increment),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .test_mode_core(test_mode_core),
    .bist_mode_core(bist_mode_core)
  );

  // Input link
  logic        fifo_write_enable;
  logic [25:0] fifo_write_data;
  logic        fifo_write_ready;
  logic        fifo_write_active;
  logic [2:0]  rx_drop_increment;
  logic        rx_overflow;
  logic        fifo_read_valid;
  logic [25:0] fifo_read_data;
  logic        fifo_read_enable;

  rx_link u_rx_link (
    .link_clk(link_root),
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
    .core_clk(core_root),
    .core_rst_n(core_rst_n),
    .drop_increment(rx_drop_increment),
    .overflow(rx_overflow)
  );

  rx_fifo u_rx_fifo (
    .test_mode(test_mode),
    .write_clk(link_root),
    .write_rst_n(fifo_link_rst_n),
    .write_enable(fifo_write_enable),
    .write_data(fifo_write_data),
    .write_ready(fifo_write_ready),
    .write_active(fifo_write_active),
    .read_clk(core_root),
    .read_rst_n(fifo_core_rst_n),
    .read_enable(fifo_read_enable),
    .read_valid(fifo_read_valid),
    .read_data(fifo_read_data)
  );

  // Frame control
  logic        slot_phase;
  logic        issue_valid;
  logic        issue_preamble;
  logic [10:0] issue_carrier;
  logic        issue_first;
  logic        issue_impulse;
  logic [95:0] issue_record;
  logic [2:0]  frame_drop_count;
  logic        chan_active;
  logic        noise_active;
  logic        detector_active;
  logic        copy_active;
  logic        tonemap_active;
  logic        packer_busy;
  logic        host_start;
  logic        fill_start;

  frame_ctrl #(
    .CHAN_WINDOW(CHAN_WINDOW),
    .NOISE_WINDOW(NOISE_WINDOW),
    .DETECTOR_WINDOW(DETECTOR_WINDOW),
    .COPY_WINDOW(COPY_WINDOW),
    .TONEMAP_WINDOW(TONEMAP_WINDOW)
  ) u_frame_ctrl (
    .clk(core_root),
    .rst_n(datapath_rst_n),
    .parse_rst_n(fifo_core_rst_n),
    .fifo_valid(fifo_read_valid),
    .fifo_data(fifo_read_data),
    .fifo_read(fifo_read_enable),
    .slot_phase(slot_phase),
    .issue_valid(issue_valid),
    .issue_preamble(issue_preamble),
    .issue_carrier(issue_carrier),
    .issue_first(issue_first),
    .issue_impulse(issue_impulse),
    .issue_record(issue_record),
    .frame_error(frame_error),
    .symbol_done(symbol_done),
    .drop_count(frame_drop_count),
    .busy(datapath_busy),
    .chan_active(chan_active),
    .noise_active(noise_active),
    .detector_active(detector_active),
    .copy_active(copy_active),
    .tonemap_active(tonemap_active),
    .packer_busy(packer_busy),
    .store_request(store_request),
    .store_select(store_select),
    .fill_request(fill_request),
    .store_done(store_done),
    .fill_done(fill_done),
    .store_refused(store_refused),
    .fill_refused(fill_refused),
    .host_start(host_start),
    .fill_start(fill_start)
  );

  logic data_issue;

  assign data_issue = issue_valid && !issue_preamble;

  // Branch clocks
  logic chan_clk;
  logic detector_clk;
  logic noise_clk;
  logic copy_clk;
  logic tonemap_clk;

  clock_gate u_chan_gate (
    .clock(core_root),
    .enable(chan_active || (store_pending && store_select == 2'd0) || bist_mode_core),
    .test_enable(test_mode),
    .gated_clock(chan_clk)
  );

  clock_gate u_detector_gate (
    .clock(core_root),
    .enable(detector_active || bist_mode_core),
    .test_enable(test_mode),
    .gated_clock(detector_clk)
  );

  clock_gate u_noise_gate (
    .clock(core_root),
    .enable(noise_active || (store_pending && store_select == 2'd1) || fill_pending || bist_mode_core),
    .test_enable(test_mode),
    .gated_clock(noise_clk)
  );

  clock_gate u_copy_gate (
    .clock(core_root),
    .enable(copy_active || (store_pending && store_select == 2'd3) || bist_mode_core),
    .test_enable(test_mode),
    .gated_clock(copy_clk)
  );

  clock_gate u_tonemap_gate (
    .clock(core_root),
    .enable(tonemap_active || (store_pending && store_select == 2'd2) || bist_mode_core),
    .test_enable(test_mode),
    .gated_clock(tonemap_clk)
  );

  // Memory BIST of all twelve macros
  logic             bist_enable;
  logic             bist_select;
  logic             bist_write;
  logic             bist_read;
  logic [8:0]       bist_address;
  logic [63:0]      bist_data;
  logic [11:0][63:0] bist_read_data;
  logic [31:0]      tonemap_bist_read_data;

  mbist u_mbist (
    .clk(core_root),
    .rst_n(core_rst_n),
    .bist_mode(bist_mode_core),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  assign bist_read_data[10] = {32'd0, tonemap_bist_read_data};

  // Channel store
  logic [95:0] record;
  logic        chan_host_done;

  chan_store u_chan_store (
    .clk(chan_clk),
    .rst_n(datapath_rst_n),
    .issue_valid(issue_valid),
    .issue_preamble(issue_preamble),
    .issue_carrier(issue_carrier),
    .issue_record(issue_record),
    .record(record),
    .host_start(host_start && store_select == 2'd0),
    .host_write(store_write),
    .host_index(store_index),
    .host_write_data(store_write_data),
    .host_done(chan_host_done),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data[7:0])
  );

  // Record fields; reserved loadings count as unloaded
  function automatic logic [3:0] loading(input logic [3:0] code);
    case (code)
      4'd1, 4'd2, 4'd4, 4'd6, 4'd8: return code;
      default: return 4'd0;
    endcase
  endfunction

  logic signed [8:0] record_a_re;
  logic signed [8:0] record_a_im;
  logic signed [8:0] record_b_re;
  logic signed [8:0] record_b_im;
  logic [9:0]        record_r11;
  logic [9:0]        record_r12_re;
  logic [9:0]        record_r12_im;
  logic [9:0]        record_r22_re;
  logic [9:0]        record_r22_im;
  logic              record_order;
  logic [3:0]        record_load0;
  logic [3:0]        record_load1;

  assign record_a_re = record[8:0];
  assign record_a_im = record[17:9];
  assign record_b_re = record[26:18];
  assign record_b_im = record[35:27];
  assign record_r11 = record[45:36];
  assign record_r12_re = record[55:46];
  assign record_r12_im = record[65:56];
  assign record_r22_re = record[75:66];
  assign record_r22_im = record[85:76];
  assign record_order = record[86];
  assign record_load0 = loading(record[90:87]);
  assign record_load1 = loading(record[94:91]);

  // Noise tracker
  logic [12:0] scale_row2;
  logic [12:0] scale_row1;
  logic        llr_valid;
  logic [63:0] llr_vector;
  logic [4:0]  llr_count;
  logic [15:0] e_row2;
  logic [15:0] e_row1;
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
  logic        noise_host_done;
  logic [31:0] noise_host_read_data;

  noise_track #(
    .RESIDUAL_LATENCY(LLR_END)
  ) u_noise_track (
    .clk(noise_clk),
    .rst_n(datapath_rst_n),
    .test_mode(test_mode),
    .slot_phase(slot_phase),
    .issue_valid(data_issue),
    .issue_carrier(issue_carrier),
    .issue_impulse(issue_impulse),
    .record_order(record_order),
    .record_load0(record_load0),
    .record_load1(record_load1),
    .record_r11(record_r11),
    .record_r22_re(record_r22_re),
    .record_r22_im(record_r22_im),
    .corr_1(corr_1),
    .corr_2(corr_2),
    .corr_4(corr_4),
    .corr_6(corr_6),
    .corr_8(corr_8),
    .sat_1(sat_1),
    .sat_2(sat_2),
    .sat_4(sat_4),
    .sat_6(sat_6),
    .sat_8(sat_8),
    .noise_shift(noise_shift),
    .noise_fill(noise_fill),
    .scale_row2(scale_row2),
    .scale_row1(scale_row1),
    .residual_valid(llr_valid),
    .residual_row2(e_row2),
    .residual_row1(e_row1),
    .update_valid(update_valid),
    .update_carrier(update_carrier),
    .update_order(update_order),
    .update_load_row2(update_load_row2),
    .update_load_row1(update_load_row1),
    .update_gain_row2(update_gain_row2),
    .update_gain_row1(update_gain_row1),
    .update_threshold_row2(update_threshold_row2),
    .update_threshold_row1(update_threshold_row1),
    .update_noise_row2(update_noise_row2),
    .update_noise_row1(update_noise_row1),
    .host_start(host_start && store_select == 2'd1),
    .host_write(store_write),
    .host_index(store_index),
    .host_write_data(store_write_data[31:0]),
    .host_done(noise_host_done),
    .host_read_data(noise_host_read_data),
    .fill_start(fill_start),
    .fill_done(fill_done),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data_0(bist_read_data[8]),
    .bist_read_data_1(bist_read_data[9])
  );

  // Detector side-band: the carrier's words, record fields and flags follow it in slot-rate
  // lines and in rotate's tag. The slot clock ticks at the end of phase 0 cycles, the even
  // cycles after issue, so a line stage holds a carrier for the two cycles of a slot.
  localparam int FLAG_WIDTH = 2;
  localparam int ROW_WIDTH = 10 + 10 + 10 + 10 + 10 + 1 + 4 + 4 + FLAG_WIDTH;
  localparam int LLR_SIDE_WIDTH = 13 + 13 + 10 + 10 + 1 + 4 + 4 + FLAG_WIDTH;
  localparam int HOLD_WIDTH = ROW_WIDTH + 4 * 13;
  localparam int WORD_DEPTH = (RECORD_START + 1) / 2;
  localparam int HOLD_DEPTH = Z_HOLD / 2;
  localparam int LLR_SIDE_DEPTH = (SELECT_LATENCY + LANE_LATENCY + 1) / 2;

  logic detector_slot_clk;

  clock_gate u_detector_slot_gate (
    .clock(detector_clk),
    .enable(!slot_phase),
    .test_enable(test_mode),
    .gated_clock(detector_slot_clk)
  );

  // Received words, issue to rotation
  logic [WORD_DEPTH-1:0]                 word_valid_line;
  logic [WORD_DEPTH-1:0][47:0]           word_line;
  logic [WORD_DEPTH-1:0][FLAG_WIDTH-1:0] flag_line;

  always_ff @(posedge detector_slot_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      word_valid_line <= '0;
    end else begin
      word_valid_line <= {word_valid_line[WORD_DEPTH-2:0], data_issue};
    end
  end

  always_ff @(posedge detector_slot_clk) begin
    word_line <= {word_line[WORD_DEPTH-2:0], issue_record[47:0]};
    flag_line <= {flag_line[WORD_DEPTH-2:0], issue_first, issue_impulse};
  end

  // Rotation, from the record's arrival in a phase 1 cycle
  logic [47:0]           words;
  logic [ROW_WIDTH-1:0]  rotate_tag_in;
  logic [ROW_WIDTH-1:0]  rotate_tag_out;
  logic                  rotate_valid;
  logic signed [12:0]    z1_re;
  logic signed [12:0]    z1_im;
  logic signed [12:0]    z2_re;
  logic signed [12:0]    z2_im;

  assign words = word_line[WORD_DEPTH-1];
  assign rotate_tag_in = {record_r11, record_r12_re, record_r12_im, record_r22_re, record_r22_im,
                          record_order, record_load0, record_load1, flag_line[WORD_DEPTH-1]};

  rotate #(
    .TAG_WIDTH(ROW_WIDTH)
  ) u_rotate (
    .clk(detector_clk),
    .rst_n(datapath_rst_n),
    .in_valid(word_valid_line[WORD_DEPTH-1] && slot_phase),
    .in_tag(rotate_tag_in),
    .y1_re(words[11:0]),
    .y1_im(words[23:12]),
    .y2_re(words[35:24]),
    .y2_im(words[47:36]),
    .a_re(record_a_re),
    .a_im(record_a_im),
    .b_re(record_b_re),
    .b_im(record_b_im),
    .out_valid(rotate_valid),
    .out_tag(rotate_tag_out),
    .z1_re(z1_re),
    .z1_im(z1_im),
    .z2_re(z2_re),
    .z2_im(z2_im)
  );

  // Wait for the noise scales
  logic [HOLD_DEPTH-1:0]                 hold_valid_line;
  logic [HOLD_DEPTH-1:0][HOLD_WIDTH-1:0] hold_line;

  always_ff @(posedge detector_slot_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      hold_valid_line <= '0;
    end else begin
      hold_valid_line <= {hold_valid_line[HOLD_DEPTH-2:0], rotate_valid};
    end
  end

  always_ff @(posedge detector_slot_clk) begin
    hold_line <= {hold_line[HOLD_DEPTH-2:0], rotate_tag_out, z1_re, z1_im, z2_re, z2_im};
  end

  logic                  select_valid;
  logic [9:0]            select_r11;
  logic signed [9:0]     select_r12_re;
  logic signed [9:0]     select_r12_im;
  logic signed [9:0]     select_r22_re;
  logic signed [9:0]     select_r22_im;
  logic                  select_order;
  logic [3:0]            select_load0;
  logic [3:0]            select_load1;
  logic [FLAG_WIDTH-1:0] select_flags;
  logic signed [12:0]    select_z1_re;
  logic signed [12:0]    select_z1_im;
  logic signed [12:0]    select_z2_re;
  logic signed [12:0]    select_z2_im;

  assign select_valid = hold_valid_line[HOLD_DEPTH-1] && !slot_phase;
  assign {select_r11, select_r12_re, select_r12_im, select_r22_re, select_r22_im, select_order,
          select_load0, select_load1, select_flags, select_z1_re, select_z1_im, select_z2_re,
          select_z2_im} = hold_line[HOLD_DEPTH-1];

  // What the LLR unit needs of the carrier, from selection to the minima
  logic [LLR_SIDE_DEPTH-1:0][LLR_SIDE_WIDTH-1:0] llr_side_line;

  always_ff @(posedge detector_slot_clk) begin
    llr_side_line <= {llr_side_line[LLR_SIDE_DEPTH-2:0], select_z2_re, select_z2_im, select_r22_re,
                      select_r22_im, select_order, select_load0, select_load1, select_flags};
  end

  // First-stream candidates
  logic                      lanes_in_valid;
  logic [K-1:0]              cand_valid;
  logic [K-1:0][3:0]         cand_gray_i;
  logic [K-1:0][3:0]         cand_gray_q;
  logic [K-1:0][15:0]        cand_d1;
  logic [K-1:0][4:0]         cand_level_a;
  logic [K-1:0][4:0]         cand_level_b;
  logic signed [12:0]        row_z1;
  logic signed [9:0]         row_r12_re;
  logic signed [9:0]         row_r12_im;
  logic [12:0]               row_s2;
  logic [9:0]                row_r11;
  logic [11:0]               row_r11_x3;
  logic [12:0]               row_r11_x5;
  logic [12:0]               row_r11_x7;
  logic [2:0]                row_m;
  logic [7:0][13:0]          row_level_unscaled;
  logic [7:0][26:0]          row_level_scaled;
  logic [7:0][15:0]          select_counter_d1;
  logic [7:0]                select_counter_valid;

  cand_select #(
    .K(K),
    .TAG_WIDTH(1)
  ) u_cand_select (
    .clk(detector_clk),
    .rst_n(datapath_rst_n),
    .in_valid(select_valid),
    .in_tag(1'b0),
    .z2_re(select_z2_re),
    .z2_im(select_z2_im),
    .r22_re(select_r22_re),
    .r22_im(select_r22_im),
    .s1(scale_row2),
    .load_p(select_order ? select_load1 : select_load0),
    .z1_re(select_z1_re),
    .z1_im(select_z1_im),
    .r12_re(select_r12_re),
    .r12_im(select_r12_im),
    .r11(select_r11),
    .s2(scale_row1),
    .load_q(select_order ? select_load0 : select_load1),
    .out_valid(lanes_in_valid),
    .out_tag(),
    .lane_valid(cand_valid),
    .lane_gray_i(cand_gray_i),
    .lane_gray_q(cand_gray_q),
    .lane_d1(cand_d1),
    .lane_level_a(cand_level_a),
    .lane_level_b(cand_level_b),
    .row_z1(row_z1),
    .row_r12_re(row_r12_re),
    .row_r12_im(row_r12_im),
    .row_s2(row_s2),
    .row_r11(row_r11),
    .row_r11_x3(row_r11_x3),
    .row_r11_x5(row_r11_x5),
    .row_r11_x7(row_r11_x7),
    .row_m(row_m),
    .row_level_unscaled(row_level_unscaled),
    .row_level_scaled(row_level_scaled),
    .counter_d1(select_counter_d1),
    .counter_valid(select_counter_valid)
  );

  // Window substitutes, from selection to the minima. cand_select holds them in cycles 17 and
  // 18, so the line's last stage holds them in cycles 21 and 22 with the side line.
  localparam int COUNTER_DEPTH = LLR_SIDE_DEPTH - (SELECT_LATENCY + 2) / 2;

  logic [COUNTER_DEPTH-1:0][7:0][15:0] counter_d1_line;
  logic [COUNTER_DEPTH-1:0][7:0]       counter_valid_line;

  always_ff @(posedge detector_slot_clk) begin
    counter_d1_line <= {counter_d1_line[COUNTER_DEPTH-2:0], select_counter_d1};
    counter_valid_line <= {counter_valid_line[COUNTER_DEPTH-2:0], select_counter_valid};
  end

  // Lanes
  logic [K-1:0]                      lane_out_valid;
  logic [K-1:0]                      lane_valid;
  logic [K-1:0][15:0]                lane_d;
  logic [K-1:0][15:0]                lane_d1;
  logic [K-1:0][3:0][15:0]           lane_d_flip;
  logic [K-1:0][3:0]                 lane_p_gray;
  logic [K-1:0][3:0]                 lane_q_gray;
  logic [K-1:0][9:0]                 lane_e2_re;
  logic [K-1:0][9:0]                 lane_e2_im;

  for (genvar lane = 0; lane < K; lane++) begin : lanes
    cand_lane #(
      .TAG_WIDTH(1)
    ) u_lane (
      .clk(detector_clk),
      .rst_n(datapath_rst_n),
      .in_valid(lanes_in_valid),
      .in_tag(1'b0),
      .cand_valid(cand_valid[lane]),
      .cand_gray_i(cand_gray_i[lane]),
      .cand_gray_q(cand_gray_q[lane]),
      .cand_d1(cand_d1[lane]),
      .cand_level_a(cand_level_a[lane]),
      .cand_level_b(cand_level_b[lane]),
      .row_z1(row_z1),
      .row_r12_re(row_r12_re),
      .row_r12_im(row_r12_im),
      .row_s2(row_s2),
      .row_r11(row_r11),
      .row_r11_x3(row_r11_x3),
      .row_r11_x5(row_r11_x5),
      .row_r11_x7(row_r11_x7),
      .row_m(row_m),
      .row_level_unscaled(row_level_unscaled),
      .row_level_scaled(row_level_scaled),
      .out_valid(lane_out_valid[lane]),
      .out_tag(),
      .lane_valid(lane_valid[lane]),
      .d(lane_d[lane]),
      .d1(lane_d1[lane]),
      .d_flip(lane_d_flip[lane]),
      .p_gray(lane_p_gray[lane]),
      .q_gray(lane_q_gray[lane]),
      .e2_re(lane_e2_re[lane]),
      .e2_im(lane_e2_im[lane])
    );
  end

  // LLR minima; the side line's last stage holds the carrier in cycles 21 and 22
  logic signed [12:0]    llr_z2_re;
  logic signed [12:0]    llr_z2_im;
  logic signed [9:0]     llr_r22_re;
  logic signed [9:0]     llr_r22_im;
  logic                  llr_order;
  logic [3:0]            llr_load0;
  logic [3:0]            llr_load1;
  logic                  llr_first_in;
  logic                  llr_impulse;
  logic                  llr_first;

  assign {llr_z2_re, llr_z2_im, llr_r22_re, llr_r22_im, llr_order, llr_load0, llr_load1,
          llr_first_in, llr_impulse} = llr_side_line[LLR_SIDE_DEPTH-1];

  llr_maxlog #(
    .K(K),
    .TAG_WIDTH(1)
  ) u_llr_maxlog (
    .clk(detector_clk),
    .rst_n(datapath_rst_n),
    .in_valid(lane_out_valid[0]),
    .in_tag(llr_first_in),
    .lane_valid(lane_valid),
    .lane_d(lane_d),
    .lane_d1(lane_d1),
    .lane_d_flip(lane_d_flip),
    .lane_p_gray(lane_p_gray),
    .lane_q_gray(lane_q_gray),
    .lane_e2_re(lane_e2_re),
    .lane_e2_im(lane_e2_im),
    .counter_d1(counter_d1_line[COUNTER_DEPTH-1]),
    .counter_valid(counter_valid_line[COUNTER_DEPTH-1]),
    .z2_re(llr_z2_re),
    .z2_im(llr_z2_im),
    .r22_re(llr_r22_re),
    .r22_im(llr_r22_im),
    .load0(llr_load0),
    .load1(llr_load1),
    .order(llr_order),
    .impulse(llr_impulse),
    .llr_shift(llr_shift),
    .impulse_shift(impulse_shift),
    .out_valid(llr_valid),
    .out_tag(llr_first),
    .llr(llr_vector),
    .llr_count(llr_count),
    .e_row2(e_row2),
    .e_row1(e_row1)
  );

  // Copy combiner, told of each carrier two cycles before its LLRs
  logic        ahead_valid;
  logic        ahead_first;
  logic        packer_valid;
  logic [63:0] packer_vector;
  logic [4:0]  packer_count;
  logic        packer_first;
  logic        copy_host_done;
  logic [31:0] copy_host_read_data;

  always_ff @(posedge copy_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      ahead_valid <= 1'b0;
    end else begin
      ahead_valid <= lane_out_valid[0];
    end
  end

  always_ff @(posedge copy_clk) begin
    ahead_first <= llr_first_in;
  end

  copy_comb u_copy_comb (
    .clk(copy_clk),
    .rst_n(datapath_rst_n),
    .copy_enable(copy_enable),
    .copies(copies),
    .groups(groups),
    .copy_shift(copy_shift),
    .ahead_valid(ahead_valid),
    .ahead_first(ahead_first),
    .llr_valid(llr_valid),
    .llr_vector(llr_vector),
    .llr_count(llr_count),
    .llr_first(llr_first),
    .out_valid(packer_valid),
    .out_vector(packer_vector),
    .out_count(packer_count),
    .out_first(packer_first),
    .host_start(host_start && store_select == 2'd3),
    .host_write(store_write),
    .host_group(store_index[9:0]),
    .host_write_data(store_write_data[31:0]),
    .host_done(copy_host_done),
    .host_read_data(copy_host_read_data),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read_data(bist_read_data[11])
  );

  // Tone map estimator
  logic       tonemap_host_done;
  logic [7:0] tonemap_host_read_data;

  tonemap_est u_tonemap_est (
    .clk(tonemap_clk),
    .rst_n(datapath_rst_n),
    .slot_phase(slot_phase),
    .corr_1(corr_1),
    .corr_2(corr_2),
    .corr_4(corr_4),
    .corr_6(corr_6),
    .corr_8(corr_8),
    .th_1(th_1),
    .th_2(th_2),
    .th_4(th_4),
    .th_6(th_6),
    .th_8(th_8),
    .update_valid(update_valid),
    .update_carrier(update_carrier),
    .update_order(update_order),
    .update_load_row2(update_load_row2),
    .update_load_row1(update_load_row1),
    .update_gain_row2(update_gain_row2),
    .update_gain_row1(update_gain_row1),
    .update_threshold_row2(update_threshold_row2),
    .update_threshold_row1(update_threshold_row1),
    .update_noise_row2(update_noise_row2),
    .update_noise_row1(update_noise_row1),
    .host_start(host_start && store_select == 2'd2),
    .host_write(store_write),
    .host_index(store_index),
    .host_write_data(store_write_data[7:0]),
    .host_done(tonemap_host_done),
    .host_read_data(tonemap_host_read_data),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data[31:0]),
    .bist_read_data(tonemap_bist_read_data)
  );

  // Host access results
  assign store_done = chan_host_done || noise_host_done || tonemap_host_done || copy_host_done;

  always_comb begin
    case (store_select)
      2'd0: store_read_data = record;
      2'd1: store_read_data = {64'd0, noise_host_read_data};
      2'd2: store_read_data = {88'd0, tonemap_host_read_data};
      default: store_read_data = {64'd0, copy_host_read_data};
    endcase
  end

  // Output link
  logic tx_overflow;
  logic tx_dropped;

  tx_link u_tx_link (
    .core_clk(core_root),
    .datapath_rst_n(datapath_rst_n),
    .fifo_core_rst_n(fifo_core_rst_n),
    .llr_valid(packer_valid),
    .llr_vector(packer_vector),
    .llr_count(packer_count),
    .symbol_first(packer_first),
    .overflow(tx_overflow),
    .dropped(tx_dropped),
    .busy(packer_busy),
    .link_clk(link_root),
    .fifo_link_rst_n(fifo_link_rst_n),
    .test_mode(test_mode),
    .tx_clk(tx_clk),
    .tx_data(tx_data),
    .tx_frame(tx_frame),
    .tx_valid(tx_valid)
  );

  assign overflow = rx_overflow || tx_overflow;
  assign drop_increment = {1'b0, rx_drop_increment} + {1'b0, frame_drop_count} + {3'd0, tx_dropped};

endmodule
