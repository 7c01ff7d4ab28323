// SPI mode 0 slave, oversampled by core_clk.
// The three pins are synchronized, and sclk edges are found by comparing with the previous
// sample. A transaction starts on a falling edge of cs_n seen after reset release, takes an
// 8-bit command (bit 7 set for a read), and then 32 data bits in or, after 8 turnaround
// clocks, 32 data bits out on miso. A write is issued only after the 32nd data bit.

module spi_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic [6:0]  reg_address,
    output logic        reg_write,
    output logic [31:0] reg_write_data,
    output logic        reg_read,
    input  logic [31:0] reg_read_data
);

    localparam int COMMAND_BITS = 8;
    localparam int READ_START = 16;
    localparam int TRANSFER_BITS = 40;
    localparam int READ_END = 48;

    logic sclk_sync;
    logic cs_n_sync;
    logic mosi_sync;
    logic sclk_previous;
    logic cs_n_previous;
    logic sclk_rise;
    logic sclk_fall;
    logic cs_fall;
    logic active;
    logic read_command;
    logic [5:0] bit_count;
    logic [31:0] receive_shift;
    logic [31:0] transmit_shift;
    logic [31:0] received_word;

    // Pin synchronizers
    // These have no reset and keep sampling the pins during reset, so at release they hold
    // the real pin levels. A select falling in the first cycle after release is then seen as
    // an edge, and one held low across release is not.
    sync_2ff #(.WIDTH(3), .RESET(1'b0)) u_pin_sync (
        .clock(clk),
        .reset_n(rst_n),
        .data_in({spi_sclk, spi_cs_n, spi_mosi}),
        .data_out({sclk_sync, cs_n_sync, mosi_sync})
    );

    // Edge detection
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sclk_previous <= 1'b0;
            cs_n_previous <= 1'b0;
        end else begin
            sclk_previous <= sclk_sync;
            cs_n_previous <= cs_n_sync;
        end
    end

    assign sclk_rise = sclk_sync & ~sclk_previous;
    assign sclk_fall = ~sclk_sync & sclk_previous;
    assign cs_fall = cs_n_previous & ~cs_n_sync;
    assign received_word = {receive_shift[30:0], mosi_sync};

    // Transaction state and bit counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            bit_count <= '0;
        end else if (cs_n_sync) begin
            active <= 1'b0;
            bit_count <= '0;
        end else if (cs_fall) begin
            active <= 1'b1;
            bit_count <= '0;
        end else if (active && sclk_rise && bit_count != 6'(READ_END)) begin
            bit_count <= bit_count + 6'd1;
        end
    end

    // Receive shift register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receive_shift <= '0;
        end else if (active && sclk_rise) begin
            receive_shift <= received_word;
        end
    end

    // Command decode
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_command <= 1'b0;
            reg_address <= '0;
        end else if (active && sclk_rise && bit_count == 6'(COMMAND_BITS - 1)) begin
            read_command <= received_word[7];
            reg_address <= received_word[6:0];
        end
    end

    // Register access strobes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_read <= 1'b0;
            reg_write <= 1'b0;
        end else begin
            reg_read <= active && sclk_rise && bit_count == 6'(COMMAND_BITS - 1) && received_word[7];
            reg_write <= active && sclk_rise && bit_count == 6'(TRANSFER_BITS - 1) && !read_command;
        end
    end

    // Write data stays in the shift register for at least three cycles after the strobe
    assign reg_write_data = receive_shift;

    // Read data out on falling edges
    // The first data bit goes out on the falling edge that ends the last turnaround clock,
    // so it is stable before the host samples it on the next rising edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_miso <= 1'b0;
            transmit_shift <= '0;
        end else if (cs_n_sync || !active || !read_command) begin
            spi_miso <= 1'b0;
        end else if (sclk_fall) begin
            if (bit_count == 6'(READ_START)) begin
                spi_miso <= reg_read_data[31];
                transmit_shift <= {reg_read_data[30:0], 1'b0};
            end else if (bit_count > 6'(READ_START) && bit_count < 6'(READ_END)) begin
                spi_miso <= transmit_shift[31];
                transmit_shift <= {transmit_shift[30:0], 1'b0};
            end else begin
                spi_miso <= 1'b0;
            end
        end
    end

endmodule
