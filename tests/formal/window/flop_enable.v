// Formal-only flop map: every edge-triggered flop becomes a flop on the
// formal step whose clock net acts as its load enable. Asynchronous resets
// and loads act in the same step, as async2sync models them.

(* techmap_celltype = "$adff" *)
module adff_step (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;
  wire reset_active = ARST_POLARITY ? ARST : !ARST;
  wire [WIDTH-1:0] state;
  wire [WIDTH-1:0] reset_value = ARST_VALUE;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (
    .D(reset_active ? reset_value : (CLK ? D : state)),
    .Q(state)
  );
  assign Q = reset_active ? reset_value : state;
endmodule

(* techmap_celltype = "$adffe" *)
module adffe_step (CLK, ARST, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter EN_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  input CLK;
  input ARST;
  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;
  wire reset_active = ARST_POLARITY ? ARST : !ARST;
  wire load = CLK && (EN_POLARITY ? EN : !EN);
  wire [WIDTH-1:0] state;
  wire [WIDTH-1:0] reset_value = ARST_VALUE;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (
    .D(reset_active ? reset_value : (load ? D : state)),
    .Q(state)
  );
  assign Q = reset_active ? reset_value : state;
endmodule

(* techmap_celltype = "$dff" *)
module dff_step (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (
    .D(CLK ? D : Q),
    .Q(Q)
  );
endmodule

(* techmap_celltype = "$dffe" *)
module dffe_step (CLK, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter EN_POLARITY = 1'b1;
  input CLK;
  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;
  wire load = CLK && (EN_POLARITY ? EN : !EN);

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (
    .D(load ? D : Q),
    .Q(Q)
  );
endmodule

(* techmap_celltype = "$aldff" *)
module aldff_step (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;
  wire load_active = ALOAD_POLARITY ? ALOAD : !ALOAD;
  wire [WIDTH-1:0] state;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (
    .D(load_active ? AD : (CLK ? D : state)),
    .Q(state)
  );
  assign Q = load_active ? AD : state;
endmodule

(* techmap_celltype = "$aldffe" *)
module aldffe_step (CLK, ALOAD, AD, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  parameter EN_POLARITY = 1'b1;
  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;
  wire load_active = ALOAD_POLARITY ? ALOAD : !ALOAD;
  wire load = CLK && (EN_POLARITY ? EN : !EN);
  wire [WIDTH-1:0] state;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (
    .D(load_active ? AD : (load ? D : state)),
    .Q(state)
  );
  assign Q = load_active ? AD : state;
endmodule
