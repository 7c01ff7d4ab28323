// Memory BIST through the TAP on a netlist
`timescale 1ns/1ps

module bist_tap_tb;

  localparam real CORE_HALF_NS = 4.3478;
  localparam real TCK_HALF_NS = 25.0;
  localparam logic [3:0] MBIST = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE = 32'h10D4_E001;
  localparam int WAIT_TCK = 1000;
  localparam int POLL_TCK = 6;
  // One-bit status reads from 860 TCK cycles, ahead of the 5,132 core cycles
  // (about 893 TCK) that the run takes, time done to 6 TCK cycles
  localparam int POLL_FROM_TCK = 860;
  localparam int LATE_LIMIT_TCK = 2 * WAIT_TCK;
  localparam int MACROS = 12;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [23:0] rx_data = '0;
  logic rx_frame = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_impulse = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic jtag_tck = 1'b0;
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

  string macro_name [MACROS] = '{
    "channel bank 0A", "channel bank 0B", "channel bank 1A", "channel bank 1B",
    "channel bank 2A", "channel bank 2B", "channel bank 3A", "channel bank 3B",
    "noise store 0", "noise store 1", "tone map", "copy sums"
  };

  // Core clock and its cycle count
  // rx_clk is held low. The link must be idle from MBIST to rst_n, and the BIST
  // uses no logic of the link domain.
  longint core_cycles = 0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  always @(posedge core_clk) core_cycles++;

  // One TCK period
  // TMS and TDI change while TCK is low, and TDO is sampled just before the
  // rising edge.
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF_NS);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(TCK_HALF_NS);
    jtag_tck = 1'b0;
  endtask

  // Instruction scan from Run-Test/Idle back to it
  // The instruction and bist_mode change on the falling edge in Update-IR, which
  // ends the second last cycle here.
  longint core_cycles_at_update;
  realtime time_at_update;

  task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tck_cycle(bit_index == 3, code[bit_index], tdo);
      captured[bit_index] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    core_cycles_at_update = core_cycles;
    time_at_update = $realtime;
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  // Data scan of up to 32 bits from Run-Test/Idle back to it, LSB first
  // The register captures on the third rising edge, half a TCK period before
  // its cycle count is taken.
  longint core_cycles_at_capture;
  realtime time_at_capture;

  task automatic dr_scan(input int length, output logic [31:0] captured);
    logic tdo;
    captured = '0;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    core_cycles_at_capture = core_cycles;
    time_at_capture = $realtime;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tck_cycle(bit_index == length - 1, 1'b0, tdo);
      captured[bit_index] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  logic tdo;
  logic [3:0] ir_captured;
  logic [31:0] idcode;
  logic [31:0] scanned;
  logic [15:0] status;
  longint tck_cycles = 0;
  longint start_cycles;
  longint done_cycles = -1;
  longint read_cycles;
  realtime start_time;
  realtime done_time;
  realtime read_time;
  string failing;

  // TCK cycles since MBIST was loaded
  always @(posedge jtag_tck) tck_cycles++;

  initial begin
    // rst_n with core_clk running, then a TAP reset from TMS
    repeat (4) tck_cycle(1'b1, 1'b0, tdo);
    rst_n = 1'b1;
    repeat (6) tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);

    // IDCODE, selected by the TAP reset
    dr_scan(32, idcode);
    $display("IDCODE 0x%08h", idcode);
    if (idcode !== IDCODE_VALUE) begin
      $display("BIST FAIL IDCODE 0x%08h, expected 0x%08h", idcode, IDCODE_VALUE);
      $finish;
    end

    // MBIST into the instruction register
    ir_scan(MBIST, ir_captured);
    start_cycles = core_cycles_at_update;
    start_time = time_at_update;
    tck_cycles = 0;
    if (ir_captured !== 4'b0001) begin
      $display("BIST FAIL Capture-IR shifted out %b, not 0001", ir_captured);
      $finish;
    end

    // Wait in Run-Test/Idle
    // One-bit status reads from POLL_FROM_TCK until done is seen; the wait
    // then runs out, so the full read below starts after exactly WAIT_TCK.
    while (tck_cycles < POLL_FROM_TCK) tck_cycle(1'b0, 1'b0, tdo);
    while (tck_cycles + POLL_TCK <= WAIT_TCK && done_cycles < 0) begin
      dr_scan(1, scanned);
      if (scanned[0] === 1'b1) begin
        done_cycles = core_cycles_at_capture - start_cycles;
        done_time = time_at_capture - start_time;
      end
    end
    while (tck_cycles < WAIT_TCK) tck_cycle(1'b0, 1'b0, tdo);

    // Status read
    dr_scan(16, scanned);
    status = scanned[15:0];
    read_cycles = core_cycles_at_capture - start_cycles;
    read_time = time_at_capture - start_time;
    if (status[0] === 1'b1 && done_cycles < 0) begin
      done_cycles = read_cycles;
      done_time = read_time;
    end

    // A late done is timed for the report, but the result stays that of the read above
    while (status[0] !== 1'b1 && done_cycles < 0 && tck_cycles < LATE_LIMIT_TCK) begin
      dr_scan(1, scanned);
      if (scanned[0] === 1'b1) begin
        done_cycles = core_cycles_at_capture - start_cycles;
        done_time = time_at_capture - start_time;
      end
    end

    // Result
    $display("BIST STATUS 0x%04h: done %b, fail_any %b, test_mode %b, bist_mode %b",
             status, status[0], status[1], status[14], status[15]);
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("  macro %2d  %-16s fail %b", macro, macro_name[macro], status[2 + macro]);
    end
    if (done_cycles >= 0) begin
      $display("BIST TIME done captured %0d core cycles (%0.2f us) after Update-IR of MBIST",
               done_cycles, done_time / 1000.0);
    end else begin
      $display("BIST TIME done not seen within %0d TCK cycles of Update-IR of MBIST", LATE_LIMIT_TCK);
    end
    $display("BIST TIME status captured %0d core cycles (%0.2f us) after Update-IR, %0.2f us simulated in all",
             read_cycles, read_time / 1000.0, $realtime / 1000.0);

    failing = "";
    for (int macro = 0; macro < MACROS; macro++) begin
      if (status[2 + macro] !== 1'b0) begin
        failing = {failing, $sformatf(" %0d (%s)", macro, macro_name[macro])};
      end
    end
    if ($isunknown(status)) begin
      $display("BIST FAIL status 0x%04h has unknown bits", status);
    end else if (status[0] !== 1'b1) begin
      $display("BIST FAIL done 0 after %0d TCK cycles%s", WAIT_TCK,
               failing == "" ? "" : {", failing macros", failing});
    end else if (failing != "") begin
      $display("BIST FAIL macros%s, fail_any %b", failing, status[1]);
    end else if (status[1] !== 1'b0) begin
      $display("BIST FAIL fail_any 1 with no macro fail bit");
    end else begin
      $display("BIST PASS all %0d macros, done within %0d core cycles (%0.2f us)",
               MACROS, done_cycles, done_time / 1000.0);
    end
    $finish;
  end

endmodule
