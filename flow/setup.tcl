# Common start of every layout stage

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)

# Views
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
# Stages from the clock tree on time both corners. The kit has the SRAMs'
# fast view only at -55 C, and that view serves the fast corner.
if {[info exists ::timing_corners]} {
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
        foreach lib $::env([string toupper $corner]_LIB) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(SLOW_LIB) {
        read_liberty $lib
    }
}

proc load_netlist {netlist} {
    read_verilog $netlist
    link_design $::env(DESIGN_TOP)
}

proc load_stage {name} {
    read_db $::flow_dir/$name.odb
}

# Routed wires, extracted with the kit's rules and handed to the timer
# through a SPEF file, for every corner alike
#
# The extraction takes the pin shapes and obstructions of the I/O pad and
# its bond pad as wires and gives every port net about 1.6 pF, which is not
# physical (specification, Port-net capacitance). The timer reads a copy
# without those nets, so that it sees the pins alone, as sign-off does.
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef

    set ports {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] eq "SIGNAL"} { dict set ports [[$term getNet] getName] 1 }
    }
    set input [open $spef]
    set output [open [file rootname $spef].timed.spef w]
    set ids {}
    set dropped 0
    set skip 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*([0-9]+) (\S+)$} $line -> id name] && [dict exists $ports [string map {\\ ""} $name]]} {
            dict set ids *$id 1
        } elseif {[regexp {^\*D_NET (\S+) } $line -> net]} {
            set skip [expr {[dict exists $ids $net] || [dict exists $ports [string map {\\ ""} $net]]}]
            incr dropped $skip
        }
        if {!$skip} { puts $output $line }
        if {$skip && $line eq "*END"} { set skip 0 }
    }
    close $input
    close $output
    if {$dropped != [dict size $ports]} {
        utl::warn FLW 80 "$dropped of [dict size $ports] port nets were found in $spef"
    }
    read_spef [file rootname $spef].timed.spef
}

# The output pin on a net, or "" where it has none
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# Constraints. A warning while they are read (a name that matches nothing,
# an unknown option) fails the stage, but for the codes that the settings
# allow, as does any gap that check_setup finds.
proc read_constraints {{files ""}} {
    if {$files eq ""} {
        set files $::env(FLOW_SDC)
    }
    utl::teeStringBegin
    foreach sdc $files {
        read_sdc $sdc
    }
    set text [utl::teeStringEnd]
    set warnings {}
    foreach line [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $text] {
        if {![regexp {\[WARNING (\S+)\]} $line -> code] || $code ni $::env(SDC_ALLOWED_WARNINGS)} {
            lappend warnings $line
        }
    }
    if {[llength $warnings] > 0} {
        utl::error FLW 1 "constraints read with [llength $warnings] warnings"
    }
    source $::env(WIRE_RC)
}

# Both modes, each at every corner: func keeps the corners' own scenes, and
# shift gets one scene a corner
proc read_modes {} {
    set_mode func
    read_constraints
    set_mode shift
    read_constraints $::env(SHIFT_SDC)
    set scenes [lmap scene [get_scenes] { get_name $scene }]
    foreach corner $::timing_corners {
        if {"shift_$corner" ni $scenes} {
            define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB)
        }
    }
    set_mode func
}

# Setup and hold of every scene, one line each: the worst slack and the sum
# over the failing endpoints
proc timing_summary {file} {
    set handle [open $file w]
    puts $handle [format "%-12s %10s %10s %10s %10s %8s %8s" scene setup_wns setup_tns hold_wns hold_tns setup_n hold_n]
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        set figures {}
        set counts {}
        foreach side {max min} {
            set worst [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
            if {[llength $worst] == 0} {
                utl::error FLW 3 "no $side path at $scene"
            }
            set worst_slack [tcl::mathfunc::min {*}[lmap path $worst { get_property $path slack }]]
            set failing [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]
            set total 0.0
            foreach path $failing {
                set total [expr {$total + [get_property $path slack]}]
            }
            lappend figures [format %.3f $worst_slack] [format %.3f $total]
            lappend counts [llength $failing]
        }
        puts $handle [format "%-12s %10s %10s %10s %10s %8s %8s" $scene {*}$figures {*}$counts]
    }
    close $handle
}

