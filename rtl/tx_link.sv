// Output link: LLR packer on core_clk, tx FIFO and output registers on link_clk.
// A carrier's LLRs are registered and written as one word (up to 8 LLRs) or as two words on
// consecutive cycles. Carriers come at most once per slot, so the second word can come from the
// same register. The link side launches a word whenever the FIFO has one and drives 0 otherwise.
module tx_link (
  input  logic        core_clk,
  input  logic        datapath_rst_n,
  input  logic        fifo_core_rst_n,
  input  logic        llr_valid,
  input  logic [63:0] llr_vector,
  input  logic [4:0]  llr_count,
  input  logic        symbol_first,
  output logic        overflow,
  output logic        dropped,
  output logic        busy,
  input  logic        link_clk,
  input  logic        fifo_link_rst_n,
  input  logic        test_mode,
  output logic        tx_clk,
  output logic [31:0] tx_data,
  output logic        tx_frame,
  output logic        tx_valid
);

  // Unused nibbles
  logic [63:0] llr_masked;

  for (genvar index = 0; index < 16; index++) begin : nibble_mask
    assign llr_masked[4*index +: 4] = (llr_count > index) ? llr_vector[4*index +: 4] : 4'd0;
  end

  // Carrier register
  logic        carrier_valid;
  logic        carrier_two_words;
  logic        carrier_frame;
  logic [63:0] carrier_llr;
  logic        frame_pending;
  logic        frame_flag;
  logic        llr_present;
  logic        second_pending;
  logic        first_written;
  logic        fifo_write_ready;
  logic        fifo_write_active;

  assign frame_flag = symbol_first | frame_pending;
  assign llr_present = llr_count != 5'd0;

  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      carrier_valid <= 1'b0;
      second_pending <= 1'b0;
      first_written <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      carrier_valid <= llr_valid & llr_present;
      second_pending <= carrier_valid & carrier_two_words;
      first_written <= fifo_write_ready;
      if (llr_valid) begin
        frame_pending <= frame_flag & ~llr_present;
      end
    end
  end

  // The carrier register is clocked only when a carrier arrives, to keep it quiet while idle
  logic carrier_clock;

  clock_gate u_carrier_gate (
    .clock(core_clk),
    .enable(llr_valid),
    .test_enable(test_mode),
    .gated_clock(carrier_clock)
  );

  always_ff @(posedge carrier_clock) begin
    carrier_llr <= llr_masked;
    carrier_two_words <= llr_count > 5'd8;
    carrier_frame <= frame_flag;
  end

  // Word writes
  logic        word_request;
  logic        word_write;
  logic [32:0] word;

  // A second word whose first was refused is dropped too, so that the baseband never takes
  // LLRs 8 to 15 for a carrier's first word
  assign word_request = carrier_valid | second_pending;
  assign word_write = carrier_valid | (second_pending & first_written);
  assign word = second_pending ? {1'b0, carrier_llr[63:32]} : {carrier_frame, carrier_llr[31:0]};

  // A word refused while the FIFO is in reset counts as dropped but is no overflow
  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      dropped <= 1'b0;
      overflow <= 1'b0;
    end else begin
      dropped <= word_request & ~(word_write & fifo_write_ready);
      overflow <= word_write & fifo_write_active & ~fifo_write_ready;
    end
  end

  assign busy = word_request;

  // tx FIFO
  logic        fifo_read_valid;
  logic [32:0] fifo_read_data;

  async_fifo #(
    .WIDTH(33),
    .DEPTH_LOG2(5)
  ) u_fifo (
    .test_mode(test_mode),
    .write_clk(core_clk),
    .write_rst_n(fifo_core_rst_n),
    .write_enable(word_write),
    .write_data(word),
    .write_ready(fifo_write_ready),
    .write_active(fifo_write_active),
    .read_clk(link_clk),
    .read_rst_n(fifo_link_rst_n),
    .read_enable(fifo_read_valid),
    .read_valid(fifo_read_valid),
    .read_data(fifo_read_data)
  );

  // Output registers
  // They launch on the falling edge of link_clk, half a link cycle after the FIFO's read side,
  // so that the words lag the forwarded tx_clk at the pins by about half a cycle: the forwarded
  // clock's own path is longer than the data's, and a rising-edge launch left the data ahead
  // of the clock. They stay off the scan chain, which shifts on rising edges only.
  // They share the FIFO read side's reset, so that a reset which clears the read pointers
  // clears them in the same instant, and no half-changed read word is captured.
  always_ff @(negedge link_clk or negedge fifo_link_rst_n) begin
    if (!fifo_link_rst_n) begin
      tx_valid <= 1'b0;
      tx_frame <= 1'b0;
      tx_data <= '0;
    end else begin
      tx_valid <= fifo_read_valid;
      tx_frame <= fifo_read_valid & fifo_read_data[32];
      tx_data <= fifo_read_valid ? fifo_read_data[31:0] : 32'd0;
    end
  end

  // Forwarded clock
  clock_forward u_clock_forward (
    .clock(link_clk),
    .test_mode(test_mode),
    .forwarded_clock(tx_clk)
  );

endmodule
