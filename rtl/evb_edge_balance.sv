// Edge-balancing stage behind an input pad

module evb_edge_balance (
  input  logic in,
  output logic out
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;
  logic stage5;
  logic high;
  logic low;

  // The pad passes a rising edge about 0.55 ns (slow) and 0.26 ns (fast)
  // sooner than a falling one. The series stacks of the NANDs and NORs slow
  // the rising path by about as much. Each gate has one switching input and
  // its other inputs tied off, so timing sees one arc per gate and no range
  // between its early and late paths.
  // Pad and stage into two flop inputs, fall minus rise, 0.12 ns board edge:
  // -0.022 ns slow, +0.024 ns fast (+0.008 and +0.040 ns into the clock mux).
  // Own tie cells, so that the tied inputs see a sharp level and not the
  // slow slew of one tie net shared across the chip
  sg13g2_tiehi u_tie_high (
    .L_HI(high)
  );

  sg13g2_tielo u_tie_low (
    .L_LO(low)
  );

  sg13g2_nand4_1 u_nand1 (
    .A(high),
    .B(high),
    .C(high),
    .D(in),
    .Y(stage1)
  );

  sg13g2_nor4_1 u_nor1 (
    .A(stage1),
    .B(low),
    .C(low),
    .D(low),
    .Y(stage2)
  );

  sg13g2_nand4_1 u_nand2 (
    .A(stage2),
    .B(high),
    .C(high),
    .D(high),
    .Y(stage3)
  );

  sg13g2_nor4_1 u_nor2 (
    .A(stage3),
    .B(low),
    .C(low),
    .D(low),
    .Y(stage4)
  );

  sg13g2_inv_1 u_inv1 (
    .A(stage4),
    .Y(stage5)
  );

  sg13g2_inv_1 u_inv2 (
    .A(stage5),
    .Y(out)
  );

endmodule
