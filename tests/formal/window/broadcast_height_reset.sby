[options]
mode prove

[engines]
abc &get -n; &scorr; &put; pdr

[script]
read_slang --ignore-assertions --libmap window.map window_miter.sv broadcast_height_reset_config.sv --top broadcast_height_reset -G HEIGHT_AFTER_LOAD=1
# The candidate's one flop loses its reset and starts from a free value
select -assert-count 1 c:$driver$candidate.broadcast_height
techmap -map lost_reset.v c:$driver$candidate.broadcast_height
# Gated clock nets carry their gate's enable, see clock_gate_enable.sv
techmap -map flop_enable.v t:$adff t:$adffe t:$aldff t:$aldffe t:$dff t:$dffe
select -assert-none t:$adff t:$adffe t:$dff t:$dffe t:$sdff* t:$aldff* t:$dffsr* t:$dlatch* t:$sr
prep -top window_miter
# Every flop but the lost-reset one and started is reset in the first cycle,
# so its start value is never seen. Zero lets &scorr pair the two copies.
setundef -init -zero t:$ff c:$driver$candidate.broadcast_height %d
add -assert equivalent
rename -enumerate -pattern equivalent% t:$assert n:$* %i

[file window.map]
library reference new/evb_window.sv, new/evb_window_entry.sv;
library lost_reset mutant/evb_window.sv, mutant/evb_window_entry.sv;
library formal clock_gate_enable.sv;

[file broadcast_height_reset_config.sv]
config broadcast_height_reset;
  design window_miter;
  instance window_miter.reference liblist reference formal;
  instance window_miter.candidate liblist lost_reset formal;
endconfig

[files]
window_miter.sv
clock_gate_enable.sv
flop_enable.v
lost_reset.v
new/evb_window.sv new/rtl/evb_window.sv
new/evb_window_entry.sv new/rtl/evb_window_entry.sv
mutant/evb_window.sv new/rtl/evb_window.sv
mutant/evb_window_entry.sv new/rtl/evb_window_entry.sv
