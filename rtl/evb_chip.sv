// EVB chip top: pad ring and core

module evb_chip (
  input  logic [3:0]  rx_data0,
  input  logic [3:0]  rx_data1,
  input  logic [3:0]  rx_data2,
  input  logic [3:0]  rx_data3,
  input  logic        rx_frame0,
  input  logic        rx_frame1,
  input  logic        rx_frame2,
  input  logic        rx_frame3,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  output logic        tx_clk,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  output logic [3:0]  stat_link,
  output logic        stat_drop,
  output logic        stat_error
);

  logic [3:0]  rx_data0_pad;
  logic [3:0]  rx_data1_pad;
  logic [3:0]  rx_data2_pad;
  logic [3:0]  rx_data3_pad;
  logic [3:0]  rx_frame_pad;
  logic [3:0]  rx_clk_pad;
  logic        clk_core_pad;
  logic [3:0]  rx_data0_in;
  logic [3:0]  rx_data1_in;
  logic [3:0]  rx_data2_in;
  logic [3:0]  rx_data3_in;
  logic [3:0]  rx_frame_in;
  logic [3:0]  rx_clk_in;
  logic        clk_core_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic [3:0]  scan_in_in;
  logic [15:0] tx_data_out;
  logic        tx_valid_out;
  logic        tx_clk_out;
  logic [3:0]  scan_out_out;
  logic [3:0]  stat_link_out;
  logic        stat_drop_out;
  logic        stat_error_out;

  // West: receive links
  sg13g2_IOPadIn u_pad_rx_data0_0 (.pad(rx_data0[0]), .p2c(rx_data0_pad[0]));
  sg13g2_IOPadIn u_pad_rx_data0_1 (.pad(rx_data0[1]), .p2c(rx_data0_pad[1]));
  sg13g2_IOPadIn u_pad_rx_data0_2 (.pad(rx_data0[2]), .p2c(rx_data0_pad[2]));
  sg13g2_IOPadIn u_pad_rx_data0_3 (.pad(rx_data0[3]), .p2c(rx_data0_pad[3]));
  sg13g2_IOPadIn u_pad_rx_clk0 (.pad(rx_clk0), .p2c(rx_clk_pad[0]));
  sg13g2_IOPadIn u_pad_rx_frame0 (.pad(rx_frame0), .p2c(rx_frame_pad[0]));
  sg13g2_IOPadIn u_pad_rx_data1_0 (.pad(rx_data1[0]), .p2c(rx_data1_pad[0]));
  sg13g2_IOPadIn u_pad_rx_data1_1 (.pad(rx_data1[1]), .p2c(rx_data1_pad[1]));
  sg13g2_IOPadIn u_pad_rx_data1_2 (.pad(rx_data1[2]), .p2c(rx_data1_pad[2]));
  sg13g2_IOPadIn u_pad_rx_data1_3 (.pad(rx_data1[3]), .p2c(rx_data1_pad[3]));
  sg13g2_IOPadIn u_pad_rx_clk1 (.pad(rx_clk1), .p2c(rx_clk_pad[1]));
  sg13g2_IOPadIn u_pad_rx_frame1 (.pad(rx_frame1), .p2c(rx_frame_pad[1]));
  sg13g2_IOPadIn u_pad_rx_data2_0 (.pad(rx_data2[0]), .p2c(rx_data2_pad[0]));
  sg13g2_IOPadIn u_pad_rx_data2_1 (.pad(rx_data2[1]), .p2c(rx_data2_pad[1]));
  sg13g2_IOPadIn u_pad_rx_data2_2 (.pad(rx_data2[2]), .p2c(rx_data2_pad[2]));
  sg13g2_IOPadIn u_pad_rx_data2_3 (.pad(rx_data2[3]), .p2c(rx_data2_pad[3]));
  sg13g2_IOPadIn u_pad_rx_clk2 (.pad(rx_clk2), .p2c(rx_clk_pad[2]));
  sg13g2_IOPadIn u_pad_rx_frame2 (.pad(rx_frame2), .p2c(rx_frame_pad[2]));
  sg13g2_IOPadIn u_pad_rx_data3_0 (.pad(rx_data3[0]), .p2c(rx_data3_pad[0]));
  sg13g2_IOPadIn u_pad_rx_data3_1 (.pad(rx_data3[1]), .p2c(rx_data3_pad[1]));
  sg13g2_IOPadIn u_pad_rx_data3_2 (.pad(rx_data3[2]), .p2c(rx_data3_pad[2]));
  sg13g2_IOPadIn u_pad_rx_data3_3 (.pad(rx_data3[3]), .p2c(rx_data3_pad[3]));
  sg13g2_IOPadIn u_pad_rx_clk3 (.pad(rx_clk3), .p2c(rx_clk_pad[3]));
  sg13g2_IOPadIn u_pad_rx_frame3 (.pad(rx_frame3), .p2c(rx_frame_pad[3]));

  // East: output link
  sg13g2_IOPadOut16mA u_pad_tx_data_0 (.pad(tx_data[0]), .c2p(tx_data_out[0]));
  sg13g2_IOPadOut16mA u_pad_tx_data_1 (.pad(tx_data[1]), .c2p(tx_data_out[1]));
  sg13g2_IOPadOut16mA u_pad_tx_data_2 (.pad(tx_data[2]), .c2p(tx_data_out[2]));
  sg13g2_IOPadOut16mA u_pad_tx_data_3 (.pad(tx_data[3]), .c2p(tx_data_out[3]));
  sg13g2_IOPadOut16mA u_pad_tx_data_4 (.pad(tx_data[4]), .c2p(tx_data_out[4]));
  sg13g2_IOPadOut16mA u_pad_tx_data_5 (.pad(tx_data[5]), .c2p(tx_data_out[5]));
  sg13g2_IOPadOut16mA u_pad_tx_data_6 (.pad(tx_data[6]), .c2p(tx_data_out[6]));
  sg13g2_IOPadOut16mA u_pad_tx_data_7 (.pad(tx_data[7]), .c2p(tx_data_out[7]));
  sg13g2_IOPadOut16mA u_pad_tx_data_8 (.pad(tx_data[8]), .c2p(tx_data_out[8]));
  sg13g2_IOPadOut16mA u_pad_tx_data_9 (.pad(tx_data[9]), .c2p(tx_data_out[9]));
  sg13g2_IOPadOut16mA u_pad_tx_data_10 (.pad(tx_data[10]), .c2p(tx_data_out[10]));
  sg13g2_IOPadOut16mA u_pad_tx_data_11 (.pad(tx_data[11]), .c2p(tx_data_out[11]));
  sg13g2_IOPadOut16mA u_pad_tx_data_12 (.pad(tx_data[12]), .c2p(tx_data_out[12]));
  sg13g2_IOPadOut16mA u_pad_tx_data_13 (.pad(tx_data[13]), .c2p(tx_data_out[13]));
  sg13g2_IOPadOut16mA u_pad_tx_data_14 (.pad(tx_data[14]), .c2p(tx_data_out[14]));
  sg13g2_IOPadOut16mA u_pad_tx_data_15 (.pad(tx_data[15]), .c2p(tx_data_out[15]));
  sg13g2_IOPadOut16mA u_pad_tx_valid (.pad(tx_valid), .c2p(tx_valid_out));
  sg13g2_IOPadOut16mA u_pad_tx_clk (.pad(tx_clk), .c2p(tx_clk_out));

  // North: clock, reset and test
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));

  // South: scan and status
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_in[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_in[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_in[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_in[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_out[3]));
  sg13g2_IOPadOut16mA u_pad_stat_link_0 (.pad(stat_link[0]), .c2p(stat_link_out[0]));
  sg13g2_IOPadOut16mA u_pad_stat_link_1 (.pad(stat_link[1]), .c2p(stat_link_out[1]));
  sg13g2_IOPadOut16mA u_pad_stat_link_2 (.pad(stat_link[2]), .c2p(stat_link_out[2]));
  sg13g2_IOPadOut16mA u_pad_stat_link_3 (.pad(stat_link[3]), .c2p(stat_link_out[3]));
  sg13g2_IOPadOut16mA u_pad_stat_drop (.pad(stat_drop), .c2p(stat_drop_out));
  sg13g2_IOPadOut16mA u_pad_stat_error (.pad(stat_error), .c2p(stat_error_out));

  // Supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();

  // Edge balancing
  evb_edge_balance #(.KIND("data")) u_balance_rx_data0_0 (.in(rx_data0_pad[0]), .out(rx_data0_in[0]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data0_1 (.in(rx_data0_pad[1]), .out(rx_data0_in[1]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data0_2 (.in(rx_data0_pad[2]), .out(rx_data0_in[2]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data0_3 (.in(rx_data0_pad[3]), .out(rx_data0_in[3]));
  evb_edge_balance #(.KIND("clock")) u_balance_rx_clk0 (.in(rx_clk_pad[0]), .out(rx_clk_in[0]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_frame0 (.in(rx_frame_pad[0]), .out(rx_frame_in[0]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data1_0 (.in(rx_data1_pad[0]), .out(rx_data1_in[0]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data1_1 (.in(rx_data1_pad[1]), .out(rx_data1_in[1]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data1_2 (.in(rx_data1_pad[2]), .out(rx_data1_in[2]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data1_3 (.in(rx_data1_pad[3]), .out(rx_data1_in[3]));
  evb_edge_balance #(.KIND("clock")) u_balance_rx_clk1 (.in(rx_clk_pad[1]), .out(rx_clk_in[1]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_frame1 (.in(rx_frame_pad[1]), .out(rx_frame_in[1]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data2_0 (.in(rx_data2_pad[0]), .out(rx_data2_in[0]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data2_1 (.in(rx_data2_pad[1]), .out(rx_data2_in[1]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data2_2 (.in(rx_data2_pad[2]), .out(rx_data2_in[2]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data2_3 (.in(rx_data2_pad[3]), .out(rx_data2_in[3]));
  evb_edge_balance #(.KIND("clock")) u_balance_rx_clk2 (.in(rx_clk_pad[2]), .out(rx_clk_in[2]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_frame2 (.in(rx_frame_pad[2]), .out(rx_frame_in[2]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data3_0 (.in(rx_data3_pad[0]), .out(rx_data3_in[0]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data3_1 (.in(rx_data3_pad[1]), .out(rx_data3_in[1]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data3_2 (.in(rx_data3_pad[2]), .out(rx_data3_in[2]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_data3_3 (.in(rx_data3_pad[3]), .out(rx_data3_in[3]));
  evb_edge_balance #(.KIND("clock")) u_balance_rx_clk3 (.in(rx_clk_pad[3]), .out(rx_clk_in[3]));
  evb_edge_balance #(.KIND("data")) u_balance_rx_frame3 (.in(rx_frame_pad[3]), .out(rx_frame_in[3]));
  evb_edge_balance u_balance_clk_core (.in(clk_core_pad), .out(clk_core_in));

  evb_core u_core (
    .clk_core(clk_core_in),
    .rst_n(rst_n_in),
    .test_mode(test_mode_in),
    .scan_en(scan_en_in),
    .rx_clk(rx_clk_in),
    .rx_data0(rx_data0_in),
    .rx_data1(rx_data1_in),
    .rx_data2(rx_data2_in),
    .rx_data3(rx_data3_in),
    .rx_frame(rx_frame_in),
    .scan_in(scan_in_in),
    .scan_out(scan_out_out),
    .tx_data(tx_data_out),
    .tx_valid(tx_valid_out),
    .tx_clk(tx_clk_out),
    .stat_link(stat_link_out),
    .stat_drop(stat_drop_out),
    .stat_error(stat_error_out)
  );

endmodule
