// Cells that the Liberty models leave out, for two-state netlist simulation

// Clock gates
// The enable latch is open while CLK is low, as in the kit's statetable.
module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK, GATE;
  reg enable;

  always_latch begin
    if (!CLK) enable = GATE;
  end

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule

// Ring cells without logic
module bondpad_70x70 (pad);
  input pad;
endmodule

module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule
