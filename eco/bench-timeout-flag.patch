Revision 1 testbench: case folder from +cases, the design revision in every status word 0, and the
status pins watched every core cycle for the link time-out flag and its sweeps.

diff --git a/tb/evb_tb.sv b/tb/evb_tb.sv
index e66af52..5bac3d1 100644
--- a/tb/evb_tb.sv
+++ b/tb/evb_tb.sv
@@ -4,11 +4,33 @@
 
 module evb_tb;
 
-  localparam int CONTROLS = 256;
+  localparam int CONTROLS = 512;
   localparam int EXPECTED = 40960;
   localparam int STATUS_WORDS = 40;
   localparam int HISTORY = 64;
   localparam int ERROR_LIMIT = 20;
+  localparam int WATCHES = 256;
+  localparam int TRIALS = 128;
+
+  // watch modes and trial kinds of the case files
+  localparam int WATCH_TIMEOUT = 1;
+  localparam int WATCH_QUIET = 2;
+  localparam int WATCH_AT_FALL = 3;
+  localparam int WATCH_ANY = 255;
+  localparam int TRIAL_DISABLE = 1;
+  localparam int TRIAL_PORT_RESET = 2;
+  localparam int TRIAL_FLAG_CLEAR = 3;
+  localparam int TRIAL_ARRIVAL = 4;
+  localparam int TRIAL_CLEAR_SET = 5;
+  localparam int TRIAL_TIMEOUT_WRITE = 6;
+  localparam int TRIAL_FIRST = 7;
+
+  // The interface's window for a record arriving near a time-out: with the
+  // last nibbles of a marker and the next record of its port DELTA core
+  // cycles apart, no time-out up to LINK_TIMEOUT + 1 and a time-out from
+  // LINK_TIMEOUT + 5
+  localparam int NEVER_TIMES_OUT = 1;
+  localparam int ALWAYS_TIMES_OUT = 5;
 
   // pins
   logic [3:0]  rx_data0;
@@ -70,6 +92,7 @@ module evb_tb;
 
   // case files
   string       test;
+  string       cases;
   string       folder;
   real         period_ns;
   real         core_ppm;
@@ -85,6 +108,35 @@ module evb_tb;
   int          probe_window;
   real         probe_spread_ns;
   real         probe_latency_ns;
+  logic [5:0]  revision;
+
+  // status pin watches and sweep trials
+  int          watch_count;
+  int          watch_mode [WATCHES];
+  logic [3:0]  watch_ports [WATCHES];
+  int          watch_falls [WATCHES];
+  realtime     watch_start [WATCHES];
+  realtime     watch_end [WATCHES];
+  int          watch_seen [WATCHES];
+  int          trial_count;
+  int          trial_kind [TRIALS];
+  int          trial_group [TRIALS];
+  int          trial_port [TRIALS];
+  realtime     trial_start [TRIALS];
+  realtime     trial_end [TRIALS];
+  int          trial_step [TRIALS];
+  int          trial_record [TRIALS];
+  realtime     trial_fall [TRIALS];
+  bit          trial_flag [TRIALS];
+  realtime     trial_clear [TRIALS];
+  realtime     trial_return [TRIALS];
+  realtime     trial_error_fall [TRIALS];
+  int          trial_fall_edge [TRIALS];
+  realtime     release_ns;
+  int          release_edges;
+  int          disable_edge [4];
+  logic [5:0]  pins_before;
+  bit          pins_known;
 
   // run state
   int          verbose;
@@ -144,7 +196,8 @@ module evb_tb;
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
     if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
-    folder = {"tests/cases/", test};
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
+    folder = {cases, "/", test};
     for (int i = 0; i < CONTROLS; i++) controls[i] = '0;
     for (int i = 0; i < EXPECTED; i++) expected[i] = '0;
     for (int i = 0; i <= STATUS_WORDS; i++) status_expected[i] = '0;
@@ -182,6 +235,9 @@ module evb_tb;
     probe_window = 0;
     settle_ns = 0.0;
     end_ns = 0.0;
