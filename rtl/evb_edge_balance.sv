// Edge-balancing stage behind an input pad

module evb_edge_balance #(
  parameter string KIND = "core"
) (
  input  logic in,
  output logic out
);

  // The pad passes a rising edge much sooner than a falling one, and the gap
  // grows with the board edge. The stage's rising path is slower than its
  // falling path by about that gap. Each gate has one switching input and its
  // other inputs tied off, so timing sees one arc per gate. Own tie cells, so
  // that the tied inputs see a sharp level and not the slow slew of one tie
  // net shared across the chip.
  //
  // The receive stages ("data", "clock") are set for the board edge of the
  // specification, a buf_2 into the pad and its bond pad. The first NOR4
  // drives a large inverter, so its slow rising output carries most of the
  // balance while the falling path stays short and picks up little variation.
  // The data stage ends in an inverter pair, so that the wire to its two
  // capture flops does not slow the last NOR.
  //
  // The clk_core stage ("core") sets tx_clk's duty cycle and is the start of
  // every core clock path. One NAND4 and NOR4 pair keeps its rising path
  // short, which the tester inputs' hold in shift needs, and leaves tx_clk's
  // high time within the DAQ margin that the specification derives.

  logic low;

  sg13g2_tielo u_tie_low (
    .L_LO(low)
  );

  if (KIND == "core") begin : g_core
    logic high;
    logic [2:0] stage;

    sg13g2_tiehi u_tie_high (
      .L_HI(high)
    );

    sg13g2_nand4_1 u_nand1 (.A(high), .B(high), .C(high), .D(in), .Y(stage[0]));
    sg13g2_nor4_1 u_nor1 (.A(stage[0]), .B(low), .C(low), .D(low), .Y(stage[1]));
    sg13g2_inv_1 u_inv1 (.A(stage[1]), .Y(stage[2]));
    sg13g2_inv_1 u_inv2 (.A(stage[2]), .Y(out));
  end else if (KIND == "data") begin : g_data
    logic [4:0] stage;

    sg13g2_inv_1 u_inv1 (.A(in), .Y(stage[0]));
    sg13g2_nor4_1 u_nor1 (.A(stage[0]), .B(low), .C(low), .D(low), .Y(stage[1]));
    sg13g2_inv_16 u_inv2 (.A(stage[1]), .Y(stage[2]));
    sg13g2_nor4_1 u_nor2 (.A(stage[2]), .B(low), .C(low), .D(low), .Y(stage[3]));
    sg13g2_inv_1 u_inv3 (.A(stage[3]), .Y(stage[4]));
    sg13g2_inv_4 u_inv4 (.A(stage[4]), .Y(out));
  end else if (KIND == "clock") begin : g_clock
    logic [2:0] stage;

    sg13g2_inv_1 u_inv1 (.A(in), .Y(stage[0]));
    sg13g2_nor4_1 u_nor1 (.A(stage[0]), .B(low), .C(low), .D(low), .Y(stage[1]));
    sg13g2_inv_16 u_inv2 (.A(stage[1]), .Y(stage[2]));
    sg13g2_nor4_1 u_nor2 (.A(stage[2]), .B(low), .C(low), .D(low), .Y(out));
  end else begin : g_unknown
    $error("evb_edge_balance: KIND must be core, data or clock");
  end

endmodule
