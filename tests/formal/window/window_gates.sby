[options]
mode prove

[engines]
abc &get -n; &scorr; &put; pdr

[script]
read_slang --ignore-assertions --libmap window.map window_miter.sv window_gates_config.sv --top window_gates
# Gated clock nets carry their gate's enable, see clock_gate_enable.sv
techmap -map flop_enable.v t:$adff t:$adffe t:$aldff t:$aldffe t:$dff t:$dffe
select -assert-none t:$adff t:$adffe t:$dff t:$dffe t:$sdff* t:$aldff* t:$dffsr* t:$dlatch* t:$sr
prep -top window_miter
# Every flop but started is reset in the first cycle,
# so its start value is never seen. Zero lets &scorr pair the two copies.
setundef -init -zero
add -assert equivalent
rename -enumerate -pattern equivalent% t:$assert n:$* %i

[file window.map]
library release_3_0 old/evb_window.sv, old/evb_window_entry.sv;
library release_4 new/evb_window.sv, new/evb_window_entry.sv;
library formal clock_gate_enable.sv;

[file window_gates_config.sv]
config window_gates;
  design window_miter;
  instance window_miter.reference liblist release_3_0 formal;
  instance window_miter.candidate liblist release_4 formal;
endconfig

[files]
window_miter.sv
clock_gate_enable.sv
flop_enable.v
old/evb_window.sv old/rtl/evb_window.sv
old/evb_window_entry.sv old/rtl/evb_window_entry.sv
new/evb_window.sv new/rtl/evb_window.sv
new/evb_window_entry.sv new/rtl/evb_window_entry.sv
