# Global route, timing on its wires, antenna repair

set timing_corners {slow fast}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 8_cts
set ::clock_tree_built 1
read_modes
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
protect_pad_paths
set_dont_use $::env(LAYOUT_DONT_USE)

# Signals on Metal1 to Metal5, TopMetal1 and TopMetal2 hold the grid alone
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_SCRIPTS)/strip.tcl
strip_routing [strip_plan]
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $report_dir/9_groute_congestion.rpt -congestion_iterations $::env(GROUTE_ITERATIONS) -verbose

estimate_parasitics -global_routing
stage_reports 9_groute_before

# Repair on the global routes, for what the wires cost over the estimate
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# Receive tree trim on the global routes, so that the last stage's trim on
# extracted wires has little left to change
source $::env(FLOW_SCRIPTS)/capture.tcl
set block [ord::get_db_block]
estimate_parasitics -global_routing
global_route -start_incremental
tree_trim $report_dir/9_groute_tree_trim.txt
detailed_placement
global_route -end_incremental

# Antennas
# The diode cell is on the dont_use list of every other step, so only this
# repair places it.
global_route -start_incremental
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose -report_file_name $report_dir/9_groute_placement.txt
check_antennas -report_file $report_dir/9_groute_antennas.txt

estimate_parasitics -global_routing
stage_reports 9_groute
save_stage 9_groute
