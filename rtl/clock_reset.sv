// Root clocks and the reset of every domain.
// In test mode both roots take tck through the scan clock gate, so only the edges that the TAP
// enables reach the flops. Each reset combines rst_n with the register bits it obeys, asserts
// asynchronously and is released in its own domain by a reset_sync, which also holds it off in
// test mode. We leave the TAP reset unmasked because rst_n is the only way out of a test mode.
module clock_reset (
  input  logic core_clk_pad,
  input  logic rx_clk_pad,
  input  logic jtag_tck,
  input  logic rst_n_pad,
  input  logic test_mode,
  input  logic scan_clock_enable,
  input  logic link_reset,
  input  logic datapath_reset,
  output logic core_clk,
  output logic link_clk,
  output logic core_rst_n,
  output logic datapath_rst_n,
  output logic fifo_core_rst_n,
  output logic link_rst_n,
  output logic link_count_rst_n,
  output logic fifo_link_rst_n,
  output logic tck_rst_n
);

  logic scan_clk;

  // Scan clock
  clock_gate u_scan_gate (
    .clock(jtag_tck),
    .enable(scan_clock_enable),
    .test_enable(1'b0),
    .gated_clock(scan_clk)
  );

  // Root muxes
  clock_mux u_core_mux (
    .clock_0(core_clk_pad),
    .clock_1(scan_clk),
    .select(test_mode),
    .clock(core_clk)
  );

  clock_mux u_link_mux (
    .clock_0(rx_clk_pad),
    .clock_1(scan_clk),
    .select(test_mode),
    .clock(link_clk)
  );

  // Reset requests
  logic datapath_request_n;
  logic link_request_n;
  logic fifo_request_n;

  assign datapath_request_n = rst_n_pad & ~datapath_reset;
  assign link_request_n = rst_n_pad & ~link_reset;
  assign fifo_request_n = rst_n_pad & ~datapath_reset & ~link_reset;

  // core_clk domain
  reset_sync u_core_sync (
    .clock(core_clk),
    .reset_in_n(rst_n_pad),
    .test_mode(test_mode),
    .reset_out_n(core_rst_n)
  );

  reset_sync u_datapath_sync (
    .clock(core_clk),
    .reset_in_n(datapath_request_n),
    .test_mode(test_mode),
    .reset_out_n(datapath_rst_n)
  );

  reset_sync u_fifo_core_sync (
    .clock(core_clk),
    .reset_in_n(fifo_request_n),
    .test_mode(test_mode),
    .reset_out_n(fifo_core_rst_n)
  );

  // link_clk domain
  reset_sync u_link_sync (
    .clock(link_clk),
    .reset_in_n(link_request_n),
    .test_mode(test_mode),
    .reset_out_n(link_rst_n)
  );

  reset_sync u_link_count_sync (
    .clock(link_clk),
    .reset_in_n(rst_n_pad),
    .test_mode(test_mode),
    .reset_out_n(link_count_rst_n)
  );

  reset_sync u_fifo_link_sync (
    .clock(link_clk),
    .reset_in_n(fifo_request_n),
    .test_mode(test_mode),
    .reset_out_n(fifo_link_rst_n)
  );

  // TAP reset, never masked
  reset_sync u_tck_sync (
    .clock(jtag_tck),
    .reset_in_n(rst_n_pad),
    .test_mode(1'b0),
    .reset_out_n(tck_rst_n)
  );

endmodule
