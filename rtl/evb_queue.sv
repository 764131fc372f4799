// Receive queue of one port
//
// Records are written into two 512x32 SRAMs on the port clock and read on the
// core clock, with Gray-coded write and pop pointers crossing through
// synchronizers. The read side keeps the oldest record in the head register
// and reads up to two more ahead into prefetch registers, so back-to-back pops
// see a new head every cycle. A port reset blocks writes, drains and counts
// the queued records, and clears the pointers of both sides with a request and
// acknowledge. Receive-side events reach the core as small Gray counters.

module evb_queue (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        record_valid,
  input  logic [63:0] record,
  input  logic        parity_error,
  input  logic        frame_error,
  input  logic        format_error,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        head_valid,
  output logic [63:0] head_record,
  output logic        head_fresh,
  input  logic        head_pop,
  input  logic        port_reset,
  output logic        port_reset_busy,
  output logic        overflow_inc,
  output logic        parity_inc,
  output logic        frame_inc,
  output logic        format_inc,
  output logic        flush_inc,
  output logic        refused_inc
);

  localparam logic [1:0] TYPE_MARKER = 2'd1;
  localparam int EVENTS = 5;

  function automatic logic [9:0] to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] gray);
    logic [9:0] value;
    value[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [2:0] gray_step(input logic [2:0] gray);
    logic [2:0] value;
    value[2] = gray[2];
    value[1] = value[2] ^ gray[1];
    value[0] = value[1] ^ gray[0];
    value = value + 3'd1;
    return value ^ (value >> 1);
  endfunction

  logic [9:0]  write_pointer;
  logic [9:0]  write_gray;
  logic [9:0]  pop_gray_rx;
  logic [9:0]  pop_pointer_rx;
  logic        request_rx;
  logic        ready_rx;
  logic [3:0]  ready_count;
  logic        record_accept;
  logic        reset_ack;
  logic        rx_cleared;
  logic        clear_wait;
  logic        rx_clear;
  logic        write_blocked;
  logic        queue_full;
  logic        record_marker;
  logic        write_record;
  logic        refuse_record;
  logic        overflow_record;
  logic [EVENTS-1:0] rx_event;
  logic [2:0]  event_gray [EVENTS];
  logic [3*EVENTS-1:0] event_gray_bus;

  logic [63:0] read_data;
  logic [9:0]  fetch_pointer;
  logic        read_issue;
  logic        read_pending;
  logic        read_ready;

  logic [9:0]  write_gray_core;
  logic [9:0]  write_pointer_core;
  logic [9:0]  pop_pointer;
  logic [9:0]  pop_gray;
  logic        reset_request;
  logic        core_ready;
  logic        ack_core;
  logic [1:0]  ack_delay;
  logic        ack_seen;
  logic        draining;
  logic        waiting;
  logic        drain_done;
  logic        records_waiting;
  logic [2:0]  held;
  logic [1:0]  credit;
  logic        merger_pop;
  logic        drain_pop;
  logic        pop;
  logic        head_load;
  logic        head_from_first;
  logic        first_load;
  logic        first_from_second;
  logic        second_load;
  logic        head_clk;
  logic        fetch_clk;
  logic        pop_clk;
  logic        first_clk;
  logic        second_clk;
  logic [63:0] first_record;
  logic [63:0] second_record;

  logic [3*EVENTS-1:0] event_gray_core;
  logic [2:0]  event_seen [EVENTS];
  logic [EVENTS-1:0] event_new;
  logic [EVENTS-1:0] event_inc;
  logic        flush_record;

  // Receive side

  evb_sync #(.WIDTH(10)) u_pop_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .d(pop_gray),
    .q(pop_gray_rx)
  );

  evb_sync u_request_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .d(reset_request),
    .q(request_rx)
  );

  evb_sync u_ready_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .d(core_ready),
    .q(ready_rx)
  );

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pop_pointer_rx <= '0;
    end else begin
      pop_pointer_rx <= from_gray(pop_gray_rx);
    end
  end

  // Start after rst_n
  // The receive side takes records only once the core side is out of reset.
  // A record_valid comes 9 cycles after its frame nibble, so records that
  // began before the core side was seen ready are ignored and counted nowhere.
  assign record_accept = ready_count == 4'd9;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      ready_count <= '0;
    end else if (ready_rx && !record_accept) begin
      ready_count <= ready_count + 4'd1;
    end
  end

  // Write decision
  assign record_marker = record[5:4] == TYPE_MARKER;
  assign write_blocked = request_rx | reset_ack | clear_wait;
  assign queue_full = (write_pointer[9] != pop_pointer_rx[9]) && (write_pointer[8:0] == pop_pointer_rx[8:0]);
  assign write_record = record_valid & record_accept & !write_blocked & !queue_full;
  assign refuse_record = record_valid & record_accept & write_blocked & !record_marker;
  assign overflow_record = record_valid & record_accept & !write_blocked & queue_full & !record_marker;

  // Port reset handshake, receive side
  // The acknowledge rises one cycle after writes stop and falls one cycle
  // after the write pointer is cleared, so the core sees a settled pointer.
  // After the clear we also wait for the pop pointer to read zero here,
  // because a Gray pointer that jumps to zero may pass through other values.
  assign rx_clear = reset_ack & !request_rx & !rx_cleared;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      reset_ack <= 1'b0;
      rx_cleared <= 1'b0;
      clear_wait <= 1'b0;
    end else begin
      rx_cleared <= rx_clear;
      if (request_rx) begin
        reset_ack <= 1'b1;
      end else if (rx_cleared) begin
        reset_ack <= 1'b0;
      end
      if (rx_clear) begin
        clear_wait <= 1'b1;
      end else if (pop_pointer_rx == '0) begin
        clear_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (rx_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_record) begin
      write_pointer <= write_pointer + 10'd1;
      write_gray <= to_gray(write_pointer + 10'd1);
    end
  end

  // Event counters, receive side
  assign rx_event[0] = parity_error & record_accept;
  assign rx_event[1] = frame_error & ready_rx;
  assign rx_event[2] = format_error & record_accept;
  assign rx_event[3] = overflow_record;
  assign rx_event[4] = refuse_record;

  for (genvar e = 0; e < EVENTS; e++) begin : g_rx_event
    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        event_gray[e] <= '0;
      end else if (rx_event[e]) begin
        event_gray[e] <= gray_step(event_gray[e]);
      end
    end

    assign event_gray_bus[3*e +: 3] = event_gray[e];
  end

  // SRAMs

  evb_queue_ram u_ram_hi (
    .write_clk(rx_clk),
    .write_enable(write_record),
    .write_address(write_pointer[8:0]),
    .write_data(record[63:32]),
    .read_clk(clk_core),
    .read_rst_n(core_rst_n),
    .read_enable(read_issue),
    .read_address(fetch_pointer[8:0]),
    .read_load(read_pending),
    .scan_en(scan_en),
    .read_data(read_data[63:32])
  );

  evb_queue_ram u_ram_lo (
    .write_clk(rx_clk),
    .write_enable(write_record),
    .write_address(write_pointer[8:0]),
    .write_data(record[31:0]),
    .read_clk(clk_core),
    .read_rst_n(core_rst_n),
    .read_enable(read_issue),
    .read_address(fetch_pointer[8:0]),
    .read_load(read_pending),
    .scan_en(scan_en),
    .read_data(read_data[31:0])
  );

  // Core side

  evb_sync #(.WIDTH(10)) u_write_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  evb_sync u_ack_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(reset_ack),
    .q(ack_core)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer_core <= '0;
      ack_delay <= '0;
    end else begin
      write_pointer_core <= from_gray(write_gray_core);
      ack_delay <= {ack_delay[0], ack_core};
    end
  end

  // The acknowledge is delayed two more cycles so that the write pointer,
  // which changed one receive cycle earlier, has passed its own synchronizer
  // and conversion register by the time the acknowledge is seen.
  assign ack_seen = ack_delay[1];

  // Pops and reads
  assign head_valid = held[0] & !draining & !waiting;
  assign merger_pop = head_pop & head_valid;
  assign drain_pop = draining & held[0];
  assign pop = merger_pop | drain_pop;
  assign records_waiting = fetch_pointer != write_pointer_core;

  // Credit counts the head and prefetch registers in use plus reads in
  // flight, so a read is issued only when its data will find a free register.
  assign read_issue = records_waiting & !waiting & ((credit != 2'd3) | pop);

  assign drain_done = draining & ack_seen & !records_waiting & (credit == 2'd0);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
      read_ready <= 1'b0;
      credit <= '0;
    end else begin
      read_pending <= read_issue;
      read_ready <= read_pending;
      credit <= credit + {1'b0, read_issue} - {1'b0, pop};
    end
  end

  evb_clock_gate u_fetch_gate (
    .clk(clk_core),
    .enable(read_issue || drain_done || !core_rst_n),
    .scan_en(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_pointer <= '0;
    end else if (drain_done) begin
      fetch_pointer <= '0;
    end else begin
      fetch_pointer <= fetch_pointer + {9'd0, read_issue};
    end
  end

  evb_clock_gate u_pop_gate (
    .clk(clk_core),
    .enable(pop || drain_done || !core_rst_n),
    .scan_en(scan_en),
    .gated_clk(pop_clk)
  );

  always_ff @(posedge pop_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pop_pointer <= '0;
      pop_gray <= '0;
    end else if (drain_done) begin
      pop_pointer <= '0;
      pop_gray <= '0;
    end else begin
      pop_pointer <= pop_pointer + {9'd0, pop};
      pop_gray <= to_gray(pop_pointer + {9'd0, pop});
    end
  end

  // Head and prefetch registers
  // They fill from the read data register in order. A pop moves each record
  // one place towards the head, and new data goes to the first free place.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held <= '0;
    end else if (pop && !read_ready) begin
      held <= {1'b0, held[2:1]};
    end else if (!pop && read_ready) begin
      held <= {held[1:0], 1'b1};
    end
  end

  assign head_load = pop ? (held[1] | read_ready) : (!held[0] & read_ready);
  assign head_from_first = pop & held[1];
  assign first_load = pop ? (held[2] | (held[1] & read_ready)) : (held[0] & !held[1] & read_ready);
  assign first_from_second = pop & held[2];
  assign second_load = read_ready & (pop ? held[2] : (held[1] & !held[2]));

  evb_clock_gate u_head_gate (
    .clk(clk_core),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  evb_clock_gate u_first_gate (
    .clk(clk_core),
    .enable(first_load),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  evb_clock_gate u_second_gate (
    .clk(clk_core),
    .enable(second_load),
    .scan_en(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge head_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_record <= '0;
    end else begin
      head_record <= head_from_first ? first_record : read_data;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_fresh <= 1'b0;
    end else begin
      head_fresh <= head_load;
    end
  end

  always_ff @(posedge first_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      first_record <= '0;
    end else begin
      first_record <= first_from_second ? second_record : read_data;
    end
  end

  always_ff @(posedge second_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      second_record <= '0;
    end else begin
      second_record <= read_data;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Port reset, core side
  // A pop in the cycle of port_reset is taken by the merger. From the next
  // cycle the queue drains itself one record a cycle and counts every pulse
  // and configuration record. The pointers are cleared once the receive side
  // has stopped writing and the queue is empty.
  assign port_reset_busy = port_reset | draining | waiting;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      draining <= 1'b0;
      waiting <= 1'b0;
      reset_request <= 1'b0;
    end else if (drain_done) begin
      draining <= 1'b0;
      waiting <= 1'b1;
      reset_request <= 1'b0;
    end else if (waiting) begin
      waiting <= ack_seen;
    end else if (port_reset && !draining) begin
      draining <= 1'b1;
      reset_request <= 1'b1;
    end
  end

  // Event counters, core side

  evb_sync #(.WIDTH(3 * EVENTS)) u_event_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(event_gray_bus),
    .q(event_gray_core)
  );

  for (genvar e = 0; e < EVENTS; e++) begin : g_core_event
    assign event_new[e] = event_gray_core[3*e +: 3] != event_seen[e];

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        event_seen[e] <= '0;
      end else if (event_new[e]) begin
        event_seen[e] <= gray_step(event_seen[e]);
      end
    end
  end

  assign flush_record = drain_pop & (head_record[5:4] != TYPE_MARKER);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_inc <= '0;
      flush_inc <= 1'b0;
    end else begin
      event_inc <= event_new;
      flush_inc <= flush_record;
    end
  end

  assign parity_inc = event_inc[0];
  assign frame_inc = event_inc[1];
  assign format_inc = event_inc[2];
  assign overflow_inc = event_inc[3];
  assign refused_inc = event_inc[4];

endmodule
