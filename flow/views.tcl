# Hand-off views of the final layout at one corner (VIEW_CORNER)

set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage final
set ::clock_tree_built 1
read_modes
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set views $flow_dir/views
file mkdir $views
set top $::env(DESIGN_TOP)

# Parasitics: the kit has one set of extraction rules, so every corner's
# file holds the same nominal wires
extract_wires $views/${top}_$corner.spef

# Constraints of each mode, as the layout reads them
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    foreach mode {func shift} {
        write_sdc -mode $mode $views/${top}_$mode.sdc
    }
    write_abstract_lef $views/$top.lef
}

# Timing model, in a session of its own corner. The board's driving cell
# would be counted into every arc, so the model's mode reads the functional
# constraints without it.
set plain $views/func_without_drivers.sdc
set in [open $::env(FLOW_SDC)]
set out [open $plain w]
foreach line [split [read $in] "\n"] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $out $line
    }
}
close $in
close $out
set_mode model
read_constraints $plain
define_scene model_$corner -mode model -liberty $::env([string toupper $corner]_LIB)
set_propagated_clock [all_clocks]
write_timing_model -scene model_$corner -library_name ${top}_$corner $views/${top}_$corner.lib
