# Fill cells and detailed route

set timing_corners {slow fast}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 9_groute
set ::clock_tree_built 1
read_modes
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
protect_pad_paths
set_dont_use $::env(LAYOUT_DONT_USE)

# Fill cells go in before the route, so that the router sees them. Decap
# cells are left out, because they break rule M1.b next to some cells.
# The receive strip's free sites take fill cells like the rest of the rows.
source $::env(FLOW_SCRIPTS)/strip.tcl
set strip [strip_plan]
strip_unblock $strip
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $report_dir/10_route_placement.txt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
strip_routing $strip
detailed_route -output_drc $report_dir/10_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    {*}$::env(LAYOUT_ROUTE_ARGS) -verbose 1

# Checks
set markers [detailed_route_num_drvs]
set file [open $report_dir/10_route.txt w]
puts $file "router violations: $markers"
puts $file "antenna violations: [check_antennas -report_file $report_dir/10_route_antennas.txt]"
close $file

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 10_route
extract_wires $flow_dir/10_route.spef
stage_reports 10_route
