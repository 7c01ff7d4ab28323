// Unit testbench of spi_slave and regs through the SPI pins
`timescale 1ns / 1ps

module spi_regs_tb;

    localparam real CLOCK_HALF = 4.3475;
    localparam real SCLK_HALF = 50.0;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic spi_miso;
    logic irq;

    logic [6:0] reg_address;
    logic reg_write;
    logic [31:0] reg_write_data;
    logic reg_read;
    logic [31:0] reg_read_data;

    logic link_reset;
    logic datapath_reset;
    logic [3:0] llr_shift;
    logic [3:0] impulse_shift;
    logic [2:0] noise_shift;
    logic copy_enable;
    logic [3:0] copies;
    logic [9:0] groups;
    logic [2:0] copy_shift;
    logic [7:0] corr_1, corr_2, corr_4, corr_6, corr_8;
    logic [11:0] sat_1, sat_2, sat_4, sat_6, sat_8;
    logic [11:0] th_1, th_2, th_4, th_6, th_8;
    logic [15:0] noise_fill;

    logic store_request;
    logic store_pending;
    logic store_write;
    logic [1:0] store_select;
    logic [10:0] store_index;
    logic [95:0] store_write_data;
    logic store_done = 1'b0;
    logic store_refused = 1'b0;
    logic [95:0] store_read_data = '0;
    logic fill_request;
    logic fill_pending;
    logic fill_done = 1'b0;
    logic fill_refused = 1'b0;

    logic datapath_busy = 1'b0;
    logic frame_error = 1'b0;
    logic overflow = 1'b0;
    logic symbol_done = 1'b0;
    logic [3:0] drop_increment = '0;
    logic bist_done = 1'b0;
    logic [11:0] bist_fail = '0;
    logic test_mode_core = 1'b0;
    logic bist_mode_core = 1'b0;

    spi_slave u_spi (
        .clk(clk),
        .rst_n(rst_n),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .reg_address(reg_address),
        .reg_write(reg_write),
        .reg_write_data(reg_write_data),
        .reg_read(reg_read),
        .reg_read_data(reg_read_data)
    );

    regs u_regs (
        .clk(clk),
        .rst_n(rst_n),
        .reg_address(reg_address),
        .reg_write(reg_write),
        .reg_write_data(reg_write_data),
        .reg_read(reg_read),
        .reg_read_data(reg_read_data),
        .irq(irq),
        .link_reset(link_reset),
        .datapath_reset(datapath_reset),
        .llr_shift(llr_shift),
        .impulse_shift(impulse_shift),
        .noise_shift(noise_shift),
        .copy_enable(copy_enable),
        .copies(copies),
        .groups(groups),
        .copy_shift(copy_shift),
        .corr_1(corr_1),
        .corr_2(corr_2),
        .corr_4(corr_4),
        .corr_6(corr_6),
        .corr_8(corr_8),
        .sat_1(sat_1),
        .sat_2(sat_2),
        .sat_4(sat_4),
        .sat_6(sat_6),
        .sat_8(sat_8),
        .th_1(th_1),
        .th_2(th_2),
        .th_4(th_4),
        .th_6(th_6),
        .th_8(th_8),
        .noise_fill(noise_fill),
        .store_request(store_request),
        .store_pending(store_pending),
        .store_write(store_write),
        .store_select(store_select),
        .store_index(store_index),
        .store_write_data(store_write_data),
        .store_done(store_done),
        .store_refused(store_refused),
        .store_read_data(store_read_data),
        .fill_request(fill_request),
        .fill_pending(fill_pending),
        .fill_done(fill_done),
        .fill_refused(fill_refused),
        .datapath_busy(datapath_busy),
        .frame_error(frame_error),
        .overflow(overflow),
        .symbol_done(symbol_done),
        .drop_increment(drop_increment),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .test_mode_core(test_mode_core),
        .bist_mode_core(bist_mode_core)
    );

    always #(CLOCK_HALF) clk = ~clk;

    // Check bookkeeping
    // +corrupt=NAME flips bit 0 of every value that check NAME observes, to show that the
    // check can fail.
    string corrupt;
    int errors = 0;
    int checks = 0;

    task automatic check(input string name, input logic [95:0] observed, input logic [95:0] expected);
        logic [95:0] seen;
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

    task automatic cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // SPI host
    // clocks is the number of sclk periods before cs_n rises again, 40 for a write and 48
    // for a read; fewer cut the transaction short.
    task automatic spi_transfer(input logic [7:0] command, input logic [31:0] data, input int clocks, output logic [31:0] read_word, output int miso_early);
        logic [47:0] frame;
        frame = {command, command[7] ? 8'h00 : data[31:24], command[7] ? data : {data[23:0], 8'h00}};
        read_word = '0;
        miso_early = 0;
        spi_cs_n = 1'b0;
        #(SCLK_HALF);
        for (int i = 0; i < clocks; i++) begin
            spi_mosi = frame[47 - i];
            #(SCLK_HALF);
            spi_sclk = 1'b1;
            if (i >= 16) begin
                read_word = {read_word[30:0], spi_miso};
            end else if (spi_miso !== 1'b0) begin
                miso_early++;
            end
            #(SCLK_HALF);
            spi_sclk = 1'b0;
        end
        #(SCLK_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2 * SCLK_HALF);
    endtask

    task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        int early;
        spi_transfer({1'b0, address}, data, 40, ignored, early);
    endtask

    task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
        int early;
        spi_transfer({1'b1, address}, 32'h0, 48, data, early);
        check("miso_zero_before_data", 96'(early), 96'd0);
    endtask

    task automatic expect_register(input string name, input logic [6:0] address, input logic [31:0] expected);
        logic [31:0] value;
        spi_read(address, value);
        check(name, 96'(value), 96'(expected));
    endtask

    // miso while deselected
    // cs_n reaches the slave through two synchronizer stages, so miso may lag it by three cycles.
    int deselected_cycles = 0;
    int miso_violations = 0;

    always @(posedge clk) begin
        if (spi_cs_n) begin
            deselected_cycles <= deselected_cycles + 1;
        end else begin
            deselected_cycles <= 0;
        end
        if (spi_cs_n && deselected_cycles >= 3 && spi_miso !== 1'b0) begin
            miso_violations <= miso_violations + 1;
        end
    end

    // Datapath stand-in
    int request_count = 0;
    int fill_request_count = 0;
    int pending_drops = 0;
    logic refuse_next = 1'b0;
    logic answer_enable = 1'b1;
    int answer_delay = 5;
    logic [1:0] seen_select;
    logic [10:0] seen_index;
    logic seen_write;
    logic [95:0] seen_write_data;

    initial begin
        forever begin
            @(posedge clk);
            if (store_request) begin
                request_count++;
                seen_select = store_select;
                seen_index = store_index;
                seen_write = store_write;
                seen_write_data = store_write_data;
                fork
                    begin
                        for (int i = 1; i < answer_delay; i++) begin
                            @(posedge clk);
                            if (!store_pending || store_select !== seen_select || store_index !== seen_index || store_write_data !== seen_write_data) begin
                                pending_drops++;
                            end
                        end
                        if (answer_enable) begin
                            store_done <= !refuse_next;
                            store_refused <= refuse_next;
                            store_read_data <= refuse_next ? '0 : {seen_index, 21'h0ABCDE, 32'hC0FFEE00 | 32'(seen_select), 32'h1234_5678};
                            @(posedge clk);
                            store_done <= 1'b0;
                            store_refused <= 1'b0;
                            store_read_data <= '0;
                        end
                    end
                join_none
            end
            if (fill_request) begin
                fill_request_count++;
                fork
                    begin
                        for (int i = 1; i < 1500; i++) begin
                            @(posedge clk);
                        end
                        if (answer_enable) begin
                            fill_done <= !refuse_next;
                            fill_refused <= refuse_next;
                            @(posedge clk);
                            fill_done <= 1'b0;
                            fill_refused <= 1'b0;
                        end
                    end
                join_none
            end
        end
    end

    typedef enum {FRAME_ERROR, OVERFLOW, SYMBOL_DONE} event_t;

    task automatic pulse(input event_t which);
        @(posedge clk);
        frame_error <= which == FRAME_ERROR;
        overflow <= which == OVERFLOW;
        symbol_done <= which == SYMBOL_DONE;
        @(posedge clk);
        frame_error <= 1'b0;
        overflow <= 1'b0;
        symbol_done <= 1'b0;
    endtask

    // Register table
    typedef struct {
        string name;
        logic [6:0] address;
        logic [31:0] reset_value;
        logic [31:0] writable;
    } register_t;

    register_t rw_registers[] = '{
        '{"CONTROL", 7'h01, 32'h0000_0000, 32'h0000_0003},
        '{"IRQ_ENABLE", 7'h03, 32'h0000_0000, 32'h0000_007E},
        '{"LLR_CTRL", 7'h04, 32'h0000_0329, 32'h0000_07FF},
        '{"COPY_CTRL", 7'h05, 32'h0000_8004, 32'h0003_FFFF},
        '{"CORR_A", 7'h06, 32'h1412_1110, 32'hFFFF_FFFF},
        '{"CORR_B", 7'h07, 32'h0000_0018, 32'h0000_00FF},
        '{"SAT_A", 7'h08, 32'h0555_0555, 32'h0FFF_0FFF},
        '{"SAT_B", 7'h09, 32'h0055_0155, 32'h0FFF_0FFF},
        '{"SAT_C", 7'h0A, 32'h0000_0015, 32'h0000_0FFF},
        '{"TH_A", 7'h0B, 32'h0020_0010, 32'h0FFF_0FFF},
        '{"TH_B", 7'h0C, 32'h027A_009F, 32'h0FFF_0FFF},
        '{"TH_C", 7'h0D, 32'h0000_09DC, 32'h0000_0FFF},
        '{"NOISE_FILL", 7'h0E, 32'h0000_0400, 32'h0000_FFFF},
        '{"STORE_ADDR", 7'h10, 32'h0000_0000, 32'h0000_37FF},
        '{"STORE_WDATA0", 7'h11, 32'h0000_0000, 32'hFFFF_FFFF},
        '{"STORE_WDATA1", 7'h12, 32'h0000_0000, 32'hFFFF_FFFF},
        '{"STORE_WDATA2", 7'h13, 32'h0000_0000, 32'hFFFF_FFFF}
    };

    register_t ro_registers[] = '{
        '{"ID", 7'h00, 32'h4D44_0001, 32'h0},
        '{"STATUS", 7'h02, 32'h0000_0000, 32'h0},
        '{"STORE_CMD", 7'h14, 32'h0000_0000, 32'h0},
        '{"STORE_RDATA0", 7'h15, 32'h0000_0000, 32'h0},
        '{"STORE_RDATA1", 7'h16, 32'h0000_0000, 32'h0},
        '{"STORE_RDATA2", 7'h17, 32'h0000_0000, 32'h0},
        '{"SYMBOL_COUNT", 7'h18, 32'h0000_0000, 32'h0},
        '{"DROP_COUNT", 7'h19, 32'h0000_0000, 32'h0},
        '{"BIST_STATUS", 7'h1A, 32'h0000_0000, 32'h0},
        '{"UNKNOWN_0F", 7'h0F, 32'h0000_0000, 32'h0},
        '{"UNKNOWN_1B", 7'h1B, 32'h0000_0000, 32'h0},
        '{"UNKNOWN_7F", 7'h7F, 32'h0000_0000, 32'h0}
    };

    // Configuration outputs against a register value
    function automatic logic [31:0] fields_of(input logic [6:0] address);
        case (address)
            7'h01: return {30'b0, datapath_reset, link_reset};
            7'h04: return {21'b0, noise_shift, impulse_shift, llr_shift};
            7'h05: return {14'b0, copy_shift, groups, copies, copy_enable};
            7'h06: return {corr_6, corr_4, corr_2, corr_1};
            7'h07: return {24'b0, corr_8};
            7'h08: return {4'b0, sat_2, 4'b0, sat_1};
            7'h09: return {4'b0, sat_6, 4'b0, sat_4};
            7'h0A: return {20'b0, sat_8};
            7'h0B: return {4'b0, th_2, 4'b0, th_1};
            7'h0C: return {4'b0, th_6, 4'b0, th_4};
            7'h0D: return {20'b0, th_8};
            7'h0E: return {16'b0, noise_fill};
            7'h10: return {18'b0, store_select, 1'b0, store_index};
            7'h11: return store_write_data[31:0];
            7'h12: return store_write_data[63:32];
            7'h13: return store_write_data[95:64];
            default: return 32'b0;
        endcase
    endfunction

    localparam logic [6:0] STATUS = 7'h02;
    localparam logic [6:0] STORE_CMD = 7'h14;

    logic [31:0] value;
    int early;

    initial begin
        if (!$value$plusargs("corrupt=%s", corrupt)) begin
            corrupt = "";
        end

        // Transaction during reset is ignored
        cycles(4);
        spi_write(7'h06, 32'hDEAD_BEEF);
        check("write_in_reset_ignored", 96'(corr_1), 96'd16);

        // Transaction begun before release is ignored, though all its bits come after it
        fork
            spi_write(7'h07, 32'h0000_00A5);
            begin
                #(SCLK_HALF);
                rst_n = 1'b1;
            end
        join
        check("write_begun_before_release_ignored", 96'(corr_8), 96'd24);

        // Access in the first cycle after reset
        rst_n = 1'b0;
        cycles(3);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        spi_write(7'h07, 32'h0000_00A5);
        check("write_first_cycle_after_reset", 96'(corr_8), 96'hA5);
        rst_n = 1'b0;
        cycles(3);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        expect_register("read_first_cycle_after_reset", 7'h00, 32'h4D44_0001);

        // Reset values
        foreach (rw_registers[i]) begin
            expect_register({"reset_", rw_registers[i].name}, rw_registers[i].address, rw_registers[i].reset_value);
            if (rw_registers[i].address != 7'h03) begin
                check({"reset_field_", rw_registers[i].name}, 96'(fields_of(rw_registers[i].address)), 96'(rw_registers[i].reset_value));
            end
        end
        foreach (ro_registers[i]) begin
            expect_register({"reset_", ro_registers[i].name}, ro_registers[i].address, ro_registers[i].reset_value);
        end

        // Read-write registers, all ones then alternating bits
        foreach (rw_registers[i]) begin
            spi_write(rw_registers[i].address, 32'hFFFF_FFFF);
            expect_register({"rw_ones_", rw_registers[i].name}, rw_registers[i].address, rw_registers[i].writable);
            if (rw_registers[i].address != 7'h03) begin
                check({"rw_field_", rw_registers[i].name}, 96'(fields_of(rw_registers[i].address)), 96'(rw_registers[i].writable));
            end
            spi_write(rw_registers[i].address, 32'h5A5A_A5A5);
            expect_register({"rw_pattern_", rw_registers[i].name}, rw_registers[i].address, 32'h5A5A_A5A5 & rw_registers[i].writable);
            spi_write(rw_registers[i].address, rw_registers[i].reset_value);
        end

        // Read-only and unknown addresses ignore writes
        foreach (ro_registers[i]) begin
            if (ro_registers[i].address != STATUS && ro_registers[i].address != STORE_CMD) begin
                spi_write(ro_registers[i].address, 32'hFFFF_FFFF);
                expect_register({"ro_", ro_registers[i].name}, ro_registers[i].address, ro_registers[i].reset_value);
            end
        end
        check("no_request_from_ro_writes", 96'(request_count + fill_request_count), 96'd0);

        // Cut short: 39 bits of a write, then a read cut in its data phase
        spi_transfer(8'h04, 32'h0000_0000, 39, value, early);
        expect_register("cut_write_39", 7'h04, 32'h0000_0329);
        spi_transfer(8'h04, 32'h0000_0000, 12, value, early);
        expect_register("cut_write_12", 7'h04, 32'h0000_0329);
        spi_transfer(8'h80, 32'h0000_0000, 30, value, early);
        expect_register("after_cut_read", 7'h00, 32'h4D44_0001);
        spi_transfer(8'h04, 32'h0000_0000, 44, value, early);
        expect_register("long_write", 7'h04, 32'h0000_0000);
        spi_write(7'h04, 32'h0000_0329);

        // W1C status and interrupt
        spi_write(7'h03, 32'h0000_007E);
        check("irq_idle", 96'(irq), 96'd0);
        pulse(FRAME_ERROR);
        pulse(OVERFLOW);
        pulse(SYMBOL_DONE);
        cycles(2);
        check("irq_set", 96'(irq), 96'd1);
        expect_register("status_set", STATUS, 32'h0000_0046);
        spi_write(STATUS, 32'h0000_0002);
        expect_register("status_w1c_one", STATUS, 32'h0000_0044);
        spi_write(STATUS, 32'h0000_0000);
        expect_register("status_w0_keeps", STATUS, 32'h0000_0044);
        spi_write(7'h03, 32'h0000_0000);
        cycles(2);
        check("irq_masked", 96'(irq), 96'd0);
        spi_write(7'h03, 32'h0000_0004);
        cycles(2);
        check("irq_single_enable", 96'(irq), 96'd1);
        spi_write(STATUS, 32'h0000_007E);
        expect_register("status_w1c_all", STATUS, 32'h0000_0000);
        check("irq_cleared", 96'(irq), 96'd0);
        fork
            spi_write(STATUS, 32'h0000_0002);
            begin
                @(posedge reg_write);
                frame_error <= 1'b1;
                @(posedge clk);
                @(posedge clk);
                frame_error <= 1'b0;
            end
        join
        expect_register("status_set_beats_clear", STATUS, 32'h0000_0002);
        spi_write(STATUS, 32'h0000_0002);
        datapath_busy = 1'b1;
        bist_done = 1'b1;
        expect_register("status_read_only_bits", STATUS, 32'h0000_0081);
        spi_write(STATUS, 32'hFFFF_FFFF);
        expect_register("status_read_only_kept", STATUS, 32'h0000_0081);
        datapath_busy = 1'b0;
        bist_done = 1'b0;
        spi_write(7'h03, 32'h0000_0000);

        // Counters
        repeat (3) pulse(SYMBOL_DONE);
        expect_register("symbol_count", 7'h18, 32'd4);
        spi_write(STATUS, 32'h0000_0040);
        @(posedge clk);
        drop_increment <= 4'd5;
        @(posedge clk);
        drop_increment <= 4'd0;
        expect_register("drop_count", 7'h19, 32'd5);
        @(posedge clk);
        drop_increment <= 4'd15;
        repeat (4400) @(posedge clk);
        drop_increment <= 4'd0;
        expect_register("drop_count_saturates", 7'h19, 32'hFFFF);

        // BIST status
        bist_done = 1'b1;
        bist_fail = 12'h801;
        test_mode_core = 1'b1;
        bist_mode_core = 1'b1;
        expect_register("bist_status", 7'h1A, 32'h0000_E007);
        bist_fail = 12'h000;
        test_mode_core = 1'b0;
        expect_register("bist_status_pass", 7'h1A, 32'h0000_8001);
        bist_done = 1'b0;
        bist_mode_core = 1'b0;

        // Store write and read back
        spi_write(7'h10, 32'h0000_15A5);
        spi_write(7'h11, 32'h0102_0304);
        spi_write(7'h12, 32'h0506_0708);
        spi_write(7'h13, 32'h090A_0B0C);
        spi_write(STORE_CMD, 32'h0000_0002);
        cycles(20);
        check("store_write_request", 96'(request_count), 96'd1);
        check("store_write_fields", {seen_write, seen_select, seen_index}, {1'b1, 2'd1, 11'h5A5});
        check("store_write_data", seen_write_data, 96'h090A0B0C_05060708_01020304);
        check("store_held_while_pending", 96'(pending_drops), 96'd0);
        check("store_pending_cleared", 96'(store_pending), 96'd0);
        expect_register("store_write_done", STATUS, 32'h0000_0010);
        spi_write(STATUS, 32'h0000_0010);
        spi_write(7'h10, 32'h0000_27FF);
        spi_write(STORE_CMD, 32'h0000_0001);
        cycles(20);
        check("store_read_fields", {seen_write, seen_select, seen_index}, {1'b0, 2'd2, 11'h7FF});
        expect_register("store_read_done", STATUS, 32'h0000_0010);
        expect_register("store_rdata0", 7'h15, 32'h1234_5678);
        expect_register("store_rdata1", 7'h16, 32'hC0FF_EE02);
        expect_register("store_rdata2", 7'h17, {11'h7FF, 21'h0ABCDE});
        spi_write(STATUS, 32'h0000_0010);

        // Refused by the datapath
        refuse_next = 1'b1;
        spi_write(STORE_CMD, 32'h0000_0001);
        cycles(20);
        expect_register("store_refused", STATUS, 32'h0000_0008);
        expect_register("rdata_kept_after_refusal", 7'h15, 32'h1234_5678);
        spi_write(STATUS, 32'h0000_0008);
        refuse_next = 1'b0;

        // Refused by regs: two command bits, or datapath reset held
        spi_write(STORE_CMD, 32'h0000_0003);
        cycles(20);
        expect_register("two_bits_refused", STATUS, 32'h0000_0008);
        spi_write(STATUS, 32'h0000_0008);
        spi_write(7'h01, 32'h0000_0002);
        spi_write(STORE_CMD, 32'h0000_0002);
        spi_write(STORE_CMD, 32'h0000_0004);
        cycles(20);
        expect_register("reset_held_refused", STATUS, 32'h0000_0008);
        spi_write(7'h01, 32'h0000_0000);
        spi_write(STATUS, 32'h0000_0008);
        spi_write(STORE_CMD, 32'h0000_0000);
        cycles(20);
        check("regs_refusals_not_forwarded", 96'(request_count + fill_request_count), 96'd3);
        expect_register("zero_command_ignored", STATUS, 32'h0000_0000);

        // Fill, and commands and writes while it is pending
        spi_write(7'h0E, 32'h0000_0777);
        spi_write(STORE_CMD, 32'h0000_0004);
        check("fill_pending", 96'(fill_pending), 96'd1);
        spi_write(7'h0E, 32'h0000_0123);
        spi_write(STORE_CMD, 32'h0000_0001);
        check("fill_value_held", 96'(noise_fill), 96'h777);
        check("command_during_fill_not_forwarded", 96'(request_count), 96'd3);
        cycles(1600);
        expect_register("fill_done_and_refused", STATUS, 32'h0000_0028);
        check("fill_requests", 96'(fill_request_count), 96'd1);
        spi_write(STATUS, 32'h0000_0028);

        // Datapath reset cancels a pending fill, and a late answer is ignored
        spi_write(STORE_CMD, 32'h0000_0004);
        spi_write(7'h01, 32'h0000_0002);
        check("fill_cancelled", 96'(fill_pending), 96'd0);
        spi_write(7'h01, 32'h0000_0000);
        cycles(1600);
        expect_register("cancel_refused_late_done_ignored", STATUS, 32'h0000_0008);
        spi_write(STATUS, 32'h0000_0008);

        // A request that is never answered blocks later commands until datapath reset
        answer_enable = 1'b0;
        spi_write(STORE_CMD, 32'h0000_0001);
        cycles(50);
        check("unanswered_pending", 96'(store_pending), 96'd1);
        spi_write(7'h10, 32'h0000_0001);
        check("store_addr_held", 96'(store_index), 96'h7FF);
        spi_write(7'h01, 32'h0000_0002);
        spi_write(7'h01, 32'h0000_0000);
        check("unanswered_cancelled", 96'(store_pending), 96'd0);
        answer_enable = 1'b1;
        expect_register("unanswered_refused", STATUS, 32'h0000_0008);

        // Final monitors
        check("miso_zero_while_deselected", 96'(miso_violations), 96'd0);

        if (errors == 0) begin
            $display("UNIT PASS spi_regs_tb (%0d checks)", checks);
        end else begin
            $display("UNIT FAIL spi_regs_tb (%0d of %0d checks failed)", errors, checks);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(20ms);
        $display("UNIT FAIL spi_regs_tb watchdog");
        $finish;
    end

endmodule
