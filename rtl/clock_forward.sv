// Forwarded link clock for the tx_clk pad
module clock_forward (
  input  logic clock,
  input  logic test_mode,
  output logic forwarded_clock
);

  // Held low in the test modes so that the baseband never sees scan clock edges
  sg13g2_mux2_2 u_cell (
    .A0(clock),
    .A1(1'b0),
    .S(test_mode),
    .X(forwarded_clock)
  );

endmodule
