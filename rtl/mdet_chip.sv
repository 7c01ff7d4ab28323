// Hayle-MDET die: pad ring around mdet_core
module mdet_chip (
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

  logic        core_clk_in;
  logic        rst_n_in;
  logic        rx_clk_in;
  logic [23:0] rx_data_in;
  logic        rx_frame_in;
  logic        rx_valid_in;
  logic        rx_impulse_in;
  logic        tx_clk_out;
  logic [31:0] tx_data_out;
  logic        tx_frame_out;
  logic        tx_valid_out;
  logic        spi_sclk_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        irq_out;
  logic        jtag_tck_in;
  logic        jtag_tms_in;
  logic        jtag_tdi_in;
  logic        jtag_tdo_out;

  // Clocks and reset, north
  pad_in u_pad_core_clk (.pad(core_clk), .core(core_clk_in));
  pad_in u_pad_rst_n (.pad(rst_n), .core(rst_n_in));

  // Input link, west and north
  pad_in u_pad_rx_clk (.pad(rx_clk), .core(rx_clk_in));
  pad_in u_pad_rx_data_0 (.pad(rx_data[0]), .core(rx_data_in[0]));
  pad_in u_pad_rx_data_1 (.pad(rx_data[1]), .core(rx_data_in[1]));
  pad_in u_pad_rx_data_2 (.pad(rx_data[2]), .core(rx_data_in[2]));
  pad_in u_pad_rx_data_3 (.pad(rx_data[3]), .core(rx_data_in[3]));
  pad_in u_pad_rx_data_4 (.pad(rx_data[4]), .core(rx_data_in[4]));
  pad_in u_pad_rx_data_5 (.pad(rx_data[5]), .core(rx_data_in[5]));
  pad_in u_pad_rx_data_6 (.pad(rx_data[6]), .core(rx_data_in[6]));
  pad_in u_pad_rx_data_7 (.pad(rx_data[7]), .core(rx_data_in[7]));
  pad_in u_pad_rx_data_8 (.pad(rx_data[8]), .core(rx_data_in[8]));
  pad_in u_pad_rx_data_9 (.pad(rx_data[9]), .core(rx_data_in[9]));
  pad_in u_pad_rx_data_10 (.pad(rx_data[10]), .core(rx_data_in[10]));
  pad_in u_pad_rx_data_11 (.pad(rx_data[11]), .core(rx_data_in[11]));
  pad_in u_pad_rx_data_12 (.pad(rx_data[12]), .core(rx_data_in[12]));
  pad_in u_pad_rx_data_13 (.pad(rx_data[13]), .core(rx_data_in[13]));
  pad_in u_pad_rx_data_14 (.pad(rx_data[14]), .core(rx_data_in[14]));
  pad_in u_pad_rx_data_15 (.pad(rx_data[15]), .core(rx_data_in[15]));
  pad_in u_pad_rx_data_16 (.pad(rx_data[16]), .core(rx_data_in[16]));
  pad_in u_pad_rx_data_17 (.pad(rx_data[17]), .core(rx_data_in[17]));
  pad_in u_pad_rx_data_18 (.pad(rx_data[18]), .core(rx_data_in[18]));
  pad_in u_pad_rx_data_19 (.pad(rx_data[19]), .core(rx_data_in[19]));
  pad_in u_pad_rx_data_20 (.pad(rx_data[20]), .core(rx_data_in[20]));
  pad_in u_pad_rx_data_21 (.pad(rx_data[21]), .core(rx_data_in[21]));
  pad_in u_pad_rx_data_22 (.pad(rx_data[22]), .core(rx_data_in[22]));
  pad_in u_pad_rx_data_23 (.pad(rx_data[23]), .core(rx_data_in[23]));
  pad_in u_pad_rx_frame (.pad(rx_frame), .core(rx_frame_in));
  pad_in u_pad_rx_valid (.pad(rx_valid), .core(rx_valid_in));
  pad_in u_pad_rx_impulse (.pad(rx_impulse), .core(rx_impulse_in));

  // Output link, east and south
  pad_out u_pad_tx_clk (.core(tx_clk_out), .pad(tx_clk));
  pad_out u_pad_tx_data_0 (.core(tx_data_out[0]), .pad(tx_data[0]));
  pad_out u_pad_tx_data_1 (.core(tx_data_out[1]), .pad(tx_data[1]));
  pad_out u_pad_tx_data_2 (.core(tx_data_out[2]), .pad(tx_data[2]));
  pad_out u_pad_tx_data_3 (.core(tx_data_out[3]), .pad(tx_data[3]));
  pad_out u_pad_tx_data_4 (.core(tx_data_out[4]), .pad(tx_data[4]));
  pad_out u_pad_tx_data_5 (.core(tx_data_out[5]), .pad(tx_data[5]));
  pad_out u_pad_tx_data_6 (.core(tx_data_out[6]), .pad(tx_data[6]));
  pad_out u_pad_tx_data_7 (.core(tx_data_out[7]), .pad(tx_data[7]));
  pad_out u_pad_tx_data_8 (.core(tx_data_out[8]), .pad(tx_data[8]));
  pad_out u_pad_tx_data_9 (.core(tx_data_out[9]), .pad(tx_data[9]));
  pad_out u_pad_tx_data_10 (.core(tx_data_out[10]), .pad(tx_data[10]));
  pad_out u_pad_tx_data_11 (.core(tx_data_out[11]), .pad(tx_data[11]));
  pad_out u_pad_tx_data_12 (.core(tx_data_out[12]), .pad(tx_data[12]));
  pad_out u_pad_tx_data_13 (.core(tx_data_out[13]), .pad(tx_data[13]));
  pad_out u_pad_tx_data_14 (.core(tx_data_out[14]), .pad(tx_data[14]));
  pad_out u_pad_tx_data_15 (.core(tx_data_out[15]), .pad(tx_data[15]));
  pad_out u_pad_tx_data_16 (.core(tx_data_out[16]), .pad(tx_data[16]));
  pad_out u_pad_tx_data_17 (.core(tx_data_out[17]), .pad(tx_data[17]));
  pad_out u_pad_tx_data_18 (.core(tx_data_out[18]), .pad(tx_data[18]));
  pad_out u_pad_tx_data_19 (.core(tx_data_out[19]), .pad(tx_data[19]));
  pad_out u_pad_tx_data_20 (.core(tx_data_out[20]), .pad(tx_data[20]));
  pad_out u_pad_tx_data_21 (.core(tx_data_out[21]), .pad(tx_data[21]));
  pad_out u_pad_tx_data_22 (.core(tx_data_out[22]), .pad(tx_data[22]));
  pad_out u_pad_tx_data_23 (.core(tx_data_out[23]), .pad(tx_data[23]));
  pad_out u_pad_tx_data_24 (.core(tx_data_out[24]), .pad(tx_data[24]));
  pad_out u_pad_tx_data_25 (.core(tx_data_out[25]), .pad(tx_data[25]));
  pad_out u_pad_tx_data_26 (.core(tx_data_out[26]), .pad(tx_data[26]));
  pad_out u_pad_tx_data_27 (.core(tx_data_out[27]), .pad(tx_data[27]));
  pad_out u_pad_tx_data_28 (.core(tx_data_out[28]), .pad(tx_data[28]));
  pad_out u_pad_tx_data_29 (.core(tx_data_out[29]), .pad(tx_data[29]));
  pad_out u_pad_tx_data_30 (.core(tx_data_out[30]), .pad(tx_data[30]));
  pad_out u_pad_tx_data_31 (.core(tx_data_out[31]), .pad(tx_data[31]));
  pad_out u_pad_tx_frame (.core(tx_frame_out), .pad(tx_frame));
  pad_out u_pad_tx_valid (.core(tx_valid_out), .pad(tx_valid));

  // SPI and interrupt, north
  pad_in u_pad_spi_sclk (.pad(spi_sclk), .core(spi_sclk_in));
  pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(spi_cs_n_in));
  pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(spi_mosi_in));
  pad_out u_pad_spi_miso (.core(spi_miso_out), .pad(spi_miso));
  pad_out u_pad_irq (.core(irq_out), .pad(irq));

  // JTAG, south
  pad_in u_pad_jtag_tck (.pad(jtag_tck), .core(jtag_tck_in));
  pad_in u_pad_jtag_tms (.pad(jtag_tms), .core(jtag_tms_in));
  pad_in u_pad_jtag_tdi (.pad(jtag_tdi), .core(jtag_tdi_in));
  pad_out u_pad_jtag_tdo (.core(jtag_tdo_out), .pad(jtag_tdo));

  // Supply pads
  (* keep *) pad_vdd u_vdd_west ();
  (* keep *) pad_vss u_vss_west ();
  (* keep *) pad_iovdd u_iovdd_west ();
  (* keep *) pad_iovss u_iovss_west ();
  (* keep *) pad_vdd u_vdd_north_0 ();
  (* keep *) pad_vdd u_vdd_north_1 ();
  (* keep *) pad_vss u_vss_north_0 ();
  (* keep *) pad_vss u_vss_north_1 ();
  (* keep *) pad_iovdd u_iovdd_north_0 ();
  (* keep *) pad_iovdd u_iovdd_north_1 ();
  (* keep *) pad_iovss u_iovss_north ();
  (* keep *) pad_vdd u_vdd_east ();
  (* keep *) pad_vss u_vss_east ();
  (* keep *) pad_iovss u_iovss_east ();
  (* keep *) pad_vdd u_vdd_south ();
  (* keep *) pad_vss u_vss_south ();
  (* keep *) pad_iovdd u_iovdd_south ();
  (* keep *) pad_iovss u_iovss_south ();

  // Core
  mdet_core u_core (
    .core_clk(core_clk_in),
    .rst_n(rst_n_in),
    .rx_clk(rx_clk_in),
    .rx_data(rx_data_in),
    .rx_frame(rx_frame_in),
    .rx_valid(rx_valid_in),
    .rx_impulse(rx_impulse_in),
    .tx_clk(tx_clk_out),
    .tx_data(tx_data_out),
    .tx_frame(tx_frame_out),
    .tx_valid(tx_valid_out),
    .spi_sclk(spi_sclk_in),
    .spi_cs_n(spi_cs_n_in),
    .spi_mosi(spi_mosi_in),
    .spi_miso(spi_miso_out),
    .irq(irq_out),
    .jtag_tck(jtag_tck_in),
    .jtag_tms(jtag_tms_in),
    .jtag_tdi(jtag_tdi_in),
    .jtag_tdo(jtag_tdo_out)
  );

endmodule
