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

  // In test mode the reset comes straight from the pin, so scan can control it
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
