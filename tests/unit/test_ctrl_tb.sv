// Unit testbench of test_ctrl and its TAP
`timescale 1ns / 1ps

module test_ctrl_tb;

    localparam real TCK_HALF = 25.0;
    localparam real CLOCK_HALF = 4.3475;

    logic tck = 1'b0;
    logic core_clk = 1'b0;
    logic rst_n = 1'b0;
    logic tms = 1'b1;
    logic tdi = 1'b0;
    logic tdo;
    logic tck_rst_n;
    logic core_rst_n;
    logic test_mode;
    logic scan_en;
    logic scan_clock_enable;
    logic scan_data_in;
    logic scan_data_out;
    logic bist_mode_core;
    logic test_mode_core;
    logic bist_done = 1'b0;
    logic [11:0] bist_fail = '0;

    reset_sync u_tck_reset (
        .clock(tck),
        .reset_in_n(rst_n),
        .test_mode(1'b0),
        .reset_out_n(tck_rst_n)
    );

    reset_sync u_core_reset (
        .clock(core_clk),
        .reset_in_n(rst_n),
        .test_mode(1'b0),
        .reset_out_n(core_rst_n)
    );

    test_ctrl u_test (
        .tck(tck),
        .tck_rst_n(tck_rst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_clock_enable(scan_clock_enable),
        .scan_data_in(scan_data_in),
        .scan_data_out(scan_data_out),
        .bist_mode_core(bist_mode_core),
        .test_mode_core(test_mode_core),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    always #(CLOCK_HALF) core_clk = ~core_clk;

    // Check bookkeeping
    string corrupt;
    int errors = 0;
    int checks = 0;

    task automatic check(input string name, input logic [31:0] observed, input logic [31:0] expected);
        logic [31:0] seen;
        seen = observed;
        if (name == corrupt) begin
            seen[0] = ~seen[0];
        end
        checks++;
        if (seen !== expected) begin
            errors++;
            $display("CHECK FAIL %s: observed %h expected %h at %0t", name, seen, expected, $time);
        end else begin
            $display("CHECK PASS %s", name);
        end
    endtask

    // Reference TAP state
    typedef enum int {
        RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } state_t;

    state_t model = RESET;

    function automatic state_t advance(input state_t state, input logic mode_select);
        case (state)
            RESET: return mode_select ? RESET : IDLE;
            IDLE: return mode_select ? SELECT_DR : IDLE;
            SELECT_DR: return mode_select ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: return mode_select ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: return mode_select ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: return mode_select ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: return mode_select ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: return mode_select ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: return mode_select ? SELECT_DR : IDLE;
            SELECT_IR: return mode_select ? RESET : CAPTURE_IR;
            CAPTURE_IR: return mode_select ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: return mode_select ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: return mode_select ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: return mode_select ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: return mode_select ? UPDATE_IR : SHIFT_IR;
            default: return mode_select ? SELECT_DR : IDLE;
        endcase
    endfunction

    // One tck period: inputs change while tck is low, tdo is sampled before the rising edge
    int tdo_outside_shift = 0;

    task automatic clock_tap(input logic mode_select, input logic data, output logic sampled);
        tms = mode_select;
        tdi = data;
        #(TCK_HALF);
        sampled = tdo;
        if (model != SHIFT_DR && model != SHIFT_IR && tdo !== 1'b0) begin
            tdo_outside_shift++;
        end
        tck = 1'b1;
        if (tck_rst_n) begin
            model = advance(model, mode_select);
        end else begin
            model = RESET;
        end
        #(TCK_HALF);
        tck = 1'b0;
    endtask

    // TMS values in the order they are applied
    task automatic walk(input string modes);
        logic ignored;
        for (int i = 0; i < modes.len(); i++) begin
            clock_tap(modes[i] == "1", 1'b0, ignored);
        end
    endtask

    task automatic tms_reset();
        walk("111110");
    endtask

    // From Run-Test/Idle through Shift-IR and back to Run-Test/Idle
    task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
        logic bit_out;
        walk("1100");
        for (int i = 0; i < 4; i++) begin
            clock_tap(i == 3, instruction[i], bit_out);
            captured[i] = bit_out;
        end
        walk("10");
    endtask

    task automatic load_ir(input logic [3:0] instruction);
        logic [3:0] ignored;
        shift_ir(instruction, ignored);
    endtask

    // From Run-Test/Idle through Shift-DR and back to Run-Test/Idle
    task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
        logic bit_out;
        data_out = '0;
        walk("100");
        for (int i = 0; i < length; i++) begin
            clock_tap(i == length - 1, data_in[i], bit_out);
            data_out[i] = bit_out;
        end
        walk("10");
    endtask

    // Clock gate and a three-flop chain standing in for the scan chains
    logic enable_latched;
    logic scan_clk;
    logic [2:0] chain;
    logic [2:0] chain_capture = 3'b101;
    int capture_edges = 0;
    int shift_edges = 0;

    always_latch begin
        if (!tck) begin
            enable_latched = scan_clock_enable;
        end
    end

    assign scan_clk = tck & enable_latched;
    assign scan_data_out = chain[2];

    always @(posedge scan_clk) begin
        if (scan_en) begin
            shift_edges <= shift_edges + 1;
            chain <= {chain[1:0], scan_data_in};
        end else begin
            capture_edges <= capture_edges + 1;
            chain <= chain_capture;
        end
    end

    // Edge discipline
    // tdo, scan_en and scan_clock_enable belong to the falling edge of tck.
    int rising_edge_changes = 0;

    always @(tdo or scan_en or scan_clock_enable) begin
        if (tck === 1'b1 && tck_rst_n === 1'b1) begin
            rising_edge_changes++;
        end
    end

    task automatic expect_scan_edges(input string name, input int capture_count, input int shift_count);
        check({name, "_capture"}, 32'(capture_edges), 32'(capture_count));
        check({name, "_shift"}, 32'(shift_edges), 32'(shift_count));
        capture_edges = 0;
        shift_edges = 0;
    endtask

    logic [63:0] data_out;
    logic [3:0] captured;

    initial begin
        if (!$value$plusargs("corrupt=%s", corrupt)) begin
            corrupt = "";
        end

        // First access right after reset: IDCODE is the instruction after reset
        #(3 * TCK_HALF);
        rst_n = 1'b1;
        walk("000");
        check("model_in_idle", 32'(model == IDLE), 32'd1);
        shift_dr(32, 64'h0, data_out);
        check("idcode_after_reset", data_out[31:0], 32'h10D4_E001);
        check("modes_after_reset", {test_mode, u_test.u_tap.bist_mode, scan_en, scan_clock_enable}, 4'b0000);

        // IR capture value and BYPASS
        shift_ir(4'b1111, captured);
        check("ir_capture", 32'(captured), 32'b0001);
        shift_dr(16, 64'hB38F, data_out);
        check("bypass", data_out[15:0], 16'h671E);
        load_ir(4'b0110);
        shift_dr(9, 64'h1FF, data_out);
        check("unused_code_is_bypass", data_out[8:0], 9'h1FE);

        // TMS reset returns to IDCODE
        tms_reset();
        shift_dr(32, 64'h0, data_out);
        check("idcode_after_tms_reset", data_out[31:0], 32'h10D4_E001);
        load_ir(4'b0001);
        shift_dr(40, 64'h00_0000_00AB, data_out);
        check("idcode_shift_through", data_out[39:0], 40'hAB_10D4_E001);

        // STATUS with a BIST result from the core side
        bist_done = 1'b1;
        bist_fail = 12'h404;
        walk("0000");
        load_ir(4'b0100);
        shift_dr(16, 64'h0, data_out);
        check("status_capture", data_out[15:0], 16'h1013);
        bist_done = 1'b0;
        bist_fail = '0;
        walk("0000");
        shift_dr(16, 64'h0, data_out);
        check("status_recapture", data_out[15:0], 16'h0000);

        // MBIST sets bist_mode, TMS reset keeps it
        load_ir(4'b0011);
        repeat (4) @(posedge core_clk);
        check("bist_mode_core", 32'(bist_mode_core), 32'd1);
        shift_dr(16, 64'h0, data_out);
        check("mbist_dr", data_out[15:0], 16'h8000);
        tms_reset();
        check("bist_mode_kept_by_tms_reset", {test_mode, bist_mode_core}, 2'b01);

        // SCAN sets test_mode on Update-IR
        load_ir(4'b0010);
        check("test_mode_set", 32'(test_mode), 32'd1);
        repeat (4) @(posedge core_clk);
        check("test_mode_core", 32'(test_mode_core), 32'd1);
        check("scan_data_in_is_tdi", 32'(scan_data_in === tdi), 32'd1);
        expect_scan_edges("scan_entry", 0, 0);

        // Capture-DR, Exit1-DR, Update-DR
        walk("10110");
        expect_scan_edges("capture_no_shift", 1, 0);

        // Capture-DR and eight shifts, unloading the captured chain first
        shift_dr(8, 64'b00110, data_out);
        check("scan_unload", data_out[7:0], 8'b00110101);
        expect_scan_edges("capture_and_shift", 1, 8);

        // Shift, pause, shift, then Update-DR to Select-DR-Scan and a second Capture-DR
        walk("100001001001110110");
        expect_scan_edges("pause_and_recapture", 2, 5);

        // Instruction scans and idle give no scan edges
        load_ir(4'b0010);
        walk("0000000000");
        expect_scan_edges("ir_scan_and_idle", 0, 0);

        // TMS reset leaves test mode set but stops the scan clock
        tms_reset();
        shift_dr(4, 64'h0, data_out);
        expect_scan_edges("tms_reset_scan_idle", 0, 0);
        check("test_mode_kept_by_tms_reset", 32'(test_mode), 32'd1);

        // rst_n in mid-shift ends both test modes
        load_ir(4'b0010);
        walk("10000");
        rst_n = 1'b0;
        #1;
        check("reset_clears_modes", {test_mode, scan_en, scan_clock_enable, tdo}, 4'b0000);
        walk("00");
        repeat (4) @(posedge core_clk);
        check("reset_clears_core_modes", {test_mode_core, bist_mode_core}, 2'b00);
        rst_n = 1'b1;
        walk("000");
        capture_edges = 0;
        shift_edges = 0;
        shift_dr(32, 64'h0, data_out);
        check("idcode_after_mid_shift_reset", data_out[31:0], 32'h10D4_E001);
        expect_scan_edges("after_reset", 0, 0);

        // Monitors
        check("tdo_zero_outside_shift", 32'(tdo_outside_shift), 32'd0);
        check("falling_edge_outputs", 32'(rising_edge_changes), 32'd0);

        if (errors == 0) begin
            $display("UNIT PASS test_ctrl_tb (%0d checks)", checks);
        end else begin
            $display("UNIT FAIL test_ctrl_tb (%0d of %0d checks failed)", errors, checks);
        end
        $finish;
    end

    initial begin
        #(2ms);
        $display("UNIT FAIL test_ctrl_tb watchdog");
        $finish;
    end

endmodule