+    watch_count = 0;
+    trial_count = 0;
+    pins_known = 1'b0;
     for (int i = 0; i < CONTROLS; i++) begin
       op = controls[i][127:120];
       case (op)
@@ -199,9 +255,43 @@ module evb_tb;
           probe_latency_ns = real'(controls[i][63:0]) / 1000.0;
         end
         8'd9: test_mode_run = 1'b1;
+        8'd10: begin
+          if (watch_count < WATCHES) begin
+            watch_mode[watch_count] = int'(controls[i][119:112]);
+            watch_falls[watch_count] = int'(controls[i][111:104]);
+            watch_ports[watch_count] = controls[i][99:96];
+            watch_start[watch_count] = real'(controls[i][95:64]);
+            watch_end[watch_count] = real'(controls[i][31:0]);
+            watch_seen[watch_count] = 0;
+          end
+          watch_count++;
+        end
+        8'd11: begin
+          if (trial_count < TRIALS) begin
+            trial_kind[trial_count] = int'(controls[i][119:112]);
+            trial_group[trial_count] = int'(controls[i][111:104]);
+            trial_port[trial_count] = int'(controls[i][97:96]);
+            trial_start[trial_count] = real'(controls[i][95:64]);
+            trial_record[trial_count] = int'(controls[i][63:48]);
+            trial_step[trial_count] = int'(controls[i][47:32]);
+            trial_end[trial_count] = real'(controls[i][31:0]);
+            trial_fall[trial_count] = -1.0;
+            trial_flag[trial_count] = 1'b0;
+            trial_clear[trial_count] = -1.0;
+            trial_return[trial_count] = -1.0;
+            trial_error_fall[trial_count] = -1.0;
+          end
+          trial_count++;
+        end
         default: ;
       endcase
     end
