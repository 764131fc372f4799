# Merger of release 3.0 against the new merger, by k-induction

[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
# Both RTLs, each with its clock gates as black boxes. The RTL's own
# concurrent assertions are left to the simulations.
read_slang --ignore-assertions --blackboxed-module evb_clock_gate --top evb_merger old_pkg.sv gate_stub.sv old_merger.sv
rename evb_merger evb_merger_old
read_slang --ignore-assertions --blackboxed-module evb_clock_gate --top evb_merger new_pkg.sv gate_stub.sv new_merger.sv
read_verilog -sv -lib gate_stub.sv
read_verilog -sv -formal merger_miter.sv
hierarchy -check -top merger_miter
proc
flatten
script merger_state.ys
opt_clean

# Gated registers become registers on clk with their gate's enable
write_rtlil gated.il
exec -expect-return 0 -- python3 gate_enable.py gated.il enabled.il
design -reset
read_rtlil enabled.il
hierarchy -check -top merger_miter

[files]
old_pkg.sv old/rtl/evb_pkg.sv
old_merger.sv old/rtl/evb_merger.sv
new_pkg.sv new/rtl/evb_pkg.sv
new_merger.sv new/rtl/evb_merger.sv
gate_stub.sv
gate_enable.py
merger_miter.sv
merger_state.ys
