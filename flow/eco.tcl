# Last repairs on the routed design, on extracted parasitics, and the final files

set timing_corners {slow fast}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 10_route
set ::clock_tree_built 1
read_modes
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
protect_pad_paths
set_dont_use $::env(LAYOUT_DONT_USE)
set block [ord::get_db_block]

# Parasitics
#
# Sign-off's own extraction is read where a run has left it (slow with its
# larger RC, fast with the smaller), else the routed wires are extracted
# with the kit's rules.
proc read_parasitics {} {
    set files {}
    if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
        foreach {corner name} $::env(SIGNOFF_CORNERS) {
            set file $::env(ECO_SPEF_DIR)/$name.spef
            if {[file readable $file]} {
                dict set files $corner $file
            }
        }
        if {[dict size $files] != [llength $::timing_corners]} {
            utl::error FLW 80 "$::env(ECO_SPEF_DIR) lacks the parasitics of some corner ([dict keys $files] read)"
        }
    }
    if {[dict size $files] == 0} {
        extract_wires $::flow_dir/11_eco.spef
        return "extracted with $::env(RCX_RULES)"
    }
    set scenes [lmap scene [get_scenes] { get_name $scene }]
    dict for {corner file} $files {
        foreach scene $scenes {
            if {$scene eq $corner || [string match *_$corner $scene]} {
                read_spef -corner $scene $file
            }
        }
    }
    return "read from $::env(ECO_SPEF_DIR)"
}
set source [read_parasitics]
stage_reports 11_eco_before

# Capture edge trim
#
# The tree builder hangs each port's falling-edge clock inverter at a level
# of its own choosing, so the rising-edge and falling-edge capture clocks
# differ below the clock mux by 0 to 0.09 ns from port to port, and the
# per-port spread takes that in full. Each port's inverter gets the size that
# brings that difference nearest CAPTURE_SKEW_TARGET at slow, the figure of
# the layout whose ports all met the spread.
proc mean_arrival {pin edge transition} {
    set text [quiet_text [list report_arrival -scene slow -digits 4 [get_pins $pin]]]
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock mark rise_early rise_late fall_early fall_late]
            && ($mark eq "^") == ($edge eq "rise")} {
            set pair [expr {$transition eq "rise" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
            if {"---" in $pair} { break }
            return [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
        }
    }
    utl::error FLW 83 "$pin has no $transition arrival from the $edge edge of its receive clock"
}
proc capture_difference {port} {
    set mux u_core.u_clocks.u_rx_clock_mux$port.u_cell/X
    set total 0.0
    foreach bit {0 1 2 3} {
        set rise [mean_arrival "u_core.u_rx$port.rise_data\[$bit\]\$_DFF_PN0_/CLK" rise rise]
        set fall [mean_arrival "u_core.u_rx$port.fall_data\[$bit\]\$_DFF_PN0_/CLK" fall rise]
        set total [expr {$total + ($rise - [mean_arrival $mux rise rise]) - ($fall - [mean_arrival $mux fall fall])}]
    }
    return [expr {$total / 4.0}]
}
set trims {}
set trim_report [open $report_dir/11_eco_capture_trim.txt w]
puts $trim_report [format "%-5s %-16s %10s %-16s %10s" port "inverter before" "diff (ns)" "inverter after" "diff (ns)"]
foreach port {0 1 2 3} {
    set name u_core.u_rx$port.u_fall_clock.u_cell
    set inverter [$block findInst $name]
    set before [[$inverter getMaster] getName]
    set measured {}
    foreach master $::env(CAPTURE_INVERTERS) {
        replace_cell $name $master
        dict set measured $master [capture_difference $port]
    }
    set best $before
    dict for {master difference} $measured {
        if {abs($difference - $::env(CAPTURE_SKEW_TARGET)) < abs([dict get $measured $best] - $::env(CAPTURE_SKEW_TARGET))} {
            set best $master
        }
    }
    replace_cell $name $best
    if {$best ne $before} { lappend trims $name }
    puts $trim_report [format "%-5s %-16s %+10.3f %-16s %+10.3f" $port $before [dict get $measured $before] $best [dict get $measured $best]]
}
close $trim_report

# What is left to mend: setup and hold in any scene, and slew, load and
# fanout at any pin but a pad's board side, which the sign-off configuration
# holds to the pad's tables
proc failing_ends {side} {
    set count 0
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        incr count [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]]
    }
    return $count
}
proc limit_faults {} {
    set count 0
    foreach line [split [quiet_text {report_check_types -max_slew -max_capacitance -max_fanout -violators}] "\n"] {
        if {[regexp {VIOLATED} $line] && ![regexp {^\s*u_pad_\S+/pad\s} $line]} {
            incr count
        }
    }
    return $count
}

set before [list [failing_ends max] [failing_ends min] [limit_faults]]
lassign $before setup_ends hold_ends limits
set rounds 0
set router "unchanged since 10_route"
if {$setup_ends + $hold_ends + $limits + [llength $trims] > 0} {
    remove_fillers
    global_route -start_incremental

    # Only the repairs that something needs, and only new and resized cells
    # move: the others are locked while the rows are legalized. The trimmed
    # inverters count as resized.
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach name $trims {
        dict set cells $name [list trimmed]
    }
    if {$limits > 0} {
        repair_design
    }
    if {$setup_ends > 0} {
        repair_timing -setup
    }
    if {$hold_ends > 0} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
            && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The wires of every net whose pins changed or moved go, and the router
    # lays them again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    detailed_route -output_drc $report_dir/11_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
        {*}$::env(LAYOUT_ROUTE_ARGS) -verbose 1

    # Rerouted long nets can break the antenna rules again
    while {[check_antennas] > 0 && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
        repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
        detailed_placement
        detailed_route -output_drc $report_dir/11_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
            {*}$::env(LAYOUT_ROUTE_ARGS) -verbose 1
        incr rounds
    }
    set router [detailed_route_num_drvs]
    filler_placement $::env(FILL_CELLS)
    global_connect
}
check_placement -verbose -report_file_name $report_dir/final_placement.txt

# Final files, written ahead of extraction, which drops the router's patches
set file [open $report_dir/final.txt w]
puts $file "parasitics $source"
puts $file "before: $setup_ends setup ends, $hold_ends hold ends, $limits limit faults (over all scenes)"
puts $file "capture inverters trimmed: [llength $trims]"
puts $file "router violations: $router"
puts $file "antenna violations: [check_antennas -report_file $report_dir/final_antennas.txt]"
puts $file "antenna repair rounds: $rounds"
if {[info exists touched]} {
    puts $file "nets routed again: [dict size $touched]"
}
close $file
write_verilog -remove_cells [concat $::env(PHYSICAL_CELLS) $::env(FILL_CELLS)] $flow_dir/final.v
save_stage final

extract_wires $flow_dir/final.spef
stage_reports final
set file [open $report_dir/final.txt a]
puts $file "after: [failing_ends max] setup ends, [failing_ends min] hold ends, [limit_faults] limit faults (own extraction)"
close $file