+    revision = status_expected[0][15:10];
+    if (watch_count > WATCHES || trial_count > TRIALS) begin
+      $display("BENCH FAIL %0d watches and %0d trials, room for %0d and %0d", watch_count, trial_count,
+               WATCHES, TRIALS);
+      $finish;
+    end
     expected_count = 0;
     while (expected_count < EXPECTED && expected[expected_count] != '0) expected_count++;
     if (end_ns == 0.0 || final_epoch < 0) begin
@@ -246,6 +336,8 @@ module evb_tb;
       running = 1'b0;
       wait_until(start_ns + length_ns);
       rst_n = 1'b1;
+      release_ns = $realtime;
+      release_edges = 0;
       epoch++;
       start_epoch();
     end
@@ -288,6 +380,65 @@ module evb_tb;
     if (rst_n === 1'b1 && tx_clk !== 1'b0) fail("DAQ output changed while tx_clk was not low");
   end
 
+  // Core clock edges since rst_n rose
+  always @(posedge clk_core) release_edges++;
+
+  // Status pins once a core cycle, half a cycle after the edge that moves them
+  always @(negedge clk_core) begin
+    logic [3:0] fell;
+    bit         rose;
+    bit         cleared;
+
+    if (rst_n !== 1'b1 || !running || epoch != final_epoch) begin
+      pins_known = 1'b0;
+    end else begin
+      if (pins_known) begin
+        fell = pins_before[3:0] & ~stat_link;
+        rose = pins_before[5] === 1'b0 && stat_error === 1'b1;
+        cleared = pins_before[5] === 1'b1 && stat_error === 1'b0;
+        watch_pins(fell, rose);
+        trial_pins(fell, rose, cleared);
+      end
+      pins_before = {stat_error, stat_drop, stat_link};
+      pins_known = 1'b1;
+    end
+  end
+
+  task automatic watch_pins(logic [3:0] fell, bit rose);
+    logic [3:0] watched;
+
+    for (int w = 0; w < watch_count; w++) begin
+      if ($realtime < watch_start[w] || $realtime >= watch_end[w]) continue;
+      watched = fell & watch_ports[w];
+      for (int port = 0; port < 4; port++) if (watched[port] === 1'b1) watch_seen[w]++;
+      if (watch_mode[w] == WATCH_TIMEOUT && (watched != 4'd0) != rose)
+        fail($sformatf("stat_link %b to %b with stat_error %b to %b", pins_before[3:0], stat_link,
+                       pins_before[5], stat_error));
+      if (watch_mode[w] == WATCH_AT_FALL && rose && watched == 4'd0)
+        fail($sformatf("stat_error rose with stat_link %b to %b", pins_before[3:0], stat_link));
+      if (watch_mode[w] == WATCH_QUIET && rose)
+        fail($sformatf("stat_error rose with stat_link %b to %b", pins_before[3:0], stat_link));
+    end
+  endtask
+
+  task automatic trial_pins(logic [3:0] fell, bit rose, bit cleared);
+    int port;
+
+    for (int t = 0; t < trial_count; t++) begin
+      if ($realtime < trial_start[t] || $realtime >= trial_end[t]) continue;
+      port = trial_port[t];
+      if (fell[port] === 1'b1 && trial_fall[t] < 0.0) begin
+        trial_fall[t] = $realtime;
+        trial_fall_edge[t] = release_edges;
+        trial_flag[t] = rose;
+      end
+      if (cleared && trial_fall[t] >= 0.0 && trial_clear[t] < 0.0) trial_clear[t] = $realtime;
+      if (cleared && trial_error_fall[t] < 0.0) trial_error_fall[t] = $realtime;
+      if (pins_before[port] === 1'b0 && stat_link[port] === 1'b1 && trial_fall[t] >= 0.0 && trial_return[t] < 0.0)
+        trial_return[t] = $realtime;
+    end
+  endtask
+
   // Output link, sampled on tx_clk's rising edge
 
   task automatic start_epoch();
@@ -386,6 +537,8 @@ module evb_tb;
     status_time[status_count % HISTORY] = word[2] ? 32'hFFFF_FFFF : word[63:32];
     status_count++;
     status_seen[index] = word[21:6];
+    if (index == 0 && word[21:16] !== revision)
+      fail($sformatf("status word 0 %h gives design revision %0d, expected %0d", word[21:6], word[21:16], revision));
     if (epoch == final_epoch && $realtime >= settle_ns) status_settled[index] = 1'b1;
   endtask
 
@@ -481,6 +634,343 @@ module evb_tb;
     end
   endtask
 
+  // Watches and sweeps, once the run is over
+
+  function automatic int cycles_between(realtime first, realtime second);
+    return int'($floor((second - first) / period_ns + 0.5));
+  endfunction
+
+  function automatic string flag_word(bit flag);
+    if (flag) return "set";
+    return "clear";
+  endfunction
+
+  function automatic realtime capture_ns(int port, int index);
+    case (port)
+      0: return u_board0.last_beat[index];
+      1: return u_board1.last_beat[index];
+      2: return u_board2.last_beat[index];
+      default: return u_board3.last_beat[index];
+    endcase
+  endfunction
+
+  task automatic check_watches();
+    for (int w = 0; w < watch_count; w++) begin
+      if (watch_falls[w] != WATCH_ANY && watch_seen[w] != watch_falls[w])
+        fail($sformatf("stat_link %b fell %0d times from %0t to %0t, expected %0d", watch_ports[w], watch_seen[w],
+                       watch_start[w], watch_end[w], watch_falls[w]));
+    end
+  endtask
+
+  // Each sweep steps LINK_TIMEOUT by one from trial to trial, and every trial
+  // keeps the same phase against every clock, so the time-out edge moves by
+  // exactly one core cycle against the other request. The edges at which the
+  // port leaves the merge are read from the fall of stat_link[N].
+  task automatic check_sweeps();
+    int groups;
+    int members [$];
+
+    groups = 0;
+    for (int port = 0; port < 4; port++) disable_edge[port] = -1;
+    for (int t = 0; t < trial_count; t++) if (trial_group[t] >= groups) groups = trial_group[t] + 1;
+    for (int group = 0; group < groups; group++) begin
+      members.delete();
+      for (int t = 0; t < trial_count; t++) if (trial_group[t] == group) members.push_back(t);
+      if (members.size() == 1 && trial_kind[members[0]] == TRIAL_FIRST) begin
+        check_first(members[0]);
+        continue;
+      end
+      if (members.size() < 3) begin
+        fail($sformatf("sweep %0d has %0d trials", group, members.size()));
+        continue;
+      end
+      for (int i = 1; i < members.size(); i++) begin
+        if (trial_step[members[i]] != trial_step[members[i - 1]] + 1)
+          fail($sformatf("sweep %0d: LINK_TIMEOUT %0d after %0d", group, trial_step[members[i]],
+                         trial_step[members[i - 1]]));
+      end
+      case (trial_kind[members[0]])
+        TRIAL_DISABLE, TRIAL_PORT_RESET: check_meet(members);
+        TRIAL_FLAG_CLEAR: check_clear(members);
+        TRIAL_ARRIVAL: check_arrival(members);
+        TRIAL_CLEAR_SET: check_clear_set(members);
+        TRIAL_TIMEOUT_WRITE: check_timeout_write(members);
+        default: fail($sformatf("sweep %0d of kind %0d", group, trial_kind[members[0]]));
+      endcase
+    end
+  endtask
+
+  // Time-out against a disable or a port reset: while the time-out comes first,
+  // the fall moves with LINK_TIMEOUT and the flag is set. The last such trial
+  // is the one in which both take effect at the same edge, and the next one
+  // has the other request one edge earlier.
+  task automatic check_meet(int members [$]);
+    int    fall [$];
+    int    port;
+    int    first_stay;
+    int    moved;
+    string what;
+
+    port = trial_port[members[0]];
+    what = trial_kind[members[0]] == TRIAL_DISABLE ? string'("disable") : string'("port reset");
+    foreach (members[i]) begin
+      if (trial_fall[members[i]] < 0.0) begin
+        fail($sformatf("%s sweep, LINK_TIMEOUT %0d: stat_link[%0d] never fell", what, trial_step[members[i]], port));
+        return;
+      end
+      fall.push_back(cycles_between(trial_start[members[i]], trial_fall[members[i]]));
+      if (verbose)
+        $display("%s port %0d, LINK_TIMEOUT %0d: stat_link fell in cycle %0d of the trial, flag %s", what, port,
+                 trial_step[members[i]], fall[i], flag_word(trial_flag[members[i]]));
+    end
+    if (!trial_flag[members[0]])
+      fail($sformatf("%s sweep, LINK_TIMEOUT %0d: time-out first, but no flag", what, trial_step[members[0]]));
+    first_stay = -1;
+    for (int i = 1; i < members.size(); i++) begin
+      moved = fall[i] - fall[i - 1];
+      if (moved != 0 && moved != 1)
+        fail($sformatf("%s sweep, LINK_TIMEOUT %0d: stat_link[%0d] fell %0d cycles after the trial before",
+                       what, trial_step[members[i]], port, moved));
+      if (moved == 0 && first_stay < 0) first_stay = i;
+      if (moved == 1 && first_stay >= 0)
+        fail($sformatf("%s sweep, LINK_TIMEOUT %0d: the time-out came first again", what, trial_step[members[i]]));
+      if (trial_flag[members[i]] != (moved == 1))
+        fail($sformatf("%s sweep, LINK_TIMEOUT %0d: stat_error %s with the fall of stat_link[%0d]", what,
+                       trial_step[members[i]], trial_flag[members[i]] ? string'("rose") : string'("did not rise"), port));
+    end
+    if (first_stay < 0) begin
+      fail($sformatf("%s sweep on port %0d never had the %s first", what, port, what));
+    end else if (first_stay == 1) begin
+      fail($sformatf("%s sweep on port %0d starts with both at one edge", what, port));
+    end else begin
+      if (trial_kind[members[0]] == TRIAL_DISABLE) disable_edge[port] = fall[first_stay];
+      $display("%s sweep on port %0d: time-out and %s at one edge with LINK_TIMEOUT %0d, flag %s; %s one edge earlier with %0d, flag %s",
+               what, port, what, trial_step[members[first_stay - 1]], flag_word(trial_flag[members[first_stay - 1]]),
+               what, trial_step[members[first_stay]], flag_word(trial_flag[members[first_stay]]));
+    end
+  endtask
+
+  // FLAG_CLEAR against the time-out's flag: while the clear comes later, the
+  // flag shows for one cycle less in each trial, down to one cycle for a clear
+  // one edge after the flag's; a clear at the flag's edge leaves it set.
+  task automatic check_clear(int members [$]);
+    int width [$];
+    int port;
+    int first_sticky;
+
+    port = trial_port[members[0]];
+    foreach (members[i]) begin
+      if (trial_fall[members[i]] < 0.0 || !trial_flag[members[i]]) begin
+        fail($sformatf("FLAG_CLEAR sweep, LINK_TIMEOUT %0d: no time-out flag on port %0d%s", trial_step[members[i]], port,
+                       trial_fall[members[i]] < 0.0 ? string'("") : $sformatf(" with the fall of stat_link in cycle %0d of the trial",
+                       cycles_between(trial_start[members[i]], trial_fall[members[i]]))));
+        return;
+      end
+      if (i > 0 && cycles_between(trial_start[members[i]], trial_fall[members[i]])
+                   != cycles_between(trial_start[members[i - 1]], trial_fall[members[i - 1]]) + 1)
+        fail($sformatf("FLAG_CLEAR sweep, LINK_TIMEOUT %0d: time-out not one cycle after the trial before",
+                       trial_step[members[i]]));
+      width.push_back(trial_clear[members[i]] < 0.0 ? -1 : cycles_between(trial_fall[members[i]], trial_clear[members[i]]));
+      if (verbose)
+        $display("FLAG_CLEAR port %0d, LINK_TIMEOUT %0d: time-out in cycle %0d of the trial, flag %s", port,
+                 trial_step[members[i]], cycles_between(trial_start[members[i]], trial_fall[members[i]]),
+                 width[i] < 0 ? string'("left set") : $sformatf("cleared after %0d cycles", width[i]));
+    end
+    first_sticky = -1;
+    foreach (width[i]) begin
+      if (width[i] < 0 && first_sticky < 0) first_sticky = i;
+      if (width[i] >= 0 && first_sticky >= 0)
+        fail($sformatf("FLAG_CLEAR sweep, LINK_TIMEOUT %0d: cleared after %0d cycles once a clear had left it set",
+                       trial_step[members[i]], width[i]));
+      if (width[i] >= 0 && i > 0 && first_sticky < 0 && width[i] != width[i - 1] - 1)
+        fail($sformatf("FLAG_CLEAR sweep, LINK_TIMEOUT %0d: flag high for %0d cycles after %0d", trial_step[members[i]],
+                       width[i], width[i - 1]));
+    end
+    if (first_sticky <= 0) begin
+      fail($sformatf("FLAG_CLEAR sweep on port %0d %s", port, first_sticky < 0 ? string'("never left the flag set")
+                                                                               : string'("starts with the flag left set")));
+    end else if (width[first_sticky - 1] != 1) begin
+      fail($sformatf("FLAG_CLEAR sweep on port %0d: cleared after %0d cycles, then left set", port,
+                     width[first_sticky - 1]));
+    end else begin
+      $display("FLAG_CLEAR sweep on port %0d: a clear one edge after the flag's clears it after one cycle with LINK_TIMEOUT %0d; at the flag's edge it is left set with %0d",
+               port, trial_step[members[first_sticky - 1]], trial_step[members[first_sticky]]);
+    end
+  endtask
+
+  // A marker and the next record of its port, their last nibbles DELTA core
+  // cycles apart: the sweep keeps DELTA and raises LINK_TIMEOUT, so
+  // DELTA - LINK_TIMEOUT steps down by one from trial to trial
+  task automatic check_arrival(int members [$]);
+    int      port;
+    int      record;
+    real     delta;
+    real     margin;
+    bit      timed_out;
+    real     kept_up_to;
+    real     lost_from;
+
+    port = trial_port[members[0]];
+    kept_up_to = -1.0e9;
+    lost_from = 1.0e9;
+    foreach (members[i]) begin
+      record = trial_record[members[i]];
+      delta = (capture_ns(port, record) - capture_ns(port, record - 1)) / period_ns;
+      margin = delta - real'(trial_step[members[i]]);
+      timed_out = trial_fall[members[i]] >= 0.0;
+      if (verbose)
+        $display("arrival port %0d, LINK_TIMEOUT %0d: last nibbles %.2f cycles apart (LINK_TIMEOUT %s %.2f), %s", port,
+                 trial_step[members[i]], delta, margin < 0.0 ? string'("-") : string'("+"), margin < 0.0 ? -margin : margin, timed_out
+                 ? $sformatf("timed out, stat_link low for %0d cycles",
+                             cycles_between(trial_fall[members[i]], trial_return[members[i]]))
+                 : string'("no time-out"));
+      if (!timed_out && margin > kept_up_to) kept_up_to = margin;
+      if (timed_out && margin < lost_from) lost_from = margin;
+      if (timed_out && margin <= real'(NEVER_TIMES_OUT) + 0.001)
+        fail($sformatf("arrival sweep on port %0d: timed out with the last nibbles LINK_TIMEOUT + %.2f cycles apart",
+                       port, margin));
+      if (!timed_out && margin >= real'(ALWAYS_TIMES_OUT) - 0.001)
+        fail($sformatf("arrival sweep on port %0d: no time-out with the last nibbles LINK_TIMEOUT + %.2f cycles apart",
+                       port, margin));
+      if (timed_out && trial_return[members[i]] < 0.0)
+        fail($sformatf("arrival sweep on port %0d, LINK_TIMEOUT %0d: stat_link did not rise again with the record",
+                       port, trial_step[members[i]]));
+    end
+    if (kept_up_to < -1.0e8 || lost_from > 1.0e8)
+      fail($sformatf("arrival sweep on port %0d does not reach both outcomes", port));
+    else
+      $display("arrival sweep on port %0d: no time-out with the last nibbles up to LINK_TIMEOUT %s %.2f cycles apart, time-out from LINK_TIMEOUT %s %.2f",
+               port, kept_up_to < 0.0 ? string'("-") : string'("+"), kept_up_to < 0.0 ? -kept_up_to : kept_up_to,
+               lost_from < 0.0 ? string'("-") : string'("+"), lost_from < 0.0 ? -lost_from : lost_from);
+  endtask
+
+  // FLAG_CLEAR with the flag already set by a refused write: while the
+  // time-out comes later, stat_error falls at the clear's edge, which every
+  // trial keeps, and rises again with the fall of stat_link; at the clear's
+  // edge the time-out leaves it set, and before it the clear takes both
+  task automatic check_clear_set(int members [$]);
+    int port;
+    int clear;
+    int fall;
+    int cleared;
+    int at_clear;
+    int later;
+    int errors_before;
+
+    port = trial_port[members[0]];
+    errors_before = errors;
+    clear = -1;
+    foreach (members[i]) begin
+      if (trial_error_fall[members[i]] < 0.0) continue;
+      cleared = cycles_between(trial_start[members[i]], trial_error_fall[members[i]]);
+      if (clear < 0) clear = cleared;
+      else if (cleared != clear)
+        fail($sformatf("flag-set FLAG_CLEAR sweep, LINK_TIMEOUT %0d: stat_error fell in cycle %0d of the trial, not %0d",
+                       trial_step[members[i]], cleared, clear));
+    end
+    if (clear < 0) begin
+      fail($sformatf("flag-set FLAG_CLEAR sweep on port %0d: stat_error never fell", port));
+      return;
+    end
+    at_clear = -1;
+    later = 0;
+    foreach (members[i]) begin
+      if (trial_fall[members[i]] < 0.0) begin
+        fail($sformatf("flag-set FLAG_CLEAR sweep, LINK_TIMEOUT %0d: stat_link[%0d] never fell", trial_step[members[i]], port));
+        continue;
+      end
+      fall = cycles_between(trial_start[members[i]], trial_fall[members[i]]);
+      if (verbose)
+        $display("flag-set FLAG_CLEAR port %0d, LINK_TIMEOUT %0d: time-out in cycle %0d of the trial, clear in cycle %0d, stat_error %s",
+                 port, trial_step[members[i]], fall, clear, trial_error_fall[members[i]] < 0.0 ? string'("left set")
+                 : trial_flag[members[i]] ? string'("fell and rose again") : string'("fell"));
+      if (fall > clear) begin
+        later++;
+        if (trial_error_fall[members[i]] < 0.0 || !trial_flag[members[i]])
+          fail($sformatf("flag-set FLAG_CLEAR sweep, LINK_TIMEOUT %0d: clear before the time-out, stat_error %s",
+                         trial_step[members[i]], trial_error_fall[members[i]] < 0.0 ? string'("never fell")
+                         : string'("did not rise again with stat_link")));
+      end else if (fall == clear) begin
+        at_clear = i;
+        if (trial_error_fall[members[i]] >= 0.0)
+          fail($sformatf("flag-set FLAG_CLEAR sweep, LINK_TIMEOUT %0d: clear at the time-out's edge cleared the flag",
+                         trial_step[members[i]]));
+      end else if (trial_error_fall[members[i]] < 0.0) begin
+        fail($sformatf("flag-set FLAG_CLEAR sweep, LINK_TIMEOUT %0d: clear after the time-out left the flag set",
+                       trial_step[members[i]]));
+      end
+    end
+    if (at_clear < 0 || later == 0)
+      fail($sformatf("flag-set FLAG_CLEAR sweep on port %0d has %s", port, at_clear < 0
+                     ? string'("no trial with the clear at the time-out's edge") : string'("no trial with the clear first")));
+    else if (errors == errors_before)
+      $display("flag-set FLAG_CLEAR sweep on port %0d: stat_error falls at the clear and rises with the time-out in %0d trials; at one edge with LINK_TIMEOUT %0d it stays set",
+               port, later, trial_step[members[at_clear]]);
+  endtask
+
+  // LINK_TIMEOUT written with the swept value at the time of the disable
+  // sweep's request on the same port: every value at or below the count
+  // times the port out at one edge, and each larger value one edge later
+  task automatic check_timeout_write(int members [$]);
+    int fall [$];
+    int port;
+    int first_move;
+
+    port = trial_port[members[0]];
+    foreach (members[i]) begin
+      if (trial_fall[members[i]] < 0.0) begin
+        fail($sformatf("LINK_TIMEOUT write sweep, value %0d: stat_link[%0d] never fell", trial_step[members[i]], port));
+        return;
+      end
+      fall.push_back(cycles_between(trial_start[members[i]], trial_fall[members[i]]));
+      if (verbose)
+        $display("LINK_TIMEOUT write port %0d, value %0d: stat_link fell in cycle %0d of the trial, flag %s", port,
+                 trial_step[members[i]], fall[i], flag_word(trial_flag[members[i]]));
+      if (!trial_flag[members[i]])
+        fail($sformatf("LINK_TIMEOUT write sweep, value %0d: time-out without the flag", trial_step[members[i]]));
+    end
+    first_move = -1;
+    for (int i = 1; i < members.size(); i++) begin
+      if (fall[i] == fall[i - 1] && first_move < 0) continue;
+      if (fall[i] == fall[i - 1] + 1) begin
+        if (first_move < 0) first_move = i;
+        continue;
+      end
+      fail($sformatf("LINK_TIMEOUT write sweep, value %0d: stat_link[%0d] fell %0d cycles after the trial before",
+                     trial_step[members[i]], port, fall[i] - fall[i - 1]));
+    end
+    if (first_move < 2) begin
+      fail($sformatf("LINK_TIMEOUT write sweep on port %0d: %s", port, first_move < 0
+                     ? string'("the time-out never moved with the value") : string'("one value at most gave the write's edge")));
+    end else if (disable_edge[port] < 0) begin
+      fail($sformatf("LINK_TIMEOUT write sweep on port %0d: no disable sweep on the port to compare with", port));
+    end else begin
+      if (fall[0] != disable_edge[port] + 1)
+        fail($sformatf("LINK_TIMEOUT write sweep on port %0d: time-out %0d edges after a disable written at the same time, not at the next edge",
+                       port, fall[0] - disable_edge[port]));
+      $display("LINK_TIMEOUT write sweep on port %0d: values up to %0d time the port out %0d edge%s after a disable written at the same time would show, %0d and up one edge later for each",
+               port, trial_step[members[first_move - 1]], fall[0] - disable_edge[port],  fall[0] - disable_edge[port] == 1
+               ? string'("") : string'("s"), trial_step[members[first_move]]);
+    end
+  endtask
+
+  // An enabled port whose board never sends after rst_n: about LINK_TIMEOUT
+  // + 6 core cycles, taken here as one edge either side, since rst_n rises
+  // at any phase of the core clock
+  task automatic check_first(int trial);
+    int edges;
+
+    if (trial_fall[trial] < 0.0 || !trial_flag[trial]) begin
+      fail($sformatf("port %0d did not time out with the flag after rst_n", trial_port[trial]));
+      return;
+    end
+    edges = trial_fall_edge[trial] - trial_step[trial];
+    $display("first time-out after rst_n: stat_link[%0d] fell with stat_error at core clock edge LINK_TIMEOUT + %0d after rst_n rose (LINK_TIMEOUT %0d), %.2f cycles after it",
+             trial_port[trial], edges, trial_step[trial], (trial_fall[trial] - 0.5 * period_ns - release_ns) / period_ns);
+    if (edges < 5 || edges > 7)
+      fail($sformatf("first time-out after rst_n at core clock edge LINK_TIMEOUT + %0d, not about LINK_TIMEOUT + 6", edges));
+  endtask
+
   // Counters through the status words, the accounting equations and the status pins
   task automatic finish_run();
     logic [15:0] word;
@@ -555,6 +1045,9 @@ module evb_tb;
     if ((pins & pins_mask) != (status_expected[STATUS_WORDS][7:0] & pins_mask))
       fail($sformatf("status pins %b, expected %b", pins[5:0], status_expected[STATUS_WORDS][5:0]));
 
+    check_watches();
+    check_sweeps();
+
     if (measure_last != 0) begin
       if (measure_stop > measure_start)
         $display("FIGURE cycles_per_record %.3f",
diff --git a/tb/evb_tb_board.sv b/tb/evb_tb_board.sv
index cca274c..ad53dda 100644
--- a/tb/evb_tb_board.sv
+++ b/tb/evb_tb_board.sv
@@ -11,7 +11,7 @@ module evb_tb_board #(
 );
 
   localparam int ITEMS = 16384;
-  localparam int CONTROLS = 256;
+  localparam int CONTROLS = 512;
 
   logic [143:0] items [ITEMS];
   logic [127:0] controls [CONTROLS];
@@ -154,9 +154,11 @@ module evb_tb_board #(
 
   initial begin
     string test;
+    string cases;
 
     if (!$value$plusargs("test=%s", test)) test = "workload";
-    load({"tests/cases/", test});
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
+    load({cases, "/", test});
     play();
   end
 
