// Configuration registers, written by register records from port 0.
// The merger hands over each configuration record in the cycle in which it
// consumes it. The record is registered once for the trip across the core,
// checked against the allowed ranges in the next cycle and written at the end
// of it, so port 0's own next record already sees the new value. A new
// WINDOW_TIME waits in window_time_next until the window reports that it is
// idle, and the merger holds new pulses meanwhile.

module evb_config #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        config_valid,
  input  logic [63:0] config_record,
  input  logic [3:0]  port_reset_busy,
  input  logic        window_idle,
  output logic [3:0]  port_enable,
  output logic [3:0]  port_reset,
  output logic [7:0]  window_time,
  output logic        window_time_pending,
  output logic [7:0]  crosstalk_time,
  output logic [7:0]  coincidence_time,
  output logic [23:0] link_timeout,
  output logic        flag_clear,
  output logic        write_done,
  output logic        write_refused
);

  import evb_pkg::*;

  localparam logic [8:0] WINDOW_TIME_MAX = 9'(4 * WINDOW_DEPTH);

  // A window of fewer than 16 entries cannot hold the 64-cycle default, so
  // it starts at its own maximum instead
  localparam logic [7:0] WINDOW_TIME_START = (4 * WINDOW_DEPTH < int'(WINDOW_TIME_RESET)) ? 8'(4 * WINDOW_DEPTH) : WINDOW_TIME_RESET;

  logic        record_valid;
  logic [63:22] record;
  logic [1:0]  record_type;
  logic        record_clk;
  logic [31:0] data;
  logic [9:0]  address;
  logic        register_write;
  logic        map_write;
  logic        data_byte;
  logic [8:0]  window_time_least;
  logic [8:0]  crosstalk_time_most;
  logic        control_ok;
  logic        window_time_ok;
  logic        crosstalk_time_ok;
  logic        coincidence_time_ok;
  logic        link_timeout_ok;
  logic        flag_clear_ok;
  logic        accepted;
  logic [7:0]  window_time_next;
  logic        window_time_apply;
  logic        control_clk;
  logic        window_time_next_clk;
  logic        window_time_clk;
  logic        crosstalk_time_clk;
  logic        coincidence_time_clk;
  logic        link_timeout_clk;

  // Incoming record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= config_valid;
    end
  end

  // Every clock gate also opens while rst_n is low, so the registers behind
  // it are cleared on a clock edge even in a simulation that starts without
  // a reset edge
  evb_clock_gate u_record_gate (
    .clk(clk),
    .enable(config_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
      record_type <= '0;
    end else begin
      record <= config_record[63:22];
      record_type <= config_record[5:4];
    end
  end

  // Decode and range checks
  assign data = record[63:32];
  assign address = record[31:22];
  assign register_write = record_valid && (record_type == TYPE_REGISTER);
  assign map_write = record_valid && (record_type == TYPE_MAP);
  assign data_byte = (data[31:8] == 24'd0);
  assign window_time_least = {1'b0, crosstalk_time} + 9'(WINDOW_MARGIN);
  assign crosstalk_time_most = {1'b0, window_time_next} - 9'(WINDOW_MARGIN);

  assign control_ok = (address == ADDR_CONTROL);
  assign window_time_ok = (address == ADDR_WINDOW_TIME) && data_byte && ({1'b0, data[7:0]} >= window_time_least) && ({1'b0, data[7:0]} <= WINDOW_TIME_MAX);
  assign crosstalk_time_ok = (address == ADDR_CROSSTALK_TIME) && data_byte && ({1'b0, data[7:0]} <= crosstalk_time_most);
  assign coincidence_time_ok = (address == ADDR_COINCIDENCE_TIME) && data_byte;
  assign link_timeout_ok = (address == ADDR_LINK_TIMEOUT) && (data[31:24] == 8'd0) && (data[23:0] >= LINK_TIMEOUT_MIN);
  assign flag_clear_ok = (address == ADDR_FLAG_CLEAR);
  assign accepted = control_ok || window_time_ok || crosstalk_time_ok || coincidence_time_ok || link_timeout_ok || flag_clear_ok;

  // Counts and one-cycle commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_done <= 1'b0;
      write_refused <= 1'b0;
      flag_clear <= 1'b0;
      port_reset <= '0;
    end else begin
      write_done <= map_write || (register_write && accepted);
      write_refused <= register_write && !accepted;
      flag_clear <= register_write && flag_clear_ok;
      port_reset <= (register_write && control_ok) ? (data[11:8] & ~port_reset_busy) : 4'd0;
    end
  end

  // CONTROL
  evb_clock_gate u_control_gate (
    .clk(clk),
    .enable((register_write && control_ok) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= PORT_ENABLE_RESET;
    end else begin
      port_enable <= data[3:0];
    end
  end

  // WINDOW_TIME, written value and value in effect
  evb_clock_gate u_window_time_next_gate (
    .clk(clk),
    .enable((register_write && window_time_ok) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(window_time_next_clk)
  );

  always_ff @(posedge window_time_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_time_next <= WINDOW_TIME_START;
    end else begin
      window_time_next <= data[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_time_pending <= 1'b0;
    end else if (register_write && window_time_ok) begin
      window_time_pending <= 1'b1;
    end else if (window_idle) begin
      window_time_pending <= 1'b0;
    end
  end

  assign window_time_apply = window_time_pending && window_idle;

  evb_clock_gate u_window_time_gate (
    .clk(clk),
    .enable(window_time_apply || !rst_n),
    .scan_en(scan_en),
    .gated_clk(window_time_clk)
  );

  always_ff @(posedge window_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_time <= WINDOW_TIME_START;
    end else begin
      window_time <= window_time_next;
    end
  end

  // CROSSTALK_TIME
  evb_clock_gate u_crosstalk_time_gate (
    .clk(clk),
    .enable((register_write && crosstalk_time_ok) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(crosstalk_time_clk)
  );

  always_ff @(posedge crosstalk_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      crosstalk_time <= CROSSTALK_TIME_RESET;
    end else begin
      crosstalk_time <= data[7:0];
    end
  end

  // COINCIDENCE_TIME
  evb_clock_gate u_coincidence_time_gate (
    .clk(clk),
    .enable((register_write && coincidence_time_ok) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(coincidence_time_clk)
  );

  always_ff @(posedge coincidence_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      coincidence_time <= COINCIDENCE_TIME_RESET;
    end else begin
      coincidence_time <= data[7:0];
    end
  end

  // LINK_TIMEOUT
  evb_clock_gate u_link_timeout_gate (
    .clk(clk),
    .enable((register_write && link_timeout_ok) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(link_timeout_clk)
  );

  always_ff @(posedge link_timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_timeout <= LINK_TIMEOUT_RESET;
    end else begin
      link_timeout <= data[23:0];
    end
  end

endmodule
