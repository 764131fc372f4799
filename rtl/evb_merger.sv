// Merger: releases the pulse with the earliest head timestamp of the four
// ports. Each head is registered once for the trip across the core, where
// markers and pulses of a disabled port are taken at once. Every port then
// gets a key, its head pulse's timestamp or else its floor, and the six
// pairwise compares of the keys are registered. In the decision cycle the
// winner is picked from those flags, popped, checked against the time
// reference and sent to the map. A popped record's timestamp becomes its
// port's floor, so a port's key does not move while its next head is on the
// way, and a decision can follow three cycles after the last one.

module evb_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       head_valid,
  input  logic [3:0][63:0] head_record,
  input  logic [3:0]       head_fresh,
  output logic [3:0]       head_pop,
  input  logic [3:0]       port_reset,
  input  logic [3:0]       port_reset_busy,
  input  logic [3:0]       port_enable,
  input  logic [23:0]      link_timeout,
  input  logic             sweep_done,
  input  logic             release_hold,
  output logic             lookup_valid,
  output logic [9:0]       lookup_pixel,
  output logic             config_valid,
  output logic [63:0]      config_record,
  output logic             merged_valid,
  output logic [63:0]      merged_record,
  output logic             ref_valid,
  output logic [31:0]      ref_time,
  output logic [3:0]       port_active,
  output logic [3:0]       timeout_inc,
  output logic [3:0]       taken_inc,
  output logic [3:0]       late_inc,
  output logic [3:0]       disabled_inc
);

  import evb_pkg::*;

  localparam int PORTS = 4;

  // a is before b when b - a lies in 1 to 2^31 - 1
  function automatic logic earlier(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = b - a;
    return (difference != 32'd0) && !difference[31];
  endfunction

  logic [PORTS-1:0]            in_valid;
  logic [PORTS-1:0]            in_present;
  logic [PORTS-1:0][63:0]      in_record;
  logic [PORTS-1:0]            in_pulse;
  logic [PORTS-1:0]            in_timed;
  logic                        in_config;
  logic [PORTS-1:0]            absorb;
  logic [PORTS-1:0]            pop;
  logic [PORTS-1:0]            cancel;
  logic [PORTS-1:0][31:0]      floor;
  logic [PORTS-1:0]            floor_valid;
  logic [PORTS-1:0]            floor_load;
  logic [PORTS-1:0][31:0]      floor_next;
  logic [PORTS-1:0][31:0]      key_next;
  logic [PORTS-1:0]            key_valid_next;
  logic [PORTS-1:0][31:0]      key;
  logic [PORTS-1:0]            key_valid;
  logic [PORTS-1:0]            key_stale;
  logic [PORTS-1:0][31:0]      key_low;
  logic [PORTS-1:0][PORTS-1:0] key_before;
  logic [PORTS-1:0][PORTS-1:0] key_equal;
  logic [5:0]                  pair_a_first;
  logic [5:0]                  pair_b_first;
  logic [5:0]                  pair_same;
  logic [PORTS-1:0]            candidate;
  logic                        config_waiting;
  logic [31:0]                 config_data;
  logic [PORTS-1:0]            timed_out;
  logic [PORTS-1:0][23:0]      empty_count;
  logic [PORTS-1:0]            member;
  logic [PORTS-1:0]            in_merge;
  logic [PORTS-1:0]            winner;
  logic [PORTS-1:0]            lowest;
  logic [31:0]                 winner_key;
  logic [31:0]                 winner_low;
  logic [31:0]                 lowest_key;
  logic                        winner_late;
  logic [1:0]                  slot_count;
  logic                        decide;
  logic                        consume;
  logic                        advance;
  logic                        merged_clk;
  logic [PORTS-1:0]            in_fresh;
  logic [PORTS-1:0]            timed_last;
  logic [PORTS-1:0]            floor_fresh;

  // Input registers
  // A popped head is still shown for one more cycle and a port reset takes
  // the head away, so the copy of either is dropped here.
  assign cancel = pop | port_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_present <= '0;
      in_fresh <= '0;
    end else begin
      in_valid <= head_valid & ~cancel;
      in_present <= head_valid;
      in_fresh <= head_fresh;
    end
  end

  // A queue's head register changes only at an edge after which the queue
  // raises head_fresh, so the copy loads only then and idle ports hold still.
  for (genvar port = 0; port < PORTS; port++) begin : g_copy
    logic        copy_clk;
    logic [63:0] copy;

    evb_clock_gate u_copy_gate (
      .clk(clk),
      .enable(head_fresh[port] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= '0;
      end else begin
        copy <= head_record[port];
      end
    end

    assign in_record[port] = copy;
  end

  // Read side: markers and a disabled port's pulses are taken here
  for (genvar port = 0; port < PORTS; port++) begin : g_input
    assign in_pulse[port] = in_valid[port] && (in_record[port][5:4] == TYPE_PULSE);
    assign in_timed[port] = in_pulse[port] || (in_valid[port] && (in_record[port][5:4] == TYPE_MARKER));
    assign absorb[port] = in_timed[port] && !(in_pulse[port] && port_enable[port]);
    assign key_next[port] = in_timed[port] ? in_record[port][63:32] : floor[port];
    assign key_valid_next[port] = in_timed[port] || floor_valid[port];
  end

  assign in_config = in_valid[0] && in_record[0][5];

  // Keys and the six pairwise compares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= '0;
      key_stale <= '0;
      candidate <= '0;
      config_waiting <= 1'b0;
      timed_last <= '0;
      floor_fresh <= '0;
    end else begin
      key_valid <= key_valid_next;
      candidate <= in_pulse & ~cancel;
      config_waiting <= in_config && !cancel[0];
      timed_last <= in_timed;
      floor_fresh <= floor_load;
      for (int port = 0; port < PORTS; port++) begin
        key_stale[port] <= !in_pulse[port] && key_valid_next[port] && ref_valid && earlier(key_next[port], ref_time);
      end
    end
  end

  // A key can only change after its copy, its floor or its timed flag has
  // changed, and the low half and the configuration data only after the copy.
  for (genvar port = 0; port < PORTS; port++) begin : g_key
    logic        key_clk;
    logic        low_clk;
    logic [31:0] high_word;
    logic [31:0] low_word;

    evb_clock_gate u_key_gate (
      .clk(clk),
      .enable(in_fresh[port] || floor_fresh[port] || (in_timed[port] != timed_last[port]) || !rst_n),
      .scan_en(scan_en),
      .gated_clk(key_clk)
    );

    always_ff @(posedge key_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_word <= '0;
      end else begin
        high_word <= key_next[port];
      end
    end

    evb_clock_gate u_low_gate (
      .clk(clk),
      .enable(in_fresh[port] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_word <= '0;
      end else begin
        low_word <= in_record[port][31:0];
      end
    end

    assign key[port] = high_word;
    assign key_low[port] = low_word;

    if (port == 0) begin : g_config
      always_ff @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
          config_data <= '0;
        end else begin
          config_data <= in_record[0][63:32];
        end
      end
    end
  end

  // Pair k compares the keys of ports PAIR_A[k] and PAIR_B[k]
  localparam int PAIRS = 6;
  localparam int PAIR_A [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_B [PAIRS] = '{1, 2, 3, 2, 3, 3};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_a_first <= '0;
      pair_b_first <= '0;
      pair_same <= '0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_a_first[pair] <= earlier(key_next[PAIR_A[pair]], key_next[PAIR_B[pair]]);
        pair_b_first[pair] <= earlier(key_next[PAIR_B[pair]], key_next[PAIR_A[pair]]);
        pair_same[pair] <= (key_next[PAIR_A[pair]] == key_next[PAIR_B[pair]]);
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      key_before[port][port] = 1'b0;
      key_equal[port][port] = 1'b1;
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      key_before[PAIR_A[pair]][PAIR_B[pair]] = pair_a_first[pair];
      key_before[PAIR_B[pair]][PAIR_A[pair]] = pair_b_first[pair];
      key_equal[PAIR_A[pair]][PAIR_B[pair]] = pair_same[pair];
      key_equal[PAIR_B[pair]][PAIR_A[pair]] = pair_same[pair];
    end
  end

  // Decision
  // A port stands in the merge by its key. One whose key is a floor before
  // the reference is behind and stands aside until it delivers again.
  assign member = port_enable & ~port_reset_busy & ~timed_out;
  assign in_merge = member & ~key_stale;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      winner[port] = candidate[port] && member[port];
      lowest[port] = in_merge[port] && key_valid[port];
      for (int other = 0; other < PORTS; other++) begin
        if (other != port) begin
          if (in_merge[other] && !(key_valid[other] && (key_before[port][other] || (key_equal[port][other] && (port < other || !candidate[other]))))) begin
            winner[port] = 1'b0;
          end
          if (in_merge[other] && !(key_valid[other] && (key_before[port][other] || (key_equal[port][other] && port < other)))) begin
            lowest[port] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    winner_key = '0;
    winner_low = '0;
    lowest_key = '0;
    for (int port = 0; port < PORTS; port++) begin
      winner_key = winner_key | ({32{winner[port]}} & key[port]);
      winner_low = winner_low | ({32{winner[port]}} & key_low[port]);
      lowest_key = lowest_key | ({32{lowest[port]}} & key[port]);
    end
  end

  assign decide = (winner != '0) && (slot_count == 2'd0) && !release_hold && sweep_done;
  assign winner_late = ref_valid && earlier(winner_key, ref_time);
  assign consume = config_waiting && !decide && sweep_done && !port_reset_busy[0];
  assign advance = ref_valid && !decide && (lowest != '0) && !earlier(lowest_key, ref_time);

  assign pop = absorb | ({PORTS{decide}} & winner) | {3'd0, consume};
  assign head_pop = pop;

  // To the map and the configuration registers
  assign lookup_valid = decide && !winner_late;
  assign lookup_pixel = winner_low[31:22];
  assign config_valid = consume;
  assign config_record = {config_data, key_low[0]};

  // Slot, time reference and the record to the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      ref_valid <= 1'b0;
      ref_time <= '0;
      merged_valid <= 1'b0;
    end else begin
      if (decide) begin
        slot_count <= 2'd3;
      end else if (slot_count != 2'd0) begin
        slot_count <= slot_count - 2'd1;
      end
      if (decide && !winner_late) begin
        ref_valid <= 1'b1;
        ref_time <= winner_key;
      end else if (advance) begin
        ref_time <= lowest_key;
      end
      merged_valid <= decide && !winner_late;
    end
  end

  evb_clock_gate u_merged_gate (
    .clk(clk),
    .enable(decide || !rst_n),
    .scan_en(scan_en),
    .gated_clk(merged_clk)
  );

  always_ff @(posedge merged_clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_record <= '0;
    end else begin
      merged_record <= {winner_key, winner_low};
    end
  end

  // Floors, time-outs and counts of each port
  // A floor survives a time-out and a port reset. A configuration record that
  // reaches port 0 first after either then finds the old floor, which is
  // normally behind the reference, and does not hold the merge.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic floor_clk;

    assign floor_load[port] = absorb[port] || (decide && winner[port]);
    assign floor_next[port] = absorb[port] ? in_record[port][63:32] : key[port];

    evb_clock_gate u_floor_gate (
      .clk(clk),
      .enable(floor_load[port] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(floor_clk)
    );

    always_ff @(posedge floor_clk or negedge rst_n) begin
      if (!rst_n) begin
        floor[port] <= '0;
        floor_valid[port] <= 1'b0;
      end else begin
        floor[port] <= floor_next[port];
        floor_valid[port] <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        timed_out[port] <= 1'b0;
      end else if (port_reset[port] || port_reset_busy[port]) begin
        timed_out[port] <= 1'b1;
      end else if (in_present[port]) begin
        timed_out[port] <= 1'b0;
      end else if (empty_count[port] >= link_timeout) begin
        timed_out[port] <= 1'b1;
      end
    end

    // A count at zero stays there while its port has a head or is in reset
    logic count_clk;

    evb_clock_gate u_count_gate (
      .clk(clk),
      .enable((empty_count[port] != 24'd0) || !(port_reset[port] || port_reset_busy[port] || in_present[port]) || !rst_n),
      .scan_en(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        empty_count[port] <= '0;
      end else if (port_reset[port] || port_reset_busy[port] || in_present[port]) begin
        empty_count[port] <= '0;
      end else if (empty_count[port] < link_timeout) begin
        empty_count[port] <= empty_count[port] + 24'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        taken_inc[port] <= 1'b0;
        late_inc[port] <= 1'b0;
        disabled_inc[port] <= 1'b0;
        port_active[port] <= 1'b0;
      end else begin
        taken_inc[port] <= (absorb[port] && in_pulse[port]) || (decide && winner[port]);
        late_inc[port] <= decide && winner[port] && winner_late;
        disabled_inc[port] <= absorb[port] && in_pulse[port];
        port_active[port] <= member[port];
      end
    end
  end

  // A port that was in the merge in the last cycle and is timed out now has
  // just timed out: a port reset or a disable takes it out of the merge first.
  assign timeout_inc = port_active & timed_out;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) (head_pop & ~head_valid) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (absorb & ({PORTS{decide}} & winner)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(winner));
  assert property (@(posedge clk) disable iff (!rst_n) !(lookup_valid && config_valid));

endmodule
