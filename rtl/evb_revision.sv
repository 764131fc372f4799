// Design revision ties. Each bit has a tie-high and a tie-low cell side by
// side, and the revision takes one of them, so a change of metal and vias
// alone can re-tie any bit. The cells are instantiated, not inferred, so that
// synthesis cannot fold the revision into the status logic.

module evb_revision (
  output logic [5:0] revision
);

  import evb_pkg::*;

  for (genvar index = 0; index < 6; index++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI(high)
    );

    sg13g2_tielo u_low (
      .L_LO(low)
    );

    assign revision[index] = DESIGN_REVISION[index] ? high : low;
  end

endmodule
