// Ports of the clock gate wrapper, read as a black box

(* blackbox *)
module evb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
endmodule
