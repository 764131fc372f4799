// EVB core: receive ports, queues, merge, map, window and output

module evb_core #(
  parameter int WINDOW_DEPTH = 24
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  rx_clk,
  input  logic [3:0]  rx_data0,
  input  logic [3:0]  rx_data1,
  input  logic [3:0]  rx_data2,
  input  logic [3:0]  rx_data3,
  input  logic [3:0]  rx_frame,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  output logic        tx_clk,
  output logic [3:0]  stat_link,
  output logic        stat_drop,
  output logic        stat_error
);

  import evb_pkg::*;

  logic [3:0]        port_clk;
  logic              core_rst_n;
  logic [3:0]        port_rst_n;
  logic [3:0][3:0]   port_data;
  logic [3:0]        record_valid;
  logic [3:0][63:0]  record;
  logic [3:0]        parity_error;
  logic [3:0]        frame_error;
  logic [3:0]        format_error;
  logic [3:0]        head_valid;
  logic [3:0][63:0]  head_record;
  logic [3:0]        head_fresh;
  logic [3:0]        head_pop;
  logic [3:0]        port_reset;
  logic [3:0]        port_reset_busy;
  logic [3:0]        overflow_inc;
  logic [3:0]        parity_inc;
  logic [3:0]        frame_inc;
  logic [3:0]        format_inc;
  logic [3:0]        flush_inc;
  logic [3:0]        refused_inc;
  logic [3:0]        port_enable;
  logic [7:0]        window_time;
  logic              window_time_pending;
  logic [7:0]        crosstalk_time;
  logic [7:0]        coincidence_time;
  logic [23:0]       link_timeout;
  logic              flag_clear;
  logic              write_done;
  logic              write_refused;
  logic              lookup_valid;
  logic [9:0]        lookup_pixel;
  logic              config_valid;
  logic [63:0]       config_record;
  logic              map_write;
  logic [31:0]       map_word;
  logic              sweep_done;
  logic              merged_valid;
  logic [63:0]       merged_record;
  logic              ref_valid;
  logic [31:0]       ref_time;
  logic [3:0]        port_active;
  logic [3:0]        timeout_inc;
  logic [3:0]        taken_inc;
  logic [3:0]        late_inc;
  logic [3:0]        disabled_inc;
  logic              release_valid;
  logic              release_vetoed;
  logic [63:0]       release_record;
  logic              due_soon;
  logic              oldest_valid;
  logic [31:0]       oldest_time;
  logic              window_idle;
  logic [4:0]        veto_count;
  logic              pixel_off_inc;
  logic              coincidence_inc;
  logic [5:0]        status_index;
  logic [15:0]       status_word;
  logic              sent_inc;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Clocks and resets
  evb_clocks u_clocks (
    .clk_core(clk_core),
    .rx_clk_pad(rx_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rx_clk(port_clk),
    .core_rst_n(core_rst_n),
    .rx_rst_n(port_rst_n)
  );

  // Receive ports and queues
  assign port_data[0] = rx_data0;
  assign port_data[1] = rx_data1;
  assign port_data[2] = rx_data2;
  assign port_data[3] = rx_data3;

  evb_rx #(.PORT(0)) u_rx0 (
    .rx_clk(port_clk[0]),
    .rx_rst_n(port_rst_n[0]),
    .rx_data(port_data[0]),
    .rx_frame(rx_frame[0]),
    .record_valid(record_valid[0]),
    .record(record[0]),
    .parity_error(parity_error[0]),
    .frame_error(frame_error[0]),
    .format_error(format_error[0])
  );

  evb_rx #(.PORT(1)) u_rx1 (
    .rx_clk(port_clk[1]),
    .rx_rst_n(port_rst_n[1]),
    .rx_data(port_data[1]),
    .rx_frame(rx_frame[1]),
    .record_valid(record_valid[1]),
    .record(record[1]),
    .parity_error(parity_error[1]),
    .frame_error(frame_error[1]),
    .format_error(format_error[1])
  );

  evb_rx #(.PORT(2)) u_rx2 (
    .rx_clk(port_clk[2]),
    .rx_rst_n(port_rst_n[2]),
    .rx_data(port_data[2]),
    .rx_frame(rx_frame[2]),
    .record_valid(record_valid[2]),
    .record(record[2]),
    .parity_error(parity_error[2]),
    .frame_error(frame_error[2]),
    .format_error(format_error[2])
  );

  evb_rx #(.PORT(3)) u_rx3 (
    .rx_clk(port_clk[3]),
    .rx_rst_n(port_rst_n[3]),
    .rx_data(port_data[3]),
    .rx_frame(rx_frame[3]),
    .record_valid(record_valid[3]),
    .record(record[3]),
    .parity_error(parity_error[3]),
    .frame_error(frame_error[3]),
    .format_error(format_error[3])
  );

  evb_queue u_queue0 (
    .rx_clk(port_clk[0]),
    .rx_rst_n(port_rst_n[0]),
    .record_valid(record_valid[0]),
    .record(record[0]),
    .parity_error(parity_error[0]),
    .frame_error(frame_error[0]),
    .format_error(format_error[0]),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid[0]),
    .head_record(head_record[0]),
    .head_fresh(head_fresh[0]),
    .head_pop(head_pop[0]),
    .port_reset(port_reset[0]),
    .port_reset_busy(port_reset_busy[0]),
    .overflow_inc(overflow_inc[0]),
    .parity_inc(parity_inc[0]),
    .frame_inc(frame_inc[0]),
    .format_inc(format_inc[0]),
    .flush_inc(flush_inc[0]),
    .refused_inc(refused_inc[0])
  );

  evb_queue u_queue1 (
    .rx_clk(port_clk[1]),
    .rx_rst_n(port_rst_n[1]),
    .record_valid(record_valid[1]),
    .record(record[1]),
    .parity_error(parity_error[1]),
    .frame_error(frame_error[1]),
    .format_error(format_error[1]),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid[1]),
    .head_record(head_record[1]),
    .head_fresh(head_fresh[1]),
    .head_pop(head_pop[1]),
    .port_reset(port_reset[1]),
    .port_reset_busy(port_reset_busy[1]),
    .overflow_inc(overflow_inc[1]),
    .parity_inc(parity_inc[1]),
    .frame_inc(frame_inc[1]),
    .format_inc(format_inc[1]),
    .flush_inc(flush_inc[1]),
    .refused_inc(refused_inc[1])
  );

  evb_queue u_queue2 (
    .rx_clk(port_clk[2]),
    .rx_rst_n(port_rst_n[2]),
    .record_valid(record_valid[2]),
    .record(record[2]),
    .parity_error(parity_error[2]),
    .frame_error(frame_error[2]),
    .format_error(format_error[2]),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid[2]),
    .head_record(head_record[2]),
    .head_fresh(head_fresh[2]),
    .head_pop(head_pop[2]),
    .port_reset(port_reset[2]),
    .port_reset_busy(port_reset_busy[2]),
    .overflow_inc(overflow_inc[2]),
    .parity_inc(parity_inc[2]),
    .frame_inc(frame_inc[2]),
    .format_inc(format_inc[2]),
    .flush_inc(flush_inc[2]),
    .refused_inc(refused_inc[2])
  );

  evb_queue u_queue3 (
    .rx_clk(port_clk[3]),
    .rx_rst_n(port_rst_n[3]),
    .record_valid(record_valid[3]),
    .record(record[3]),
    .parity_error(parity_error[3]),
    .frame_error(frame_error[3]),
    .format_error(format_error[3]),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid[3]),
    .head_record(head_record[3]),
    .head_fresh(head_fresh[3]),
    .head_pop(head_pop[3]),
    .port_reset(port_reset[3]),
    .port_reset_busy(port_reset_busy[3]),
    .overflow_inc(overflow_inc[3]),
    .parity_inc(parity_inc[3]),
    .frame_inc(frame_inc[3]),
    .format_inc(format_inc[3]),
    .flush_inc(flush_inc[3]),
    .refused_inc(refused_inc[3])
  );

  // Merge
  evb_merger u_merger (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_record(head_record),
    .head_fresh(head_fresh),
    .head_pop(head_pop),
    .port_reset(port_reset),
    .port_reset_busy(port_reset_busy),
    .port_enable(port_enable),
    .link_timeout(link_timeout),
    .sweep_done(sweep_done),
    .release_hold(window_time_pending),
    .lookup_valid(lookup_valid),
    .lookup_pixel(lookup_pixel),
    .config_valid(config_valid),
    .config_record(config_record),
    .merged_valid(merged_valid),
    .merged_record(merged_record),
    .ref_valid(ref_valid),
    .ref_time(ref_time),
    .port_active(port_active),
    .timeout_inc(timeout_inc),
    .taken_inc(taken_inc),
    .late_inc(late_inc),
    .disabled_inc(disabled_inc)
  );

  // Configuration
  evb_config #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_config (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .config_valid(config_valid),
    .config_record(config_record),
    .port_reset_busy(port_reset_busy),
    .window_idle(window_idle),
    .port_enable(port_enable),
    .port_reset(port_reset),
    .window_time(window_time),
    .window_time_pending(window_time_pending),
    .crosstalk_time(crosstalk_time),
    .coincidence_time(coincidence_time),
    .link_timeout(link_timeout),
    .flag_clear(flag_clear),
    .write_done(write_done),
    .write_refused(write_refused)
  );

  // Pixel map
  assign map_write = config_valid && (config_record[5:4] == TYPE_MAP);

  evb_map u_map (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .lookup_valid(lookup_valid),
    .lookup_pixel(lookup_pixel),
    .write_valid(map_write),
    .write_pixel(config_record[31:22]),
    .write_word(config_record[63:32]),
    .map_word(map_word),
    .sweep_done(sweep_done)
  );

  // Window
  evb_window #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_window (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .merged_valid(merged_valid),
    .merged_record(merged_record),
    .map_word(map_word),
    .window_time(window_time),
    .crosstalk_time(crosstalk_time),
    .coincidence_time(coincidence_time),
    .release_valid(release_valid),
    .release_vetoed(release_vetoed),
    .release_record(release_record),
    .due_soon(due_soon),
    .oldest_valid(oldest_valid),
    .oldest_time(oldest_time),
    .window_idle(window_idle),
    .veto_count(veto_count),
    .pixel_off_inc(pixel_off_inc),
    .coincidence_inc(coincidence_inc)
  );

  // Output
  evb_framer u_framer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .release_valid(release_valid),
    .release_vetoed(release_vetoed),
    .release_record(release_record),
    .due_soon(due_soon),
    .oldest_valid(oldest_valid),
    .oldest_time(oldest_time),
    .ref_valid(ref_valid),
    .ref_time(ref_time),
    .status_word(status_word),
    .status_index(status_index),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .sent_inc(sent_inc)
  );

  // The forwarded clock is clk_core inverted, so the output flops change
  // on its falling edge
  evb_clock_inv u_tx_clk (
    .clk(clk_core),
    .clk_n(tx_clk)
  );

  // Counters and status pins
  evb_status u_status (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sent_inc(sent_inc),
    .veto_count(veto_count),
    .pixel_off_inc(pixel_off_inc),
    .coincidence_inc(coincidence_inc),
    .write_done_inc(write_done),
    .write_refused_inc(write_refused),
    .taken_inc(taken_inc),
    .overflow_inc(overflow_inc),
    .parity_inc(parity_inc),
    .frame_inc(frame_inc),
    .format_inc(format_inc),
    .late_inc(late_inc),
    .disabled_inc(disabled_inc),
    .flush_inc(flush_inc),
    .refused_inc(refused_inc),
    .port_active(port_active),
    .timeout_inc(timeout_inc),
    .port_enable(port_enable),
    .ref_valid(ref_valid),
    .sweep_done(sweep_done),
    .window_time(window_time),
    .flag_clear(flag_clear),
    .status_index(status_index),
    .status_word(status_word),
    .stat_link(stat_link),
    .stat_drop(stat_drop),
    .stat_error(stat_error)
  );

endmodule
