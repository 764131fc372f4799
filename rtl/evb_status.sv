// Status counters, the status word read by the framer and the status pins.
// Every count request is registered once on arrival, then added to its
// 16-bit wrapping counter behind a clock gate of its own. The framer names
// the status word it will send next and takes it from here when it starts the
// status record.

module evb_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sent_inc,
  input  logic [4:0]  veto_count,
  input  logic        pixel_off_inc,
  input  logic        coincidence_inc,
  input  logic        write_done_inc,
  input  logic        write_refused_inc,
  input  logic [3:0]  taken_inc,
  input  logic [3:0]  overflow_inc,
  input  logic [3:0]  parity_inc,
  input  logic [3:0]  frame_inc,
  input  logic [3:0]  format_inc,
  input  logic [3:0]  late_inc,
  input  logic [3:0]  disabled_inc,
  input  logic [3:0]  flush_inc,
  input  logic [3:0]  refused_inc,
  input  logic [3:0]  port_active,
  input  logic [3:0]  timeout_inc,
  input  logic [3:0]  port_enable,
  input  logic        ref_valid,
  input  logic        sweep_done,
  input  logic [7:0]  window_time,
  input  logic        flag_clear,
  input  logic [5:0]  status_index,
  output logic [15:0] status_word,
  output logic [3:0]  stat_link,
  output logic        stat_drop,
  output logic        stat_error
);

  import evb_pkg::*;

  // Words whose counts also set stat_drop (records lost to a full queue or
  // arriving late) and stat_error (receive errors and refused writes)
  localparam logic [STATUS_WORDS-1:0] DROP_WORDS = 40'h22_22_22_22_00;
  localparam logic [STATUS_WORDS-1:0] ERROR_WORDS = 40'h1c_1c_1c_1c_40;

  logic [STATUS_WORDS-1:0] count_request;
  logic [STATUS_WORDS-1:0] count_inc;
  logic [3:0]              flush_double;
  logic [4:0]              veto_step;
  logic [15:0]             word [STATUS_WORDS];
  logic                    drop_seen;
  logic                    error_seen;
  logic                    timeout_seen;
  logic [5:0]              revision;

  // Requests by word index
  always_comb begin
    count_request = '0;
    count_request[1] = sent_inc;
    count_request[2] = (veto_count != 5'd0);
    count_request[3] = pixel_off_inc;
    count_request[4] = coincidence_inc;
    count_request[5] = write_done_inc;
    count_request[6] = write_refused_inc;
    for (int port = 0; port < 4; port++) begin
      count_request[8 + 8 * port] = taken_inc[port];
      count_request[9 + 8 * port] = overflow_inc[port];
      count_request[10 + 8 * port] = parity_inc[port];
      count_request[11 + 8 * port] = frame_inc[port];
      count_request[12 + 8 * port] = format_inc[port];
      count_request[13 + 8 * port] = late_inc[port];
      count_request[14 + 8 * port] = disabled_inc[port];
      count_request[15 + 8 * port] = flush_inc[port] || refused_inc[port];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_inc <= '0;
      flush_double <= '0;
      veto_step <= '0;
    end else begin
      count_inc <= count_request;
      flush_double <= flush_inc & refused_inc;
      veto_step <= veto_count;
    end
  end

  evb_revision u_revision (
    .revision(revision)
  );

  // Counters
  for (genvar index = 0; index < STATUS_WORDS; index++) begin : g_word
    if (index == 0) begin : g_summary
      assign word[index] = {revision, sweep_done, ref_valid, port_enable, stat_link};
    end else if (index == 7) begin : g_window_time
      assign word[index] = {8'd0, window_time};
    end else begin : g_counter
      logic        counter_clk;
      logic [15:0] counter;
      logic [15:0] step;

      // The gate also opens during reset, so the counter clears on a clock
      // edge in a simulation that starts without a reset edge
      evb_clock_gate u_gate (
        .clk(clk),
        .enable(count_inc[index] || !rst_n),
        .scan_en(scan_en),
        .gated_clk(counter_clk)
      );

      // One pulse can veto several entries in one gather
      if (index == 2) begin : g_veto_step
        assign step = {11'd0, veto_step};
      end else if (index % 8 == 7) begin : g_flush_step
        assign step = flush_double[(index - 15) / 8] ? 16'd2 : 16'd1;
      end else begin : g_unit_step
        assign step = 16'd1;
      end

      always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
          counter <= '0;
        end else begin
          counter <= counter + step;
        end
      end

      assign word[index] = counter;
    end
  end

  // Word for the framer
  assign status_word = (int'(status_index) < STATUS_WORDS) ? word[status_index] : 16'd0;

  // Status pins
  // A time-out is registered once, as the count requests are, so that
  // stat_error rises in the cycle in which stat_link falls for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_seen <= 1'b0;
    end else begin
      timeout_seen <= |timeout_inc;
    end
  end

  assign drop_seen = |(count_inc & DROP_WORDS);
  assign error_seen = |(count_inc & ERROR_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_link <= '0;
      stat_drop <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      stat_link <= port_active;
      stat_drop <= drop_seen || (stat_drop && !flag_clear);
      stat_error <= error_seen || timeout_seen || (stat_error && !flag_clear);
    end
  end

endmodule
