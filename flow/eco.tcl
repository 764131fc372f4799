# Last repairs on the routed design, on extracted parasitics, and the final files

set timing_corners {slow fast}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 10_route
set ::clock_tree_built 1

# Cells that the database holds as dont_touch, spare cells among them, must
# come out as they went in. Only the capture trim below resizes two of them.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set held [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
}

read_modes
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
protect_pad_paths
set_dont_use $::env(LAYOUT_DONT_USE)
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/strip.tcl
set strip [strip_plan]
source $::env(FLOW_SCRIPTS)/capture.tcl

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

# Hold at register and macro ends, and setup, in each scene. Paths from and
# to board ports keep the budgets of their constraints and are left out.
proc register_hold_ends {scene bound} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $bound \
                      -group_path_count 100000 -endpoint_path_count 1] {
        if {[[get_property $path startpoint] is_top_level_port] || [[get_property $path endpoint] is_top_level_port]} {
            continue
        }
        lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    return [lsort -real -index 0 $ends]
}
proc register_setup_ends {scene bound} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $bound \
                      -group_path_count 100000 -endpoint_path_count 1] {
        if {[[get_property $path startpoint] is_top_level_port] || [[get_property $path endpoint] is_top_level_port]} {
            continue
        }
        lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    return $ends
}
proc worst_setup {scene} {
    tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] {
        get_property $path slack
    }]
}
proc scene_timing {} {
    set figures {}
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        set ends [register_hold_ends $scene 1.0]
        set under 0
        foreach end $ends {
            if {[lindex $end 0] < $::env(ECO_HOLD_MARGIN)} { incr under }
        }
        dict set figures $scene [list [lindex $ends 0] $under [worst_setup $scene] \
            [llength [register_setup_ends $scene $::env(ECO_SETUP_MARGIN)]]]
    }
    return $figures
}
set timing_before [scene_timing]

# Capture edge trim
#
# The falling-edge capture inverter and the rising-edge capture buffer of
# each port set where its two capture windows lie against each other, and
# the per-port spread takes any offset between them in full. Sign-off's clock
# check holds the same ten flops within a bound of their clock's mean
# arrival, and the falling-edge flops sit furthest from that mean, so a size
# that narrows the spread can push them out of it. Each port gets the sizes,
# the chain's last buffer included, whose smaller margin is the largest, at
# slow. The router's timer reads both figures low against sign-off's, and the
# trim adds the measured
# offsets before it compares them.
#
# The spread is timed as the specification's per-port table times it: data
# pad to D against clock pad to CK, early data against the late clock and
# late data against the early clock. It depends on the board edge at each
# pad pin, which the bond pad in front of the pad slows (specification,
# Port-net capacitance). Both extractions leave the port nets bare, so each
# receive input gets its bond pad at slow from a small SPEF of its own. The
# clock check sees bare port nets, so the distances are timed first.

