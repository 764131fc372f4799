# Common start of every layout stage

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count $::env(FLOW_THREADS)

# Views
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB) {
    read_liberty $lib
}

proc load_netlist {netlist} {
    read_verilog $netlist
    link_design $::env(DESIGN_TOP)
}

proc load_stage {name} {
    read_db $::flow_dir/$name.odb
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
proc read_constraints {} {
    utl::teeStringBegin
    foreach sdc $::env(FLOW_SDC) {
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
proc protect_pad_paths {} {
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] eq "SIGNAL"} {
            [$term getNet] setDoNotTouch 1
        }
    }
    set stages [get_cells $::env(KEEP_INSTANCES)]
    set_dont_touch $stages
    foreach inst $stages {
        foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $net setDoNotTouch 1
            }
        }
    }
}
