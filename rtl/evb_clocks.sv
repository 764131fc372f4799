// Receive clock muxes and reset synchronizers

module evb_clocks (
  input  logic       clk_core,
  input  logic [3:0] rx_clk_pad,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic [3:0] rx_clk,
  output logic       core_rst_n,
  output logic [3:0] rx_rst_n
);

  // Test clock muxes
  // In test mode every receive domain runs on clk_core for scan shift.

  evb_clock_mux u_rx_clock_mux0 (
    .clk0(rx_clk_pad[0]),
    .clk1(clk_core),
    .select(test_mode),
    .clk(rx_clk[0])
  );

  evb_clock_mux u_rx_clock_mux1 (
    .clk0(rx_clk_pad[1]),
    .clk1(clk_core),
    .select(test_mode),
    .clk(rx_clk[1])
  );

  evb_clock_mux u_rx_clock_mux2 (
    .clk0(rx_clk_pad[2]),
    .clk1(clk_core),
    .select(test_mode),
    .clk(rx_clk[2])
  );

  evb_clock_mux u_rx_clock_mux3 (
    .clk0(rx_clk_pad[3]),
    .clk1(clk_core),
    .select(test_mode),
    .clk(rx_clk[3])
  );

  // Reset synchronizers

  evb_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  evb_reset_sync u_rx_reset0 (
    .clk(rx_clk[0]),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rx_rst_n[0])
  );

  evb_reset_sync u_rx_reset1 (
    .clk(rx_clk[1]),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rx_rst_n[1])
  );

  evb_reset_sync u_rx_reset2 (
    .clk(rx_clk[2]),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rx_rst_n[2])
  );

  evb_reset_sync u_rx_reset3 (
    .clk(rx_clk[3]),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rx_rst_n[3])
  );

endmodule