proc port_spread {port} {
    set clock rx_clk$port
    set lows {}
    set highs {}
    foreach {flop pad} [capture_flops $port] {
        set edge [expr {[string match *.fall_* $flop] ? "fall" : "rise"}]
        lassign [edge_arrival $flop/CLK $clock $edge rise] clock_early clock_late
        lassign [edge_arrival u_pad_rx_clk$port/pad $clock $edge $edge] pad_early pad_late
        set clock_early [expr {$clock_early - $pad_early}]
        set clock_late [expr {$clock_late - $pad_late}]
        foreach transition {rise fall} {
            lassign [edge_arrival $flop/D $clock rise $transition] data_early data_late
            lassign [edge_arrival $pad $clock rise $transition] pad_early pad_late
            lappend lows [expr {$data_early - $pad_early - $clock_late}]
            lappend highs [expr {$data_late - $pad_late - $clock_early}]
        }
    }
    return [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
}

# Cells of a port's capture branch that the trim sizes: the falling-edge
# inverter, the rising-edge buffer and the chain's last buffer
proc trim_cells {port} {
    set last [expr {[llength $::env(CAPTURE_BUFFERS)] - 1}]
    return [list u_core.u_rx$port.u_fall_clock.u_cell rx_capture_clock${port}_rise_buffer rx_capture_clock${port}_${last}_buffer]
}

# One figure of a port for every choice of sizes, which are then put back
proc sweep_pairs {port measure} {
    set names [trim_cells $port]
    set before [lmap name $names { [[$::block findInst $name] getMaster] getName }]
    foreach name [lrange $names 1 end] {
        [$::block findInst $name] setDoNotTouch 0
    }
    set measured {}
    foreach chain $::env(CAPTURE_CHAIN_BUFFERS) {
        replace_cell [lindex $names 2] $chain
        foreach inverter $::env(CAPTURE_INVERTERS) {
            replace_cell [lindex $names 0] $inverter
            foreach buffer $::env(CAPTURE_RISE_BUFFERS) {
                replace_cell [lindex $names 1] $buffer
                dict set measured [list $inverter $buffer $chain] [{*}$measure $port]
            }
        }
    }
    foreach name $names master $before {
        replace_cell $name $master
    }
    foreach name [lrange $names 1 end] {
        [$::block findInst $name] setDoNotTouch 1
    }
    return $measured
}

# Receive tree trim, as on the global routes
set tree_trims [tree_trim $report_dir/11_eco_tree_trim.txt]
set trims [dict keys $tree_trims]

set distances {}
foreach port {0 1 2 3} {
    dict set distances $port [sweep_pairs $port [list clock_distance [clock_sinks rx_clk$port]]]
}

set bond_spef $report_dir/11_eco_bond_pads.spef
set handle [open $bond_spef w]
puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$::env(DESIGN_TOP)\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"eco.tcl\"\n*VERSION \"\""
puts $handle "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
foreach port [get_ports [list rx_data* rx_frame* rx_clk*]] {
    set name [get_full_name $port]
    set pins {}
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
        if {$master eq "bondpad_70x70"} { set bond $pin } else { lappend pins $pin }
    }
    puts $handle "*D_NET $name $::env(BOND_PAD_SLOW_PF)\n*CONN\n*P $name I\n*I $bond I"
    foreach pin $pins { puts $handle "*I $pin I" }
    puts $handle "*CAP\n1 $bond $::env(BOND_PAD_SLOW_PF)\n*RES\n1 $name $bond 0.01"
    set index 1
    foreach pin $pins { puts $handle "[incr index] $bond $pin 0.1" }
    puts $handle "*END\n"
}
close $handle
foreach scene {slow shift_slow} {
    read_spef -corner $scene $bond_spef
}

