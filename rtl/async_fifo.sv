// Asynchronous FIFO with Gray pointers and first-word fall-through.
// Each side sees the other's Gray pointer through a two-flop synchronizer, and empty and full
// are compares between flops. A side accepts words only after it has seen the other side out of
// reset, so both sides come out of any reset empty. Every storage row has its own clock gate,
// which keeps an idle FIFO from clocking its storage.
module async_fifo #(
  parameter int WIDTH = 26,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             test_mode,
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_active,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray_seen;
  logic                     write_alive;
  logic                     write_full;
  logic                     write_accept;

  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray_seen;
  logic                     read_alive;
  logic                     read_empty;
  logic                     read_accept;
  logic                     write_alive_seen;

  // Reset handshake
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_alive <= 1'b0;
    end else begin
      write_alive <= 1'b1;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_alive <= 1'b0;
    end else begin
      read_alive <= 1'b1;
    end
  end

  sync_2ff u_read_alive_sync (
    .clock(write_clk),
    .reset_n(write_rst_n),
    .data_in(read_alive),
    .data_out(write_active)
  );

  sync_2ff u_write_alive_sync (
    .clock(read_clk),
    .reset_n(read_rst_n),
    .data_in(write_alive),
    .data_out(write_alive_seen)
  );

  // Pointer synchronizers
  sync_2ff #(.WIDTH(POINTER_WIDTH)) u_read_pointer_sync (
    .clock(write_clk),
    .reset_n(write_rst_n),
    .data_in(read_gray),
    .data_out(read_gray_seen)
  );

  sync_2ff #(.WIDTH(POINTER_WIDTH)) u_write_pointer_sync (
    .clock(read_clk),
    .reset_n(read_rst_n),
    .data_in(write_gray),
    .data_out(write_gray_seen)
  );

  // Write side
  assign write_full = write_gray == {~read_gray_seen[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_seen[POINTER_WIDTH-3:0]};
  assign write_ready = write_active & ~write_full;
  assign write_accept = write_enable & write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage rows
  for (genvar row = 0; row < DEPTH; row++) begin : rows
    logic             row_write;
    logic             row_clock;
    logic [WIDTH-1:0] row_data;

    assign row_write = write_accept & (write_binary[DEPTH_LOG2-1:0] == row);

    clock_gate u_gate (
      .clock(write_clk),
      .enable(row_write),
      .test_enable(test_mode),
      .gated_clock(row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= write_data;
    end

    assign storage[row] = row_data;
  end

  // Read side
  assign read_empty = read_gray == write_gray_seen;
  assign read_valid = write_alive_seen & ~read_empty;
  assign read_accept = read_enable & read_valid;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
