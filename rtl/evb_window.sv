// Window: holds the last WINDOW_DEPTH pulses in a ring and releases each one
// exactly WINDOW_TIME cycles after it was written. A pulse from the merger
// waits in the broadcast register while every entry registers its compare
// flags against it. In the next cycle the flags are gathered: readout
// neighbors within CROSSTALK_TIME veto the smaller pulse, and physical
// neighbors within COINCIDENCE_TIME share a coincidence number. The pulse is
// then written into the next entry of the ring. A decision that lands on the
// entry leaving in that same cycle goes with the copy to the framer.

module evb_window #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        merged_valid,
  input  logic [63:0] merged_record,
  input  logic [31:0] map_word,
  input  logic [7:0]  window_time,
  input  logic [7:0]  crosstalk_time,
  input  logic [7:0]  coincidence_time,
  output logic        release_valid,
  output logic        release_vetoed,
  output logic [63:0] release_record,
  output logic        due_soon,
  output logic        oldest_valid,
  output logic [31:0] oldest_time,
  output logic        window_idle,
  output logic [4:0]  veto_count,
  output logic        pixel_off_inc,
  output logic        coincidence_inc
);

  localparam int DEPTH = WINDOW_DEPTH;

  logic             broadcast_clk;
  logic             broadcast_valid;
  logic [31:0]      broadcast_time;
  logic [9:0]       broadcast_pixel;
  logic [15:0]      broadcast_height;
  logic             gather_clk;
  logic             write_slot_clk;
  logic             oldest_slot_clk;
  logic             gather_valid;
  logic [21:0]      gather_map;
  logic             gather_enabled;
  logic             accept;
  logic [7:0]       now;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] oldest_slot;
  logic [3:0]       last_number;
  logic [3:0]       next_number;

  logic [DEPTH-1:0]       stored;
  logic [DEPTH-1:0]       live;
  logic [DEPTH-1:0]       vetoed;
  logic [DEPTH-1:0][3:0]  number;
  logic [DEPTH-1:0][7:0]  due;
  logic [DEPTH-1:0][31:0] entry_time;
  logic [DEPTH-1:0][9:0]  entry_pixel;
  logic [DEPTH-1:0][15:0] entry_height;
  logic [DEPTH-1:0]       crosstalk_pair;
  logic [DEPTH-1:0]       coincidence_pair;
  logic [DEPTH-1:0]       smaller;

  logic [DEPTH-1:0] compared;
  logic [DEPTH-1:0] pair;
  logic [DEPTH-1:0] veto_entry;
  logic             veto_new;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] numbered;
  logic [DEPTH-1:0] from_oldest;
  logic [DEPTH-1:0] numbered_older;
  logic [DEPTH-1:0] numbered_first;
  logic [3:0]       inherited;
  logic             give_number;
  logic [3:0]       new_entry_number;
  logic [DEPTH-1:0] number_load;
  logic             veto_count_new;
  logic [4:0]       veto_total;
  logic [DEPTH-1:0] leave;
  logic             oldest_live;
  logic [7:0]       oldest_due;
  logic [7:0]       oldest_wait;
  logic [31:0]      oldest_entry_time;
  logic [9:0]       oldest_pixel;
  logic [15:0]      oldest_height;
  logic [3:0]       oldest_number;
  logic             oldest_vetoed;
  logic             oldest_veto_now;
  logic             oldest_number_now;

  // Broadcast register, held until the next pulse so the write can use it
  evb_clock_gate u_broadcast_gate (
    .clk(clk),
    .enable(merged_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_time <= '0;
      broadcast_pixel <= '0;
      broadcast_height <= '0;
    end else begin
      broadcast_time <= merged_record[63:32];
      broadcast_pixel <= merged_record[31:22];
      broadcast_height <= merged_record[21:6];
    end
  end

  // The map register beside the macro holds the word only until the next
  // lookup, so the fields that the write needs are copied for the gather
  evb_clock_gate u_gather_gate (
    .clk(clk),
    .enable(broadcast_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(gather_clk)
  );

  always_ff @(posedge gather_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_map <= '0;
    end else begin
      gather_map <= map_word[21:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
      gather_valid <= 1'b0;
      now <= '0;
    end else begin
      broadcast_valid <= merged_valid;
      gather_valid <= broadcast_valid;
      now <= now + 8'd1;
    end
  end

  assign gather_enabled = gather_map[21];
  assign accept = gather_valid && gather_enabled;

  // Entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    evb_window_entry u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .broadcast_time(broadcast_time),
      .broadcast_pixel(broadcast_pixel),
      .broadcast_height(broadcast_height),
      .broadcast_x(map_word[4:0]),
      .broadcast_y(map_word[9:5]),
      .broadcast_neighbor(map_word[19:10]),
      .broadcast_neighbor_valid(map_word[20]),
      .crosstalk_time(crosstalk_time),
      .coincidence_time(coincidence_time),
      .write(accept && write_slot[slot]),
      .write_x(gather_map[4:0]),
      .write_y(gather_map[9:5]),
      .write_neighbor(gather_map[19:10]),
      .write_neighbor_valid(gather_map[20]),
      .write_due(now + window_time),
      .write_vetoed(veto_new),
      .write_number(new_entry_number),
      .veto(veto_entry[slot]),
      .number_load(number_load[slot]),
      .number_value(next_number),
      .leave(leave[slot]),
      .compare_load(broadcast_valid),
      .stored(stored[slot]),
      .live(live[slot]),
      .vetoed(vetoed[slot]),
      .number(number[slot]),
      .due(due[slot]),
      .time_stamp(entry_time[slot]),
      .pixel(entry_pixel[slot]),
      .height(entry_height[slot]),
      .crosstalk_pair(crosstalk_pair[slot]),
      .coincidence_pair(coincidence_pair[slot]),
      .smaller(smaller[slot])
    );
  end

  // Gather
  // A released entry still in storage can veto the new pulse, except the one
  // that the new pulse is about to overwrite. A vetoed entry takes part in no
  // later compare, because it is itself crosstalk.
  assign compared = stored & ~vetoed & (live | ~write_slot);
  assign pair = {DEPTH{accept}} & crosstalk_pair & compared;
  assign veto_entry = pair & live & smaller;
  assign veto_new = |(pair & ~smaller);

  assign match = {DEPTH{accept && !veto_new}} & coincidence_pair & compared & live & ~veto_entry;
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      numbered[slot] = match[slot] && (number[slot] != 4'd0);
    end
  end

  // Oldest numbered match, counted around the ring from the oldest entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_from_oldest
    assign from_oldest[slot] = |oldest_slot[slot:0];
  end

  assign numbered_older = numbered & from_oldest;
  assign numbered_first = (numbered_older != '0) ? (numbered_older & ~(numbered_older - 1'b1)) : (numbered & ~(numbered - 1'b1));

  always_comb begin
    inherited = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      inherited = inherited | ({4{numbered_first[slot]}} & number[slot]);
    end
  end

  assign next_number = (last_number == 4'd15) ? 4'd1 : last_number + 4'd1;
  assign give_number = (numbered == '0) && (match != '0);
  assign new_entry_number = (numbered != '0) ? inherited : (give_number ? next_number : 4'd0);
  assign number_load = {DEPTH{give_number}} & match;

  // Ring pointers and release
  always_comb begin
    oldest_live = |(oldest_slot & live);
    oldest_due = '0;
    oldest_entry_time = '0;
    oldest_pixel = '0;
    oldest_height = '0;
    oldest_number = '0;
    oldest_vetoed = 1'b0;
    oldest_veto_now = 1'b0;
    oldest_number_now = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (oldest_slot[slot]) begin
        oldest_due = due[slot];
        oldest_entry_time = entry_time[slot];
        oldest_pixel = entry_pixel[slot];
        oldest_height = entry_height[slot];
        oldest_number = number[slot];
        oldest_vetoed = vetoed[slot];
        oldest_veto_now = veto_entry[slot];
        oldest_number_now = number_load[slot];
      end
    end
  end

  assign oldest_wait = oldest_due - now;
  assign release_valid = oldest_live && (oldest_wait == 8'd0);
  assign leave = {DEPTH{release_valid}} & oldest_slot;
  assign release_vetoed = oldest_vetoed || oldest_veto_now;
  assign release_record = {oldest_entry_time, oldest_pixel, oldest_height, (oldest_number_now ? next_number : oldest_number), 2'b00};

  evb_clock_gate u_write_slot_gate (
    .clk(clk),
    .enable(accept || !rst_n),
    .scan_en(scan_en),
    .gated_clk(write_slot_clk)
  );

  always_ff @(posedge write_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
    end else begin
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  evb_clock_gate u_oldest_slot_gate (
    .clk(clk),
    .enable(release_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(oldest_slot_clk)
  );

  always_ff @(posedge oldest_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_slot <= DEPTH'(1);
    end else begin
      oldest_slot <= {oldest_slot[DEPTH-2:0], oldest_slot[DEPTH-1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_number <= '0;
    end else if (give_number) begin
      last_number <= next_number;
    end
  end

  // To the framer and the configuration registers
  assign due_soon = oldest_live && !oldest_vetoed && (oldest_wait != 8'd0) && (oldest_wait < 8'd4);
  assign oldest_valid = oldest_live || gather_valid || broadcast_valid || merged_valid;
  assign oldest_time = oldest_live ? oldest_entry_time : ((gather_valid || broadcast_valid) ? broadcast_time : merged_record[63:32]);
  assign window_idle = !oldest_live && !gather_valid && !broadcast_valid && !merged_valid;

  // Counts
  assign veto_count_new = accept && veto_new;

  always_comb begin
    veto_total = {4'd0, veto_count_new};
    for (int slot = 0; slot < DEPTH; slot++) begin
      veto_total = veto_total + {4'd0, veto_entry[slot]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      veto_count <= '0;
      pixel_off_inc <= 1'b0;
      coincidence_inc <= 1'b0;
    end else begin
      veto_count <= veto_total;
      pixel_off_inc <= gather_valid && !gather_enabled;
      coincidence_inc <= give_number;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) accept |-> ((live & write_slot & ~leave) == '0));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot(write_slot) && $onehot(oldest_slot));

endmodule