set short_ports {}
set trim_report [open $report_dir/11_eco_capture_trim.txt w]
puts $trim_report "Margins at slow for each last chain buffer, falling-edge capture inverter (rows) and rising-edge capture buffer (columns), ns:"
puts $trim_report "per-port spread (bond pads added) against $::env(CAPTURE_SPREAD_LIMIT), then the capture flops' distance"
puts $trim_report "from their clock's mean arrival against $::env(CAPTURE_CLOCK_LIMIT), with $::env(CAPTURE_SPREAD_OFFSET) and $::env(CAPTURE_CLOCK_OFFSET) added"
puts $trim_report "to the timed figures. The sizes as they came in are held where the spread margin is at least $::env(CAPTURE_MARGIN)"
puts $trim_report "and the clock margin at least $::env(CAPTURE_HELD_CLOCK_MARGIN), else the choice with the largest smaller margin is taken."
foreach port {0 1 2 3} {
    set names [trim_cells $port]
    set before [lmap name $names { [[$block findInst $name] getMaster] getName }]
    set spreads [sweep_pairs $port port_spread]
    set margins {}
    set best ""
    dict for {choice spread} $spreads {
        set spread_margin [expr {$::env(CAPTURE_SPREAD_LIMIT) - $spread - $::env(CAPTURE_SPREAD_OFFSET)}]
        set clock_margin [expr {$::env(CAPTURE_CLOCK_LIMIT) - [dict get $distances $port $choice] - $::env(CAPTURE_CLOCK_OFFSET)}]
        dict set margins $choice [list $spread_margin $clock_margin]
        if {$best eq "" || min($spread_margin, $clock_margin) > [tcl::mathfunc::min {*}[dict get $margins $best]]} {
            set best $choice
        }
    }

    # The sizes that the clock tree stage gave are kept wherever both
    # margins allow, so that a new placement does not move the port's
    # figures by a size step
    set sizes_held 0
    if {[dict exists $margins $before]} {
        lassign [dict get $margins $before] spread_margin clock_margin
        if {$spread_margin >= $::env(CAPTURE_MARGIN) && $clock_margin >= $::env(CAPTURE_HELD_CLOCK_MARGIN)} {
            set best $before
            set sizes_held 1
        }
    }
    foreach name [lrange $names 1 end] {
        [$block findInst $name] setDoNotTouch 0
    }
    foreach name $names master $best old $before {
        replace_cell $name $master
        if {$master ne $old} { lappend trims $name }
    }
    foreach name [lrange $names 1 end] {
        [$block findInst $name] setDoNotTouch 1
    }
    lassign [dict get $margins $best] spread_margin clock_margin
    puts $trim_report "\nport $port: [join $before { and }] before, [join $best { and }] [expr {$sizes_held ? "held" : "chosen"}], margins [format %.3f $spread_margin] (spread) and [format %.3f $clock_margin] (clock)"
    if {min($spread_margin, $clock_margin) < $::env(CAPTURE_MARGIN)} {
        lappend short_ports $port
        puts $trim_report "port $port: no choice leaves $::env(CAPTURE_MARGIN) on both margins"
        utl::warn FLW 81 "port $port: no capture trim leaves $::env(CAPTURE_MARGIN) ns on both the spread and the clock check"
    }
    foreach chain $::env(CAPTURE_CHAIN_BUFFERS) {
        puts $trim_report "chain ending in $chain"
        puts $trim_report [format "%-14s %s" "" [join [lmap buffer $::env(CAPTURE_RISE_BUFFERS) { format %-16s $buffer }] ""]]
        foreach inverter $::env(CAPTURE_INVERTERS) {
            set cells [lmap buffer $::env(CAPTURE_RISE_BUFFERS) { format "%-16s" [format "%.3f %.3f" {*}[dict get $margins [list $inverter $buffer $chain]]] }]
            puts $trim_report [format "%-14s %s" $inverter [join $cells ""]]
        }
    }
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
set short_holds 0
set short_setups 0
dict for {scene figures} [scene_timing] {
    incr short_holds [lindex $figures 1]
    incr short_setups [lindex $figures 3]
}
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set rounds 0
set router "unchanged since 10_route"
if {$setup_ends + $short_setups + $short_holds + $limits + [llength $trims] > 0 || $::env(RESIZE_PATHS) > 0} {
    remove_fillers
    strip_block $strip
    strip_routing $strip
    global_route -start_incremental

    # Only the repairs that something needs, and only new and resized cells
    # move: the others are locked while the rows are legalized. The trimmed
    # cells count as resized.
    foreach name $trims {
        dict set cells $name [list trimmed]
    }

    # Power recovery
    # Cells on paths with slack at the closing period take smaller sizes,
    # down to RESIZE_SETUP_MARGIN at slow. The DAQ branch, the receive units
    # with their capture branches and balancing stages, the spares and the
    # revision ties are held for the step.
    set resize_held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            continue
        }
        foreach pattern $::env(RESIZE_HELD) {
            if {[string match $pattern [$inst getName]]} {
                $inst setDoNotTouch 1
                lappend resize_held $inst
                break
            }
        }
    }
    repair_timing -recover_power $::env(RESIZE_PATHS) -setup_margin $::env(RESIZE_SETUP_MARGIN)
    foreach inst $resize_held {
        $inst setDoNotTouch 0
    }
    set resize_report [open $report_dir/11_eco_resize.txt w]
    puts $resize_report "Cells resized by the power recovery ([llength $resize_held] cells held for it), at a setup margin of $::env(RESIZE_SETUP_MARGIN) ns"
    set downsized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] ni [list trimmed [[$inst getMaster] getName]]} {
            puts $resize_report "$name [lindex [dict get $cells $name] 0] [[$inst getMaster] getName]"
            incr downsized
        }
    }
    puts $resize_report "resized: $downsized"
    close $resize_report
    lassign [list [failing_ends max] [failing_ends min] [limit_faults]] setup_ends hold_ends limits
    set short_holds 0
    set short_setups 0
    dict for {scene figures} [scene_timing] {
        incr short_holds [lindex $figures 1]
        incr short_setups [lindex $figures 3]
    }

    if {$limits > 0} {
        repair_design
    }
    # Register ends under the setup margin too, since the repairs of the
    # earlier stages timed the wires by estimate
    if {$setup_ends + $short_setups > 0} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    }
    # Ends that already meet the margin get no padding (LAYOUT_HOLD_ARGS).
    # Without that the router also pads every end that meets it narrowly,
    # which on release 1.1 took 1,118 buffers where 13 cells mended every end.
    if {$short_holds > 0} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(LAYOUT_HOLD_ARGS)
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
    strip_unblock $strip
    filler_placement $::env(FILL_CELLS)
    global_connect
}
check_placement -verbose -report_file_name $report_dir/final_placement.txt

