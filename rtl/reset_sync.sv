// Reset synchronizer: asynchronous assert, release after two clock edges
module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic clear_n;
  logic meta;
  logic held_n;

  // Test mode keeps both flops and the output out of reset, so that scan
  // patterns on the request or its register bits never clear a chain
  assign clear_n = reset_in_n | test_mode;

  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      held_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      held_n <= meta;
    end
  end

  assign reset_out_n = held_n | test_mode;

endmodule
