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
# The falling-edge capture inverter and the rising-edge capture buffer of
# each port set where its two capture windows lie against each other, and
# the per-port spread takes any offset between them in full. Each port gets
# the pair of sizes that gives the smallest spread at slow, timed as the specification's
# per-port table times it: data pad to D against clock pad to CK, early data
# against the late clock and late data against the early clock.
# The per-port spread depends on the board edge at each pad pin, which the
# bond pad in front of the pad slows (specification, Port-net capacitance).
# Both extractions leave the port nets bare, so each receive input gets its
# bond pad at slow from a small SPEF of its own.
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

proc edge_arrival {pin clock edge transition} {
    set text [quiet_text [list report_arrival -scene slow -digits 4 [get_pins $pin]]]
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name mark rise_early rise_late fall_early fall_late]
            && $name eq $clock && ($mark eq "^") == ($edge eq "rise")} {
            set pair [expr {$transition eq "rise" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
            if {"---" in $pair} { break }
            return $pair
        }
    }
    utl::error FLW 83 "$pin has no $transition arrival from the $edge edge of $clock"
}
proc port_spread {port} {
    set clock rx_clk$port
    set lows {}
    set highs {}
    foreach {stage pad} [list u_balance_rx_frame$port u_pad_rx_frame$port/pad \
                             u_balance_rx_data${port}_0 u_pad_rx_data${port}_0/pad u_balance_rx_data${port}_1 u_pad_rx_data${port}_1/pad \
                             u_balance_rx_data${port}_2 u_pad_rx_data${port}_2/pad u_balance_rx_data${port}_3 u_pad_rx_data${port}_3/pad] {
        foreach iterm [[$::block findNet $stage.out] getITerms] {
            if {![$iterm isInputSignal]} continue
            set flop [[$iterm getInst] getName]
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
    }
    if {[llength $lows] != 20} {
        utl::error FLW 89 "port $port has [expr {[llength $lows] / 2}] capture flop and edge pairs, not 10"
    }
    return [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
}
set trims {}
set trim_report [open $report_dir/11_eco_capture_trim.txt w]
puts $trim_report "per-port spread at slow for each falling-edge capture inverter (rows) and rising-edge capture buffer (columns), ns, bond pads added"
foreach port {0 1 2 3} {
    set names [list u_core.u_rx$port.u_fall_clock.u_cell rx_capture_clock${port}_rise_buffer]
    set before [lmap name $names { [[$block findInst $name] getMaster] getName }]
    [$block findInst [lindex $names 1]] setDoNotTouch 0
    set measured {}
    foreach inverter $::env(CAPTURE_INVERTERS) {
        replace_cell [lindex $names 0] $inverter
        foreach buffer $::env(CAPTURE_RISE_BUFFERS) {
            replace_cell [lindex $names 1] $buffer
            dict set measured [list $inverter $buffer] [port_spread $port]
        }
    }
    set best [lindex [dict keys $measured] 0]
    dict for {choice spread} $measured {
        if {$spread < [dict get $measured $best]} { set best $choice }
    }
    foreach name $names master $best old $before {
        replace_cell $name $master
        if {$master ne $old} { lappend trims $name }
    }
    [$block findInst [lindex $names 1]] setDoNotTouch 1
    puts $trim_report "\nport $port: [join $before { and }] before, [join $best { and }] chosen"
    puts $trim_report [format "%-14s %s" "" [join [lmap buffer $::env(CAPTURE_RISE_BUFFERS) { format %-14s $buffer }] ""]]
    foreach inverter $::env(CAPTURE_INVERTERS) {
        puts $trim_report [format "%-14s %s" $inverter [join [lmap buffer $::env(CAPTURE_RISE_BUFFERS) { format %-14.3f [dict get $measured [list $inverter $buffer]] }] ""]]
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
