// Unit testbench of mbist against behavioural memories with an optional stuck bit
`timescale 1ns / 1ps

module mbist_tb;

    localparam real CLOCK_HALF = 4.3475;
    localparam int MACROS = 12;
    localparam int TONE_MAP = 10;
    localparam int RUN_CYCLES = 5126;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic bist_mode = 1'b0;
    logic bist_enable;
    logic bist_select;
    logic bist_write;
    logic bist_read;
    logic [8:0] bist_address;
    logic [63:0] bist_data;
    logic [11:0][63:0] bist_read_data;
    logic bist_done;
    logic [11:0] bist_fail;

    mbist u_mbist (
        .clk(clk),
        .rst_n(rst_n),
        .bist_mode(bist_mode),
        .bist_enable(bist_enable),
        .bist_select(bist_select),
        .bist_write(bist_write),
        .bist_read(bist_read),
        .bist_address(bist_address),
        .bist_data(bist_data),
        .bist_read_data(bist_read_data),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    always #(CLOCK_HALF) clk = ~clk;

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

    // Memories
    // Each behaves as a wrapper around the kit macro: the access happens at the edge, the
    // output holds until the next read, and the capture register takes it one edge later.
    logic [63:0] memory [MACROS][512];
    logic [63:0] macro_output [MACROS];
    logic [63:0] capture [MACROS];
    int stuck_macro = -1;
    int stuck_address = 0;
    int stuck_bit = 0;
    logic stuck_value = 1'b0;

    function automatic logic [63:0] width_mask(input int m);
        return m == TONE_MAP ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FFFF;
    endfunction

    function automatic logic [63:0] apply_fault(input int m, input int address, input logic [63:0] word);
        logic [63:0] result;
        result = word;
        if (m == stuck_macro && address == stuck_address) begin
            result[stuck_bit] = stuck_value;
        end
        return result & width_mask(m);
    endfunction

    always @(posedge clk) begin
        for (int m = 0; m < MACROS; m++) begin
            capture[m] <= macro_output[m];
            if (bist_enable && bist_select && bist_write) begin
                memory[m][bist_address] <= apply_fault(m, bist_address, bist_data);
            end else if (bist_enable && bist_select && bist_read) begin
                macro_output[m] <= apply_fault(m, bist_address, memory[m][bist_address]);
            end
        end
    end

    for (genvar m = 0; m < MACROS; m++) begin : g_read_data
        assign bist_read_data[m] = capture[m];
    end

    // Reference March C- sequence
    typedef struct {
        logic write;
        logic [8:0] address;
        logic value;
    } access_t;

    access_t expected_accesses[$];

    task automatic build_march();
        expected_accesses.delete();
        for (int a = 0; a < 512; a++) expected_accesses.push_back('{1'b1, 9'(a), 1'b0});
        for (int a = 0; a < 512; a++) begin
            expected_accesses.push_back('{1'b0, 9'(a), 1'b0});
            expected_accesses.push_back('{1'b1, 9'(a), 1'b1});
        end
        for (int a = 0; a < 512; a++) begin
            expected_accesses.push_back('{1'b0, 9'(a), 1'b1});
            expected_accesses.push_back('{1'b1, 9'(a), 1'b0});
        end
        for (int a = 511; a >= 0; a--) begin
            expected_accesses.push_back('{1'b0, 9'(a), 1'b0});
            expected_accesses.push_back('{1'b1, 9'(a), 1'b1});
        end
        for (int a = 511; a >= 0; a--) begin
            expected_accesses.push_back('{1'b0, 9'(a), 1'b1});
            expected_accesses.push_back('{1'b1, 9'(a), 1'b0});
        end
        for (int a = 511; a >= 0; a--) expected_accesses.push_back('{1'b0, 9'(a), 1'b0});
    endtask

    // Access monitor
    int access_count = 0;
    int sequence_errors = 0;
    int fail_changes_after_done = 0;
    int enable_errors = 0;
    logic [11:0] fail_at_done;

    always @(posedge clk) begin
        if (bist_select) begin
            if (access_count >= expected_accesses.size()) begin
                sequence_errors <= sequence_errors + 1;
            end else if (bist_write !== expected_accesses[access_count].write
                      || bist_read !== !expected_accesses[access_count].write
                      || bist_address !== expected_accesses[access_count].address
                      || (bist_write && bist_data !== {64{expected_accesses[access_count].value}})) begin
                sequence_errors <= sequence_errors + 1;
            end
            access_count <= access_count + 1;
        end
        if (bist_done && bist_fail !== fail_at_done) begin
            fail_changes_after_done <= fail_changes_after_done + 1;
        end
        if (bist_select && !bist_enable) begin
            enable_errors <= enable_errors + 1;
        end
    end

    always @(posedge bist_done) begin
        fail_at_done = bist_fail;
    end

    // One run from reset, with the memories filled with noise first
    task automatic run(input string name, input int macro, input int address, input int bit_index, input logic value, input logic [11:0] expected_fail);
        int start_cycle;
        int cycle;
        stuck_macro = macro;
        stuck_address = address;
        stuck_bit = bit_index;
        stuck_value = value;
        for (int m = 0; m < MACROS; m++) begin
            for (int a = 0; a < 512; a++) begin
                memory[m][a] = {$urandom, $urandom};
            end
        end
        build_march();
        rst_n = 1'b0;
        bist_mode = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        access_count = 0;
        sequence_errors = 0;
        fail_changes_after_done = 0;
        enable_errors = 0;
        repeat (20) @(posedge clk);
        check({name, "_idle_before_mode"}, {bist_enable, bist_select, bist_done, 12'(access_count)}, '0);

        @(posedge clk);
        bist_mode <= 1'b1;
        cycle = 0;
        while (!bist_done && cycle < 2 * RUN_CYCLES) begin
            @(posedge clk);
            cycle++;
        end
        check({name, "_cycles_to_done"}, 32'(cycle), 32'(RUN_CYCLES));
        repeat (1000) @(posedge clk);

        check({name, "_fail"}, 32'(bist_fail), 32'(expected_fail));
        check({name, "_access_count"}, 32'(access_count), 32'(expected_accesses.size()));
        check({name, "_sequence"}, 32'(sequence_errors), 32'd0);
        check({name, "_fail_stable_after_done"}, 32'(fail_changes_after_done), 32'd0);
        check({name, "_enable_follows_mode"}, {31'(enable_errors), bist_enable}, 32'd1);
        check({name, "_done_held"}, 32'(bist_done), 32'd1);
    endtask

    initial begin
        if (!$value$plusargs("corrupt=%s", corrupt)) begin
            corrupt = "";
        end

        run("fault_free", -1, 0, 0, 1'b0, 12'h000);
        run("stuck0_channel", 3, 100, 17, 1'b0, 12'h008);
        run("stuck1_tone_map", TONE_MAP, 511, 31, 1'b1, 12'h400);
        run("stuck1_copy_first_word", 11, 0, 63, 1'b1, 12'h800);
        run("stuck0_noise_first_bit", 8, 0, 0, 1'b0, 12'h100);

        if (errors == 0) begin
            $display("UNIT PASS mbist_tb (%0d checks)", checks);
        end else begin
            $display("UNIT FAIL mbist_tb (%0d of %0d checks failed)", errors, checks);
        end
        $finish;
    end

    initial begin
        #(2ms);
        $display("UNIT FAIL mbist_tb watchdog");
        $finish;
    end

endmodule
