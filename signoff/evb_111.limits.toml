# EVB sign-off limits for the 111 MHz grade, from the specification: the
# same chip, pins and boards, with clk_core and tx_clk at 9.0 ns

kind = "block"
kit = "ihp-sg13g2"

# planned 31,000 cells; synthesis settings alone move the count by half
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# a whole chip with its pad ring and fill, so the kit's density rules apply
[decks]
density = true

# every set_max_delay, in both modes, at most one core period
[timing]
max_delay_ns = 9.0

# functional clocks
[[timing.clock]]
name = ["clk_core", "tx_clk"]
modes = ["func"]
period_ns = 9.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 9.0
uncertainty_ns = [0.05, 0.3]

# scan shift, every clock from the clk_core pad at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# board inputs, center-aligned DDR, valid 3.0 ns either side of each rx_clk edge
[[timing.port]]
name = ["rx_data*", "rx_frame*"]
modes = ["func"]
input_ns = [3.0, 7.0]
both_edges = true
against = "pin"

# DAQ output, data within 1.5 ns of the falling edge of tx_clk
[[timing.port]]
name = ["tx_data*", "tx_valid"]
modes = ["func"]
output_ns = [1.5, -1.5]
against = "pin"

# tester, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# board drivers and loads, as at 100 MHz
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10000

# one record every 4 core cycles, 36 ns at 9.0 ns, measured while the
# queues drain a backlog; the boards' full rate is one every 40 ns
[[goal]]
figure = "bench_cycles_per_record"
max = 4.0

# the frozen outline, die 2401.00 x 3059.00 um, core 1640.16 x 2298.24 um
[[goal]]
figure = "die_area_um2"
max = 7345000
