--- a/rtl/evb_core.sv
+++ b/rtl/evb_core.sv
@@ -66,6 +66,7 @@
   logic              ref_valid;
   logic [31:0]       ref_time;
   logic [3:0]        port_active;
+  logic [3:0]        timeout_inc;
   logic [3:0]        taken_inc;
   logic [3:0]        late_inc;
   logic [3:0]        disabled_inc;
@@ -270,6 +271,7 @@
     .ref_valid(ref_valid),
     .ref_time(ref_time),
     .port_active(port_active),
+    .timeout_inc(timeout_inc),
     .taken_inc(taken_inc),
     .late_inc(late_inc),
     .disabled_inc(disabled_inc)
@@ -382,6 +384,7 @@
     .flush_inc(flush_inc),
     .refused_inc(refused_inc),
     .port_active(port_active),
+    .timeout_inc(timeout_inc),
     .port_enable(port_enable),
     .ref_valid(ref_valid),
     .sweep_done(sweep_done),
--- a/rtl/evb_merger.sv
+++ b/rtl/evb_merger.sv
@@ -30,6 +30,7 @@
   output logic             ref_valid,
   output logic [31:0]      ref_time,
   output logic [3:0]       port_active,
+  output logic [3:0]       timeout_inc,
   output logic [3:0]       taken_inc,
   output logic [3:0]       late_inc,
   output logic [3:0]       disabled_inc
@@ -317,6 +318,10 @@
     end
   end
 
+  // A port that was in the merge in the last cycle and is timed out now has
+  // just timed out: a port reset or a disable takes it out of the merge first.
+  assign timeout_inc = port_active & timed_out;
+
   // Checks
   assert property (@(posedge clk) disable iff (!rst_n) (head_pop & ~head_valid) == '0);
   assert property (@(posedge clk) disable iff (!rst_n) (absorb & ({PORTS{decide}} & winner)) == '0);
--- a/rtl/evb_status.sv
+++ b/rtl/evb_status.sv
@@ -24,6 +24,7 @@
   input  logic [3:0]  flush_inc,
   input  logic [3:0]  refused_inc,
   input  logic [3:0]  port_active,
+  input  logic [3:0]  timeout_inc,
   input  logic [3:0]  port_enable,
   input  logic        ref_valid,
   input  logic        sweep_done,
@@ -50,6 +51,7 @@
   logic [15:0]             word [STATUS_WORDS];
   logic                    drop_seen;
   logic                    error_seen;
+  logic                    timeout_seen;
 
   // Requests by word index
   always_comb begin
@@ -129,6 +131,16 @@
   assign status_word = (int'(status_index) < STATUS_WORDS) ? word[status_index] : 16'd0;
 
   // Status pins
+  // A time-out is registered once, as the count requests are, so that
+  // stat_error rises in the cycle in which stat_link falls for it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      timeout_seen <= 1'b0;
+    end else begin
+      timeout_seen <= |timeout_inc;
+    end
+  end
+
   assign drop_seen = |(count_inc & DROP_WORDS);
   assign error_seen = |(count_inc & ERROR_WORDS);
 
@@ -140,7 +152,7 @@
     end else begin
       stat_link <= port_active;
       stat_drop <= drop_seen || (stat_drop && !flag_clear);
-      stat_error <= error_seen || (stat_error && !flag_clear);
+      stat_error <= error_seen || timeout_seen || (stat_error && !flag_clear);
     end
   end
 
