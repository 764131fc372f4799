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

proc check_constraints {report} {
    utl::teeStringBegin
    check_setup -verbose
    set text [utl::teeStringEnd]
    set file [open $report w]
    puts $file $text
    close $file
    if {[string trim $text] ne ""} {
        utl::error FLW 2 "check_setup found gaps in the constraints, see $report"
    }
}
