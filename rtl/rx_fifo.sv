// Input link FIFO, 16 words of {impulse, frame, data}
module rx_fifo (
  input  logic        test_mode,
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [25:0] write_data,
  output logic        write_ready,
  output logic        write_active,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  output logic        read_valid,
  output logic [25:0] read_data
);

  async_fifo #(
    .WIDTH(26),
    .DEPTH_LOG2(4)
  ) u_fifo (
    .test_mode(test_mode),
    .write_clk(write_clk),
    .write_rst_n(write_rst_n),
    .write_enable(write_enable),
    .write_data(write_data),
    .write_ready(write_ready),
    .write_active(write_active),
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .read_enable(read_enable),
    .read_valid(read_valid),
    .read_data(read_data)
  );

endmodule
