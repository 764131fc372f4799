# EVB functional mode

# Core clock
# The grade sets the period: 10.0 ns for 100 MHz, 9.0 ns for 111 MHz. The
# same layout serves both, and every bound below is one core period.
set core_period $::env(CORE_PERIOD_NS)
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Board clocks
foreach port {0 1 2 3} {
    create_clock -name rx_clk$port -period 20.0 [get_ports rx_clk$port]
}

# DAQ clock
# tx_clk is clk_core inverted and forwarded through its own output pad, so the
# generated clock sits on the port and its latency includes that pad.
create_generated_clock -name tx_clk -source [get_ports clk_core] -divide_by 1 -invert [get_ports tx_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
# test_mode low selects every board clock at its mux and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low in normal operation. The shift mode times it as an input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
# A buf_2 into the pad's 0.22 pF gives an edge of about 0.7 ns at slow and
# 0.3 ns at fast, inside what a 3.3 V board driver makes through a connector.
# The receive path is balanced for this edge (specification, Input timing
# budget).
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Receive links
# Each board sends a nibble on both edges of its clock, valid from 3.0 ns
# before to 3.0 ns after the edge, so it changes between 3.0 and 7.0 ns after
# each edge at the pins.
foreach port {0 1 2 3} {
    set link [get_ports [list rx_data$port* rx_frame$port]]
    set_input_delay -clock rx_clk$port -max 7.0 $link
    set_input_delay -clock rx_clk$port -min 3.0 $link
    set_input_delay -clock rx_clk$port -clock_fall -max 7.0 -add_delay $link
    set_input_delay -clock rx_clk$port -clock_fall -min 3.0 -add_delay $link
}

# Queue crossings
# The board clocks are free-running oscillators, unrelated to clk_core and to
# each other. Every functional path between them ends in a two-stage
# synchronizer (Gray pointers, the port reset handshake, error events), so it
# gets a bound and no hold check. The same lines cover the scan path out of
# each chain's lockup latch, which is timed in shift. A read pointer can step
# every core cycle during a flush, and one core period keeps its bits from
# arriving out of order.
foreach port {0 1 2 3} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk$port] -to [get_clocks clk_core]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk$port]
    set_false_path -hold -from [get_clocks rx_clk$port] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk$port]
}

# Reset
# rst_n asserts asynchronously and every domain releases it through its own
# synchronizer, so the pin has no clock. The bound keeps it within one core
# period of every reset synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# DAQ link
# The DAQ wants tx_data and tx_valid within 1.5 ns of the falling edge of
# tx_clk at the pins. Setup and hold both compare with the falling edge that
# the data's own clk_core edge makes (multicycle 0 and -1). Setup then
# checks against that edge instead of the next one, which is tighter, and hold
# stays where it is with no multicycle, so no path is relaxed. The testbench
# asserts in every run that no DAQ output changes while tx_clk is high.
set daq [get_ports [list tx_data* tx_valid]]
set_output_delay -clock tx_clk -clock_fall -max -1.5 $daq
set_output_delay -clock tx_clk -clock_fall -min 1.5 $daq
set_multicycle_path -setup 0 -to $daq
set_multicycle_path -hold -1 -to $daq

# Scan inputs
# scan_in reaches only the scan data pin of each chain's first flop, which
# ignores it while scan_en is low. The shift mode times it, and here it is
# bounded like an asynchronous input, so that no endpoint is left untimed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# Status and scan outputs
# stat_link, stat_drop and stat_error are quasi-static flags read by slow
# logic on the board, with no clock beside them. scan_out shows the last flop
# of each chain, which only the tester reads, and only in shift. Both get a
# bound of one core period from their flops and no window.
set_max_delay $core_period -ignore_clock_latency -to [get_ports [list stat_link* stat_drop stat_error scan_out*]]
