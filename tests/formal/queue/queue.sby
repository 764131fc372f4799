# Release 3.0's queue (old/rtl) against the new queue (new/rtl)
#
# Clocks. With multiclock on, rx_clk and clk_core are free inputs that the
# solver may toggle in any step, so every order of edges of the two
# asynchronous clocks is covered, simultaneous edges included. rx_rst_n and
# core_rst_n are free as well, apart from both being asserted until each clock
# has had a rising edge. Synchronizers are modelled as plain flops.
#
# Clock gates. queue_cells.sv models sg13g2_slgcp_1 exactly as a latch that is
# open while CLK is low and an AND gate, so every gated flop of both copies
# runs on its real gated clock.
#
# SRAM. Each macro returns a free value in every step, and the miter ties the
# old and new copy's values together. This covers any contents and any read
# timing. It stands for real macros because the miter proves that both copies
# drive the same write enable, write address, write data, read enable and read
# address in every step, and the clocks are shared.
#
# Proof. scan_en is tied low in both copies. Induction is strengthened by
# asserting that every register and gate latch of the old copy equals its
# counterpart in the new one. The base case depth is set so that the bad
# patches reach their counterexamples (the deepest is at step 41).
#
# Merger. queue_head_fresh and queue_head_hold in queue_miter.sv are the
# properties that the merger's proof assumes of each queue.

[options]
mode prove
multiclock on
depth 44

[engines]
smtbmc yices

[script]
read_slang --libmap queue.map --top queue_miter_config
setundef -anyseq a:anyseq %ci1
prep -top queue_miter

[files]
queue.map
queue_miter.sv
queue_cells.sv
old/evb_queue.sv old/rtl/evb_queue.sv
old/evb_queue_ram.sv old/rtl/evb_queue_ram.sv
old/evb_sync.sv old/rtl/evb_sync.sv
old/evb_clock_gate.sv old/rtl/evb_clock_gate.sv
new/evb_queue.sv new/rtl/evb_queue.sv
new/evb_queue_ram.sv new/rtl/evb_queue_ram.sv
new/evb_sync.sv new/rtl/evb_sync.sv
new/evb_clock_gate.sv new/rtl/evb_clock_gate.sv
