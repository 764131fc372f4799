// EVB top-level testbench, checked against the reference model's expected records

`timescale 1ns/1ps

module evb_tb;

  localparam int CONTROLS = 256;
  localparam int EXPECTED = 40960;
  localparam int STATUS_WORDS = 40;
  localparam int HISTORY = 64;
  localparam int ERROR_LIMIT = 20;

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
  string       folder;
  real         period_ns;
  real         core_ppm;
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
    if (errors <= ERROR_LIMIT) $display("BENCH FAIL %0t: %s", $realtime, message);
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
    folder = {"tests/cases/", test};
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
    core_ppm = 0.0;
    test_mode_run = 1'b0;
    final_epoch = -1;
    measure_first = 0;
    measure_last = 0;
    probe_window = 0;
    settle_ns = 0.0;
    end_ns = 0.0;
    for (int i = 0; i < CONTROLS; i++) begin
      op = controls[i][127:120];
      case (op)
        8'd1: final_epoch++;
        8'd3: core_ppm = real'(longint'(controls[i][63:0])) * 1.0e-3;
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
        default: ;
      endcase
    end
    expected_count = 0;
    while (expected_count < EXPECTED && expected[expected_count] != '0) expected_count++;
    if (end_ns == 0.0 || final_epoch < 0) begin
      $display("BENCH FAIL no case files for test=%s", test);
      $finish;
    end
  end

  // Core clock, from +period_ns with the case's frequency offset
  initial begin
    real     half_ns;
    longint  edge_count;

    clk_core = 1'b0;
    #0.001;
    half_ns = period_ns * (1.0 + core_ppm * 1.0e-6) / 2.0;
    for (edge_count = 1; ; edge_count++) begin
      wait_until(edge_count * half_ns);
      clk_core = ~clk_core;
    end
  end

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
