// Output pad, drive strength in mA (4, 16 or 30)
module pad_out #(
  parameter int STRENGTH_MA = 16
) (
  input  logic core,
  output wire  pad
);

  if (STRENGTH_MA == 4) begin : drive
    (* keep *)
    sg13g2_IOPadOut4mA u_cell (
      .pad(pad),
      .c2p(core)
    );
  end else if (STRENGTH_MA == 30) begin : drive
    (* keep *)
    sg13g2_IOPadOut30mA u_cell (
      .pad(pad),
      .c2p(core)
    );
  end else begin : drive
    (* keep *)
    sg13g2_IOPadOut16mA u_cell (
      .pad(pad),
      .c2p(core)
    );
  end

endmodule
