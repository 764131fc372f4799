// Four-state run through rst_n: no register may be unknown while it is held, and no control output once it has acted

`timescale 1ns/1ps

module evb_reset_x_tb;

  localparam real CORE_NS = 10.0;
  localparam real RESET_NS = 1000.0;
  localparam int WATCHED = 28;

  logic        clk_core;
  logic [3:0]  rx_clk;
  logic        rst_n;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        tx_clk;
  logic [3:0]  scan_out;
  logic [3:0]  stat_link;
  logic        stat_drop;
  logic        stat_error;

  evb_chip dut (
    .rx_data0   (4'h0),
    .rx_data1   (4'h0),
    .rx_data2   (4'h0),
    .rx_data3   (4'h0),
    .rx_frame0  (1'b0),
    .rx_frame1  (1'b0),
    .rx_frame2  (1'b0),
    .rx_frame3  (1'b0),
    .rx_clk0    (rx_clk[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_clk3    (rx_clk[3]),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_clk     (tx_clk),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'h0),
    .scan_out   (scan_out),
    .stat_link  (stat_link),
    .stat_drop  (stat_drop),
    .stat_error (stat_error)
  );

  // Clocks
  // The boards run on their own oscillators, so each receive clock gets its
  // own phase and a period a little off 20 ns.
  initial begin
    clk_core = 1'b0;
    forever #(CORE_NS / 2.0) clk_core = ~clk_core;
  end

  for (genvar port = 0; port < 4; port++) begin : g_board
    localparam real HALF_NS = 10.0 + 0.004 * (port - 1.5);

    initial begin
      rx_clk[port] = 1'b0;
      #(1.7 + 4.3 * port);
      forever #(HALF_NS) rx_clk[port] = ~rx_clk[port];
    end
  end

  // Watched outputs, tx_data only while tx_valid is high
  string       names [WATCHED];
  logic [WATCHED-1:0] watched;
  bit          seen [WATCHED];
  bit          armed;
  realtime     armed_ns;
  int          unknown;

  assign watched[0] = tx_valid;
  assign watched[1] = tx_clk;
  assign watched[5:2] = stat_link;
  assign watched[6] = stat_drop;
  assign watched[7] = stat_error;
  assign watched[11:8] = scan_out;
  assign watched[27:12] = (tx_valid === 1'b1) ? tx_data : 16'h0000;

  initial begin
    names[0] = "tx_valid";
    names[1] = "tx_clk";
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      names[2 + bit_index] = $sformatf("stat_link[%0d]", bit_index);
      names[8 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
    end
    names[6] = "stat_drop";
    names[7] = "stat_error";
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      names[12 + bit_index] = $sformatf("tx_data[%0d]", bit_index);
    end
  end

  always @(watched or armed) begin
    if (armed) begin
      for (int index = 0; index < WATCHED; index++) begin
        if ($isunknown(watched[index]) && !seen[index]) begin
          seen[index] = 1'b1;
          unknown++;
          $display("RESET_X unknown %s at %0.3f ns", names[index], $realtime);
        end
      end
    end
  end

  // Beats sent, to show that the output ran
  int beats;

  always @(posedge tx_clk) begin
    if (armed && tx_valid === 1'b1) beats++;
  end

  // Map words still unknown, once the sweep has had time to write them all
`ifdef EVB_NETLIST
  `define EVB_MAP_MEMORY dut.\u_core.u_map.u_ram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
`else
  `define EVB_MAP_MEMORY dut.u_core.u_map.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`endif

  function automatic int unknown_map_words();
    int count = 0;

    for (int address = 0; address < 1024; address++) begin
      if ($isunknown(`EVB_MAP_MEMORY[address])) count++;
    end
    return count;
  endfunction

  // Registers of the RTL, listed by the check script
  evb_reset_x_registers u_registers ();

  // Reset and run
  // rst_n starts unknown and falls at 1 ns, so the reset edge reaches every
  // flop as it would from power-up. Every flop clears at assertion, so the
  // registers are read 1 ns later, before the first clock edge at 5 ns, when
  // a register that lost its reset still holds X. The output checks start one
  // core cycle after the fall.
  int      cycles;
  int      registers_unknown;
  realtime release_ns;
  int      map_unknown;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1200;
    armed = 1'b0;
    unknown = 0;
    map_unknown = 0;
    beats = 0;
    #0.5;
    $display("RESET_X before reset tx_valid %b stat_link %b stat_drop %b stat_error %b",
             tx_valid, stat_link, stat_drop, stat_error);
    #0.5;
    rst_n = 1'b0;
    #1.0;
    registers_unknown = u_registers.unknown_registers();
    $display("RESET_X registers unknown %0d of %0d at %0.3f ns, before the first clock edge", registers_unknown,
             u_registers.REGISTERS, $realtime);
    if (registers_unknown > 0) begin
      $error("RESET_X %0d registers unknown while rst_n is held", registers_unknown);
    end
    #(CORE_NS - 1.0);
    armed_ns = $realtime;
    armed = 1'b1;
    #(RESET_NS - CORE_NS + 0.3);
    rst_n = 1'b1;
    release_ns = $realtime;
    $display("RESET_X map words unknown at release %0d of 1024", unknown_map_words());
    repeat (cycles) @(posedge clk_core);
    #(CORE_NS / 2.0);
    $display("RESET_X checked %0d outputs from %0.3f to %0.3f ns, reset released at %0.3f ns, %0d cycles after release",
             WATCHED, armed_ns, $realtime, release_ns, cycles);
    $display("RESET_X beats sent %0d", beats);
    if (cycles > 1024 + 16) begin
      map_unknown = unknown_map_words();
      $display("RESET_X map words unknown %0d of 1024", map_unknown);
    end else begin
      $display("RESET_X map not checked, %0d cycles are shorter than the sweep", cycles);
    end
    $display("RESET_X unknown outputs %0d", unknown);
    if (unknown > 0) begin
      $error("RESET_X %0d outputs unknown after reset", unknown);
    end
    if (map_unknown > 0) begin
      $error("RESET_X %0d map words unknown after the sweep", map_unknown);
    end
    $display("RESET_X end");
    $finish;
  end

endmodule