# Reports of a stage from the clock tree on
proc stage_reports {stage} {
    set dir $::report_dir
    timing_summary $dir/${stage}_timing.txt
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        report_checks -path_delay max -scenes $scene -group_path_count 5 -format end > $dir/${stage}_${scene}_groups.txt
        report_checks -path_delay max -scenes $scene -group_path_count 10 -sort_by_slack \
            -fields {slew capacitance fanout} -digits 3 > $dir/${stage}_${scene}_setup.txt
        report_checks -path_delay min -scenes $scene -group_path_count 10 -sort_by_slack \
            -fields {slew capacitance fanout} -digits 3 > $dir/${stage}_${scene}_hold.txt
    }
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        report_clock_latency -scenes $scene -digits 3 > $dir/${stage}_${scene}_clock_latency.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.txt
    report_design_area > $dir/${stage}_area.txt
}

proc quiet_text {script} {
    utl::redirectStringBegin
    catch {uplevel 1 $script}
    return [utl::redirectStringEnd]
}

# check_setup lists ports without a delay and endpoints without a check.
# A port is still constrained where a bound (set_max_delay) times paths
# through it, and an output that carries a generated clock has none. An
# input that drives nothing yet (scan_in before the chains are stitched) is
# listed apart.
set unread_inputs {}
proc drives_nothing {port} {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
        set pad [get_full_name [get_cells -of_objects $pin]]
        set output [get_pins -quiet $pad/p2c]
        if {$output eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $output]
        return [expr {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0}]
    }
    return 0
}
proc check_constraints {report} {
    set text [quiet_text {check_setup -verbose}]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set gaps {}
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^\[WARNING (\S+)\]} $line -> code]} {
            if {$code ni $::env(SDC_ALLOWED_WARNINGS)} {
                lappend gaps $line
            }
            set section ""
        } elseif {[regexp {^Warning: (.*)$} $line -> title]} {
            set section $title
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
            set bounded 0
            if {[string match "*input ports missing*" $section]} {
                set bounded [regexp {Slack} [quiet_text {report_checks -from [get_ports $name] -format end}]]
                if {!$bounded && [drives_nothing $name]} {
                    lappend ::unread_inputs $name
                    set bounded 1
                }
            } elseif {[string match "*output ports missing*" $section] || [string match "*unconstrained endpoint*" $section]} {
                set bounded [expr {$name in $clock_ports
                                   || [regexp {Slack} [quiet_text {report_checks -to [get_ports $name] -format end}]]}]
            }
            if {!$bounded} {
                lappend gaps "$section: $name"
            }
        } elseif {[string trim $line] ne ""} {
            lappend gaps $line
        }
    }
    set file [open $report w]
    puts $file $text
    puts $file "inputs that drive nothing yet: [join $::unread_inputs {, }]"
    puts $file "gaps: [llength $gaps]"
    foreach gap $gaps {
        puts $file "  $gap"
    }
    close $file
    if {[llength $gaps] > 0} {
        utl::error FLW 2 "check_setup found [llength $gaps] gaps in the constraints, see $report"
    }
}

# The nets between ports and pads carry the board's load, which no buffer in
# the core can drive, and the balancing stages have matched delays, so repair
# and the tree builder leave both as they are, wires inside the stages too.
# The output of a stage that roots a clock tree (TREE_ROOT_STAGES) stays
# free, since the tree's first buffer goes there.
proc protect_pad_paths {} {
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] eq "SIGNAL"} {
            [$term getNet] setDoNotTouch 1
        }
    }
    set stages [get_cells $::env(KEEP_INSTANCES)]
    set_dont_touch $stages
    foreach inst $stages {
        set db_inst [sta::sta_to_db_inst $inst]
        set stage [lindex [split [$db_inst getName] .] 0]
        foreach iterm [$db_inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isOutputSignal] && $stage in $::env(TREE_ROOT_STAGES)} {
                set outside 0
                foreach load [$net getITerms] {
                    if {![string match $stage.* [[$load getInst] getName]]} {
                        set outside 1
                    }
                }
                if {$outside} {
                    $net setDoNotTouch 0
                    continue
                }
            }
            $net setDoNotTouch 1
        }
    }
}
