// Window miter: a reference and a candidate window on shared inputs. The job
// script asserts equivalent, the outputs and the register invariants,
// because the RTL is read with its own assertions ignored. The input rules are built into the
// inputs rather than assumed, so that every reachable state obeys them.

module window_miter #(
  parameter int WINDOW_DEPTH,
  parameter bit HEIGHT_AFTER_LOAD = 1'b0,
  parameter int Y_AFTER_WRITE_SLOT = -1,
  parameter bit MERGED_SPACING = 1'b0
) (
  input  logic        rst_n,
  input  logic        merged_valid,
  input  logic [63:0] merged_record,
  input  logic [31:0] map_word,
  input  logic [7:0]  window_time,
  input  logic [7:0]  crosstalk_time,
  input  logic [7:0]  coincidence_time
);

  localparam int DEPTH = WINDOW_DEPTH;

  // The clock is tied high: with the flop map every flop steps once per
  // cycle and a gated clock net carries its gate's enable.
  wire clk = 1'b1;

  // Input rules
  // Reset is asserted in the first cycle and free afterwards, scan_en is low,
  // and with MERGED_SPACING a merged record never follows one in the
  // previous cycle.
  logic started = 1'b0;
  logic window_rst_n;
  logic window_merged_valid;
  logic merged_valid_last;
  wire  scan_en = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign window_rst_n = rst_n && started;
  assign window_merged_valid = merged_valid && !(MERGED_SPACING && merged_valid_last);

  always_ff @(posedge clk or negedge window_rst_n) begin
    if (!window_rst_n) begin
      merged_valid_last <= 1'b0;
    end else begin
      merged_valid_last <= window_merged_valid;
    end
  end

  logic        reference_release_valid;
  logic        reference_release_vetoed;
  logic [63:0] reference_release_record;
  logic        reference_due_soon;
  logic        reference_oldest_valid;
  logic [31:0] reference_oldest_time;
  logic        reference_window_idle;
  logic [4:0]  reference_veto_count;
  logic        reference_pixel_off_inc;
  logic        reference_coincidence_inc;

  logic        candidate_release_valid;
  logic        candidate_release_vetoed;
  logic [63:0] candidate_release_record;
  logic        candidate_due_soon;
  logic        candidate_oldest_valid;
  logic [31:0] candidate_oldest_time;
  logic        candidate_window_idle;
  logic [4:0]  candidate_veto_count;
  logic        candidate_pixel_off_inc;
  logic        candidate_coincidence_inc;

  evb_window #(.WINDOW_DEPTH(DEPTH)) reference (
    .clk(clk),
    .rst_n(window_rst_n),
    .scan_en(scan_en),
    .merged_valid(window_merged_valid),
    .merged_record(merged_record),
    .map_word(map_word),
    .window_time(window_time),
    .crosstalk_time(crosstalk_time),
    .coincidence_time(coincidence_time),
    .release_valid(reference_release_valid),
    .release_vetoed(reference_release_vetoed),
    .release_record(reference_release_record),
    .due_soon(reference_due_soon),
    .oldest_valid(reference_oldest_valid),
    .oldest_time(reference_oldest_time),
    .window_idle(reference_window_idle),
    .veto_count(reference_veto_count),
    .pixel_off_inc(reference_pixel_off_inc),
    .coincidence_inc(reference_coincidence_inc)
  );

  evb_window #(.WINDOW_DEPTH(DEPTH)) candidate (
    .clk(clk),
    .rst_n(window_rst_n),
    .scan_en(scan_en),
    .merged_valid(window_merged_valid),
    .merged_record(merged_record),
    .map_word(map_word),
    .window_time(window_time),
    .crosstalk_time(crosstalk_time),
    .coincidence_time(coincidence_time),
    .release_valid(candidate_release_valid),
    .release_vetoed(candidate_release_vetoed),
    .release_record(candidate_release_record),
    .due_soon(candidate_due_soon),
    .oldest_valid(candidate_oldest_valid),
    .oldest_time(candidate_oldest_time),
    .window_idle(candidate_window_idle),
    .veto_count(candidate_veto_count),
    .pixel_off_inc(candidate_pixel_off_inc),
    .coincidence_inc(candidate_coincidence_inc)
  );

  // Broadcast height loaded since reset
  logic height_loaded;

  always_ff @(posedge clk or negedge window_rst_n) begin
    if (!window_rst_n) begin
      height_loaded <= 1'b0;
    end else begin
      height_loaded <= height_loaded || window_merged_valid;
    end
  end

  // Outputs
  (* keep *) logic outputs_equal;

  assign outputs_equal = (reference_release_valid == candidate_release_valid)
                      && (reference_release_vetoed == candidate_release_vetoed)
                      && (reference_release_record == candidate_release_record)
                      && (reference_due_soon == candidate_due_soon)
                      && (reference_oldest_valid == candidate_oldest_valid)
                      && (reference_oldest_time == candidate_oldest_time)
                      && (reference_window_idle == candidate_window_idle)
                      && (reference_veto_count == candidate_veto_count)
                      && (reference_pixel_off_inc == candidate_pixel_off_inc)
                      && (reference_coincidence_inc == candidate_coincidence_inc);

  // Window registers
  (* keep *) logic window_equal;
  (* keep *) logic spacing_held;

  assign window_equal = (reference.broadcast_valid == candidate.broadcast_valid)
                     && (reference.gather_valid == candidate.gather_valid)
                     && (reference.broadcast_time == candidate.broadcast_time)
                     && (reference.broadcast_pixel == candidate.broadcast_pixel)
                     && ((HEIGHT_AFTER_LOAD && !height_loaded) || (reference.broadcast_height == candidate.broadcast_height))
                     && (reference.gather_map == candidate.gather_map)
                     && (reference.now == candidate.now)
                     && (reference.write_slot == candidate.write_slot)
                     && (reference.oldest_slot == candidate.oldest_slot)
                     && (reference.last_number == candidate.last_number);

  assign spacing_held = !MERGED_SPACING || ((merged_valid_last == reference.broadcast_valid) && !(reference.broadcast_valid && reference.gather_valid));

  // Entry registers
  // The compare flags are read only under accept, so only in a cycle with
  // gather_valid, and are compared only then.
  logic [DEPTH-1:0] entry_equal;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic y_read;

    assign y_read = (slot != Y_AFTER_WRITE_SLOT) || reference.g_entry[slot].u_entry.stored;
    assign entry_equal[slot] = (reference.g_entry[slot].u_entry.stored == candidate.g_entry[slot].u_entry.stored)
                            && (reference.g_entry[slot].u_entry.live == candidate.g_entry[slot].u_entry.live)
                            && (reference.g_entry[slot].u_entry.vetoed == candidate.g_entry[slot].u_entry.vetoed)
                            && (reference.g_entry[slot].u_entry.number == candidate.g_entry[slot].u_entry.number)
                            && (reference.g_entry[slot].u_entry.time_stamp == candidate.g_entry[slot].u_entry.time_stamp)
                            && (reference.g_entry[slot].u_entry.pixel == candidate.g_entry[slot].u_entry.pixel)
                            && (reference.g_entry[slot].u_entry.height == candidate.g_entry[slot].u_entry.height)
                            && (reference.g_entry[slot].u_entry.x == candidate.g_entry[slot].u_entry.x)
                            && (!y_read || (reference.g_entry[slot].u_entry.y == candidate.g_entry[slot].u_entry.y))
                            && (reference.g_entry[slot].u_entry.neighbor == candidate.g_entry[slot].u_entry.neighbor)
                            && (reference.g_entry[slot].u_entry.neighbor_valid == candidate.g_entry[slot].u_entry.neighbor_valid)
                            && (reference.g_entry[slot].u_entry.due == candidate.g_entry[slot].u_entry.due)
                            && (!reference.gather_valid || (reference.g_entry[slot].u_entry.crosstalk_pair == candidate.g_entry[slot].u_entry.crosstalk_pair))
                            && (!reference.gather_valid || (reference.g_entry[slot].u_entry.smaller == candidate.g_entry[slot].u_entry.smaller))
                            && (!reference.gather_valid || !y_read || (reference.g_entry[slot].u_entry.coincidence_pair == candidate.g_entry[slot].u_entry.coincidence_pair));
  end

  (* keep *) logic entries_equal;

  assign entries_equal = &entry_equal;

  // The job asserts the conjunction as one property, so that the engine works
  // on the whole invariant at once.
  (* keep *) logic equivalent;

  assign equivalent = outputs_equal && window_equal && entries_equal && spacing_held;

endmodule
