// Edge-balancing stage behind an input pad

module evb_edge_balance (
  input  logic in,
  output logic out
);

  logic stage1;
  logic stage2;
  logic stage3;

  // The pad passes a rising edge about 0.55 ns (slow) and 0.26 ns (fast)
  // faster than a falling one. Every input of each gate is tied to the same
  // net, so the series NMOS of the NANDs and the series PMOS of the NOR delay
  // the rising path and the stage cancels the pad's difference.
  // Pad plus stage, fall minus rise, into two flop inputs: -0.020 ns slow, +0.026 ns fast
  sg13g2_nand4_1 u_nand1 (
    .A(in),
    .B(in),
    .C(in),
    .D(in),
    .Y(stage1)
  );

  sg13g2_nor4_1 u_nor (
    .A(stage1),
    .B(stage1),
    .C(stage1),
    .D(stage1),
    .Y(stage2)
  );

  sg13g2_nand3_1 u_nand2 (
    .A(stage2),
    .B(stage2),
    .C(stage2),
    .Y(stage3)
  );

  sg13g2_inv_2 u_driver (
    .A(stage3),
    .Y(out)
  );

endmodule
