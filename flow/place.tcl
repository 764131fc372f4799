# Global placement, timing driven

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 4_pdn
read_constraints

protect_pad_paths
set_dont_use $::env(LAYOUT_DONT_USE)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_wns > $report_dir/5_gplace_wns.txt
report_tns > $report_dir/5_gplace_tns.txt

save_stage 5_gplace
