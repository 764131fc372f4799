// Output framer: sends each record as four 16-bit beats, bits 63:48 first.
// A record waits in the send register until its four beats have left. A
// window release always finds the register free, because releases are at
// least four cycles apart and a status record is only loaded when no entry
// to be sent falls due within the next four cycles (due_soon covers the three
// cycles after this one, and the release of this cycle is seen directly).
// Parity is added on the last beat.

module evb_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        release_valid,
  input  logic        release_vetoed,
  input  logic [63:0] release_record,
  input  logic        due_soon,
  input  logic        oldest_valid,
  input  logic [31:0] oldest_time,
  input  logic        ref_valid,
  input  logic [31:0] ref_time,
  input  logic [15:0] status_word,
  output logic [5:0]  status_index,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  output logic        sent_inc
);

  import evb_pkg::*;

  logic        event_load;
  logic        status_load;
  logic        send_load;
  logic        send_clk;
  logic        sending;
  logic [1:0]  beat;
  logic        last_beat;
  logic        send_free;
  logic [63:1] send_record;
  logic [31:0] status_time;
  logic [63:0] status_record;
  logic [63:0] load_record;
  logic        parity;
  logic [15:0] beat_data;

  // Load decision
  assign last_beat = (beat == 2'd3);
  assign send_free = !sending || last_beat;
  assign event_load = release_valid && !release_vetoed;

  // A release that the window vetoed in its last cycle leaves the slot free,
  // and a status record takes it so the link does not go idle
  assign status_load = !event_load && send_free && !due_soon;

  assign send_load = event_load || status_load;

  // Status record
  always_comb begin
    if (oldest_valid) begin
      status_time = oldest_time;
    end else if (ref_valid) begin
      status_time = ref_time;
    end else begin
      status_time = '0;
    end
  end

  assign status_record = {status_time, 4'd0, status_index, status_word, 3'd0, !ref_valid, 1'b1, 1'b0};
  assign load_record = event_load ? release_record : status_record;

  // Send register, its gate also open during reset
  evb_clock_gate u_send_gate (
    .clk(clk),
    .enable(send_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_record <= '0;
    end else begin
      send_record <= load_record[63:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= '0;
      status_index <= '0;
      sent_inc <= 1'b0;
    end else begin
      if (send_load) begin
        sending <= 1'b1;
        beat <= '0;
      end else if (sending) begin
        sending <= !last_beat;
        beat <= beat + 2'd1;
      end
      if (status_load) begin
        status_index <= (int'(status_index) == STATUS_WORDS - 1) ? 6'd0 : status_index + 6'd1;
      end
      sent_inc <= event_load;
    end
  end

  // Output beats
  assign parity = ^send_record[63:1];

  always_comb begin
    case (beat)
      2'd0: beat_data = send_record[63:48];
      2'd1: beat_data = send_record[47:32];
      2'd2: beat_data = send_record[31:16];
      default: beat_data = {send_record[15:1], parity};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_valid <= 1'b0;
    end else begin
      tx_data <= sending ? beat_data : 16'd0;
      tx_valid <= sending;
    end
  end

  // A release to send never meets a record still being sent
  assert property (@(posedge clk) disable iff (!rst_n) event_load |-> send_free);

endmodule
