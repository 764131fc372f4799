// Release 3.0's queue against the new queue, with the properties the merger relies on

module queue_miter (
  input logic        rx_clk,
  input logic        rx_rst_n,
  input logic        record_valid,
  input logic [63:0] record,
  input logic        parity_error,
  input logic        frame_error,
  input logic        format_error,
  input logic        clk_core,
  input logic        core_rst_n,
  input logic        head_pop,
  input logic        port_reset
);

  logic        old_head_valid;
  logic [63:0] old_head_record;
  logic        old_port_reset_busy;
  logic [5:0]  old_inc;
  logic        new_head_valid;
  logic [63:0] new_head_record;
  logic        new_head_fresh;
  logic        new_port_reset_busy;
  logic [5:0]  new_inc;

  evb_queue u_old (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .record_valid(record_valid),
    .record(record),
    .parity_error(parity_error),
    .frame_error(frame_error),
    .format_error(format_error),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .head_valid(old_head_valid),
    .head_record(old_head_record),
    .head_pop(head_pop),
    .port_reset(port_reset),
    .port_reset_busy(old_port_reset_busy),
    .overflow_inc(old_inc[0]),
    .parity_inc(old_inc[1]),
    .frame_inc(old_inc[2]),
    .format_inc(old_inc[3]),
    .flush_inc(old_inc[4]),
    .refused_inc(old_inc[5])
  );

  evb_queue u_new (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .record_valid(record_valid),
    .record(record),
    .parity_error(parity_error),
    .frame_error(frame_error),
    .format_error(format_error),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .head_valid(new_head_valid),
    .head_record(new_head_record),
    .head_fresh(new_head_fresh),
    .head_pop(head_pop),
    .port_reset(port_reset),
    .port_reset_busy(new_port_reset_busy),
    .overflow_inc(new_inc[0]),
    .parity_inc(new_inc[1]),
    .frame_inc(new_inc[2]),
    .format_inc(new_inc[3]),
    .flush_inc(new_inc[4]),
    .refused_inc(new_inc[5])
  );

  // Start in reset
  // Both resets are held until each clock has had a rising edge, so every
  // register and clock gate latch of the two copies starts from the same state.
  logic core_clocked = 1'b0;
  logic rx_clocked = 1'b0;

  always_ff @(posedge clk_core) begin
    core_clocked <= 1'b1;
  end

  always_ff @(posedge rx_clk) begin
    rx_clocked <= 1'b1;
  end

  always_comb begin
    if (!core_clocked || !rx_clocked) begin
      assume (!core_rst_n && !rx_rst_n);
    end
  end

  // SRAM abstraction
  // Each macro model returns a free value. Tying the old and new copy's values
  // together stands for two macros that see the same inputs, which the
  // assertions further down prove in every step.
  always_comb begin
    assume (u_old.u_ram_hi.macro_data == u_new.u_ram_hi.macro_data);
    assume (u_old.u_ram_lo.macro_data == u_new.u_ram_lo.macro_data);
  end

  always_comb begin
    sram_hi_write: assert ({u_old.u_ram_hi.write_enable, u_old.u_ram_hi.write_address, u_old.u_ram_hi.write_data}
                           == {u_new.u_ram_hi.write_enable, u_new.u_ram_hi.write_address, u_new.u_ram_hi.write_data});
    sram_lo_write: assert ({u_old.u_ram_lo.write_enable, u_old.u_ram_lo.write_address, u_old.u_ram_lo.write_data}
                           == {u_new.u_ram_lo.write_enable, u_new.u_ram_lo.write_address, u_new.u_ram_lo.write_data});
    sram_hi_read: assert ({u_old.u_ram_hi.read_enable, u_old.u_ram_hi.read_address}
                          == {u_new.u_ram_hi.read_enable, u_new.u_ram_hi.read_address});
    sram_lo_read: assert ({u_old.u_ram_lo.read_enable, u_old.u_ram_lo.read_address}
                          == {u_new.u_ram_lo.read_enable, u_new.u_ram_lo.read_address});
  end

  // Outputs
  // Control outputs agree in every step. The head record is compared where it
  // is read: by the merger while head_valid is high, and by the queue's own
  // flush count (its type field) in a drain pop.
  always_comb begin
    head_valid_equal: assert (old_head_valid == new_head_valid);
    port_reset_busy_equal: assert (old_port_reset_busy == new_port_reset_busy);
    increments_equal: assert (old_inc == new_inc);
    drain_pop_equal: assert (u_old.drain_pop == u_new.drain_pop);
    if (old_head_valid) begin
      head_record_equal: assert (old_head_record == new_head_record);
    end
    if (u_old.drain_pop) begin
      flush_type_equal: assert (old_head_record[5:4] == new_head_record[5:4]);
    end
  end

  // Induction invariants
  // The gates only skip edges at which a register would reload its own value,
  // so every register and gate latch of the old copy equals its counterpart.
  `define QUEUE_SAME(label, name) label: assert (u_old.name == u_new.name);

  always_comb begin
    `QUEUE_SAME(same_write_pointer, write_pointer)
    `QUEUE_SAME(same_write_gray, write_gray)
    `QUEUE_SAME(same_pop_pointer_rx, pop_pointer_rx)
    `QUEUE_SAME(same_ready_count, ready_count)
    `QUEUE_SAME(same_reset_ack, reset_ack)
    `QUEUE_SAME(same_rx_cleared, rx_cleared)
    `QUEUE_SAME(same_clear_wait, clear_wait)
    `QUEUE_SAME(same_event_gray_0, event_gray[0])
    `QUEUE_SAME(same_event_gray_1, event_gray[1])
    `QUEUE_SAME(same_event_gray_2, event_gray[2])
    `QUEUE_SAME(same_event_gray_3, event_gray[3])
    `QUEUE_SAME(same_event_gray_4, event_gray[4])
    `QUEUE_SAME(same_pop_sync_stage, u_pop_sync.stage)
    `QUEUE_SAME(same_pop_sync_q, u_pop_sync.q)
    `QUEUE_SAME(same_request_sync_stage, u_request_sync.stage)
    `QUEUE_SAME(same_request_sync_q, u_request_sync.q)
    `QUEUE_SAME(same_ready_sync_stage, u_ready_sync.stage)
    `QUEUE_SAME(same_ready_sync_q, u_ready_sync.q)
    `QUEUE_SAME(same_write_sync_stage, u_write_sync.stage)
    `QUEUE_SAME(same_write_sync_q, u_write_sync.q)
    `QUEUE_SAME(same_ack_sync_stage, u_ack_sync.stage)
    `QUEUE_SAME(same_ack_sync_q, u_ack_sync.q)
    `QUEUE_SAME(same_event_sync_stage, u_event_sync.stage)
    `QUEUE_SAME(same_event_sync_q, u_event_sync.q)
    `QUEUE_SAME(same_write_pointer_core, write_pointer_core)
    `QUEUE_SAME(same_ack_delay, ack_delay)
    `QUEUE_SAME(same_read_pending, read_pending)
    `QUEUE_SAME(same_read_ready, read_ready)
    `QUEUE_SAME(same_credit, credit)
    `QUEUE_SAME(same_fetch_pointer, fetch_pointer)
    `QUEUE_SAME(same_pop_pointer, pop_pointer)
    `QUEUE_SAME(same_pop_gray, pop_gray)
    `QUEUE_SAME(same_held, held)
    `QUEUE_SAME(same_head_record, head_record)
    `QUEUE_SAME(same_first_record, first_record)
    `QUEUE_SAME(same_second_record, second_record)
    `QUEUE_SAME(same_core_ready, core_ready)
    `QUEUE_SAME(same_draining, draining)
    `QUEUE_SAME(same_waiting, waiting)
    `QUEUE_SAME(same_reset_request, reset_request)
    `QUEUE_SAME(same_event_seen_0, event_seen[0])
    `QUEUE_SAME(same_event_seen_1, event_seen[1])
    `QUEUE_SAME(same_event_seen_2, event_seen[2])
    `QUEUE_SAME(same_event_seen_3, event_seen[3])
    `QUEUE_SAME(same_event_seen_4, event_seen[4])
    `QUEUE_SAME(same_event_inc, event_inc)
    `QUEUE_SAME(same_flush_inc, flush_inc)
    `QUEUE_SAME(same_ram_hi_read_data, u_ram_hi.read_data)
    `QUEUE_SAME(same_ram_lo_read_data, u_ram_lo.read_data)
  end

  // The old copy rewrites the pop Gray code from the pointer at every edge,
  // while the new one keeps it through skipped edges.
  always_comb begin
    pop_gray_code: assert (u_new.pop_gray == (u_new.pop_pointer ^ (u_new.pop_pointer >> 1)));
  end

  // A gate latch powers up unknown and first follows its enable while
  // clk_core is low, which has happened by the first rising edge.
  always_comb begin
    if (core_clocked) begin
      `QUEUE_SAME(same_head_gate_latch, u_head_gate.u_cell.enable_latched)
      `QUEUE_SAME(same_first_gate_latch, u_first_gate.u_cell.enable_latched)
      `QUEUE_SAME(same_second_gate_latch, u_second_gate.u_cell.enable_latched)
      `QUEUE_SAME(same_ram_hi_load_gate_latch, u_ram_hi.u_load_gate.u_cell.enable_latched)
      `QUEUE_SAME(same_ram_lo_load_gate_latch, u_ram_lo.u_load_gate.u_cell.enable_latched)
    end
  end

  `undef QUEUE_SAME

  // Properties of the new queue for the merger
  // head_before is head_record as it was before the latest rising edge of
  // clk_core. At such an edge, the head changes only if head_fresh is high
  // after it, and it holds if head_valid was high and head_pop low before it.
  // Neither is checked while core_rst_n is asserted.
  logic [63:0] head_before;
  logic        hold_expected;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_before <= '0;
      hold_expected <= 1'b0;
    end else begin
      head_before <= new_head_record;
      hold_expected <= new_head_valid & !head_pop;
    end
  end

  always_comb begin
    if (core_rst_n && new_head_record != head_before) begin
      queue_head_fresh: assert (new_head_fresh);
    end
    if (core_rst_n && hold_expected) begin
      queue_head_hold: assert (new_head_record == head_before);
    end
  end

endmodule

config queue_miter_config;
  design work.queue_miter;
  instance queue_miter.u_old liblist old_rtl formal;
  instance queue_miter.u_new liblist new_rtl formal;
endconfig
