// mbist against the SRAM wrappers and the kit's functional macro model
`timescale 1ns / 1ps

module mbist_wrapper_tb;

    localparam real CLOCK_HALF = 4.3475;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic bist_mode = 1'b0;
    logic bist_enable;
    logic bist_select;
    logic bist_write;
    logic bist_read;
    logic [8:0] bist_address;
    logic [63:0] bist_data;
    logic [11:0][63:0] wrapper_read_data;
    logic [11:0][63:0] bist_read_data;
    logic bist_done;
    logic [11:0] bist_fail;
    logic [63:0] unused_read_data [12];
    int flip_macro = -1;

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

    // Eleven 512x64 wrappers and the tone map's 512x32
    for (genvar m = 0; m < 12; m++) begin : g_macro
        if (m == 10) begin : g_narrow
            sram_512x32 u_sram (
                .clk(clk),
                .enable(1'b0),
                .write(1'b0),
                .address(9'd0),
                .write_data(32'd0),
                .write_mask(32'hFFFF_FFFF),
                .read_data(unused_read_data[m][31:0]),
                .bist_enable(bist_enable),
                .bist_select(bist_select),
                .bist_write(bist_write),
                .bist_read(bist_read),
                .bist_address(bist_address),
                .bist_data(bist_data[31:0]),
                .bist_read_data(wrapper_read_data[m][31:0])
            );
            assign wrapper_read_data[m][63:32] = '0;
        end else begin : g_wide
            sram_512x64 u_sram (
                .clk(clk),
                .enable(1'b0),
                .write(1'b0),
                .address(9'd0),
                .write_data(64'd0),
                .write_mask({64{1'b1}}),
                .read_data(unused_read_data[m]),
                .bist_enable(bist_enable),
                .bist_select(bist_select),
                .bist_write(bist_write),
                .bist_read(bist_read),
                .bist_address(bist_address),
                .bist_data(bist_data),
                .bist_read_data(wrapper_read_data[m])
            );
        end

        // +flip_macro=M inverts bit 9 of that macro's read data, as a stuck output would
        assign bist_read_data[m] = wrapper_read_data[m] ^ (flip_macro == m ? 64'h200 : 64'h0);
    end

    always #(CLOCK_HALF) clk = ~clk;

    int cycles = 0;

    initial begin
        if (!$value$plusargs("flip_macro=%d", flip_macro)) begin
            flip_macro = -1;
        end
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        bist_mode <= 1'b1;
        while (!bist_done && cycles < 20000) begin
            @(posedge clk);
            cycles++;
        end
        if (bist_done && bist_fail === 12'h000) begin
            $display("CHECK PASS wrapper_march fail %h after %0d cycles", bist_fail, cycles);
            $display("UNIT PASS mbist_wrapper_tb (1 checks)");
        end else begin
            $display("CHECK FAIL wrapper_march: done %b fail %h after %0d cycles", bist_done, bist_fail, cycles);
            $display("UNIT FAIL mbist_wrapper_tb (1 of 1 checks failed)");
        end
        $finish;
    end

endmodule
