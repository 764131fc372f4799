// Pin record of evb_chip under the locked testbench, one line per change

`timescale 1ps/1ps

module evb_pins_tb;

  evb_tb tb ();

  integer record;
  string  path;

  // Every port at time 0, then each change. A port that changes several times
  // in one time step is written with its settled value each time, because
  // $fstrobe prints at the end of the step.
  initial begin
    if (!$value$plusargs("pins=%s", path)) $fatal(1, "PINS no +pins=FILE given");
    record = $fopen(path, "w");
    if (record == 0) $fatal(1, "PINS cannot open %s", path);
    $fstrobe(record, "%0d rx_data0 %b", $time, tb.dut.rx_data0);
    $fstrobe(record, "%0d rx_data1 %b", $time, tb.dut.rx_data1);
    $fstrobe(record, "%0d rx_data2 %b", $time, tb.dut.rx_data2);
    $fstrobe(record, "%0d rx_data3 %b", $time, tb.dut.rx_data3);
    $fstrobe(record, "%0d rx_frame0 %b", $time, tb.dut.rx_frame0);
    $fstrobe(record, "%0d rx_frame1 %b", $time, tb.dut.rx_frame1);
    $fstrobe(record, "%0d rx_frame2 %b", $time, tb.dut.rx_frame2);
    $fstrobe(record, "%0d rx_frame3 %b", $time, tb.dut.rx_frame3);
    $fstrobe(record, "%0d rx_clk0 %b", $time, tb.dut.rx_clk0);
    $fstrobe(record, "%0d rx_clk1 %b", $time, tb.dut.rx_clk1);
    $fstrobe(record, "%0d rx_clk2 %b", $time, tb.dut.rx_clk2);
    $fstrobe(record, "%0d rx_clk3 %b", $time, tb.dut.rx_clk3);
    $fstrobe(record, "%0d clk_core %b", $time, tb.dut.clk_core);
    $fstrobe(record, "%0d rst_n %b", $time, tb.dut.rst_n);
    $fstrobe(record, "%0d test_mode %b", $time, tb.dut.test_mode);
    $fstrobe(record, "%0d scan_en %b", $time, tb.dut.scan_en);
    $fstrobe(record, "%0d scan_in %b", $time, tb.dut.scan_in);
    $fstrobe(record, "%0d tx_data %b", $time, tb.dut.tx_data);
    $fstrobe(record, "%0d tx_valid %b", $time, tb.dut.tx_valid);
    $fstrobe(record, "%0d tx_clk %b", $time, tb.dut.tx_clk);
    $fstrobe(record, "%0d scan_out %b", $time, tb.dut.scan_out);
    $fstrobe(record, "%0d stat_link %b", $time, tb.dut.stat_link);
    $fstrobe(record, "%0d stat_drop %b", $time, tb.dut.stat_drop);
    $fstrobe(record, "%0d stat_error %b", $time, tb.dut.stat_error);
  end

  // Inputs, so that a record also shows the stimulus to be the same
  always @(tb.dut.rx_data0) $fstrobe(record, "%0d rx_data0 %b", $time, tb.dut.rx_data0);
  always @(tb.dut.rx_data1) $fstrobe(record, "%0d rx_data1 %b", $time, tb.dut.rx_data1);
  always @(tb.dut.rx_data2) $fstrobe(record, "%0d rx_data2 %b", $time, tb.dut.rx_data2);
  always @(tb.dut.rx_data3) $fstrobe(record, "%0d rx_data3 %b", $time, tb.dut.rx_data3);
  always @(tb.dut.rx_frame0) $fstrobe(record, "%0d rx_frame0 %b", $time, tb.dut.rx_frame0);
  always @(tb.dut.rx_frame1) $fstrobe(record, "%0d rx_frame1 %b", $time, tb.dut.rx_frame1);
  always @(tb.dut.rx_frame2) $fstrobe(record, "%0d rx_frame2 %b", $time, tb.dut.rx_frame2);
  always @(tb.dut.rx_frame3) $fstrobe(record, "%0d rx_frame3 %b", $time, tb.dut.rx_frame3);
  always @(tb.dut.rx_clk0) $fstrobe(record, "%0d rx_clk0 %b", $time, tb.dut.rx_clk0);
  always @(tb.dut.rx_clk1) $fstrobe(record, "%0d rx_clk1 %b", $time, tb.dut.rx_clk1);
  always @(tb.dut.rx_clk2) $fstrobe(record, "%0d rx_clk2 %b", $time, tb.dut.rx_clk2);
  always @(tb.dut.rx_clk3) $fstrobe(record, "%0d rx_clk3 %b", $time, tb.dut.rx_clk3);
  always @(tb.dut.clk_core) $fstrobe(record, "%0d clk_core %b", $time, tb.dut.clk_core);
  always @(tb.dut.rst_n) $fstrobe(record, "%0d rst_n %b", $time, tb.dut.rst_n);
  always @(tb.dut.test_mode) $fstrobe(record, "%0d test_mode %b", $time, tb.dut.test_mode);
  always @(tb.dut.scan_en) $fstrobe(record, "%0d scan_en %b", $time, tb.dut.scan_en);
  always @(tb.dut.scan_in) $fstrobe(record, "%0d scan_in %b", $time, tb.dut.scan_in);

  // Outputs
  always @(tb.dut.tx_data) $fstrobe(record, "%0d tx_data %b", $time, tb.dut.tx_data);
  always @(tb.dut.tx_valid) $fstrobe(record, "%0d tx_valid %b", $time, tb.dut.tx_valid);
  always @(tb.dut.tx_clk) $fstrobe(record, "%0d tx_clk %b", $time, tb.dut.tx_clk);
  always @(tb.dut.scan_out) $fstrobe(record, "%0d scan_out %b", $time, tb.dut.scan_out);
  always @(tb.dut.stat_link) $fstrobe(record, "%0d stat_link %b", $time, tb.dut.stat_link);
  always @(tb.dut.stat_drop) $fstrobe(record, "%0d stat_drop %b", $time, tb.dut.stat_drop);
  always @(tb.dut.stat_error) $fstrobe(record, "%0d stat_error %b", $time, tb.dut.stat_error);

  final $fclose(record);

endmodule
