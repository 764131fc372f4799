// 512x32 two-port queue SRAM with its read data register

module evb_queue_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        read_load,
  input  logic        scan_en,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic        load_clk;

  // Port A writes, port B reads. BIST is tied off, and A_DLY and B_DLY are
  // tied high as the macro's datasheet asks.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(write_clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(read_clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(macro_data),
    .B_BM(32'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // Read data register
  // The macro needs 6.6 ns from the clock at the slow corner, so its output
  // goes straight into this register. The clock gate does the load enable.
  evb_clock_gate u_load_gate (
    .clk(read_clk),
    .enable(read_load),
    .scan_en(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
