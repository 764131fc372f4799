// EVB top-level testbench, checked against the reference model's expected records

`timescale 1ns/1ps

module evb_tb;

  localparam int CONTROLS = 1024;
  localparam int EXPECTED = 40960;
  localparam int STATUS_WORDS = 40;
  localparam int HISTORY = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int WATCHES = 256;
  localparam int TRIALS = 256;
  localparam int DROPS = 128;

  // watch modes and trial kinds of the case files
  localparam int WATCH_TIMEOUT = 1;
  localparam int WATCH_QUIET = 2;
  localparam int WATCH_AT_FALL = 3;
  localparam int WATCH_ANY = 255;
  localparam int TRIAL_DISABLE = 1;
  localparam int TRIAL_PORT_RESET = 2;
  localparam int TRIAL_FLAG_CLEAR = 3;
  localparam int TRIAL_ARRIVAL = 4;
  localparam int TRIAL_CLEAR_SET = 5;
  localparam int TRIAL_TIMEOUT_WRITE = 6;
  localparam int TRIAL_FIRST = 7;
  localparam int TRIAL_DISABLE_SET = 8;

  // Losses of the stat_drop trials, and the pin event each is timed from
  localparam int LOSS_FULL = 1;
  localparam int LOSS_PARITY = 2;
  localparam int LOSS_FRAME = 3;
  localparam int LOSS_FORMAT = 4;
  localparam int LOSS_LATE = 5;
  localparam int LOSS_DISABLED = 6;
  localparam int LOSS_FLUSH = 7;
  localparam int LOSS_VETO = 8;
  localparam int LOSS_PIXEL = 9;
  localparam int LOSSES = 10;
  localparam int EVENT_LAST = 0;
  localparam int EVENT_FIRST = 1;
  localparam int EVENT_RESET = 2;
  localparam int EVENT_FRAME = 3;
  localparam int SWEEP_LATE = 1;
  localparam int SWEEP_PARITY = 2;

  // The interface's window for a record arriving near a time-out: with the
  // last nibbles of a marker and the next record of its port DELTA core
  // cycles apart, no time-out up to LINK_TIMEOUT + 1 and a time-out from
  // LINK_TIMEOUT + 5
  localparam int NEVER_TIMES_OUT = 1;
  localparam int ALWAYS_TIMES_OUT = 5;

  // pins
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
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .stat_link  (stat_link),
    .stat_drop  (stat_drop),
    .stat_error (stat_error)
  );

  evb_tb_board #(.PORT(0)) u_board0 (.rx_clk(rx_clk0), .rx_data(rx_data0), .rx_frame(rx_frame0));
  evb_tb_board #(.PORT(1)) u_board1 (.rx_clk(rx_clk1), .rx_data(rx_data1), .rx_frame(rx_frame1));
  evb_tb_board #(.PORT(2)) u_board2 (.rx_clk(rx_clk2), .rx_data(rx_data2), .rx_frame(rx_frame2));
  evb_tb_board #(.PORT(3)) u_board3 (.rx_clk(rx_clk3), .rx_data(rx_data3), .rx_frame(rx_frame3));

  // case files
  string       test;
  string       cases;
  string       folder;
  real         period_ns;
  real         core_ppm [CONTROLS];
  realtime     reset_start [CONTROLS];
  int          resets;
  bit          test_mode_run;
  logic [127:0] controls [CONTROLS];
  logic [127:0] expected [EXPECTED];
  logic [63:0]  status_expected [STATUS_WORDS + 1];
  int          expected_count;
  realtime     settle_ns;
  realtime     end_ns;
  int          measure_first;
  int          measure_last;
  int          probe_window;
  real         probe_spread_ns;
  real         probe_latency_ns;
  logic [5:0]  revision;
  int          revision_arg;

  // status pin watches and sweep trials
  int          watch_count;
  int          watch_mode [WATCHES];
  logic [3:0]  watch_ports [WATCHES];
  int          watch_falls [WATCHES];
  realtime     watch_start [WATCHES];
  realtime     watch_end [WATCHES];
  int          watch_seen [WATCHES];
  int          trial_count;
  int          trial_kind [TRIALS];
  int          trial_group [TRIALS];
  int          trial_port [TRIALS];
  realtime     trial_start [TRIALS];
  realtime     trial_end [TRIALS];
  int          trial_step [TRIALS];
  int          trial_record [TRIALS];
  realtime     trial_fall [TRIALS];
  bit          trial_flag [TRIALS];
  realtime     trial_clear [TRIALS];
  realtime     trial_return [TRIALS];
  realtime     trial_error_fall [TRIALS];
  int          trial_fall_edge [TRIALS];
  realtime     release_ns;
  int          release_edges;
  realtime     reset_release [CONTROLS];

  // stat_drop trials, their pin edges and the status words at each end
  int          drop_count;
  int          drop_loss [DROPS];
  int          drop_sweep [DROPS];
  int          drop_source [DROPS];
  int          drop_event_port [DROPS];
  int          drop_port [DROPS];
  int          drop_record [DROPS];
  int          drop_step [DROPS];
  bit          drop_case_sets [DROPS];
  realtime     drop_start [DROPS];
  realtime     drop_end [DROPS];
  logic        drop_first [DROPS];
  logic        error_first [DROPS];
  int          drop_rises [DROPS];
  int          drop_falls [DROPS];
  int          error_rises [DROPS];
  int          error_falls [DROPS];
  realtime     drop_rise_edge [DROPS];
  realtime     drop_fall_edge [DROPS];
  realtime     error_rise_edge [DROPS];
  realtime     error_fall_edge [DROPS];
  bit          drop_started [DROPS];
  bit          drop_ended [DROPS];
  logic [15:0] words_before [DROPS][STATUS_WORDS];
  logic [15:0] words_after [DROPS][STATUS_WORDS];
  logic [1:0]  flags_before;
  bit          flags_known;
  int          disable_edge [4];
  logic [5:0]  pins_before;
  bit          pins_known;

  // run state
  int          verbose;
  int          errors;
  int          epoch;
  int          final_epoch;
  bit          running;
  int          next_expected;
  int          received;
  int          missed [8];
  int          got [8];
  logic [15:0] status_seen [STATUS_WORDS];
  bit          status_settled [STATUS_WORDS];
  realtime     measure_start;
  realtime     measure_stop;

  // output link
  logic [63:0] shift;
  int          beats;
  int          idle_cycles;
  bit          record_seen;
  bit          gap_before;
  bit          time_valid;
  logic [31:0] last_time;
  int          last_index;
  realtime     first_beat_ns;
  realtime     status_start [HISTORY];
  logic [31:0] status_time [HISTORY];
  int          status_count;

  // latency probes
  real         probe_min_ns;
  real         probe_max_ns;
  bit [3:0]    probe_phases;
  int          probes;

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT || verbose) $display("BENCH FAIL %0t: %s", $realtime, message);
  endtask

  task automatic wait_until(realtime time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  function automatic bit earlier(logic [31:0] first, logic [31:0] second);
    logic [31:0] difference;
    difference = second - first;
    return difference != 0 && difference[31] == 1'b0;
  endfunction

  // Settings
  initial begin
    logic [7:0] op;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    folder = {cases, "/", test};
    for (int i = 0; i < CONTROLS; i++) controls[i] = '0;
    for (int i = 0; i < EXPECTED; i++) expected[i] = '0;
    for (int i = 0; i <= STATUS_WORDS; i++) status_expected[i] = '0;
    $readmemh({folder, "/ctl.hex"}, controls);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/status.hex"}, status_expected);

    errors = 0;
    epoch = -1;
    running = 1'b0;
    next_expected = 0;
    received = 0;
    probes = 0;
    probe_phases = 4'b0000;
    probe_min_ns = 0.0;
    probe_max_ns = 0.0;
    measure_start = 0.0;
    measure_stop = 0.0;
    status_count = 0;
    last_index = -1;
    beats = 0;
    for (int i = 0; i < 8; i++) begin
      missed[i] = 0;
      got[i] = 0;
    end
    for (int i = 0; i < STATUS_WORDS; i++) begin
      status_seen[i] = 16'd0;
      status_settled[i] = 1'b0;
    end
    for (int i = 0; i < CONTROLS; i++) core_ppm[i] = 0.0;
    resets = 0;
    test_mode_run = 1'b0;
    final_epoch = -1;
    measure_first = 0;
    measure_last = 0;
    probe_window = 0;
    settle_ns = 0.0;
    end_ns = 0.0;
    watch_count = 0;
    trial_count = 0;
    drop_count = 0;
    pins_known = 1'b0;
    flags_known = 1'b0;
    for (int i = 0; i < CONTROLS; i++) begin
      op = controls[i][127:120];
      case (op)
        8'd1: begin
          final_epoch++;
          reset_start[resets] = real'(controls[i][95:64]);
          reset_release[resets] = real'(controls[i][95:64]) + real'(controls[i][63:0]);
          resets++;
        end
        8'd3: core_ppm[int'(controls[i][119:96]) % CONTROLS] = real'(longint'(controls[i][63:0])) * 1.0e-3;
        8'd4: settle_ns = real'(controls[i][95:64]);
        8'd5: end_ns = real'(controls[i][95:64]);
        8'd6: begin
          measure_first = int'(controls[i][95:64]);
          measure_last = int'(controls[i][63:0]);
        end
        8'd7: begin
          probe_window = int'(controls[i][119:96]);
          probe_spread_ns = real'(controls[i][95:64]) / 1000.0;
          probe_latency_ns = real'(controls[i][63:0]) / 1000.0;
        end
        8'd9: test_mode_run = 1'b1;
        8'd10: begin
          if (watch_count < WATCHES) begin
            watch_mode[watch_count] = int'(controls[i][119:112]);
            watch_falls[watch_count] = int'(controls[i][111:104]);
            watch_ports[watch_count] = controls[i][99:96];
            watch_start[watch_count] = real'(controls[i][95:64]);
            watch_end[watch_count] = real'(controls[i][31:0]);
            watch_seen[watch_count] = 0;
          end
          watch_count++;
        end
        8'd11: begin
          if (trial_count < TRIALS) begin
            trial_kind[trial_count] = int'(controls[i][119:112]);
            trial_group[trial_count] = int'(controls[i][111:104]);
            trial_port[trial_count] = int'(controls[i][97:96]);
            trial_start[trial_count] = real'(controls[i][95:64]);
            trial_record[trial_count] = int'(controls[i][63:48]);
            trial_step[trial_count] = int'(controls[i][47:32]);
            trial_end[trial_count] = real'(controls[i][31:0]);
            trial_fall[trial_count] = -1.0;
            trial_flag[trial_count] = 1'b0;
            trial_clear[trial_count] = -1.0;
            trial_return[trial_count] = -1.0;
            trial_error_fall[trial_count] = -1.0;
          end
          trial_count++;
        end
        8'd12: begin
          if (drop_count < DROPS) begin
            drop_loss[drop_count] = int'(controls[i][119:112]);
            drop_sweep[drop_count] = int'(controls[i][111:104]);
            drop_source[drop_count] = int'(controls[i][103:100]);
            drop_event_port[drop_count] = int'(controls[i][99:98]);
            drop_port[drop_count] = int'(controls[i][97:96]);
            drop_start[drop_count] = real'(controls[i][95:64]);
            drop_record[drop_count] = int'(controls[i][63:48]);
            drop_case_sets[drop_count] = controls[i][40];
            drop_step[drop_count] = int'(controls[i][39:32]);
            drop_end[drop_count] = real'(controls[i][31:0]);
            drop_rises[drop_count] = 0;
            drop_falls[drop_count] = 0;
            error_rises[drop_count] = 0;
            error_falls[drop_count] = 0;
            drop_started[drop_count] = 1'b0;
            drop_ended[drop_count] = 1'b0;
          end
          drop_count++;
        end
        default: ;
      endcase
    end

    // Design revision: the case's status word 0, unless +revision names another
    if ($value$plusargs("revision=%d", revision_arg)) begin
      if (revision_arg < 0 || revision_arg > 63) begin
        $display("BENCH FAIL +revision=%0d is not a 6-bit revision", revision_arg);
        $finish;
      end
      revision = 6'(revision_arg);
    end else begin
      revision = status_expected[0][15:10];
    end

    // An epoch without a core setting keeps the one before
    for (int e = 1; e < resets; e++) begin
      bit set;
      set = 1'b0;
      for (int i = 0; i < CONTROLS; i++) if (controls[i][127:120] == 8'd3 && int'(controls[i][119:96]) == e) set = 1'b1;
      if (!set) core_ppm[e] = core_ppm[e - 1];
    end
    if (watch_count > WATCHES || trial_count > TRIALS || drop_count > DROPS) begin
      $display("BENCH FAIL %0d watches, %0d trials and %0d stat_drop trials, room for %0d, %0d and %0d", watch_count,
               trial_count, drop_count, WATCHES, TRIALS, DROPS);
      $finish;
    end
    expected_count = 0;
    while (expected_count < EXPECTED && expected[expected_count] != '0) expected_count++;
    if (end_ns == 0.0 || final_epoch < 0) begin
      $display("BENCH FAIL no case files for test=%s", test);
      $finish;
    end
  end

  // Core clock, from +period_ns with each epoch's frequency offset
  // Rising edges fall at odd multiples of the half period from time 0, as the
  // model has them. A new offset takes over 1 ns after rst_n falls for its
  // epoch, so the odd pulse at the change reaches no logic out of reset.
  initial begin
    real     half_ns;
    longint  edge_count;
    int      next_epoch;

    clk_core = 1'b0;
    #0.001;
    half_ns = period_ns * (1.0 + core_ppm[0] * 1.0e-6) / 2.0;
    next_epoch = 1;
    for (edge_count = 1; ; edge_count++) begin
      while (next_epoch < resets && edge_count * half_ns >= reset_start[next_epoch]) begin
        if (core_ppm[next_epoch] != core_ppm[next_epoch - 1]) begin
          wait_until(reset_start[next_epoch] + 1.0);
          half_ns = period_ns * (1.0 + core_ppm[next_epoch] * 1.0e-6) / 2.0;
          edge_count = longint'($floor($realtime / half_ns)) + 1;
          if ((edge_count % 2 == 1) != (clk_core == 1'b0)) edge_count++;
        end
        next_epoch++;
      end
      wait_until(edge_count * half_ns);
      clk_core = ~clk_core;
    end
  end

  function automatic real core_period_at(realtime time_ns);
    int epoch_at;

    epoch_at = 0;
    for (int e = 1; e < resets; e++) if (reset_start[e] <= time_ns) epoch_at = e;
    return period_ns * (1.0 + core_ppm[epoch_at] * 1.0e-6);
  endfunction

  // Resets and the end of the run
  initial begin
    logic [7:0] op;
    realtime    start_ns;
    realtime    length_ns;

    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    #0.001;
    test_mode = test_mode_run;
    for (int i = 0; i < CONTROLS; i++) begin
      op = controls[i][127:120];
      if (op != 8'd1) continue;
      start_ns = real'(controls[i][95:64]);
      length_ns = real'(controls[i][63:0]);
      wait_until(start_ns);
      rst_n = 1'b0;
      running = 1'b0;
      wait_until(start_ns + length_ns);
      rst_n = 1'b1;
      release_ns = $realtime;
      release_edges = 0;
      epoch++;
      start_epoch();
    end
    wait_until(end_ns);
    finish_run();
  end

  // Status pins at the times the case names
  initial begin
    logic [5:0] pins;
    logic [5:0] value;
    logic [5:0] mask;

    #0.001;
    for (int i = 0; i < CONTROLS; i++) begin
      if (controls[i][127:120] != 8'd8) continue;
      value = controls[i][101:96];
      mask = controls[i][109:104];
      wait_until(real'(controls[i][95:64]));
      pins = {stat_error, stat_drop, stat_link};
      if ((pins & mask) != (value & mask))
        fail($sformatf("status pins %b, expected %b under mask %b", pins, value, mask));
    end
  end

  // Watchdog, in case the end of the run is never reached
  initial begin
    #1;
    wait_until(end_ns + 20_000.0);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

  // Output changes against tx_clk
  // The DAQ constraints time each output change against the falling edge of
  // tx_clk that the same clk_core edge makes (multicycle 0 for setup and -1
  // for hold). That holds only if no output ever changes while tx_clk is
  // high, which this check asserts in every run.
  always @(tx_data or tx_valid) begin
    if (rst_n === 1'b1 && tx_clk !== 1'b0) fail("DAQ output changed while tx_clk was not low");
  end

  // Core clock edges since rst_n rose
  always @(posedge clk_core) release_edges++;

  // Status pins once a core cycle, half a cycle after the edge that moves them
  always @(negedge clk_core) begin
    logic [3:0] fell;
    bit         rose;
    bit         cleared;

    if (rst_n !== 1'b1 || !running) begin
      pins_known = 1'b0;
    end else begin
      if (pins_known) begin
        fell = pins_before[3:0] & ~stat_link;
        rose = pins_before[5] === 1'b0 && stat_error === 1'b1;
        cleared = pins_before[5] === 1'b1 && stat_error === 1'b0;
        watch_pins(fell, rose);
        trial_pins(fell, rose, cleared);
      end
      pins_before = {stat_error, stat_drop, stat_link};
      pins_known = 1'b1;
    end
  end

  // stat_drop and stat_error in every stat_drop trial, with the status words
  // as last seen when the trial starts and when it ends. A flag edge is
  // dated to the clk_core edge half a cycle before the sample.
  always @(negedge clk_core) begin
    realtime edge_ns;

    if (rst_n !== 1'b1 || !running) begin
      flags_known = 1'b0;
    end else begin
      edge_ns = $realtime - core_period_at($realtime) / 2.0;
      for (int t = 0; t < drop_count; t++) begin
        if ($realtime < drop_start[t] || $realtime >= drop_end[t]) continue;
        if (!drop_started[t]) begin
          drop_started[t] = 1'b1;
          drop_first[t] = stat_drop;
          error_first[t] = stat_error;
          for (int index = 0; index < STATUS_WORDS; index++) words_before[t][index] = status_seen[index];
        end else if (flags_known) begin
          if (flags_before[0] === 1'b0 && stat_drop === 1'b1) begin
            if (drop_rises[t] == 0) drop_rise_edge[t] = edge_ns;
            drop_rises[t]++;
          end
          if (flags_before[0] === 1'b1 && stat_drop === 1'b0) begin
            if (drop_falls[t] == 0) drop_fall_edge[t] = edge_ns;
            drop_falls[t]++;
          end
          if (flags_before[1] === 1'b0 && stat_error === 1'b1) begin
            if (error_rises[t] == 0) error_rise_edge[t] = edge_ns;
            error_rises[t]++;
          end
          if (flags_before[1] === 1'b1 && stat_error === 1'b0) begin
            if (error_falls[t] == 0) error_fall_edge[t] = edge_ns;
            error_falls[t]++;
          end
        end
      end
      for (int t = 0; t < drop_count; t++) begin
        if (drop_ended[t] || $realtime < drop_end[t]) continue;
        drop_ended[t] = 1'b1;
        for (int index = 0; index < STATUS_WORDS; index++) words_after[t][index] = status_seen[index];
      end
      flags_before = {stat_error, stat_drop};
      flags_known = 1'b1;
    end
  end

  task automatic watch_pins(logic [3:0] fell, bit rose);
    logic [3:0] watched;

    for (int w = 0; w < watch_count; w++) begin
      if ($realtime < watch_start[w] || $realtime >= watch_end[w]) continue;
      watched = fell & watch_ports[w];
      for (int port = 0; port < 4; port++) if (watched[port] === 1'b1) watch_seen[w]++;
      if (watch_mode[w] == WATCH_TIMEOUT && (watched != 4'd0) != rose)
        fail($sformatf("stat_link %b to %b with stat_error %b to %b", pins_before[3:0], stat_link,
                       pins_before[5], stat_error));
      if (watch_mode[w] == WATCH_AT_FALL && rose && watched == 4'd0)
        fail($sformatf("stat_error rose with stat_link %b to %b", pins_before[3:0], stat_link));
      if (watch_mode[w] == WATCH_QUIET && rose)
        fail($sformatf("stat_error rose with stat_link %b to %b", pins_before[3:0], stat_link));
    end
  endtask

  task automatic trial_pins(logic [3:0] fell, bit rose, bit cleared);
    int port;

    for (int t = 0; t < trial_count; t++) begin
      if ($realtime < trial_start[t] || $realtime >= trial_end[t]) continue;
      port = trial_port[t];
      if (fell[port] === 1'b1 && trial_fall[t] < 0.0) begin
        trial_fall[t] = $realtime;
        trial_fall_edge[t] = release_edges;
        trial_flag[t] = rose;
      end
      if (cleared && trial_fall[t] >= 0.0 && trial_clear[t] < 0.0) trial_clear[t] = $realtime;
      if (cleared && trial_error_fall[t] < 0.0) trial_error_fall[t] = $realtime;
      if (pins_before[port] === 1'b0 && stat_link[port] === 1'b1 && trial_fall[t] >= 0.0 && trial_return[t] < 0.0)
        trial_return[t] = $realtime;
    end
  endtask

  // Output link, sampled on tx_clk's rising edge

  task automatic start_epoch();
    running = 1'b1;
    beats = 0;
    idle_cycles = 0;
    record_seen = 1'b0;
    gap_before = 1'b0;
    time_valid = 1'b0;
    last_index = -1;
    status_count = 0;
    received = 0;
    for (int i = 0; i < 8; i++) begin
      missed[i] = 0;
      got[i] = 0;
    end
    for (int i = 0; i < STATUS_WORDS; i++) status_settled[i] = 1'b0;
    skip_earlier();
  endtask

  // Records of an earlier epoch that a reset may have cut are flagged; any other is missing
  task automatic skip_earlier();
    while (next_expected < expected_count && int'(expected[next_expected][111:104]) < epoch) begin
      if (expected[next_expected][121:120] == 2'b00)
        fail($sformatf("event record %h missing before reset %0d", expected[next_expected][63:0], epoch));
      next_expected++;
    end
  endtask

  always @(posedge tx_clk) begin
    if (!rst_n || !running) begin
      beats = 0;
    end else if (tx_valid === 1'b1) begin
      if (beats == 0) first_beat_ns = $realtime;
      shift = {shift[47:0], tx_data};
      beats++;
      idle_cycles = 0;
      if (beats == 4) begin
        beats = 0;
        take_record(shift, gap_before);
        gap_before = 1'b0;
        record_seen = 1'b1;
      end
    end else begin
      if (beats != 0) fail($sformatf("tx_valid fell after %0d beats", beats));
      if (tx_valid !== 1'b0) fail("tx_valid unknown");
      beats = 0;
      if (record_seen) begin
        idle_cycles++;
        gap_before = 1'b1;
        if (idle_cycles == 4) fail("output link idle for 4 cycles");
      end
    end
  end

  task automatic take_record(logic [63:0] word, bit after_gap);
    logic [31:0] stamp;

    if (verbose && (!word[1] || verbose > 1)) $display("%t record %h", first_beat_ns, word);

    stamp = word[63:32];
    if (^word !== 1'b0) fail($sformatf("output record %h has odd parity", word));
    if (word[1]) begin
      take_status(word);
      if (after_gap) fail("status record after an idle cycle");
      return;
    end
    if (time_valid && earlier(stamp, last_time))
      fail($sformatf("event time %h before earlier output %h", stamp, last_time));
    last_time = stamp;
    time_valid = 1'b1;
    take_event(word);
  endtask

  task automatic take_status(logic [63:0] word);
    int index;

    index = int'(word[31:22]);
    if (word[5:3] != 3'd0) fail($sformatf("status record %h has bits 5:3 set", word));
    if (index >= STATUS_WORDS) begin
      fail($sformatf("status index %0d", index));
      return;
    end
    if (last_index >= 0 && index != (last_index + 1) % STATUS_WORDS)
      fail($sformatf("status index %0d after %0d", index, last_index));
    last_index = index;
    if (word[2]) begin
      if (word[63:32] != 32'd0) fail($sformatf("timeless status record %h", word));
    end else begin
      if (time_valid && earlier(word[63:32], last_time))
        fail($sformatf("status time %h before earlier output %h", word[63:32], last_time));
      last_time = word[63:32];
      time_valid = 1'b1;
    end
    status_start[status_count % HISTORY] = first_beat_ns;
    status_time[status_count % HISTORY] = word[2] ? 32'hFFFF_FFFF : word[63:32];
    status_count++;
    status_seen[index] = word[21:6];
    if (index == 0 && word[21:16] !== revision)
      fail($sformatf("status word 0 %h gives design revision %0d, expected %0d", word[21:6], word[21:16], revision));
    if (epoch == final_epoch && $realtime >= settle_ns) status_settled[index] = 1'b1;
  endtask

  // Expected records of earlier epochs may stop anywhere; optional ones may be missing
  task automatic take_event(logic [63:0] word);
    logic [127:0] entry;
    int           group;

    skip_earlier();
    forever begin
      if (next_expected >= expected_count || int'(expected[next_expected][111:104]) != epoch) begin
        fail($sformatf("unexpected event record %h", word));
        return;
      end
      entry = expected[next_expected];
      group = int'(entry[114:112]);
      if (entry[63:0] == word) begin
        if (entry[120]) got[group]++;
        if (entry[122]) check_probe(entry, word);
        next_expected++;
        received++;
        if (epoch == final_epoch) count_measure();
        return;
      end
      if (entry[120]) begin
        missed[group]++;
        next_expected++;
        continue;
      end
      fail($sformatf("event record %h, expected %h (entry %0d, port %0d record %0d)",
                     word, entry[63:0], next_expected, entry[103:96], entry[95:80]));
      next_expected++;
      return;
    end
  endtask

  task automatic count_measure();
    if (measure_last == 0) return;
    if (received == measure_first + 1) measure_start = first_beat_ns;
    if (received == measure_last + 1) measure_stop = first_beat_ns;
  endtask

  // Latency from the record's last input beat to its first output beat
  task automatic check_probe(logic [127:0] entry, logic [63:0] word);
    realtime beat_ns;
    real     latency_ns;
    int      phase;
    int      port;
    int      index;
    realtime status_ns;

    port = int'(entry[103:96]);
    index = int'(entry[95:80]);
    case (port)
      0: beat_ns = u_board0.last_beat[index];
      1: beat_ns = u_board1.last_beat[index];
      2: beat_ns = u_board2.last_beat[index];
      default: beat_ns = u_board3.last_beat[index];
    endcase
    latency_ns = first_beat_ns - beat_ns;

    // phase against the status record running when the last beat came in
    status_ns = -1.0;
    for (int i = 0; i < HISTORY && i < status_count; i++) begin
      int slot;
      slot = (status_count - 1 - i) % HISTORY;
      if (status_start[slot] <= beat_ns) begin
        status_ns = status_start[slot];
        break;
      end
    end
    if (status_ns < 0.0) begin
      fail($sformatf("probe %h arrived with no status record before it", word));
      return;
    end
    phase = int'($floor((beat_ns - status_ns) / period_ns)) % 4;
    probe_phases[phase] = 1'b1;
    if (probes == 0 || latency_ns < probe_min_ns) probe_min_ns = latency_ns;
    if (probes == 0 || latency_ns > probe_max_ns) probe_max_ns = latency_ns;
    probes++;
    $display("probe port %0d record %0d: phase %0d latency %.2f ns", port, index, phase, latency_ns);
    if (latency_ns > probe_latency_ns)
      fail($sformatf("latency %.2f ns above %.2f ns", latency_ns, probe_latency_ns));

    // while the pulse sits in the window, status records carry its time
    for (int i = 0; i < HISTORY && i < status_count; i++) begin
      int slot;
      slot = (status_count - 1 - i) % HISTORY;
      if (status_start[slot] < first_beat_ns - (probe_window - 8) * period_ns) break;
      if (status_start[slot] > first_beat_ns - 4 * period_ns) continue;
      if (status_time[slot] != word[63:32])
        fail($sformatf("status time %h while %h waits in the window", status_time[slot], word[63:32]));
    end
  endtask

  // Watches and sweeps, once the run is over

  function automatic int cycles_between(realtime first, realtime second);
    return int'($floor((second - first) / period_ns + 0.5));
  endfunction

  function automatic string flag_word(bit flag);
    if (flag) return "set";
    return "clear";
  endfunction

  function automatic realtime capture_ns(int port, int index);
    case (port)
      0: return u_board0.last_beat[index];
      1: return u_board1.last_beat[index];
      2: return u_board2.last_beat[index];
      default: return u_board3.last_beat[index];
    endcase
  endfunction

  task automatic check_watches();
    for (int w = 0; w < watch_count; w++) begin
      if (watch_falls[w] != WATCH_ANY && watch_seen[w] != watch_falls[w])
        fail($sformatf("stat_link %b fell %0d times from %0t to %0t, expected %0d", watch_ports[w], watch_seen[w],
                       watch_start[w], watch_end[w], watch_falls[w]));
    end
  endtask

  // Each sweep steps LINK_TIMEOUT by one from trial to trial, and every trial
  // keeps the same phase against every clock, so the time-out edge moves by
  // exactly one core cycle against the other request. The edges at which the
  // port leaves the merge are read from the fall of stat_link[N].
  task automatic check_sweeps();
    int groups;
    int members [$];

    groups = 0;
    for (int port = 0; port < 4; port++) disable_edge[port] = -1;
    for (int t = 0; t < trial_count; t++) if (trial_group[t] >= groups) groups = trial_group[t] + 1;
    for (int group = 0; group < groups; group++) begin
      members.delete();
      for (int t = 0; t < trial_count; t++) if (trial_group[t] == group) members.push_back(t);
      if (members.size() == 1 && trial_kind[members[0]] == TRIAL_FIRST) begin
        check_first(members[0]);
        continue;
      end
      if (members.size() < 3) begin
        fail($sformatf("sweep %0d has %0d trials", group, members.size()));
        continue;
      end
      for (int i = 1; i < members.size(); i++) begin
        if (trial_step[members[i]] != trial_step[members[i - 1]] + 1)
          fail($sformatf("sweep %0d: LINK_TIMEOUT %0d after %0d", group, trial_step[members[i]],
                         trial_step[members[i - 1]]));
      end
      case (trial_kind[members[0]])
        TRIAL_DISABLE, TRIAL_PORT_RESET: check_meet(members);
        TRIAL_DISABLE_SET: check_disable_set(members);
        TRIAL_FLAG_CLEAR: check_clear(members);
        TRIAL_ARRIVAL: check_arrival(members);
        TRIAL_CLEAR_SET: check_clear_set(members);
        TRIAL_TIMEOUT_WRITE: check_timeout_write(members);
        default: fail($sformatf("sweep %0d of kind %0d", group, trial_kind[members[0]]));
      endcase
    end
  endtask

  // Time-out against a disable or a port reset: while the time-out comes first,
  // the fall moves with LINK_TIMEOUT and the flag is set. The last such trial
  // is the one in which both take effect at the same edge, and the next one
  // has the other request one edge earlier.
  task automatic check_meet(int members [$]);
    int    fall [$];
    int    port;
    int    first_stay;
    int    moved;
    string what;

    port = trial_port[members[0]];
    what = trial_kind[members[0]] == TRIAL_DISABLE ? string'("disable") : string'("port reset");
    foreach (members[i]) begin
      if (trial_fall[members[i]] < 0.0) begin
        fail($sformatf("%s sweep, LINK_TIMEOUT %0d: stat_link[%0d] never fell", what, trial_step[members[i]], port));
        return;
      end
      fall.push_back(cycles_between(trial_start[members[i]], trial_fall[members[i]]));
      if (verbose)
        $display("%s port %0d, LINK_TIMEOUT %0d: stat_link fell in cycle %0d of the trial, flag %s", what, port,
                 trial_step[members[i]], fall[i], flag_word(trial_flag[members[i]]));
    end
    if (!trial_flag[members[0]])
      fail($sformatf("%s sweep, LINK_TIMEOUT %0d: time-out first, but no flag", what, trial_step[members[0]]));
    first_stay = -1;
    for (int i = 1; i < members.size(); i++) begin
      moved = fall[i] - fall[i - 1];
      if (moved != 0 && moved != 1)
        fail($sformatf("%s sweep, LINK_TIMEOUT %0d: stat_link[%0d] fell %0d cycles after the trial before",
                       what, trial_step[members[i]], port, moved));
      if (moved == 0 && first_stay < 0) first_stay = i;
      if (moved == 1 && first_stay >= 0)
        fail($sformatf("%s sweep, LINK_TIMEOUT %0d: the time-out came first again", what, trial_step[members[i]]));
      if (trial_flag[members[i]] != (moved == 1))
        fail($sformatf("%s sweep, LINK_TIMEOUT %0d: stat_error %s with the fall of stat_link[%0d]", what,
                       trial_step[members[i]], trial_flag[members[i]] ? string'("rose") : string'("did not rise"), port));
    end
    if (first_stay < 0) begin
      fail($sformatf("%s sweep on port %0d never had the %s first", what, port, what));
    end else if (first_stay == 1) begin
      fail($sformatf("%s sweep on port %0d starts with both at one edge", what, port));
    end else begin
      if (trial_kind[members[0]] == TRIAL_DISABLE) disable_edge[port] = fall[first_stay];
      $display("%s sweep on port %0d: time-out and %s at one edge with LINK_TIMEOUT %0d, flag %s; %s one edge earlier with %0d, flag %s",
               what, port, what, trial_step[members[first_stay - 1]], flag_word(trial_flag[members[first_stay - 1]]),
               what, trial_step[members[first_stay]], flag_word(trial_flag[members[first_stay]]));
    end
  endtask

  // FLAG_CLEAR against the time-out's flag: while the clear comes later, the
  // flag shows for one cycle less in each trial, down to one cycle for a clear
  // one edge after the flag's; a clear at the flag's edge leaves it set.
  task automatic check_clear(int members [$]);
    int width [$];
    int port;
    int first_sticky;

    port = trial_port[members[0]];
    foreach (members[i]) begin
      if (trial_fall[members[i]] < 0.0 || !trial_flag[members[i]]) begin
        fail($sformatf("FLAG_CLEAR sweep, LINK_TIMEOUT %0d: no time-out flag on port %0d%s", trial_step[members[i]], port,
                       trial_fall[members[i]] < 0.0 ? string'("") : $sformatf(" with the fall of stat_link in cycle %0d of the trial",
                       cycles_between(trial_start[members[i]], trial_fall[members[i]]))));
        return;
      end
      if (i > 0 && cycles_between(trial_start[members[i]], trial_fall[members[i]])
                   != cycles_between(trial_start[members[i - 1]], trial_fall[members[i - 1]]) + 1)
        fail($sformatf("FLAG_CLEAR sweep, LINK_TIMEOUT %0d: time-out not one cycle after the trial before",
                       trial_step[members[i]]));
      width.push_back(trial_clear[members[i]] < 0.0 ? -1 : cycles_between(trial_fall[members[i]], trial_clear[members[i]]));
      if (verbose)
        $display("FLAG_CLEAR port %0d, LINK_TIMEOUT %0d: time-out in cycle %0d of the trial, flag %s", port,
                 trial_step[members[i]], cycles_between(trial_start[members[i]], trial_fall[members[i]]),
                 width[i] < 0 ? string'("left set") : $sformatf("cleared after %0d cycles", width[i]));
    end
    first_sticky = -1;
    foreach (width[i]) begin
      if (width[i] < 0 && first_sticky < 0) first_sticky = i;
      if (width[i] >= 0 && first_sticky >= 0)
        fail($sformatf("FLAG_CLEAR sweep, LINK_TIMEOUT %0d: cleared after %0d cycles once a clear had left it set",
                       trial_step[members[i]], width[i]));
      if (width[i] >= 0 && i > 0 && first_sticky < 0 && width[i] != width[i - 1] - 1)
        fail($sformatf("FLAG_CLEAR sweep, LINK_TIMEOUT %0d: flag high for %0d cycles after %0d", trial_step[members[i]],
                       width[i], width[i - 1]));
    end
    if (first_sticky <= 0) begin
      fail($sformatf("FLAG_CLEAR sweep on port %0d %s", port, first_sticky < 0 ? string'("never left the flag set")
                                                                               : string'("starts with the flag left set")));
    end else if (width[first_sticky - 1] != 1) begin
      fail($sformatf("FLAG_CLEAR sweep on port %0d: cleared after %0d cycles, then left set", port,
                     width[first_sticky - 1]));
    end else begin
      $display("FLAG_CLEAR sweep on port %0d: a clear one edge after the flag's clears it after one cycle with LINK_TIMEOUT %0d; at the flag's edge it is left set with %0d",
               port, trial_step[members[first_sticky - 1]], trial_step[members[first_sticky]]);
    end
  endtask

  // A marker and the next record of its port, their last nibbles DELTA core
  // cycles apart: the sweep keeps DELTA and raises LINK_TIMEOUT, so
  // DELTA - LINK_TIMEOUT steps down by one from trial to trial. DELTA is
  // counted in cycles of the clk_core that the chip gets. Between the two
  // bounds either outcome passes, but a time-out must show on both pins.
  task automatic check_arrival(int members [$]);
    int      port;
    int      record;
    real     core_ns;
    real     delta;
    real     margin;
    real     phase;
    bit      timed_out;
    real     kept_up_to;
    real     lost_from;

    port = trial_port[members[0]];
    kept_up_to = -1.0e9;
    lost_from = 1.0e9;
    foreach (members[i]) begin
      record = trial_record[members[i]];
      core_ns = core_period_at(trial_start[members[i]]);
      delta = (capture_ns(port, record) - capture_ns(port, record - 1)) / core_ns;
      margin = delta - real'(trial_step[members[i]]);
      timed_out = trial_fall[members[i]] >= 0.0;

      // capture edge after the last rising clk_core edge, in ns
      phase = capture_ns(port, record) / core_ns - 0.5;
      phase = (phase - $floor(phase)) * core_ns;
      if (verbose)
        $display("arrival port %0d, LINK_TIMEOUT %0d: last nibbles %.2f cycles apart (LINK_TIMEOUT %s %.2f), record captured %.2f ns after a clk_core edge, %s",
                 port, trial_step[members[i]], delta, margin < 0.0 ? string'("-") : string'("+"), margin < 0.0 ? -margin : margin,
                 phase, timed_out ? $sformatf("timed out, stat_link low for %0d cycles",
                                              cycles_between(trial_fall[members[i]], trial_return[members[i]]))
                                  : string'("no time-out"));
      if (timed_out && !trial_flag[members[i]])
        fail($sformatf("arrival sweep on port %0d, LINK_TIMEOUT %0d: stat_link fell without stat_error", port,
                       trial_step[members[i]]));
      if (!timed_out && margin > kept_up_to) kept_up_to = margin;
      if (timed_out && margin < lost_from) lost_from = margin;
      if (timed_out && margin <= real'(NEVER_TIMES_OUT) + 0.001)
        fail($sformatf("arrival sweep on port %0d: timed out with the last nibbles LINK_TIMEOUT + %.2f cycles apart",
                       port, margin));
      if (!timed_out && margin >= real'(ALWAYS_TIMES_OUT) - 0.001)
        fail($sformatf("arrival sweep on port %0d: no time-out with the last nibbles LINK_TIMEOUT + %.2f cycles apart",
                       port, margin));
      if (timed_out && trial_return[members[i]] < 0.0)
        fail($sformatf("arrival sweep on port %0d, LINK_TIMEOUT %0d: stat_link did not rise again with the record",
                       port, trial_step[members[i]]));
    end
    if (kept_up_to < -1.0e8 || lost_from > 1.0e8)
      fail($sformatf("arrival sweep on port %0d does not reach both outcomes", port));
    else
      $display("arrival sweep on port %0d%s: no time-out with the last nibbles up to LINK_TIMEOUT %s %.2f cycles apart, time-out from LINK_TIMEOUT %s %.2f%s",
               port, core_period_at(trial_start[members[0]]) != period_ns ? string'(" (clocks off nominal)") : string'(""),
               kept_up_to < 0.0 ? string'("-") : string'("+"), kept_up_to < 0.0 ? -kept_up_to : kept_up_to,
               lost_from < 0.0 ? string'("-") : string'("+"), lost_from < 0.0 ? -lost_from : lost_from,
               kept_up_to > lost_from ? string'(", both outcomes between them") : string'(""));
  endtask

  // Disable against the time-out with stat_error already set by a refused
  // write, and a FLAG_CLEAR right behind the disable. stat_link[N] falls as
  // in the disable sweep, stat_error stays set through both and falls at the
  // clear's edge in every trial, and the watch holds it low from there to the
  // end of the trial, also where the disabled port times out after the clear.
  task automatic check_disable_set(int members [$]);
    int fall [$];
    int port;
    int clear;
    int first_stay;
    int moved;
    int late;
    int errors_before;

    port = trial_port[members[0]];
    errors_before = errors;
    clear = -1;
    foreach (members[i]) begin
      if (trial_fall[members[i]] < 0.0 || trial_error_fall[members[i]] < 0.0) begin
        fail($sformatf("flag-set disable sweep, LINK_TIMEOUT %0d: %s never fell", trial_step[members[i]],
                       trial_fall[members[i]] < 0.0 ? $sformatf("stat_link[%0d]", port) : string'("stat_error")));
        return;
      end
      fall.push_back(cycles_between(trial_start[members[i]], trial_fall[members[i]]));
      if (clear < 0) clear = cycles_between(trial_start[members[i]], trial_error_fall[members[i]]);
      if (verbose)
        $display("flag-set disable port %0d, LINK_TIMEOUT %0d: stat_link fell in cycle %0d of the trial, stat_error in cycle %0d",
                 port, trial_step[members[i]], fall[i], cycles_between(trial_start[members[i]], trial_error_fall[members[i]]));
      if (cycles_between(trial_start[members[i]], trial_error_fall[members[i]]) != clear)
        fail($sformatf("flag-set disable sweep, LINK_TIMEOUT %0d: stat_error fell in cycle %0d of the trial, not at the clear in %0d",
                       trial_step[members[i]], cycles_between(trial_start[members[i]], trial_error_fall[members[i]]), clear));
      if (trial_error_fall[members[i]] <= trial_fall[members[i]])
        fail($sformatf("flag-set disable sweep, LINK_TIMEOUT %0d: stat_error fell before stat_link[%0d]", trial_step[members[i]],
                       port));
    end
    first_stay = -1;
    for (int i = 1; i < members.size(); i++) begin
      moved = fall[i] - fall[i - 1];
      if (moved != 0 && moved != 1)
        fail($sformatf("flag-set disable sweep, LINK_TIMEOUT %0d: stat_link[%0d] fell %0d cycles after the trial before",
                       trial_step[members[i]], port, moved));
      if (moved == 0 && first_stay < 0) first_stay = i;
      if (moved == 1 && first_stay >= 0)
        fail($sformatf("flag-set disable sweep, LINK_TIMEOUT %0d: the time-out came first again", trial_step[members[i]]));
    end
    if (first_stay < 2) begin
      fail($sformatf("flag-set disable sweep on port %0d %s", port, first_stay < 0 ? string'("never had the disable first")
                                                                                  : string'("starts with both at one edge")));
      return;
    end

    // the disabled port times out LINK_TIMEOUT steps after the meeting edge
    late = trial_step[members[members.size() - 1]] - trial_step[members[first_stay - 1]] - (clear - fall[first_stay]);
    if (late <= 0)
      fail($sformatf("flag-set disable sweep on port %0d never times the disabled port out after the clear", port));
    else if (errors == errors_before)
      $display("flag-set disable sweep on port %0d: stat_error stays set through the disable and the time-out, falls at the clear %0d cycles after the disable and stays low, also with the disabled port timing out up to %0d cycles after the clear; time-out and disable at one edge with LINK_TIMEOUT %0d",
               port, clear - fall[first_stay], late, trial_step[members[first_stay - 1]]);
  endtask

  // FLAG_CLEAR with the flag already set by a refused write: while the
  // time-out comes later, stat_error falls at the clear's edge, which every
  // trial keeps, and rises again with the fall of stat_link; at the clear's
  // edge the time-out leaves it set, and before it the clear takes both
  task automatic check_clear_set(int members [$]);
    int port;
    int clear;
    int fall;
    int cleared;
    int at_clear;
    int later;
    int errors_before;

    port = trial_port[members[0]];
    errors_before = errors;
    clear = -1;
    foreach (members[i]) begin
      if (trial_error_fall[members[i]] < 0.0) continue;
      cleared = cycles_between(trial_start[members[i]], trial_error_fall[members[i]]);
      if (clear < 0) clear = cleared;
      else if (cleared != clear)
        fail($sformatf("flag-set FLAG_CLEAR sweep, LINK_TIMEOUT %0d: stat_error fell in cycle %0d of the trial, not %0d",
                       trial_step[members[i]], cleared, clear));
    end
    if (clear < 0) begin
      fail($sformatf("flag-set FLAG_CLEAR sweep on port %0d: stat_error never fell", port));
      return;
    end
    at_clear = -1;
    later = 0;
    foreach (members[i]) begin
      if (trial_fall[members[i]] < 0.0) begin
        fail($sformatf("flag-set FLAG_CLEAR sweep, LINK_TIMEOUT %0d: stat_link[%0d] never fell", trial_step[members[i]], port));
        continue;
      end
      fall = cycles_between(trial_start[members[i]], trial_fall[members[i]]);
      if (verbose)
        $display("flag-set FLAG_CLEAR port %0d, LINK_TIMEOUT %0d: time-out in cycle %0d of the trial, clear in cycle %0d, stat_error %s",
                 port, trial_step[members[i]], fall, clear, trial_error_fall[members[i]] < 0.0 ? string'("left set")
                 : trial_flag[members[i]] ? string'("fell and rose again") : string'("fell"));
      if (fall > clear) begin
        later++;
        if (trial_error_fall[members[i]] < 0.0 || !trial_flag[members[i]])
          fail($sformatf("flag-set FLAG_CLEAR sweep, LINK_TIMEOUT %0d: clear before the time-out, stat_error %s",
                         trial_step[members[i]], trial_error_fall[members[i]] < 0.0 ? string'("never fell")
                         : string'("did not rise again with stat_link")));
      end else if (fall == clear) begin
        at_clear = i;
        if (trial_error_fall[members[i]] >= 0.0)
          fail($sformatf("flag-set FLAG_CLEAR sweep, LINK_TIMEOUT %0d: clear at the time-out's edge cleared the flag",
                         trial_step[members[i]]));
      end else if (trial_error_fall[members[i]] < 0.0) begin
        fail($sformatf("flag-set FLAG_CLEAR sweep, LINK_TIMEOUT %0d: clear after the time-out left the flag set",
                       trial_step[members[i]]));
      end
    end
    if (at_clear < 0 || later == 0)
      fail($sformatf("flag-set FLAG_CLEAR sweep on port %0d has %s", port, at_clear < 0
                     ? string'("no trial with the clear at the time-out's edge") : string'("no trial with the clear first")));
    else if (errors == errors_before)
      $display("flag-set FLAG_CLEAR sweep on port %0d: stat_error falls at the clear and rises with the time-out in %0d trials; at one edge with LINK_TIMEOUT %0d it stays set",
               port, later, trial_step[members[at_clear]]);
  endtask

  // LINK_TIMEOUT written with the swept value at the time of the disable
  // sweep's request on the same port: every value at or below the count
  // times the port out at one edge, and each larger value one edge later
  task automatic check_timeout_write(int members [$]);
    int fall [$];
    int port;
    int first_move;

    port = trial_port[members[0]];
    foreach (members[i]) begin
      if (trial_fall[members[i]] < 0.0) begin
        fail($sformatf("LINK_TIMEOUT write sweep, value %0d: stat_link[%0d] never fell", trial_step[members[i]], port));
        return;
      end
      fall.push_back(cycles_between(trial_start[members[i]], trial_fall[members[i]]));
      if (verbose)
        $display("LINK_TIMEOUT write port %0d, value %0d: stat_link fell in cycle %0d of the trial, flag %s", port,
                 trial_step[members[i]], fall[i], flag_word(trial_flag[members[i]]));
      if (!trial_flag[members[i]])
        fail($sformatf("LINK_TIMEOUT write sweep, value %0d: time-out without the flag", trial_step[members[i]]));
    end
    first_move = -1;
    for (int i = 1; i < members.size(); i++) begin
      if (fall[i] == fall[i - 1] && first_move < 0) continue;
      if (fall[i] == fall[i - 1] + 1) begin
        if (first_move < 0) first_move = i;
        continue;
      end
      fail($sformatf("LINK_TIMEOUT write sweep, value %0d: stat_link[%0d] fell %0d cycles after the trial before",
                     trial_step[members[i]], port, fall[i] - fall[i - 1]));
    end
    if (first_move < 2) begin
      fail($sformatf("LINK_TIMEOUT write sweep on port %0d: %s", port, first_move < 0
                     ? string'("the time-out never moved with the value") : string'("one value at most gave the write's edge")));
    end else if (disable_edge[port] < 0) begin
      fail($sformatf("LINK_TIMEOUT write sweep on port %0d: no disable sweep on the port to compare with", port));
    end else begin
      if (fall[0] != disable_edge[port] + 1)
        fail($sformatf("LINK_TIMEOUT write sweep on port %0d: time-out %0d edges after a disable written at the same time, not at the next edge",
                       port, fall[0] - disable_edge[port]));
      $display("LINK_TIMEOUT write sweep on port %0d: values up to %0d time the port out %0d edge%s after a disable written at the same time would show, %0d and up one edge later for each",
               port, trial_step[members[first_move - 1]], fall[0] - disable_edge[port],  fall[0] - disable_edge[port] == 1
               ? string'("") : string'("s"), trial_step[members[first_move]]);
    end
  endtask

  // An enabled port whose board never sends after rst_n: about LINK_TIMEOUT
  // + 6 core cycles, taken here as one edge either side, since rst_n rises
  // at any phase of the core clock
  task automatic check_first(int trial);
    int edges;

    if (trial_fall[trial] < 0.0 || !trial_flag[trial]) begin
      fail($sformatf("port %0d did not time out with the flag after rst_n", trial_port[trial]));
      return;
    end
    edges = trial_fall_edge[trial] - trial_step[trial];
    $display("first time-out after rst_n: stat_link[%0d] fell with stat_error at core clock edge LINK_TIMEOUT + %0d after rst_n rose (LINK_TIMEOUT %0d), %.2f cycles after it",
             trial_port[trial], edges, trial_step[trial], (trial_fall[trial] - 0.5 * period_ns - release_ns) / period_ns);
    if (edges < 5 || edges > 7)
      fail($sformatf("first time-out after rst_n at core clock edge LINK_TIMEOUT + %0d, not about LINK_TIMEOUT + 6", edges));
  endtask

  // stat_drop trials

  function automatic string loss_name(int loss);
    case (loss)
      LOSS_FULL: return "full queue";
      LOSS_PARITY: return "parity error";
      LOSS_FRAME: return "frame error";
      LOSS_FORMAT: return "format error";
      LOSS_LATE: return "late pulse";
      LOSS_DISABLED: return "disabled port";
      LOSS_FLUSH: return "port reset flush";
      LOSS_VETO: return "crosstalk veto";
      LOSS_PIXEL: return "disabled pixel";
      default: return "unknown loss";
    endcase
  endfunction

  // Losses whose count sets stat_drop: from revision 3 only the records lost
  // to a full queue or arriving late
  function automatic bit sets_drop(int loss);
    return loss == LOSS_FULL || loss == LOSS_LATE;
  endfunction

  function automatic bit sets_error(int loss);
    return loss == LOSS_PARITY || loss == LOSS_FRAME || loss == LOSS_FORMAT;
  endfunction

  // Status word that counts the loss
  function automatic int loss_word(int loss, int port);
    case (loss)
      LOSS_VETO: return 2;
      LOSS_PIXEL: return 3;
      LOSS_FULL: return 9 + 8 * port;
      LOSS_PARITY: return 10 + 8 * port;
      LOSS_FRAME: return 11 + 8 * port;
      LOSS_FORMAT: return 12 + 8 * port;
      LOSS_LATE: return 13 + 8 * port;
      LOSS_DISABLED: return 14 + 8 * port;
      default: return 15 + 8 * port;
    endcase
  endfunction

  function automatic bit is_drop_word(int index);
    return index == 2 || index == 3 || (index >= 8 && index % 8 != 0);
  endfunction

  // The interface's windows, in core cycles from each loss's pin event to
  // the clk_core edge at which stat_drop rises. Each is two cycles wide, for
  // the crossing into clk_core.
  function automatic real window_low(int loss, int source);
    if (source == EVENT_RESET) return 1031.0;
    if (source == EVENT_FRAME) return 7.0;
    case (loss)
      LOSS_FRAME: return 8.0;
      LOSS_FULL, LOSS_PARITY, LOSS_FORMAT: return 9.0;
      LOSS_DISABLED: return 14.0;
      LOSS_LATE: return 15.0;
      default: return 18.0;
    endcase
  endfunction

  function automatic real window_high(int loss, int source);
    return window_low(loss, source) + 2.0;
  endfunction

  function automatic realtime event_ns(int trial);
    int port;
    int index;
    realtime found;

    port = drop_event_port[trial];
    index = drop_record[trial];
    if (drop_source[trial] == EVENT_RESET) begin
      found = 0.0;
      for (int e = 0; e < resets; e++) if (reset_release[e] <= drop_start[trial]) found = reset_release[e];
      return found;
    end
    if (drop_source[trial] == EVENT_FIRST) begin
      case (port)
        0: return u_board0.first_beat[index];
        1: return u_board1.first_beat[index];
        2: return u_board2.first_beat[index];
        default: return u_board3.first_beat[index];
      endcase
    end
    if (drop_source[trial] == EVENT_FRAME) begin
      case (port)
        0: return u_board0.frame_beat[index];
        1: return u_board1.frame_beat[index];
        2: return u_board2.frame_beat[index];
        default: return u_board3.frame_beat[index];
      endcase
    end
    return capture_ns(port, index);
  endfunction

  task automatic check_drops();
    real     delay;
    real     shortest [LOSSES];
    real     longest [LOSSES];
    int      measured [LOSSES];
    int      row;
    int      word;
    logic [15:0] change;
    int      groups [$];

    for (int loss = 0; loss < LOSSES; loss++) measured[loss] = 0;
    for (int t = 0; t < drop_count; t++) begin
      if (!drop_started[t] || !drop_ended[t]) begin
        fail($sformatf("stat_drop trial %0d (%s on port %0d) not run", t, loss_name(drop_loss[t]), drop_port[t]));
        continue;
      end
      if (drop_case_sets[t] != sets_drop(drop_loss[t]))
        fail($sformatf("stat_drop trial %0d: the case has a %s %s stat_drop, the bench's rule %s", t,
                       loss_name(drop_loss[t]), drop_case_sets[t] ? string'("setting") : string'("not setting"),
                       sets_drop(drop_loss[t]) ? string'("sets it") : string'("does not")));

      // counted once in its own word
      word = loss_word(drop_loss[t], drop_port[t]);
      change = words_after[t][word] - words_before[t][word];
      if (change != 16'd1)
        fail($sformatf("%s on port %0d: status word %0d went from %0d to %0d", loss_name(drop_loss[t]), drop_port[t],
                       word, words_before[t][word], words_after[t][word]));
      if (drop_sweep[t] != 0) begin
        if (!groups.size() || groups[groups.size() - 1] != drop_sweep[t]) groups.push_back(drop_sweep[t]);
        continue;
      end
      for (int index = 0; index < STATUS_WORDS; index++) begin
        if (index == word || !is_drop_word(index) || words_after[t][index] == words_before[t][index]) continue;
        fail($sformatf("%s on port %0d: status word %0d went from %0d to %0d as well", loss_name(drop_loss[t]),
                       drop_port[t], index, words_before[t][index], words_after[t][index]));
      end

      // stat_error as before revision 3, only for receive errors
      if (error_first[t] !== 1'b0 || error_rises[t] != int'(sets_error(drop_loss[t])) || error_falls[t] != 0)
        fail($sformatf("%s on port %0d: stat_error %b at the start, %0d rises and %0d falls", loss_name(drop_loss[t]),
                       drop_port[t], error_first[t], error_rises[t], error_falls[t]));

      // stat_drop rises once inside the window, or stays low throughout
      if (drop_first[t] !== 1'b0) begin
        fail($sformatf("%s on port %0d: stat_drop %b before the loss", loss_name(drop_loss[t]), drop_port[t],
                       drop_first[t]));
        continue;
      end
      if (!sets_drop(drop_loss[t])) begin
        if (drop_rises[t] != 0)
          fail($sformatf("%s on port %0d: stat_drop rose %.2f cycles after the loss's pin event", loss_name(drop_loss[t]),
                         drop_port[t], (drop_rise_edge[t] - event_ns(t)) / core_period_at(drop_start[t])));
        else if (verbose)
          $display("stat_drop trial %0d: %s on port %0d left stat_drop low", t, loss_name(drop_loss[t]), drop_port[t]);
        continue;
      end
      if (drop_rises[t] != 1 || drop_falls[t] != 0) begin
        fail($sformatf("%s on port %0d: stat_drop rose %0d times and fell %0d times", loss_name(drop_loss[t]),
                       drop_port[t], drop_rises[t], drop_falls[t]));
        continue;
      end
      delay = (drop_rise_edge[t] - event_ns(t)) / core_period_at(drop_start[t]);
      if (verbose)
        $display("stat_drop trial %0d: %s on port %0d, stat_drop rose %.2f cycles after the pin event", t,
                 loss_name(drop_loss[t]), drop_port[t], delay);
      if (delay < window_low(drop_loss[t], drop_source[t]) || delay > window_high(drop_loss[t], drop_source[t]))
        fail($sformatf("%s on port %0d: stat_drop rose %.2f cycles after the pin event, outside %.0f to %.0f",
                       loss_name(drop_loss[t]), drop_port[t], delay, window_low(drop_loss[t], drop_source[t]),
                       window_high(drop_loss[t], drop_source[t])));
      if (drop_source[t] == EVENT_RESET) begin
        $display("stat_drop window, %s on port %0d written during the map sweep: %.2f cycles after rst_n rose",
                 loss_name(drop_loss[t]), drop_port[t], delay);
        continue;
      end
      // row 0 holds the frame errors timed from a falling-edge frame bit
      row = drop_source[t] == EVENT_FRAME ? 0 : drop_loss[t];
      if (measured[row] == 0 || delay < shortest[row]) shortest[row] = delay;
      if (measured[row] == 0 || delay > longest[row]) longest[row] = delay;
      measured[row]++;
    end
    for (int loss = 0; loss <= LOSS_PIXEL; loss++) begin
      if (measured[loss] != 0)
        $display("stat_drop window, %s: %.2f to %.2f cycles after the pin event in %0d trials (interface: %.0f to %.0f)",
                 loss == 0 ? string'("frame bit on a falling-edge nibble") : loss_name(loss), shortest[loss],
                 longest[loss], measured[loss], window_low(loss == 0 ? LOSS_FRAME : loss, loss == 0 ? EVENT_FRAME : EVENT_LAST),
                 window_high(loss == 0 ? LOSS_FRAME : loss, loss == 0 ? EVENT_FRAME : EVENT_LAST));
    end
    foreach (groups[g]) check_drop_sweep(groups[g]);
  endtask

  // A FLAG_CLEAR at the same edge in every trial against a loss one edge
  // later from trial to trial. The late sweep starts with both flags clear,
  // so the loss's edge shows as the rise of stat_drop. The parity sweep
  // starts with stat_drop set by a late pulse and stat_error clear, so the
  // loss's edge shows as the rise of stat_error and the clear's as the fall
  // of stat_drop. At the clear's edge a flag that the loss sets stays set,
  // and every other flag falls. A late pulse is dropped by a merge decision,
  // and the clear's record is consumed only in a cycle without one, so where
  // the two edges would meet the clear comes one edge after the late pulse.
  task automatic check_drop_sweep(int group);
    int    members [$];
    int    loss_edge [$];
    int    clear;
    int    edge_at;
    int    trial;
    int    clear_first;
    int    loss_first;
    int    meet;
    bit    parity;
    bit    stays;
    string what;
    int    errors_before;

    errors_before = errors;
    for (int t = 0; t < drop_count; t++) if (drop_sweep[t] == group) members.push_back(t);
    parity = drop_loss[members[0]] == LOSS_PARITY;
    what = parity ? string'("parity error") : string'("late pulse");
    clear = -1000;
    foreach (members[i]) begin
      trial = members[i];
      if (drop_step[trial] != i) fail($sformatf("%s sweep: trial %0d has step %0d", what, i, drop_step[trial]));
      if (parity ? error_rises[trial] == 0 : drop_rises[trial] == 0) begin
        fail($sformatf("%s sweep, step %0d: the loss never showed", what, i));
        return;
      end
      loss_edge.push_back(cycles_between(drop_start[trial], parity ? error_rise_edge[trial] : drop_rise_edge[trial]));
      if (i > 0 && loss_edge[i] != loss_edge[i - 1] + 1)
        fail($sformatf("%s sweep, step %0d: the loss's edge %0d cycles after the trial before", what, i,
                       loss_edge[i] - loss_edge[i - 1]));
      if (i == 0 && drop_falls[trial] != 0) clear = cycles_between(drop_start[trial], drop_fall_edge[trial]);
    end
    if (clear == -1000) begin
      fail($sformatf("%s sweep: stat_drop did not fall in the first trial", what));
      return;
    end

    // every trial against the interface's outcome for its order
    clear_first = 0;
    loss_first = 0;
    meet = -1;
    foreach (members[i]) begin
      trial = members[i];
      stays = sets_drop(drop_loss[trial]);
      if (loss_edge[i] < clear) loss_first++;
      if (loss_edge[i] > clear) clear_first++;
      if (loss_edge[i] == clear) meet = i;
      if (verbose)
        $display("%s sweep step %0d: loss at cycle %0d, clear at %0d; stat_drop %b, %0d up, %0d down; stat_error %b, %0d up, %0d down",
                 what, i, loss_edge[i], clear, drop_first[trial], drop_rises[trial], drop_falls[trial], error_first[trial],
                 error_rises[trial], error_falls[trial]);
      if (!parity) begin
        // flags clear before: stat_drop up at the loss, down at a later clear
        if (drop_first[trial] !== 1'b0 || drop_rises[trial] != 1 || error_rises[trial] != 0
            || drop_falls[trial] != int'(loss_edge[i] <= clear))
          fail($sformatf("late pulse sweep, step %0d: loss at cycle %0d, clear at %0d, stat_drop %0d up and %0d down",
                         i, loss_edge[i], clear, drop_rises[trial], drop_falls[trial]));
        else if (drop_falls[trial] != 0)
          if (cycles_between(drop_start[trial], drop_fall_edge[trial]) != (loss_edge[i] == clear ? clear + 1 : clear))
            fail($sformatf("late pulse sweep, step %0d: loss at cycle %0d, stat_drop fell in cycle %0d, clear at %0d",
                           i, loss_edge[i], cycles_between(drop_start[trial], drop_fall_edge[trial]), clear));
        continue;
      end

      // stat_error up at the loss, down at a later clear
      if (error_first[trial] !== 1'b0 || error_rises[trial] != 1 || error_falls[trial] != int'(loss_edge[i] < clear))
        fail($sformatf("parity error sweep, step %0d: loss at cycle %0d, clear at %0d, stat_error %0d up and %0d down",
                       i, loss_edge[i], clear, error_rises[trial], error_falls[trial]));
      if (error_falls[trial] != 0 && cycles_between(drop_start[trial], error_fall_edge[trial]) != clear)
        fail($sformatf("parity error sweep, step %0d: stat_error fell in cycle %0d, not at the clear", i,
                       cycles_between(drop_start[trial], error_fall_edge[trial])));

      // stat_drop set before: down at the clear unless the loss keeps it, up again at a later loss that sets it
      if (drop_first[trial] !== 1'b1
          || drop_falls[trial] != int'(!stays || loss_edge[i] != clear)
          || drop_rises[trial] != int'(stays && loss_edge[i] > clear))
        fail($sformatf("parity error sweep, step %0d: loss at cycle %0d, clear at %0d, stat_drop %b, %0d up and %0d down",
                       i, loss_edge[i], clear, drop_first[trial], drop_rises[trial], drop_falls[trial]));
      if (drop_rises[trial] != 0 && cycles_between(drop_start[trial], drop_rise_edge[trial]) != loss_edge[i])
        fail($sformatf("parity error sweep, step %0d: stat_drop rose in cycle %0d, not with stat_error", i,
                       cycles_between(drop_start[trial], drop_rise_edge[trial])));
    end
    if (meet < 0 || clear_first == 0 || loss_first == 0) begin
      fail($sformatf("%s sweep has %0d trials with the loss first, %0d with the clear first and %s at one edge", what,
                     loss_first, clear_first, meet < 0 ? string'("none") : string'("one")));
    end else if (errors == errors_before) begin
      if (parity)
        $display("parity error sweep: FLAG_CLEAR and the error at one edge (step %0d) leave stat_error set and %s stat_drop; the clear one edge later shows stat_error for one cycle, one edge earlier the error sets it again",
                 meet, sets_drop(LOSS_PARITY) ? string'("keep") : string'("clear"));
      else
        $display("late pulse sweep: a FLAG_CLEAR that would act at the late pulse's edge (step %0d) acts one edge later and shows stat_drop for one cycle; a clear before that edge leaves the pulse's flag set",
                 meet);
    end
  endtask

  // Counters through the status words, the accounting equations and the status pins
  task automatic finish_run();
    logic [15:0] word;
    logic [15:0] mask;
    logic [15:0] adjust;
    logic [15:0] value;
    int          port;
    int          offset;
    logic [15:0] taken_total;
    logic [15:0] released_total;
    logic [15:0] counted;
    int          pulses;
    int          others;
    logic [7:0]  pins;
    logic [7:0]  pins_mask;

    while (next_expected < expected_count && int'(expected[next_expected][111:104]) == final_epoch) begin
      if (expected[next_expected][120]) begin
        missed[int'(expected[next_expected][114:112])]++;
      end else begin
        fail($sformatf("missing event record %h (entry %0d, port %0d record %0d)",
                       expected[next_expected][63:0], next_expected,
                       expected[next_expected][103:96], expected[next_expected][95:80]));
      end
      next_expected++;
    end

    for (int index = 0; index < STATUS_WORDS; index++) begin
      if (!status_settled[index]) begin
        fail($sformatf("status word %0d not seen after the traffic stopped", index));
        continue;
      end
      mask = status_expected[index][47:32];
      adjust = status_expected[index][31:16];
      value = status_expected[index][15:0];
      port = (index - 8) / 8;
      if (adjust[0]) value += 16'(missed[2 * port]);
      if (adjust[1]) value += 16'(missed[2 * port + 1]);
      if (adjust[2]) value += 16'(got[2 * port] + got[2 * port + 1]);
      if (adjust[3]) for (int g = 0; g < 8; g++) value += 16'(got[g]);
      if (index == 0) value[15:10] = revision;
      word = status_seen[index];
      if ((word & mask) != (value & mask))
        fail($sformatf("status word %0d is %h, expected %h", index, word, value));
    end

    // S(N) = w[8+8N] + P(N) for every port
    taken_total = 16'd0;
    for (port = 0; port < 4; port++) begin
      case (port)
        0: begin pulses = u_board0.pulses_sent; others = u_board0.others_counted; end
        1: begin pulses = u_board1.pulses_sent; others = u_board1.others_counted; end
        2: begin pulses = u_board2.pulses_sent; others = u_board2.others_counted; end
        default: begin pulses = u_board3.pulses_sent; others = u_board3.others_counted; end
      endcase
      offset = 8 + 8 * port;
      counted = status_seen[offset + 1] + status_seen[offset + 2] + status_seen[offset + 3]
              + status_seen[offset + 4] + status_seen[offset + 7] - 16'(others);
      if (16'(pulses) != status_seen[offset] + counted)
        fail($sformatf("port %0d sent %0d pulses, taken %0d and counted %0d", port, pulses,
                       status_seen[offset], counted));
      taken_total += status_seen[offset] - status_seen[offset + 5] - status_seen[offset + 6];
    end
    released_total = status_seen[1] + status_seen[2] + status_seen[3];
    if (taken_total != released_total)
      fail($sformatf("pulses taken and kept %0d, but sent, vetoed and pixel drops %0d", taken_total,
                     released_total));
    if (16'(received) != status_seen[1])
      fail($sformatf("%0d event records seen, status word 1 says %0d", received, status_seen[1]));

    pins = {2'b00, stat_error, stat_drop, stat_link};
    pins_mask = status_expected[STATUS_WORDS][39:32];
    if ((pins & pins_mask) != (status_expected[STATUS_WORDS][7:0] & pins_mask))
      fail($sformatf("status pins %b, expected %b", pins[5:0], status_expected[STATUS_WORDS][5:0]));

    check_watches();
    check_sweeps();
    check_drops();

    if (measure_last != 0) begin
      if (measure_stop > measure_start)
        $display("FIGURE cycles_per_record %.3f",
                 (measure_stop - measure_start) / period_ns / real'(measure_last - measure_first));
      else
        fail("throughput interval not reached");
    end
    if (probe_window != 0) begin
      $display("probes %0d, phases %b, latency %.2f to %.2f ns", probes, probe_phases, probe_min_ns,
               probe_max_ns);
      if (probe_phases != 4'b1111) fail("latency probes did not meet all four status phases");
      if (probe_max_ns - probe_min_ns > probe_spread_ns)
        fail($sformatf("latency varies by %.2f ns", probe_max_ns - probe_min_ns));
    end

    $display("%s: %0d event records, %0d optional missed, %0d errors", test, received,
             missed[0] + missed[1] + missed[2] + missed[3] + missed[4] + missed[5] + missed[6] + missed[7],
             errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
