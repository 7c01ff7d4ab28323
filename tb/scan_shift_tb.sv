// Scan shift through the TAP on a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real TCK_HALF_NS = 25.0;
  localparam logic [3:0] SCAN = 4'b0010;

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

  // Chain flops watched at their own pins, one on every clock net
  // scan_probes.svh comes from scripts/scan_shift_sim.sh and defines PROBE_COUNT,
  // probe_clock, probe_enable and probe_name.
  `include "scan_probes.svh"

  // Edges with scan_en low are captures and edges with it high are shifts. The
  // functional clocks stay low for the whole run, so every edge comes from tck.
  int captures [PROBE_COUNT];
  int shifts [PROBE_COUNT];

  for (genvar probe = 0; probe < PROBE_COUNT; probe++) begin : watch
    initial begin
      captures[probe] = 0;
      shifts[probe] = 0;
    end

    always @(posedge probe_clock[probe]) begin
      if (probe_enable[probe] === 1'b1) shifts[probe]++;
      else captures[probe]++;
    end
  end

  // One TCK period
  // TMS and TDI change while TCK is low, and TDO is sampled just before the
  // rising edge, as a tester does.
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF_NS);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(TCK_HALF_NS);
    jtag_tck = 1'b0;
  endtask

  int chain_length;
  int errors = 0;
  bit stream[];
  bit seen[];
  logic tdo;
  logic [3:0] ir_captured;

  initial begin
    if (!$value$plusargs("chain_length=%d", chain_length) || chain_length < 1) begin
      $display("SCAN FAIL no +chain_length given");
      $finish;
    end

    // Reset with TMS high, so the TAP ends in Test-Logic-Reset
    repeat (4) tck_cycle(1'b1, 1'b0, tdo);
    rst_n = 1'b1;
    repeat (6) tck_cycle(1'b1, 1'b0, tdo);

    // SCAN into the instruction register, LSB first
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tck_cycle(bit_index == 3, SCAN[bit_index], tdo);
      ir_captured[bit_index] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    if (ir_captured !== 4'b0001) begin
      $display("SCAN FAIL Capture-IR shifted out %b, not 0001", ir_captured);
      errors++;
    end

    // Patterns: zeros to flush the capture, ones, then a walking one and a
    // walking zero in 32-bit words. Trailing zeros push the last bits out.
    stream = new[4 * chain_length + 64];
    foreach (stream[position]) begin
      int word;
      int offset;
      if (position < chain_length + 16) begin
        stream[position] = 1'b0;
      end else if (position < 2 * chain_length + 32) begin
        stream[position] = 1'b1;
      end else if (position < 3 * chain_length + 64) begin
        offset = position - (2 * chain_length + 32);
        word = offset / 32;
        stream[position] = ((offset % 32) == (word % 32)) ^ ((word / 32) % 2);
      end else begin
        stream[position] = 1'b0;
      end
    end
    seen = new[stream.size()];

    // Select-DR, Capture-DR, then the capture edge into Shift-DR
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);

    // Shift-DR, leaving on the last bit
    foreach (stream[position]) begin
      tck_cycle(position == stream.size() - 1, stream[position], tdo);
      if ($isunknown(tdo)) begin
        seen[position] = 1'b0;
        errors++;
        if (errors <= 10) begin
          $display("SCAN FAIL TDO unknown at shift %0d", position);
        end
      end else begin
        seen[position] = tdo;
      end
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);

    // A second, short load that pauses in Pause-DR halfway. Exit1, Pause, Exit2
    // and Update must not clock the chains.
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int step = 0; step < 8; step++) tck_cycle(step == 7, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int step = 0; step < 8; step++) tck_cycle(step == 7, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);

    // Each bit must leave exactly chain_length shifts after it entered
    for (int position = chain_length; position < stream.size(); position++) begin
      if (seen[position] !== stream[position - chain_length]) begin
        errors++;
        if (errors <= 10) begin
          $display("SCAN FAIL shift %0d: TDO %b, sent %b at shift %0d",
                   position, seen[position], stream[position - chain_length], position - chain_length);
        end
      end
    end

    // Measured length, from the first one out
    for (int position = chain_length; position < stream.size(); position++) begin
      if (seen[position]) begin
        $display("first one out after %0d shifts, chain length %0d",
                 position - (chain_length + 16), chain_length);
        break;
      end
    end

    // Exactly one capture edge per load at every probed flop
    begin
      int loads;
      int shifts_expected;
      int capture_low;
      int capture_high;
      int shift_low;
      int shift_high;
      int wrong;
      loads = 2;
      shifts_expected = stream.size() + 16;
      capture_low = captures[0];
      capture_high = captures[0];
      shift_low = shifts[0];
      shift_high = shifts[0];
      wrong = 0;
      for (int probe = 0; probe < PROBE_COUNT; probe++) begin
        capture_low = (captures[probe] < capture_low) ? captures[probe] : capture_low;
        capture_high = (captures[probe] > capture_high) ? captures[probe] : capture_high;
        shift_low = (shifts[probe] < shift_low) ? shifts[probe] : shift_low;
        shift_high = (shifts[probe] > shift_high) ? shifts[probe] : shift_high;
        if (captures[probe] != loads || shifts[probe] != shifts_expected) begin
          wrong++;
          if (wrong <= 10) begin
            $display("SCAN FAIL capture edges: %s saw %0d captures and %0d shifts in %0d loads, expected %0d and %0d",
                     probe_name[probe], captures[probe], shifts[probe], loads, loads, shifts_expected);
          end
        end
      end
      $display("SCAN CAPTURE %0.2f to %0.2f capture edges per load (%0d to %0d in %0d loads) and %0d to %0d shift edges at each of %0d probed flops",
               real'(capture_low) / loads, real'(capture_high) / loads, capture_low, capture_high, loads,
               shift_low, shift_high, PROBE_COUNT);
      if (wrong > 0) begin
        $display("SCAN FAIL capture edges wrong at %0d of %0d probed flops", wrong, PROBE_COUNT);
        errors += wrong;
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS %0d shifts through a chain of %0d flops", stream.size(), chain_length);
    end else begin
      $display("SCAN FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
