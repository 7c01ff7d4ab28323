// TAP controller with the IEEE 1149.1 state machine, IDCODE, BYPASS, SCAN, MBIST and STATUS
// The state machine, IR and DR shift registers run on the rising edge of tck. The
// instruction, the test-mode flops, tdo and the scan controls change on the falling edge,
// so the scan clock gate and the chain flops see settled enables half a period early.
// test_mode and bist_mode are set by Update-IR and only rst_n clears them.

module jtag_tap (
    input  logic        tck,
    input  logic        rst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    input  logic [15:0] status,
    input  logic        scan_data_out,
    output logic        test_mode,
    output logic        bist_mode,
    output logic        scan_en,
    output logic        scan_clock_enable
);

    // TAP states
    localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
    localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
    localparam logic [3:0] CAPTURE_DR = 4'd3;
    localparam logic [3:0] SHIFT_DR = 4'd4;
    localparam logic [3:0] EXIT1_DR = 4'd5;
    localparam logic [3:0] PAUSE_DR = 4'd6;
    localparam logic [3:0] EXIT2_DR = 4'd7;
    localparam logic [3:0] UPDATE_DR = 4'd8;
    localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
    localparam logic [3:0] CAPTURE_IR = 4'd10;
    localparam logic [3:0] SHIFT_IR = 4'd11;
    localparam logic [3:0] EXIT1_IR = 4'd12;
    localparam logic [3:0] PAUSE_IR = 4'd13;
    localparam logic [3:0] EXIT2_IR = 4'd14;
    localparam logic [3:0] UPDATE_IR = 4'd15;

    localparam logic [3:0] IDCODE = 4'b0001;
    localparam logic [3:0] SCAN = 4'b0010;
    localparam logic [3:0] MBIST = 4'b0011;
    localparam logic [3:0] STATUS = 4'b0100;
    localparam logic [31:0] IDCODE_VALUE = 32'h10D4_E001;

    logic [3:0] state;
    logic [3:0] state_next;
    logic [3:0] ir_shift;
    logic [3:0] instruction;
    logic [31:0] dr_shift;

    // State transitions
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            default: state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Instruction shift register
    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            ir_shift <= IDCODE;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // Instruction and test modes
    always_ff @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            instruction <= IDCODE;
            test_mode <= 1'b0;
            bist_mode <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
            if (ir_shift == SCAN) begin
                test_mode <= 1'b1;
            end
            if (ir_shift == MBIST) begin
                bist_mode <= 1'b1;
            end
        end
    end

    // Data registers
    // BYPASS and every unlisted code use bit 0 alone. SCAN leaves the register idle because
    // its data path runs through the chains.
    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            dr_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE: dr_shift <= IDCODE_VALUE;
                STATUS, MBIST: dr_shift <= {16'b0, status};
                default: dr_shift <= '0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
                STATUS, MBIST: dr_shift <= {16'b0, tdi, dr_shift[15:1]};
                default: dr_shift <= {31'b0, tdi};
            endcase
        end
    end

    // Test data out
    always_ff @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= instruction == SCAN ? scan_data_out : dr_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

    // Scan controls
    // The clock enable covers Capture-DR as well, so the edge leaving Capture-DR is the one
    // capture edge of every load and unload, and each edge in Shift-DR is a shift edge.
    always_ff @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            scan_en <= 1'b0;
            scan_clock_enable <= 1'b0;
        end else begin
            scan_en <= instruction == SCAN && state == SHIFT_DR;
            scan_clock_enable <= instruction == SCAN && (state == CAPTURE_DR || state == SHIFT_DR);
        end
    end

endmodule
