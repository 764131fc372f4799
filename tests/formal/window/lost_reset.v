// Formal-only map for one flop that loses its reset: the asynchronous load is
// dropped, so the flop starts from an arbitrary value and otherwise loads as
// flop_enable.v maps it.

(* techmap_celltype = "$aldff" *)
module aldff_no_load (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (
    .D(CLK ? D : Q),
    .Q(Q)
  );
endmodule
