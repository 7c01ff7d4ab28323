// Four-state reset check: control outputs known once rst_n is released
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 8.695 / 2.0;
  localparam real LINK_HALF_NS = 10.0 / 2.0;
  localparam real TCK_HALF_NS = 50.0 / 2.0;
  localparam real RESET_NS = 400.0;
  localparam real WATCH_NS = 4000.0;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic [23:0] rx_data = '0;
  logic rx_frame = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_impulse = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire tx_clk;
  wire [31:0] tx_data;
  wire tx_frame;
  wire tx_valid;
  wire spi_miso;
  wire irq;
  wire jtag_tdo;

  mdet_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .rx_clk(rx_clk),
    .rx_data(rx_data),
    .rx_frame(rx_frame),
    .rx_valid(rx_valid),
    .rx_impulse(rx_impulse),
    .tx_clk(tx_clk),
    .tx_data(tx_data),
    .tx_frame(tx_frame),
    .tx_valid(tx_valid),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(LINK_HALF_NS) rx_clk = ~rx_clk;
  always #(TCK_HALF_NS) jtag_tck = ~jtag_tck;

  // Outputs in one word, names in the same order
  localparam int OUTPUTS = 6;
  wire [OUTPUTS-1:0] watched = {tx_valid, tx_frame, tx_clk, spi_miso, irq, jtag_tdo};
  string names[OUTPUTS] = '{"tx_valid", "tx_frame", "tx_clk", "spi_miso", "irq", "jtag_tdo"};
  bit watching = 1'b0;
  int unknown_samples[OUTPUTS];
  real first_unknown_ns[OUTPUTS];
  int failures = 0;

  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (watched[OUTPUTS - 1 - index] !== 1'b0 && watched[OUTPUTS - 1 - index] !== 1'b1) begin
        if (unknown_samples[index] == 0) begin
          first_unknown_ns[index] = $realtime;
        end
        unknown_samples[index]++;
      end
    end
  endtask

  // Every clock edge after release is a sample point
  always @(core_clk or rx_clk or jtag_tck) begin
    if (watching) begin
      #0.001 sample();
    end
  end

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    watching = 1'b1;
    sample();
    #(WATCH_NS);
    watching = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("RESET FAIL %s unknown in %0d samples, first at %0.3f ns (release at %0.1f ns)",
                 names[index], unknown_samples[index], first_unknown_ns[index], RESET_NS);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("RESET PASS %0d control outputs known for %0.0f ns after release", OUTPUTS, WATCH_NS);
    end
    $finish;
  end

endmodule
