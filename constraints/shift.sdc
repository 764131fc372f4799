# EVB scan shift mode

# Core clock
# The tester shifts at 25 MHz from the clk_core pad, and every board clock
# mux selects clk_core, so there are no other clocks in this mode.
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# DAQ clock
# tx_clk is clk_core inverted and forwarded through its own output pad.
create_generated_clock -name tx_clk -source [get_ports clk_core] -divide_by 1 -invert [get_ports tx_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
# test_mode high selects clk_core at every board clock mux and takes every
# reset straight from rst_n.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The status and reset bounds below are one core period of the grade (10.0 or
# 9.0 ns), which the shift clock does not change.
set core_period $::env(CORE_PERIOD_NS)

# Tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Tester inputs
set tester_in [get_ports [list scan_en scan_in* rx_data* rx_frame*]]
set_input_delay -clock clk_core -max 10.0 $tester_in
set_input_delay -clock clk_core -min 2.0 $tester_in

# Tester outputs
set tester_out [get_ports [list scan_out* tx_data* tx_valid]]
set_output_delay -clock clk_core -max 10.0 $tester_out
set_output_delay -clock clk_core -min 0.0 $tester_out

# Reset
# In test mode rst_n reaches every flop's clear directly, and the tester
# changes it only while the clock is stopped. The bound keeps its assertion
# within a core period of every flop, and of the enables of the clock gates,
# which open while rst_n is low.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Status pins
# stat_link, stat_drop and stat_error are quasi-static flags read by slow
# logic, with no clock beside them, in this mode as in normal operation.
set_max_delay $core_period -ignore_clock_latency -to [get_ports [list stat_link* stat_drop stat_error]]
