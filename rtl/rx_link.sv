// Input link capture and framing on link_clk.
// We capture the pads in flops and write a word to the rx FIFO only while the link is in frame.
// After any reset, and after an rx FIFO overflow, words are dropped until the next rx_frame, so a
// carrier is never split. Dropped words are counted in a Gray counter that core_clk samples
// through a synchronizer and turns into a per-cycle increment. The drop and overflow events
// are registered once before the counters use them, because the FIFO's write side and in_frame
// clear on resets that assert at any time against link_clk.
module rx_link (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_count_rst_n,
  input  logic [23:0] rx_data,
  input  logic        rx_frame,
  input  logic        rx_valid,
  input  logic        rx_impulse,
  output logic        fifo_write_enable,
  output logic [25:0] fifo_write_data,
  input  logic        fifo_write_ready,
  input  logic        fifo_write_active,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [2:0]  drop_increment,
  output logic        overflow
);

  // Pad capture
  logic        word_valid;
  logic        word_frame;
  logic        word_impulse;
  logic [23:0] word_data;

  // Words during link_reset must still be seen here, so that they are counted as dropped
  always_ff @(posedge link_clk or negedge link_count_rst_n) begin
    if (!link_count_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rx_valid;
    end
  end

  always_ff @(posedge link_clk) begin
    word_frame <= rx_frame;
    word_impulse <= rx_impulse;
    word_data <= rx_data;
  end

  // Framing
  logic in_frame;
  logic word_kept;
  logic word_dropped;
  logic word_overflow;

  assign word_kept = word_valid & (in_frame | word_frame);
  assign fifo_write_enable = word_kept & fifo_write_ready;
  assign fifo_write_data = {word_impulse, word_frame, word_data};
  assign word_dropped = word_valid & ~fifo_write_enable;
  assign word_overflow = word_kept & fifo_write_active & ~fifo_write_ready;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      in_frame <= 1'b0;
    end else if (!fifo_write_active || word_overflow) begin
      in_frame <= 1'b0;
    end else if (word_valid && word_frame) begin
      in_frame <= 1'b1;
    end
  end

  // Drop and overflow counts, link side
  // An overflow seen in the cycle that the write side enters reset may be a glitch of its
  // clearing pointers, so it counts only if the write side is still active one cycle later.
  logic       drop_event;
  logic       overflow_event;
  logic [2:0] drop_binary;
  logic [2:0] drop_binary_next;
  logic [2:0] drop_gray;
  logic       overflow_toggle;

  assign drop_binary_next = drop_binary + 3'd1;

  always_ff @(posedge link_clk or negedge link_count_rst_n) begin
    if (!link_count_rst_n) begin
      drop_event <= 1'b0;
      overflow_event <= 1'b0;
      drop_binary <= '0;
      drop_gray <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      drop_event <= word_dropped;
      overflow_event <= word_overflow;
      if (drop_event) begin
        drop_binary <= drop_binary_next;
        drop_gray <= drop_binary_next ^ (drop_binary_next >> 1);
      end
      if (overflow_event && fifo_write_active) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // Drop and overflow counts, core side
  logic [2:0] drop_gray_seen;
  logic [2:0] drop_seen;
  logic [2:0] drop_previous;
  logic       overflow_seen;
  logic       overflow_previous;

  sync_2ff #(.WIDTH(3)) u_drop_sync (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .data_in(drop_gray),
    .data_out(drop_gray_seen)
  );

  sync_2ff u_overflow_sync (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .data_in(overflow_toggle),
    .data_out(overflow_seen)
  );

  assign drop_seen[2] = drop_gray_seen[2];
  assign drop_seen[1] = drop_gray_seen[2] ^ drop_gray_seen[1];
  assign drop_seen[0] = drop_gray_seen[2] ^ drop_gray_seen[1] ^ drop_gray_seen[0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_previous <= '0;
      drop_increment <= '0;
      overflow_previous <= 1'b0;
      overflow <= 1'b0;
    end else begin
      drop_previous <= drop_seen;
      drop_increment <= drop_seen - drop_previous;
      overflow_previous <= overflow_seen;
      overflow <= overflow_seen ^ overflow_previous;
    end
  end

endmodule
