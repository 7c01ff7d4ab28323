// noise_track against its mutant. With SPECIFIED set, the tracker sees the slot rhythm that
// frame_ctrl and the noise clock gate give it, host accesses and fills only with the pipeline
// empty, and a write flag that regs holds through an access. Without it, those are free.
module noise_track_env #(
  parameter bit SPECIFIED = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_request,
  input  logic        phase_slip,
  input  logic        phase_free,
  input  logic [10:0] issue_carrier,
  input  logic        issue_impulse,
  input  logic        record_order,
  input  logic [3:0]  record_load0,
  input  logic [3:0]  record_load1,
  input  logic [9:0]  record_r11,
  input  logic [9:0]  record_r22_re,
  input  logic [9:0]  record_r22_im,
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
  input  logic        residual_valid,
  input  logic [15:0] residual_row2,
  input  logic [15:0] residual_row1,
  input  logic        host_start,
  input  logic        host_write,
  input  logic [10:0] host_index,
  input  logic [31:0] host_write_data,
  input  logic        fill_start,
  input  logic        bist_enable,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_data
);

  localparam int NOISE_WINDOW = 26;

  // Slot phase at the tracker's clock edges. It alternates on every edge, except after a gap
  // of the gated clock, which can only come once the window of the last data issue has closed
  // or a reset has ended it. A gap of an odd number of cycles shows as a repeated phase.
  logic       phase;
  logic       slot_phase;
  logic [4:0] quiet_edges;
  logic       issue_valid;
  logic       access_pending;

  assign slot_phase = SPECIFIED ? phase : phase_free;
  assign issue_valid = issue_request && !(SPECIFIED && (phase || access_pending));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      quiet_edges <= 5'(NOISE_WINDOW);
    end else begin
      if (issue_valid) begin
        quiet_edges <= 5'd0;
      end else if (quiet_edges != 5'(NOISE_WINDOW)) begin
        quiet_edges <= quiet_edges + 5'd1;
      end
      if (!(phase_slip && quiet_edges == 5'(NOISE_WINDOW) && !issue_valid)) begin
        phase <= !phase;
      end
    end
  end

  // Both copies
  logic [12:0] scale_row2 [2];
  logic [12:0] scale_row1 [2];
  logic        update_valid [2];
  logic [10:0] update_carrier [2];
  logic        update_order [2];
  logic [3:0]  update_load_row2 [2];
  logic [3:0]  update_load_row1 [2];
  logic [19:0] update_gain_row2 [2];
  logic [19:0] update_gain_row1 [2];
  logic [16:0] update_threshold_row2 [2];
  logic [16:0] update_threshold_row1 [2];
  logic [15:0] update_noise_row2 [2];
  logic [15:0] update_noise_row1 [2];
  logic        host_done [2];
  logic [31:0] host_read_data [2];
  logic        fill_done [2];
  logic [63:0] bist_read_data_0 [2];
  logic [63:0] bist_read_data_1 [2];

  // A host request loads regs' write flag, which then holds until the access is done. frame_ctrl
  // starts the access two cycles later, only with the pipeline empty, and holds symbols back
  // until the tracker answers. A fill also starts only with the pipeline empty.
  logic       write_held;
  logic [1:0] request_pipe;
  logic       access_open;
  logic       start_tracker;
  logic       fill_tracker;
  logic       tracker_write;

  assign start_tracker = SPECIFIED ? request_pipe[1] : host_start;
  assign fill_tracker = fill_start && (!SPECIFIED || (quiet_edges == 5'(NOISE_WINDOW)
                                                      && request_pipe == 2'd0 && !access_open));
  assign tracker_write = SPECIFIED ? write_held : host_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_held <= 1'b0;
      request_pipe <= 2'd0;
      access_open <= 1'b0;
    end else begin
      request_pipe <= {request_pipe[0], host_start && quiet_edges == 5'(NOISE_WINDOW)
                       && !issue_request && request_pipe == 2'd0 && !access_open && !fill_start};
      if (host_start && quiet_edges == 5'(NOISE_WINDOW) && !issue_request && request_pipe == 2'd0
          && !access_open && !fill_start) begin
        write_held <= host_write;
      end
      if (start_tracker) begin
        access_open <= 1'b1;
      end else if (host_done[0]) begin
        access_open <= 1'b0;
      end
    end
  end

  assign access_pending = request_pipe != 2'd0 || access_open;

  noise_track u_design (
    .clk, .rst_n, .test_mode(1'b0), .slot_phase, .issue_valid, .issue_carrier, .issue_impulse,
    .record_order, .record_load0, .record_load1, .record_r11, .record_r22_re, .record_r22_im,
    .corr_1, .corr_2, .corr_4, .corr_6, .corr_8, .sat_1, .sat_2, .sat_4, .sat_6, .sat_8,
    .noise_shift, .noise_fill,
    .scale_row2(scale_row2[0]), .scale_row1(scale_row1[0]),
    .residual_valid, .residual_row2, .residual_row1,
    .update_valid(update_valid[0]), .update_carrier(update_carrier[0]), .update_order(update_order[0]),
    .update_load_row2(update_load_row2[0]), .update_load_row1(update_load_row1[0]),
    .update_gain_row2(update_gain_row2[0]), .update_gain_row1(update_gain_row1[0]),
    .update_threshold_row2(update_threshold_row2[0]), .update_threshold_row1(update_threshold_row1[0]),
    .update_noise_row2(update_noise_row2[0]), .update_noise_row1(update_noise_row1[0]),
    .host_start(start_tracker), .host_write(tracker_write), .host_index, .host_write_data,
    .host_done(host_done[0]), .host_read_data(host_read_data[0]), .fill_start(fill_tracker), .fill_done(fill_done[0]),
    .bist_enable, .bist_select, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_read_data_0(bist_read_data_0[0]), .bist_read_data_1(bist_read_data_1[0])
  );

  noise_track_mutant u_mutant (
    .clk, .rst_n, .test_mode(1'b0), .slot_phase, .issue_valid, .issue_carrier, .issue_impulse,
    .record_order, .record_load0, .record_load1, .record_r11, .record_r22_re, .record_r22_im,
    .corr_1, .corr_2, .corr_4, .corr_6, .corr_8, .sat_1, .sat_2, .sat_4, .sat_6, .sat_8,
    .noise_shift, .noise_fill,
    .scale_row2(scale_row2[1]), .scale_row1(scale_row1[1]),
    .residual_valid, .residual_row2, .residual_row1,
    .update_valid(update_valid[1]), .update_carrier(update_carrier[1]), .update_order(update_order[1]),
    .update_load_row2(update_load_row2[1]), .update_load_row1(update_load_row1[1]),
    .update_gain_row2(update_gain_row2[1]), .update_gain_row1(update_gain_row1[1]),
    .update_threshold_row2(update_threshold_row2[1]), .update_threshold_row1(update_threshold_row1[1]),
    .update_noise_row2(update_noise_row2[1]), .update_noise_row1(update_noise_row1[1]),
    .host_start(start_tracker), .host_write(tracker_write), .host_index, .host_write_data,
    .host_done(host_done[1]), .host_read_data(host_read_data[1]), .fill_start(fill_tracker), .fill_done(fill_done[1]),
    .bist_enable, .bist_select, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_read_data_0(bist_read_data_0[1]), .bist_read_data_1(bist_read_data_1[1])
  );

  // Every output in every cycle
  always_comb begin
    assert (scale_row2[0] == scale_row2[1]);
    assert (scale_row1[0] == scale_row1[1]);
    assert (update_valid[0] == update_valid[1]);
    assert (update_carrier[0] == update_carrier[1]);
    assert (update_order[0] == update_order[1]);
    assert (update_load_row2[0] == update_load_row2[1]);
    assert (update_load_row1[0] == update_load_row1[1]);
    assert (update_gain_row2[0] == update_gain_row2[1]);
    assert (update_gain_row1[0] == update_gain_row1[1]);
    assert (update_threshold_row2[0] == update_threshold_row2[1]);
    assert (update_threshold_row1[0] == update_threshold_row1[1]);
    assert (update_noise_row2[0] == update_noise_row2[1]);
    assert (update_noise_row1[0] == update_noise_row1[1]);
    assert (host_done[0] == host_done[1]);
    assert (host_read_data[0] == host_read_data[1]);
    assert (fill_done[0] == fill_done[1]);
    assert (bist_read_data_0[0] == bist_read_data_0[1]);
    assert (bist_read_data_1[0] == bist_read_data_1[1]);
  end

endmodule