# dont_touch cells as they came in
set changed {}
dict for {name state} $held {
    set inst [$block findInst $name]
    if {$name ni $trims && ($inst eq "NULL"
        || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]] ne $state)} {
        lappend changed $name
        puts "dont_touch cell $name: [dict get $held $name] before, [expr {$inst eq "NULL" ? "removed" : [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]}] now"
    }
}
if {[llength $changed] > 0} {
    utl::error FLW 82 "[llength $changed] dont_touch cells were changed or moved, [lindex $changed 0] first"
}

# Cells that the repairs added, resized and removed, fill aside
set added {}
set resized 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $::env(FILL_CELLS)} continue
    dict set kept $name 1
    if {![dict exists $cells $name]} {
        dict incr added $master
    } elseif {$name ni $trims && [lindex [dict get $cells $name] 0] ne $master} {
        incr resized
    }
}
set removed 0
dict for {name cell} $cells {
    if {![dict exists $kept $name] && [lindex $cell 0] ni $::env(FILL_CELLS)} { incr removed }
}

# Final files, written ahead of extraction, which drops the router's patches
set file [open $report_dir/final.txt w]
puts $file "parasitics $source"
puts $file "before: $setup_ends setup ends, $hold_ends hold ends, $limits limit faults (over all scenes)"
puts $file "receive tree buffers resized: [dict size $tree_trims]"
puts $file "capture cells trimmed: [expr {[llength $trims] - [dict size $tree_trims]}]"
puts $file "capture ports short of the margin: [expr {[llength $short_ports] > 0 ? [join $short_ports {, }] : "none"}]"
puts $file "register and macro hold ends under $::env(ECO_HOLD_MARGIN) ns: $short_holds (over all scenes)"
puts $file "cells added: [tcl::mathop::+ 0 {*}[dict values $added]] ([join [lmap {master count} $added { list $master $count }] {, }])"
puts $file "cells resized: $resized, removed: $removed"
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

set file [open $report_dir/11_eco_hold.txt w]
puts $file "Worst hold slack at a register or macro end and worst setup slack, ns, on the parasitics $source before"
puts $file "and on the final layout's own extraction after. Ends under the margin of $::env(ECO_HOLD_MARGIN) ns are counted."
puts $file ""
puts $file [format "%-12s %8s %8s %6s %6s %8s %8s  %s" scene hold hold under under setup setup "worst hold end after"]
puts $file [format "%-12s %8s %8s %6s %6s %8s %8s" "" before after before after before after]
proc slack_text {end} {
    expr {$end eq "" ? "over 1" : [format %.3f [lindex $end 0]]}
}
dict for {scene after} [scene_timing] {
    lassign [dict get $timing_before $scene] hold_before under_before setup_before
    lassign $after hold_after under_after setup_after
    puts $file [format "%-12s %8s %8s %6d %6d %8.3f %8.3f  %s" $scene [slack_text $hold_before] [slack_text $hold_after] \
        $under_before $under_after $setup_before $setup_after [lindex $hold_after 1]]
}
close $file
