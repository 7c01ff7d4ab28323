// Host register file behind the SPI slave.
// Configuration fields leave as one bus each, straight from their flops. STATUS bits 1 to 6
// are set by events and cleared by writing 1, and irq is their enabled OR. A STORE_CMD write
// becomes one request pulse to the datapath, which answers with a done or refused pulse.

module regs (
    input  logic        clk,
    input  logic        rst_n,

    // Host access from the SPI slave
    input  logic [6:0]  reg_address,
    input  logic        reg_write,
    input  logic [31:0] reg_write_data,
    input  logic        reg_read,
    output logic [31:0] reg_read_data,
    output logic        irq,

    // Configuration
    output logic        link_reset,
    output logic        datapath_reset,
    output logic [3:0]  llr_shift,
    output logic [3:0]  impulse_shift,
    output logic [2:0]  noise_shift,
    output logic        copy_enable,
    output logic [3:0]  copies,
    output logic [9:0]  groups,
    output logic [2:0]  copy_shift,
    output logic [7:0]  corr_1,
    output logic [7:0]  corr_2,
    output logic [7:0]  corr_4,
    output logic [7:0]  corr_6,
    output logic [7:0]  corr_8,
    output logic [11:0] sat_1,
    output logic [11:0] sat_2,
    output logic [11:0] sat_4,
    output logic [11:0] sat_6,
    output logic [11:0] sat_8,
    output logic [11:0] th_1,
    output logic [11:0] th_2,
    output logic [11:0] th_4,
    output logic [11:0] th_6,
    output logic [11:0] th_8,
    output logic [15:0] noise_fill,

    // Store access
    output logic        store_request,
    output logic        store_pending,
    output logic        store_write,
    output logic [1:0]  store_select,
    output logic [10:0] store_index,
    output logic [95:0] store_write_data,
    input  logic        store_done,
    input  logic        store_refused,
    input  logic [95:0] store_read_data,

    // Noise fill
    output logic        fill_request,
    output logic        fill_pending,
    input  logic        fill_done,
    input  logic        fill_refused,

    // Status and counters
    input  logic        datapath_busy,
    input  logic        frame_error,
    input  logic        overflow,
    input  logic        symbol_done,
    input  logic [3:0]  drop_increment,
    input  logic        bist_done,
    input  logic [11:0] bist_fail,
    input  logic        test_mode_core,
    input  logic        bist_mode_core
);

    localparam logic [6:0] ADDRESS_ID = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
    localparam logic [6:0] ADDRESS_STATUS = 7'h02;
    localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h03;
    localparam logic [6:0] ADDRESS_LLR_CTRL = 7'h04;
    localparam logic [6:0] ADDRESS_COPY_CTRL = 7'h05;
    localparam logic [6:0] ADDRESS_CORR_A = 7'h06;
    localparam logic [6:0] ADDRESS_CORR_B = 7'h07;
    localparam logic [6:0] ADDRESS_SAT_A = 7'h08;
    localparam logic [6:0] ADDRESS_SAT_B = 7'h09;
    localparam logic [6:0] ADDRESS_SAT_C = 7'h0A;
    localparam logic [6:0] ADDRESS_TH_A = 7'h0B;
    localparam logic [6:0] ADDRESS_TH_B = 7'h0C;
    localparam logic [6:0] ADDRESS_TH_C = 7'h0D;
    localparam logic [6:0] ADDRESS_NOISE_FILL = 7'h0E;
    localparam logic [6:0] ADDRESS_STORE_ADDR = 7'h10;
    localparam logic [6:0] ADDRESS_STORE_WDATA0 = 7'h11;
    localparam logic [6:0] ADDRESS_STORE_WDATA1 = 7'h12;
    localparam logic [6:0] ADDRESS_STORE_WDATA2 = 7'h13;
    localparam logic [6:0] ADDRESS_STORE_CMD = 7'h14;
    localparam logic [6:0] ADDRESS_STORE_RDATA0 = 7'h15;
    localparam logic [6:0] ADDRESS_STORE_RDATA1 = 7'h16;
    localparam logic [6:0] ADDRESS_STORE_RDATA2 = 7'h17;
    localparam logic [6:0] ADDRESS_SYMBOL_COUNT = 7'h18;
    localparam logic [6:0] ADDRESS_DROP_COUNT = 7'h19;
    localparam logic [6:0] ADDRESS_BIST_STATUS = 7'h1A;

    localparam logic [31:0] CHIP_ID = 32'h4D44_0001;

    logic [6:1] status_flags;
    logic [6:1] status_set;
    logic [6:1] status_clear;
    logic [6:1] irq_enable;
    logic [95:0] store_read_word;
    logic [15:0] symbol_count;
    logic [15:0] drop_count;
    logic [16:0] drop_sum;
    logic [15:0] bist_status;
    logic [31:0] read_value;
    logic [2:0] command;
    logic command_write;
    logic command_conflict;
    logic command_refused;
    logic store_finished;
    logic fill_finished;
    logic store_cancelled;
    logic fill_cancelled;

    // Write decode
    function automatic logic write_to(input logic [6:0] address);
        return reg_write && reg_address == address;
    endfunction

    // Control and configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_reset <= 1'b0;
            datapath_reset <= 1'b0;
            irq_enable <= '0;
            llr_shift <= 4'd9;
            impulse_shift <= 4'd2;
            noise_shift <= 3'd3;
            copy_enable <= 1'b0;
            copies <= 4'd2;
            groups <= 10'd0;
            copy_shift <= 3'd1;
            corr_1 <= 8'd16;
            corr_2 <= 8'd17;
            corr_4 <= 8'd18;
            corr_6 <= 8'd20;
            corr_8 <= 8'd24;
            sat_1 <= 12'd1365;
            sat_2 <= 12'd1365;
            sat_4 <= 12'd341;
            sat_6 <= 12'd85;
            sat_8 <= 12'd21;
            th_1 <= 12'd16;
            th_2 <= 12'd32;
            th_4 <= 12'd159;
            th_6 <= 12'd634;
            th_8 <= 12'd2524;
        end else begin
            if (write_to(ADDRESS_CONTROL)) begin
                link_reset <= reg_write_data[0];
                datapath_reset <= reg_write_data[1];
            end
            if (write_to(ADDRESS_IRQ_ENABLE)) begin
                irq_enable <= reg_write_data[6:1];
            end
            if (write_to(ADDRESS_LLR_CTRL)) begin
                llr_shift <= reg_write_data[3:0];
                impulse_shift <= reg_write_data[7:4];
                noise_shift <= reg_write_data[10:8];
            end
            if (write_to(ADDRESS_COPY_CTRL)) begin
                copy_enable <= reg_write_data[0];
                copies <= reg_write_data[4:1];
                groups <= reg_write_data[14:5];
                copy_shift <= reg_write_data[17:15];
            end
            if (write_to(ADDRESS_CORR_A)) begin
                corr_1 <= reg_write_data[7:0];
                corr_2 <= reg_write_data[15:8];
                corr_4 <= reg_write_data[23:16];
                corr_6 <= reg_write_data[31:24];
            end
            if (write_to(ADDRESS_CORR_B)) begin
                corr_8 <= reg_write_data[7:0];
            end
            if (write_to(ADDRESS_SAT_A)) begin
                sat_1 <= reg_write_data[11:0];
                sat_2 <= reg_write_data[27:16];
            end
            if (write_to(ADDRESS_SAT_B)) begin
                sat_4 <= reg_write_data[11:0];
                sat_6 <= reg_write_data[27:16];
            end
            if (write_to(ADDRESS_SAT_C)) begin
                sat_8 <= reg_write_data[11:0];
            end
            if (write_to(ADDRESS_TH_A)) begin
                th_1 <= reg_write_data[11:0];
                th_2 <= reg_write_data[27:16];
            end
            if (write_to(ADDRESS_TH_B)) begin
                th_4 <= reg_write_data[11:0];
                th_6 <= reg_write_data[27:16];
            end
            if (write_to(ADDRESS_TH_C)) begin
                th_8 <= reg_write_data[11:0];
            end
        end
    end

    // Store address, write data and fill value
    // Host writes are dropped while a request is pending, so the datapath sees these buses
    // stable from the request pulse to its answer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_fill <= 16'd1024;
            store_index <= '0;
            store_select <= '0;
            store_write_data <= '0;
        end else begin
            if (write_to(ADDRESS_NOISE_FILL) && !fill_pending) begin
                noise_fill <= reg_write_data[15:0];
            end
            if (write_to(ADDRESS_STORE_ADDR) && !store_pending) begin
                store_index <= reg_write_data[10:0];
                store_select <= reg_write_data[13:12];
            end
            if (write_to(ADDRESS_STORE_WDATA0) && !store_pending) begin
                store_write_data[31:0] <= reg_write_data;
            end
            if (write_to(ADDRESS_STORE_WDATA1) && !store_pending) begin
                store_write_data[63:32] <= reg_write_data;
            end
            if (write_to(ADDRESS_STORE_WDATA2) && !store_pending) begin
                store_write_data[95:64] <= reg_write_data;
            end
        end
    end

    // Store command
    assign command = reg_write_data[2:0];
    assign command_write = write_to(ADDRESS_STORE_CMD) && command != 3'b000;
    assign command_conflict = store_pending || fill_pending || datapath_reset || (command != 3'b001 && command != 3'b010 && command != 3'b100);
    assign command_refused = command_write && command_conflict;

    // Request ends
    // A datapath reset during a request ends it as refused, because the unit that would
    // answer has lost it. An answer in the same cycle still counts.
    assign store_finished = store_pending && (store_done || store_refused);
    assign fill_finished = fill_pending && (fill_done || fill_refused);
    assign store_cancelled = store_pending && datapath_reset && !store_finished;
    assign fill_cancelled = fill_pending && datapath_reset && !fill_finished;

    // Request handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_request <= 1'b0;
            store_pending <= 1'b0;
            store_write <= 1'b0;
            fill_request <= 1'b0;
            fill_pending <= 1'b0;
        end else begin
            store_request <= command_write && !command_conflict && !command[2];
            fill_request <= command_write && !command_conflict && command[2];
            if (command_write && !command_conflict && !command[2]) begin
                store_pending <= 1'b1;
                store_write <= command[1];
            end else if (store_finished || store_cancelled) begin
                store_pending <= 1'b0;
            end
            if (command_write && !command_conflict && command[2]) begin
                fill_pending <= 1'b1;
            end else if (fill_finished || fill_cancelled) begin
                fill_pending <= 1'b0;
            end
        end
    end

    // Store read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_read_word <= '0;
        end else if (store_pending && store_done && !store_write) begin
            store_read_word <= store_read_data;
        end
    end

    // Status flags
    assign status_set[1] = frame_error;
    assign status_set[2] = overflow;
    assign status_set[3] = command_refused || (store_pending && store_refused && !store_done) || (fill_pending && fill_refused && !fill_done) || store_cancelled || fill_cancelled;
    assign status_set[4] = store_pending && store_done;
    assign status_set[5] = fill_pending && fill_done;
    assign status_set[6] = symbol_done;
    assign status_clear = write_to(ADDRESS_STATUS) ? reg_write_data[6:1] : 6'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_flags <= '0;
        end else begin
            status_flags <= (status_flags & ~status_clear) | status_set;
        end
    end

    // Interrupt
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(status_flags & irq_enable);
        end
    end

    // Counters
    assign drop_sum = {1'b0, drop_count} + {13'b0, drop_increment};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_count <= '0;
            drop_count <= '0;
        end else begin
            if (symbol_done) begin
                symbol_count <= symbol_count + 16'd1;
            end
            drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
        end
    end

    // Read multiplexer
    assign bist_status = {bist_mode_core, test_mode_core, bist_fail, |bist_fail, bist_done};

    always_comb begin
        case (reg_address)
            ADDRESS_ID: read_value = CHIP_ID;
            ADDRESS_CONTROL: read_value = {30'b0, datapath_reset, link_reset};
            ADDRESS_STATUS: read_value = {24'b0, bist_done, status_flags, datapath_busy};
            ADDRESS_IRQ_ENABLE: read_value = {25'b0, irq_enable, 1'b0};
            ADDRESS_LLR_CTRL: read_value = {21'b0, noise_shift, impulse_shift, llr_shift};
            ADDRESS_COPY_CTRL: read_value = {14'b0, copy_shift, groups, copies, copy_enable};
            ADDRESS_CORR_A: read_value = {corr_6, corr_4, corr_2, corr_1};
            ADDRESS_CORR_B: read_value = {24'b0, corr_8};
            ADDRESS_SAT_A: read_value = {4'b0, sat_2, 4'b0, sat_1};
            ADDRESS_SAT_B: read_value = {4'b0, sat_6, 4'b0, sat_4};
            ADDRESS_SAT_C: read_value = {20'b0, sat_8};
            ADDRESS_TH_A: read_value = {4'b0, th_2, 4'b0, th_1};
            ADDRESS_TH_B: read_value = {4'b0, th_6, 4'b0, th_4};
            ADDRESS_TH_C: read_value = {20'b0, th_8};
            ADDRESS_NOISE_FILL: read_value = {16'b0, noise_fill};
            ADDRESS_STORE_ADDR: read_value = {18'b0, store_select, 1'b0, store_index};
            ADDRESS_STORE_WDATA0: read_value = store_write_data[31:0];
            ADDRESS_STORE_WDATA1: read_value = store_write_data[63:32];
            ADDRESS_STORE_WDATA2: read_value = store_write_data[95:64];
            ADDRESS_STORE_RDATA0: read_value = store_read_word[31:0];
            ADDRESS_STORE_RDATA1: read_value = store_read_word[63:32];
            ADDRESS_STORE_RDATA2: read_value = store_read_word[95:64];
            ADDRESS_SYMBOL_COUNT: read_value = {16'b0, symbol_count};
            ADDRESS_DROP_COUNT: read_value = {16'b0, drop_count};
            ADDRESS_BIST_STATUS: read_value = {16'b0, bist_status};
            default: read_value = 32'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_read_data <= '0;
        end else if (reg_read) begin
            reg_read_data <= read_value;
        end
    end

endmodule
