// Activity windows of the chip netlist, idle link or full-band traffic, for the idle power check
`timescale 1ns/1ps

module idle_power_tb;

  localparam logic [6:0] REG_ID        = 7'h00;
  localparam logic [6:0] REG_STATUS    = 7'h02;
  localparam logic [6:0] REG_STORE_CMD = 7'h14;
  localparam logic [31:0] CHIP_ID      = 32'h4D44_0001;
  localparam int ST_REFUSED   = 3;
  localparam int ST_FILL_DONE = 5;

  localparam int RX_DEPTH    = 65536;
  localparam int TX_DEPTH    = 65536;
  localparam int SETUP_DEPTH = 256;

  // Pin timing as in mdet_chip_tb
  localparam real RX_HALF_NS  = 5.0;
  localparam real RX_START_NS = 3.7;
  localparam real RX_DRIVE_NS = 2.0;
  localparam real SPI_HALF_NS = 50.0;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rx_clk = 1'b0;
  logic [23:0] rx_data = '0;
  logic        rx_frame = 1'b0;
  logic        rx_valid = 1'b0;
  logic        rx_impulse = 1'b0;
  wire         tx_clk;
  wire  [31:0] tx_data;
  wire         tx_frame;
  wire         tx_valid;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;

  mdet_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .rx_clk     (rx_clk),
    .rx_data    (rx_data),
    .rx_frame   (rx_frame),
    .rx_valid   (rx_valid),
    .rx_impulse (rx_impulse),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tx_frame   (tx_frame),
    .tx_valid   (tx_valid),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .jtag_tck   (jtag_tck),
    .jtag_tms   (jtag_tms),
    .jtag_tdi   (jtag_tdi),
    .jtag_tdo   (jtag_tdo)
  );

  // Run settings
  string scenario = "idle";
  string case_dir = "tests/cases/workload/";
  string dump_file = "activity.vcd";
  real   period_ns = 8.695;
  real   settle_ns = 2000.0;
  real   window_ns = 5000.0;
  int    lead_words = 1000;

  logic [31:0] rx_words [RX_DEPTH];
  logic [35:0] tx_words [TX_DEPTH];
  logic [39:0] setup_words [SETUP_DEPTH];
  int rx_count = 0;
  int tx_count = 0;
  int setup_count = 0;
  int first_data_word = -1;
  int source_index = -1;

  bit  sink_on = 1'b0;
  bit  in_window = 1'b0;
  int  sink_ptr = 0;
  int  window_words = 0;
  real window_start_ns = 0.0;

  task automatic fail(input string message);
    $display("IDLE FAIL %s (at %0.3f ns)", message, $realtime);
    $finish;
    forever #(1000.0);
  endtask

  // Clocks
  initial begin
    real high_ns;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #(RX_START_NS);
    forever #(RX_HALF_NS) rx_clk = ~rx_clk;
  end

  // Output link
  // Words launched on a rising edge of tx_clk are sampled on the falling edge after it.
  always @(negedge tx_clk) begin
    if (sink_on && tx_valid === 1'b1) begin
      if (sink_ptr >= tx_count)
        fail($sformatf("tx word 0x%08h after all %0d expected words", tx_data, tx_count));
      if (!tx_words[sink_ptr][35] && (tx_words[sink_ptr][31:0] !== tx_data || tx_words[sink_ptr][32] !== tx_frame))
        fail($sformatf("tx word %0d is 0x%08h, expected 0x%08h", sink_ptr, tx_data, tx_words[sink_ptr][31:0]));
      sink_ptr++;
      if (in_window) window_words++;
    end else if (sink_on && tx_valid !== 1'b0) begin
      fail($sformatf("tx_valid is %b", tx_valid));
    end
  end

  // Link source at line rate
  task automatic drive_rx(input bit valid, input logic [31:0] word);
    #(RX_DRIVE_NS);
    rx_valid = valid;
    rx_frame = word[24];
    rx_data = word[23:0];
    rx_impulse = word[25];
    @(posedge rx_clk);
  endtask

  bit source_go = 1'b0;

  initial begin
    wait (source_go);
    @(posedge rx_clk);
    for (int index = 0; index < rx_count; index++) begin
      source_index = index;
      drive_rx(1'b1, rx_words[index]);
    end
    #(RX_DRIVE_NS);
    rx_valid = 1'b0;
    rx_frame = 1'b0;
    rx_data = '0;
    rx_impulse = 1'b0;
  end

  // SPI host, mode 0 at 10 MHz
  task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    logic [39:0] out_bits;
    int total;
    out_bits = {read, address, read ? 32'd0 : write_data};
    total = read ? 48 : 40;
    read_data = 32'd0;
    spi_cs_n = 1'b0;
    spi_mosi = out_bits[39];
    #(SPI_HALF_NS);
    for (int bit_index = 0; bit_index < total; bit_index++) begin
      logic sampled;
      sampled = spi_miso;
      spi_sclk = 1'b1;
      if (read && bit_index >= 16) read_data = {read_data[30:0], sampled};
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      spi_mosi = (bit_index + 1 < 40 && (!read || bit_index + 1 < 8)) ? out_bits[38 - bit_index] : 1'b0;
      #(SPI_HALF_NS);
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SPI_HALF_NS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(1'b0, address, data, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_transfer(1'b1, address, 32'd0, data);
  endtask

  // Vectors
  task automatic load_vectors();
    int file;
    string name;

    name = {case_dir, "setup.hex"};
    file = $fopen(name, "r");
    if (file == 0) fail($sformatf("%s is missing", name));
    $fclose(file);
    $readmemh(name, setup_words);
    while (setup_count < SETUP_DEPTH && setup_words[setup_count] !== 40'hFF_FFFF_FFFF) setup_count++;
    if (setup_count == SETUP_DEPTH) fail($sformatf("%s has no terminator", name));
    if (scenario != "workload") return;

    name = {case_dir, "rx_words.hex"};
    file = $fopen(name, "r");
    if (file == 0) fail($sformatf("%s is missing", name));
    $fclose(file);
    $readmemh(name, rx_words);
    while (rx_count < RX_DEPTH && rx_words[rx_count] !== 32'hFFFF_FFFF) rx_count++;
    if (rx_count == RX_DEPTH) fail($sformatf("%s has no terminator", name));

    name = {case_dir, "tx_words.hex"};
    file = $fopen(name, "r");
    if (file == 0) fail($sformatf("%s is missing", name));
    $fclose(file);
    $readmemh(name, tx_words);
    while (tx_count < TX_DEPTH && tx_words[tx_count] !== 36'h3_FFFF_FFFF) tx_count++;
    if (tx_count == TX_DEPTH) fail($sformatf("%s has no terminator", name));

    // First word after the first data header (kind 0 in bits 23:22)
    for (int index = 0; index < rx_count; index++)
      if (rx_words[index][24] && rx_words[index][23:22] == 2'd0) begin
        first_data_word = index + 1;
        break;
      end
    if (first_data_word < 0 || first_data_word + lead_words >= rx_count)
      fail($sformatf("no data symbol with %0d words ahead of the window in %s", lead_words, name));
  endtask

  // Reset and the setup of every bench run
  task automatic start_chip();
    logic [31:0] value;
    #(1.0);
    rst_n = 1'b0;
    #(173.9);
    rst_n = 1'b1;
    repeat (12) @(posedge core_clk);

    spi_read(REG_ID, value);
    if (value !== CHIP_ID) fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, CHIP_ID));
    for (int index = 0; index < setup_count; index++)
      spi_write(setup_words[index][38:32], setup_words[index][31:0]);

    spi_write(REG_STORE_CMD, 32'h4);
    for (int poll = 0; poll < 10; poll++) begin
      spi_read(REG_STATUS, value);
      if (value[ST_REFUSED]) fail("the noise fill was refused");
      if (value[ST_FILL_DONE]) begin
        spi_write(REG_STATUS, 32'd1 << ST_FILL_DONE);
        return;
      end
    end
    fail("STATUS.fill_done never rose after the noise fill");
  endtask

  task automatic dump_window();
    window_start_ns = $realtime;
    in_window = 1'b1;
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    #(window_ns);
    $dumpflush;
    in_window = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("vcd=%s", dump_file));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("lead_words=%d", lead_words));
    if (scenario != "idle" && scenario != "workload") fail($sformatf("unknown scenario %s", scenario));

    load_vectors();
    start_chip();
    sink_on = 1'b1;

    if (scenario == "idle") begin
      #(settle_ns);
      dump_window();
      if (window_words != 0) fail($sformatf("%0d tx words left the idle chip", window_words));
    end else begin
      source_go = 1'b1;
      while (source_index < first_data_word + lead_words) @(posedge rx_clk);
      dump_window();
      if (window_words == 0) fail("no tx word left the chip in the workload window");
    end

    $display("IDLE WINDOW %s from %0.1f ns to %0.1f ns, %0d tx words in it, %0d tx words checked",
             scenario, window_start_ns, window_start_ns + window_ns, window_words, sink_ptr);
    $finish;
  end

  initial begin
    #(1.0e6);
    fail("watchdog after 1 ms");
  end

endmodule
