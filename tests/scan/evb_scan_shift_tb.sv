// Scan shift of the stitched netlist: drives a pattern into every chain and records what comes out

`timescale 1ns/1ps

module evb_scan_shift_tb;

  localparam real SHIFT_NS = 40.0;

  logic        clk_core;
  logic        rx_clk;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        tx_clk;
  logic [3:0]  stat_link;
  logic        stat_drop;
  logic        stat_error;

  evb_chip dut (
    .rx_data0   (4'h0),
    .rx_data1   (4'h0),
    .rx_data2   (4'h0),
    .rx_data3   (4'h0),
    .rx_frame0  (1'b0),
    .rx_frame1  (1'b0),
    .rx_frame2  (1'b0),
    .rx_frame3  (1'b0),
    .rx_clk0    (rx_clk),
    .rx_clk1    (rx_clk),
    .rx_clk2    (rx_clk),
    .rx_clk3    (rx_clk),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_clk     (tx_clk),
    .clk_core   (clk_core),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .stat_link  (stat_link),
    .stat_drop  (stat_drop),
    .stat_error (stat_error)
  );

  // Clocks
  // The receive pins get a clock of their own at 50 MHz. In test mode the
  // muxes must take every receive domain from clk_core, so a mux left on its
  // pin shows up as a chain that shifts at the wrong rate.
  initial begin
    clk_core = 1'b0;
    forever #(SHIFT_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    rx_clk = 1'b0;
    #3.1;
    forever #10.0 rx_clk = ~rx_clk;
  end

  // Shift
  // Chain N starts with falling-edge flops, so scan_in changes just after
  // each falling edge of clk_core and scan_out is read a quarter period after
  // each rising edge. A bit driven in cycle t then comes out in cycle t plus
  // the chain's length, whichever edge its first flop takes.
  logic [3:0] pattern [];
  string      pattern_file;
  int         cycles;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) $fatal(1, "SCAN_SHIFT no +pattern=FILE");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "SCAN_SHIFT no +cycles=N");
    pattern = new[cycles];
    $readmemb(pattern_file, pattern);
    scan_in = 4'h0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      #(SHIFT_NS / 4.0);
      $display("SCAN_SHIFT %0d %b", cycle, scan_out);
      @(negedge clk_core);
      #(SHIFT_NS / 8.0);
      scan_in = pattern[cycle];
    end
    $display("SCAN_SHIFT end");
    $finish;
  end

endmodule
