// Pixel map: lookups by channel, configuration writes and the reset sweep.
// After reset the sweep writes the default word into every pixel, one a
// cycle, and sweep_done rises when it has finished; the merger neither
// releases pulses nor consumes configuration records before that. Lookups
// and writes come straight from the merger's decision cycle and never meet,
// because a configuration record is only consumed in a cycle without a
// release. The read word is registered beside the macro with no logic in
// front, since the read alone takes most of the cycle.

module evb_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lookup_valid,
  input  logic [9:0]  lookup_pixel,
  input  logic        write_valid,
  input  logic [9:0]  write_pixel,
  input  logic [31:0] write_word,
  output logic [31:0] map_word,
  output logic        sweep_done
);

  logic [9:0]  sweep_pixel;
  logic        sweep_active;
  logic        ram_enable;
  logic        ram_write;
  logic        ram_read;
  logic [9:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  // Reset sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pixel <= '0;
      sweep_active <= 1'b1;
    end else if (sweep_active) begin
      sweep_pixel <= sweep_pixel + 10'd1;
      sweep_active <= (sweep_pixel != 10'd1023);
    end
  end

  assign sweep_done = !sweep_active;

  // Port select
  always_comb begin
    if (sweep_active) begin
      ram_address = sweep_pixel;
      ram_write_data = {10'd0, 1'b1, 1'b0, 10'd0, sweep_pixel};
    end else if (write_valid) begin
      ram_address = write_pixel;
      ram_write_data = write_word;
    end else begin
      ram_address = lookup_pixel;
      ram_write_data = write_word;
    end
  end

  assign ram_write = sweep_active || write_valid;
  assign ram_read = lookup_valid && !ram_write;
  assign ram_enable = ram_write || ram_read;

  evb_map_ram u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .read(ram_read),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  // Read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_word <= '0;
    end else begin
      map_word <= ram_read_data;
    end
  end

  // Lookups never meet a write
  assert property (@(posedge clk) disable iff (!rst_n) !(lookup_valid && ram_write));

endmodule
