// Release 3.0's merger beside the new one, on the same inputs

module merger_miter (
  input logic         clk,
  input logic [3:0]   head_valid,
  input logic [255:0] head_record,
  input logic [3:0]   head_fresh,
  input logic [3:0]   port_reset,
  input logic [3:0]   port_reset_busy,
  input logic [3:0]   port_enable,
  input logic [23:0]  link_timeout,
  input logic         sweep_done,
  input logic         release_hold
);

  // Reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  wire rst_n = started;
  wire scan_en = 1'b0;

  // Outputs of both
  wire [3:0]  old_head_pop, new_head_pop;
  wire        old_lookup_valid, new_lookup_valid;
  wire [9:0]  old_lookup_pixel, new_lookup_pixel;
  wire        old_config_valid, new_config_valid;
  wire [63:0] old_config_record, new_config_record;
  wire        old_merged_valid, new_merged_valid;
  wire [63:0] old_merged_record, new_merged_record;
  wire        old_ref_valid, new_ref_valid;
  wire [31:0] old_ref_time, new_ref_time;
  wire [3:0]  old_port_active, new_port_active;
  wire [3:0]  old_timeout_inc, new_timeout_inc;
  wire [3:0]  old_taken_inc, new_taken_inc;
  wire [3:0]  old_late_inc, new_late_inc;
  wire [3:0]  old_disabled_inc, new_disabled_inc;

  evb_merger_old u_old (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_record(head_record),
    .head_pop(old_head_pop),
    .port_reset(port_reset),
    .port_reset_busy(port_reset_busy),
    .port_enable(port_enable),
    .link_timeout(link_timeout),
    .sweep_done(sweep_done),
    .release_hold(release_hold),
    .lookup_valid(old_lookup_valid),
    .lookup_pixel(old_lookup_pixel),
    .config_valid(old_config_valid),
    .config_record(old_config_record),
    .merged_valid(old_merged_valid),
    .merged_record(old_merged_record),
    .ref_valid(old_ref_valid),
    .ref_time(old_ref_time),
    .port_active(old_port_active),
    .timeout_inc(old_timeout_inc),
    .taken_inc(old_taken_inc),
    .late_inc(old_late_inc),
    .disabled_inc(old_disabled_inc)
  );

  evb_merger u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_record(head_record),
    .head_fresh(head_fresh),
    .head_pop(new_head_pop),
    .port_reset(port_reset),
    .port_reset_busy(port_reset_busy),
    .port_enable(port_enable),
    .link_timeout(link_timeout),
    .sweep_done(sweep_done),
    .release_hold(release_hold),
    .lookup_valid(new_lookup_valid),
    .lookup_pixel(new_lookup_pixel),
    .config_valid(new_config_valid),
    .config_record(new_config_record),
    .merged_valid(new_merged_valid),
    .merged_record(new_merged_record),
    .ref_valid(new_ref_valid),
    .ref_time(new_ref_time),
    .port_active(new_port_active),
    .timeout_inc(new_timeout_inc),
    .taken_inc(new_taken_inc),
    .late_inc(new_late_inc),
    .disabled_inc(new_disabled_inc)
  );

  // The queue's head register changes only at an edge after which the queue
  // raises head_fresh, and it shares the core reset, so it reads 0 in reset
  logic [255:0] record_last;

  always_ff @(posedge clk) begin
    record_last <= head_record;
  end

  always_comb begin
    if (!started) begin
      assume (head_record == '0);
    end
    for (int port = 0; port < 4; port++) begin
      if (started && head_record[port * 64 +: 64] != record_last[port * 64 +: 64]) begin
        assume (head_fresh[port]);
      end
    end
  end

  // Every output in every cycle, data included, which is more than the
  // readers need: none of them is then asked to prove when it reads
  always_comb begin
    if (started) begin
      assert (new_head_pop == old_head_pop);
      assert (new_lookup_valid == old_lookup_valid);
      assert (new_lookup_pixel == old_lookup_pixel);
      assert (new_config_valid == old_config_valid);
      assert (new_config_record == old_config_record);
      assert (new_merged_valid == old_merged_valid);
      assert (new_merged_record == old_merged_record);
      assert (new_ref_valid == old_ref_valid);
      assert (new_ref_time == old_ref_time);
      assert (new_port_active == old_port_active);
      assert (new_timeout_inc == old_timeout_inc);
      assert (new_taken_inc == old_taken_inc);
      assert (new_late_inc == old_late_inc);
      assert (new_disabled_inc == old_disabled_inc);
    end
  end

  // Spacing of merged_valid for the window, at least one 4-cycle slot
  logic [2:0] merged_before = '0;

  always_ff @(posedge clk) begin
    merged_before <= {merged_before[1:0], new_merged_valid};
  end

  always_comb begin
    if (started) begin
      assert (!(new_merged_valid && merged_before != '0));
    end
  end

  // Registers of both copies, joined to the wires below by the job's
  // script; their equality is the induction invariant
  logic [3:0] in_valid_old, in_valid_new;
  logic [3:0] in_present_old, in_present_new;
  logic [255:0] in_record_old, in_record_new;
  logic [127:0] key_old, key_new;
  logic [3:0] key_valid_old, key_valid_new;
  logic [3:0] key_stale_old, key_stale_new;
  logic [127:0] key_low_old, key_low_new;
  logic [3:0] candidate_old, candidate_new;
  logic config_waiting_old, config_waiting_new;
  logic [31:0] config_data_old, config_data_new;
  logic [5:0] pair_a_first_old, pair_a_first_new;
  logic [5:0] pair_b_first_old, pair_b_first_new;
  logic [5:0] pair_same_old, pair_same_new;
  logic [1:0] slot_count_old, slot_count_new;
  logic ref_valid_old, ref_valid_new;
  logic [31:0] ref_time_old, ref_time_new;
  logic merged_valid_old, merged_valid_new;
  logic [63:0] merged_record_old, merged_record_new;
  logic [127:0] floor_old, floor_new;
  logic [3:0] floor_valid_old, floor_valid_new;
  logic [3:0] timed_out_old, timed_out_new;
  logic [95:0] empty_count_old, empty_count_new;
  logic [3:0] taken_inc_old, taken_inc_new;
  logic [3:0] late_inc_old, late_inc_new;
  logic [3:0] disabled_inc_old, disabled_inc_new;
  logic [3:0] port_active_old, port_active_new;

  always_comb begin
    if (started) begin
      assert (in_valid_new == in_valid_old);
      assert (in_present_new == in_present_old);
      assert (in_record_new == in_record_old);
      assert (key_new == key_old);
      assert (key_valid_new == key_valid_old);
      assert (key_stale_new == key_stale_old);
      assert (key_low_new == key_low_old);
      assert (candidate_new == candidate_old);
      assert (config_waiting_new == config_waiting_old);
      assert (config_data_new == config_data_old);
      assert (pair_a_first_new == pair_a_first_old);
      assert (pair_b_first_new == pair_b_first_old);
      assert (pair_same_new == pair_same_old);
      assert (slot_count_new == slot_count_old);
      assert (ref_valid_new == ref_valid_old);
      assert (ref_time_new == ref_time_old);
      assert (merged_valid_new == merged_valid_old);
      assert (merged_record_new == merged_record_old);
      assert (floor_new == floor_old);
      assert (floor_valid_new == floor_valid_old);
      assert (timed_out_new == timed_out_old);
      assert (empty_count_new == empty_count_old);
      assert (taken_inc_new == taken_inc_old);
      assert (late_inc_new == late_inc_old);
      assert (disabled_inc_new == disabled_inc_old);
      assert (port_active_new == port_active_old);
    end
  end

endmodule
