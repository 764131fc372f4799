// Behavioral models of the kit cells that the RTL instantiates, for our own
// simulator runs. Supply pins are left out because the RTL never connects them.

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  output wire pad,
  input  wire c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);
  reg enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_inv_1 (
  input  wire A,
  output wire Y
);
  assign Y = ~A;
endmodule

module sg13g2_inv_2 (
  input  wire A,
  output wire Y
);
  assign Y = ~A;
endmodule

module sg13g2_inv_4 (
  input  wire A,
  output wire Y
);
  assign Y = ~A;
endmodule

module sg13g2_inv_16 (
  input  wire A,
  output wire Y
);
  assign Y = ~A;
endmodule

module sg13g2_mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_nand4_1 (
  input  wire A,
  input  wire B,
  input  wire C,
  input  wire D,
  output wire Y
);
  assign Y = ~(A & B & C & D);
endmodule

module sg13g2_nor4_1 (
  input  wire A,
  input  wire B,
  input  wire C,
  input  wire D,
  output wire Y
);
  assign Y = ~(A | B | C | D);
endmodule

module sg13g2_mux2_1 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_tiehi (
  output wire L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output wire L_LO
);
  assign L_LO = 1'b0;
endmodule
