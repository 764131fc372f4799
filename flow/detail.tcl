# Design repair and detailed placement

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 5_gplace
read_constraints
protect_pad_paths
set_dont_use $::env(LAYOUT_DONT_USE)

# Spare cells and revision ties, fixed in place before legalization
source $::env(FLOW_SCRIPTS)/spares.tcl

# The spare step clears every blockage, and the strip's go back
source $::env(FLOW_SCRIPTS)/strip.tcl
set strip [strip_plan]
strip_block $strip

estimate_parasitics -placement
# scan_en and test_mode are held by case analysis in the constraints, and
# still need their buffer trees.
repair_design -case_ports
detailed_placement
global_connect
check_placement -verbose -report_file_name $report_dir/6_dplace_placement.txt

# Timing at the slow corner
estimate_parasitics -placement
report_wns -digits 3 > $report_dir/6_dplace_wns.txt
report_tns -digits 3 > $report_dir/6_dplace_tns.txt
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/6_dplace_groups.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 3 > $report_dir/6_dplace_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/6_dplace_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_dplace_electrical.txt
report_design_area > $report_dir/6_dplace_area.txt

write_verilog -remove_cells $::env(PHYSICAL_CELLS) $flow_dir/6_dplace.v
save_stage 6_dplace
