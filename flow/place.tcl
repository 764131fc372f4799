# Global placement, timing driven

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 4_pdn
read_constraints

# The nets between ports and pads carry the board's load, which no buffer
# in the core can drive, and the balancing stages have matched delays, so
# repair leaves both as they are.
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
        [$term getNet] setDoNotTouch 1
    }
}
set_dont_touch [get_cells $::env(KEEP_INSTANCES)]
set_dont_use $::env(LAYOUT_DONT_USE)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_wns > $report_dir/5_gplace_wns.txt
report_tns > $report_dir/5_gplace_tns.txt

save_stage 5_gplace
