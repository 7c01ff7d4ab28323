// Two-flop synchronizer, one independent stage pair per bit
module sync_2ff #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta;

  if (RESET) begin : with_reset
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        meta <= '0;
        data_out <= '0;
      end else begin
        meta <= data_in;
        data_out <= meta;
      end
    end
  end else begin : without_reset
    always_ff @(posedge clock) begin
      meta <= data_in;
      data_out <= meta;
    end
  end

endmodule
