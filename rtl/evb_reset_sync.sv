// Reset synchronizer with test bypass

module evb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // In test mode the reset comes straight from the pin, so scan can control
  // it. The bypass is a kept cell, so synthesis cannot fold rst_n into the
  // released path and let the raw reset reach the flops in normal mode.
  sg13g2_mux2_1 u_bypass (
    .A0(released),
    .A1(rst_n),
    .S(test_mode),
    .X(rst_sync_n)
  );

endmodule
