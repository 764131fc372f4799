// Latency probes inside the EVB: last input beat to queue write, queue head to first output beat

`timescale 1ns/1ps

module evb_latency_tb;

  logic [3:0]  rx_data0;
  logic [3:0]  rx_data1;
  logic [3:0]  rx_data2;
  logic [3:0]  rx_data3;
  logic        rx_frame0;
  logic        rx_frame1;
  logic        rx_frame2;
  logic        rx_frame3;
  logic        rx_clk0;
  logic        rx_clk1;
  logic        rx_clk2;
  logic        rx_clk3;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        tx_clk;
  logic        clk_core;
  logic        rst_n;
  logic [3:0]  scan_out;
  logic [3:0]  stat_link;
  logic        stat_drop;
  logic        stat_error;

  evb_chip dut (
    .rx_data0   (rx_data0),
    .rx_data1   (rx_data1),
    .rx_data2   (rx_data2),
    .rx_data3   (rx_data3),
    .rx_frame0  (rx_frame0),
    .rx_frame1  (rx_frame1),
    .rx_frame2  (rx_frame2),
    .rx_frame3  (rx_frame3),
    .rx_clk0    (rx_clk0),
    .rx_clk1    (rx_clk1),
    .rx_clk2    (rx_clk2),
    .rx_clk3    (rx_clk3),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_clk     (tx_clk),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'h0),
    .scan_out   (scan_out),
    .stat_link  (stat_link),
    .stat_drop  (stat_drop),
    .stat_error (stat_error)
  );

  evb_tb_board #(.PORT(0)) u_board0 (.rx_clk(rx_clk0), .rx_data(rx_data0), .rx_frame(rx_frame0));
  evb_tb_board #(.PORT(1)) u_board1 (.rx_clk(rx_clk1), .rx_data(rx_data1), .rx_frame(rx_frame1));
  evb_tb_board #(.PORT(2)) u_board2 (.rx_clk(rx_clk2), .rx_data(rx_data2), .rx_frame(rx_frame2));
  evb_tb_board #(.PORT(3)) u_board3 (.rx_clk(rx_clk3), .rx_data(rx_data3), .rx_frame(rx_frame3));

  localparam real CORE_NS = 10.0;
  localparam real RX_NS = 20.0;

  int      window_time;
  realtime end_ns;
  realtime head_ns;
  int      rx_worst;
  int      core_worst;
  int      probes;

  initial begin
    clk_core = 1'b0;
    forever #(CORE_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    if (!$value$plusargs("window=%d", window_time)) window_time = 64;
    if (!$value$plusargs("end_ns=%f", end_ns)) end_ns = 100_000.0;
    rx_worst = 0;
    core_worst = 0;
    probes = 0;
    head_ns = -1.0;
    beats = 0;
    head_before = 4'h0;
    rst_n = 1'b0;
    #1100;
    rst_n = 1'b1;
    #(end_ns - 1100.0);
    $display("LATENCY rx_cycles %0d limit 6", rx_worst);
    $display("LATENCY core_cycles %0d limit %0d", core_worst, 8 + window_time);
    $display("LATENCY probes %0d", probes);
    $finish;
  end

  // queue write, counted in receive cycles after the record's last beat
  task automatic note_write(int port);
    int      cycles;
    realtime last;

    case (port)
      0: last = u_board0.latest_beat;
      1: last = u_board1.latest_beat;
      2: last = u_board2.latest_beat;
      default: last = u_board3.latest_beat;
    endcase
    cycles = int'($ceil(($realtime - last) / RX_NS - 0.01));
    if (cycles > rx_worst) rx_worst = cycles;
  endtask

  always @(posedge rx_clk0) if (dut.u_core.u_queue0.write_record) note_write(0);
  always @(posedge rx_clk1) if (dut.u_core.u_queue1.write_record) note_write(1);
  always @(posedge rx_clk2) if (dut.u_core.u_queue2.write_record) note_write(2);
  always @(posedge rx_clk3) if (dut.u_core.u_queue3.write_record) note_write(3);

  // a lone pulse reaching its queue head, cycle 0 of the core latency
  logic [3:0]  head_before;
  logic [31:0] head_stamp;

  always @(posedge clk_core) begin
    logic [3:0]  heads;
    logic [63:0] records [4];

    heads = {dut.u_core.u_queue3.head_valid, dut.u_core.u_queue2.head_valid,
             dut.u_core.u_queue1.head_valid, dut.u_core.u_queue0.head_valid};
    records[0] = dut.u_core.u_queue0.head_record;
    records[1] = dut.u_core.u_queue1.head_record;
    records[2] = dut.u_core.u_queue2.head_record;
    records[3] = dut.u_core.u_queue3.head_record;
    for (int port = 0; port < 4; port++) begin
      if (rst_n && heads[port] && !head_before[port] && records[port][5:4] == 2'd0) begin
        head_ns = $realtime - CORE_NS;
        head_stamp = records[port][63:32];
      end
    end
    head_before = heads;
  end

  // its first beat: the output register loads on the core edge half a period before tx_clk rises
  logic [63:0] shift;
  int          beats;
  realtime     first_beat_ns;

  always @(posedge tx_clk) begin
    int cycles;

    if (!rst_n || tx_valid !== 1'b1) begin
      beats = 0;
    end else begin
      if (beats == 0) first_beat_ns = $realtime;
      shift = {shift[47:0], tx_data};
      beats++;
      if (beats == 4) begin
        beats = 0;
        if (!shift[1] && head_ns >= 0.0 && shift[63:32] == head_stamp) begin
          cycles = int'($floor((first_beat_ns - CORE_NS / 2.0 - head_ns) / CORE_NS + 0.5));
          $display("probe %h: %0d core cycles from head to first beat", head_stamp, cycles);
          if (cycles > core_worst) core_worst = cycles;
          probes++;
          head_ns = -1.0;
        end
      end
    end
  end

endmodule
