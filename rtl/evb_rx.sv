// Receive front end of one port
//
// The nibbles of each rx_clk cycle are captured at the pads, the rising one by
// a rising-edge flop and the falling one by a flop on the inverted clock, and
// are taken as a pair on the next rising edge. A record starts with rx_frame
// high on a rising nibble and is shifted in over 8 pairs. The complete record
// is checked for parity, reserved bits and type, and leaves as a one-cycle
// record_valid or as an error pulse. A misplaced frame bit or a record cut
// short gives a frame_error pulse, at most one a cycle.

module evb_rx #(
  parameter int PORT = 0
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [3:0]  rx_data,
  input  logic        rx_frame,
  output logic        record_valid,
  output logic [63:0] record,
  output logic        parity_error,
  output logic        frame_error,
  output logic        format_error
);

  logic        rx_clk_n;
  logic [3:0]  rise_data;
  logic        rise_frame;
  logic [3:0]  fall_data;
  logic        fall_frame;
  logic [71:0] shift;
  logic [2:0]  pair_count;
  logic        active;
  logic        complete;
  logic        restart_error;
  logic [1:0]  frame_errors;
  logic        frame_pending;
  logic        parity_ok;
  logic        reserved_ok;
  logic        type_ok;

  // Capture at the pads

  evb_clock_inv u_fall_clock (
    .clk(rx_clk),
    .clk_n(rx_clk_n)
  );

  always_ff @(posedge rx_clk_n or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      fall_data <= '0;
      fall_frame <= 1'b0;
    end else begin
      fall_data <= rx_data;
      fall_frame <= rx_frame;
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rise_data <= '0;
      rise_frame <= 1'b0;
    end else begin
      rise_data <= rx_data;
      rise_frame <= rx_frame;
    end
  end

  // Frame alignment
  // A falling nibble with frame high is ignored and drops the record in
  // progress, even one that started on the rising nibble of the same pair.
  // A rising nibble with frame high cuts short a record still in progress.
  assign restart_error = rise_frame & active;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      active <= 1'b0;
      pair_count <= '0;
      complete <= 1'b0;
    end else begin
      complete <= 1'b0;
      if (fall_frame) begin
        active <= 1'b0;
      end else if (rise_frame) begin
        active <= 1'b1;
        pair_count <= 3'd1;
      end else if (active) begin
        pair_count <= pair_count + 3'd1;
        if (pair_count == 3'd7) begin
          active <= 1'b0;
          complete <= 1'b1;
        end
      end
    end
  end

  // Deserializer
  // It shifts every cycle with no enable, since only the last 8 pairs before
  // complete matter. Eight more bits keep the record whole in the cycle of
  // record_valid, when the next record may already be shifting in.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      shift <= '0;
    end else begin
      shift <= {shift[63:0], rise_data, fall_data};
    end
  end

  assign record = shift[71:8];

  // Record checks
  assign parity_ok = ~^shift[63:0];
  assign reserved_ok = shift[3:1] == 3'd0;
  assign type_ok = (PORT == 0) || !shift[5];

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      record_valid <= 1'b0;
      parity_error <= 1'b0;
      format_error <= 1'b0;
    end else begin
      record_valid <= complete & parity_ok & reserved_ok & type_ok;
      parity_error <= complete & !parity_ok;
      format_error <= complete & parity_ok & !(reserved_ok & type_ok);
    end
  end

  // Frame errors
  // A pair can hold two errors, a cut-short record and a framed falling
  // nibble. The second is kept pending for one pulse later. Another record
  // must start before two errors can come again, and its first pair has no
  // error, so one pending bit is enough.
  assign frame_errors = {1'b0, restart_error} + {1'b0, fall_frame};

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      frame_error <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      frame_error <= (frame_errors != 2'd0) | frame_pending;
      frame_pending <= (frame_errors == 2'd2) | (frame_pending & (frame_errors != 2'd0));
    end
  end

endmodule
