// Formal-only model of the clock gate cell wrapper. The latch in the cell is
// transparent while clk is low and the gated flop samples on the rising edge,
// so a flop behind the gate loads exactly in the cycles whose enable or
// scan_en is high. The miter ties clk high, which turns gated_clk into that
// load enable, and flop_enable.v then clocks every flop on the formal step
// with its clock net as the enable.

module evb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk && (enable || scan_en);

endmodule
