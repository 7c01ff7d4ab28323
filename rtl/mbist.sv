// March C- memory test of all twelve macros in parallel through the wrappers' BIST ports.
// The elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and down r0, one macro
// access per cycle with solid backgrounds. Read data reaches the comparators from the
// wrappers' capture registers two cycles after the read is presented, so the expected value
// follows the read through a two-stage pipeline. The test runs once after bist_mode rises.

module mbist (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             bist_mode,
    output logic             bist_enable,
    output logic             bist_select,
    output logic             bist_write,
    output logic             bist_read,
    output logic [8:0]       bist_address,
    output logic [63:0]      bist_data,
    input  logic [11:0][63:0] bist_read_data,
    output logic             bist_done,
    output logic [11:0]      bist_fail
);

    localparam int MACROS = 12;
    localparam int TONE_MAP = 10;
    localparam logic [MACROS-1:0] SOUTH_BAND = 12'b1100_1111_0000;
    localparam logic [2:0] LAST_ELEMENT = 3'd5;
    localparam logic [8:0] TOP_ADDRESS = 9'd511;

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] SETUP = 2'd1;
    localparam logic [1:0] RUN = 2'd2;
    localparam logic [1:0] FINISH = 2'd3;

    logic [1:0] state;
    logic [2:0] element;
    logic [8:0] address;
    logic second_access;
    logic pattern;
    logic descending;
    logic paired;
    logic element_end;
    logic op_read;
    logic op_write;
    logic op_pattern;
    logic compare_1;
    logic compare_2;
    logic expect_1;
    logic expect_north;
    logic expect_south;
    logic [MACROS-1:0] mismatch;

    // Element decode
    // Elements 1 to 4 read and then write each address. The pattern is the expected value
    // for a read and the data for a write.
    assign descending = element >= 3'd3;
    assign paired = element != 3'd0 && element != LAST_ELEMENT;
    assign element_end = descending ? address == 9'd0 : address == TOP_ADDRESS;
    assign op_read = element != 3'd0 && !second_access;
    assign op_write = element == 3'd0 || second_access;
    assign op_pattern = second_access ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);

    // Sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            element <= '0;
            address <= '0;
            second_access <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (bist_mode) begin
                        state <= SETUP;
                    end
                end
                // One cycle with bist_enable set lets the macros' BIST input muxes and the
                // store clock gates settle before the first access.
                SETUP: begin
                    state <= RUN;
                end
                RUN: begin
                    if (paired && !second_access) begin
                        second_access <= 1'b1;
                    end else begin
                        second_access <= 1'b0;
                        if (!element_end) begin
                            address <= descending ? address - 9'd1 : address + 9'd1;
                        end else if (element == LAST_ELEMENT) begin
                            state <= FINISH;
                        end else begin
                            element <= element + 3'd1;
                            address <= element >= 3'd2 ? TOP_ADDRESS : 9'd0;
                        end
                    end
                end
                default: begin
                    state <= FINISH;
                end
            endcase
        end
    end

    // Macro port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable <= 1'b0;
            bist_select <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_address <= '0;
            pattern <= 1'b0;
        end else begin
            bist_enable <= bist_mode;
            bist_select <= state == RUN;
            bist_write <= state == RUN && op_write;
            bist_read <= state == RUN && op_read;
            bist_address <= address;
            pattern <= op_pattern;
        end
    end

    assign bist_data = {64{pattern}};

    // Compare pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_1 <= 1'b0;
            compare_2 <= 1'b0;
            expect_1 <= 1'b0;
        end else begin
            compare_1 <= bist_read;
            compare_2 <= compare_1;
            expect_1 <= pattern;
        end
    end

    // The last expect stage has one copy per macro band (north: banks 0 and 1 and the noise
    // stores, south: banks 2 and 3, the tone map and the copy store), because one register
    // cannot drive the comparators of all twelve macros in time. keep stops synthesis from
    // merging the copies.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_north <= 1'b0;
            expect_south <= 1'b0;
        end else begin
            expect_north <= expect_1;
            expect_south <= expect_1;
        end
    end

    // Comparators
    for (genvar m = 0; m < MACROS; m++) begin : g_compare
        localparam int WIDTH = m == TONE_MAP ? 32 : 64;
        logic expected;
        assign expected = SOUTH_BAND[m] ? expect_south : expect_north;
        assign mismatch[m] = |(bist_read_data[m][WIDTH-1:0] ^ {WIDTH{expected}});
    end

    // Result
    // done waits one cycle after the last compare, so every fail bit is final before it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= '0;
            bist_done <= 1'b0;
        end else begin
            if (compare_2) begin
                bist_fail <= bist_fail | mismatch;
            end
            if (state == FINISH && !bist_read && !compare_1 && !compare_2) begin
                bist_done <= 1'b1;
            end
        end
    end

endmodule
