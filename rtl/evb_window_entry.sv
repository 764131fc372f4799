// One window entry: holds a pulse with its map word and compares it with the
// pulse in the broadcast register every cycle

module evb_window_entry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] broadcast_time,
  input  logic [9:0]  broadcast_pixel,
  input  logic [15:0] broadcast_height,
  input  logic [4:0]  broadcast_x,
  input  logic [4:0]  broadcast_y,
  input  logic [9:0]  broadcast_neighbor,
  input  logic        broadcast_neighbor_valid,
  input  logic [7:0]  crosstalk_time,
  input  logic [7:0]  coincidence_time,
  input  logic        write,
  input  logic [4:0]  write_x,
  input  logic [4:0]  write_y,
  input  logic [9:0]  write_neighbor,
  input  logic        write_neighbor_valid,
  input  logic [7:0]  write_due,
  input  logic        write_vetoed,
  input  logic [3:0]  write_number,
  input  logic        veto,
  input  logic        number_load,
  input  logic [3:0]  number_value,
  input  logic        leave,
  input  logic        compare_load,
  output logic        stored,
  output logic        live,
  output logic        vetoed,
  output logic [3:0]  number,
  output logic [7:0]  due,
  output logic [31:0] time_stamp,
  output logic [9:0]  pixel,
  output logic [15:0] height,
  output logic        crosstalk_pair,
  output logic        coincidence_pair,
  output logic        smaller
);

  logic        data_clk;
  logic        state_clk;
  logic [4:0]  x;
  logic [4:0]  y;
  logic [9:0]  neighbor;
  logic        neighbor_valid;
  logic [31:0] age;
  logic        within_crosstalk;
  logic        within_coincidence;
  logic        readout_neighbors;
  logic [5:0]  dx;
  logic [5:0]  dy;
  logic        physical_neighbors;

  // Stored pulse
  evb_clock_gate u_data_gate (
    .clk(clk),
    .enable(write || !rst_n),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_stamp <= '0;
      pixel <= '0;
      height <= '0;
      x <= '0;
      y <= '0;
      neighbor <= '0;
      neighbor_valid <= 1'b0;
      due <= '0;
    end else begin
      time_stamp <= broadcast_time;
      pixel <= broadcast_pixel;
      height <= broadcast_height;
      x <= write_x;
      y <= write_y;
      neighbor <= write_neighbor;
      neighbor_valid <= write_neighbor_valid;
      due <= write_due;
    end
  end

  // State and compare flags
  // The flags are only read in the gather cycle, which follows a cycle with
  // compare_load, and the state changes only on the four requests.
  evb_clock_gate u_state_gate (
    .clk(clk),
    .enable(write || leave || veto || number_load || compare_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 1'b0;
      live <= 1'b0;
      vetoed <= 1'b0;
      number <= '0;
    end else if (write) begin
      stored <= 1'b1;
      live <= 1'b1;
      vetoed <= write_vetoed;
      number <= write_number;
    end else begin
      if (leave) begin
        live <= 1'b0;
      end
      if (veto) begin
        vetoed <= 1'b1;
      end
      if (number_load) begin
        number <= number_value;
      end
    end
  end

  // Compare with the broadcast pulse, which is never older than a stored one
  assign age = broadcast_time - time_stamp;
  assign within_crosstalk = (age[31:8] == 24'd0) && (age[7:0] <= crosstalk_time);
  assign within_coincidence = (age[31:8] == 24'd0) && (age[7:0] <= coincidence_time);
  assign readout_neighbors = (broadcast_neighbor_valid && (broadcast_neighbor == pixel)) || (neighbor_valid && (neighbor == broadcast_pixel));
  assign dx = {1'b0, broadcast_x} - {1'b0, x};
  assign dy = {1'b0, broadcast_y} - {1'b0, y};
  assign physical_neighbors = (pixel != broadcast_pixel) && ((dx == 6'd0) || (dx == 6'd1) || (dx == 6'h3f)) && ((dy == 6'd0) || (dy == 6'd1) || (dy == 6'h3f));

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      crosstalk_pair <= 1'b0;
      coincidence_pair <= 1'b0;
      smaller <= 1'b0;
    end else begin
      crosstalk_pair <= readout_neighbors && within_crosstalk;
      coincidence_pair <= physical_neighbors && within_coincidence;
      smaller <= (height < broadcast_height);
    end
  end

endmodule
