# Synthesis of the chip top, driven by tools.mk

proc env_list {name} {
    if {[info exists ::env($name)]} { return [regexp -all -inline {\S+} $::env($name)] }
    return {}
}

set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach lib [env_list SYNTH_LIBERTY] { read_liberty $lib }
foreach lef [env_list SYNTH_LEF] { read_lef $lef }

# Mapping keeps to plain logic and plain flops. Pads, clock gates, latches and
# scan flops come only where the RTL instantiates them; the scan swap after
# the floorplan turns every flop into its scan twin.
set_dont_use [env_list SYNTH_DONT_USE]

# Registers stay one to one with the RTL, so that the RTL checks of sign-off
# and the equivalence proof can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set sources {}
set list [open $::env(SYNTH_SOURCES)]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
set options [list -top $top]
foreach dir [env_list SYNTH_INCLUDES] { lappend options -include $dir }
foreach parameter [env_list SYNTH_PARAMETERS] { lappend options -parameter $parameter }
foreach define [env_list SYNTH_DEFINES] { lappend options -define $define }
read_rtl {*}$options {*}$sources
link_design $top

# Constraints
set sdc_options {}
foreach dir [env_list SYNTH_SDC_DIRS] { lappend sdc_options -read_dir $dir }
foreach sdc [env_list SYNTH_SDC] { read_sdc {*}$sdc_options $sdc }

# Instantiated cells that must survive
set kept {}
foreach pattern [env_list SYNTH_KEEP_MASTERS] {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] { lappend kept $cell }
}
foreach pattern [env_list SYNTH_KEEP_INSTANCES] {
    foreach cell [get_cells -quiet -hierarchical $pattern] { lappend kept $cell }
}
puts "kept instances: [llength $kept]"
if {[llength $kept] > 0} { set_dont_touch $kept }

# The nets inside a kept instance get no buffers either, since the balancing
# stages rely on the loads that the RTL gives each gate.
set kept_nets {}
foreach pattern [env_list SYNTH_KEEP_INSTANCES] {
    foreach net [get_nets -quiet -hierarchical $pattern.*] { lappend kept_nets $net }
}
puts "kept nets: [llength $kept_nets]"
if {[llength $kept_nets] > 0} { set_dont_touch $kept_nets }

synthesize -stages $out/stages

# Results
write_netlist $::env(SYNTH_NETLIST)
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/registers.tsv
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/synth_checks.txt
report_checks -path_count 20 > $out/synth_paths.txt

# Standard cells as the floorplan counts them, every flop at its scan twin
set count 0
set flops 0
set area 0.0
set scan_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match sg13g2_IOPad* $master] || [string match RM_IHPSG13_* $master]} {
        continue
    }
    set cell_area [get_property $cell area]
    incr count
    set area [expr {$area + $cell_area}]
    if {[string match sg13g2_df* $master]} {
        incr flops
        set twin [get_lib_cells -quiet */[regsub {^sg13g2_df} $master sg13g2_sdf]]
        if {[llength $twin] > 0} {
            set cell_area [get_property [lindex $twin 0] area]
        }
    }
    set scan_area [expr {$scan_area + $cell_area}]
}
set summary [open $out/synth_summary.txt w]
puts $summary [format "standard cells %d, of them flops %d" $count $flops]
puts $summary [format "standard cell area %.0f um2, with scan flops %.0f um2" $area $scan_area]
close $summary
