# Clock skew and insertion delay from each clock pad to its flops

source [file join [file dirname [info script]] load_layout.tcl]

# Skew limit and insertion limit of each clock, in ns
set targets {
    clk_core {0.6 3.5}
    rx_clk0  {0.5 3.5}
    rx_clk1  {0.5 3.5}
    rx_clk2  {0.5 3.5}
    rx_clk3  {0.5 3.5}
}

# Sinks are flop clock pins. Macros and clock gates are reported apart, since
# the tree builder does not balance them with the flops.
set flop_clocks {}
set macro_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $srams} {
        lappend macro_clocks $pin
    } else {
        lappend flop_clocks $pin
    }
}

# Insertion of one clock pin: the late arrival of its rising edge, from the
# late arrival of the port edge that makes it at the pad's own pin
proc insertion {pin clock at_pad} {
    set found [arrivals $pin]
    set times {}
    foreach edge {rise fall} {
        if {![dict exists $found [list $clock $edge]]} continue
        set late [lindex [dict get $found [list $clock $edge] rise] 1]
        if {$late eq "---"} continue
        set pad_late [lindex [arrival_of $at_pad $clock $edge $edge $clock] 1]
        lappend times [expr {$late - $pad_late}]
    }
    return $times
}

set rows {}
set failed 0
dict for {clock limits} $targets {
    lassign $limits skew_limit insertion_limit
    set at_pad [arrivals [pad_pin $clock]]
    set flops {}
    foreach pin $flop_clocks {
        foreach time [insertion $pin $clock $at_pad] { lappend flops $time }
    }
    if {[llength $flops] == 0} { error "$clock reaches no flop" }
    set macros {}
    foreach pin $macro_clocks {
        foreach time [insertion $pin $clock $at_pad] { lappend macros $time }
    }
    set earliest [tcl::mathfunc::min {*}$flops]
    set latest [tcl::mathfunc::max {*}$flops]
    set skew [expr {$latest - $earliest}]
    set result [expr {$skew <= $skew_limit && $latest <= $insertion_limit ? "pass" : "FAIL"}]
    if {$result ne "pass"} { set failed 1 }
    set macro_range [expr {[llength $macros] ? "[format_ns [tcl::mathfunc::min {*}$macros]] to [format_ns [tcl::mathfunc::max {*}$macros]]" : "none"}]
    lappend rows [list $corner $clock [llength $flops] [format_ns $earliest] [format_ns $latest] \
        [format_ns $skew] $skew_limit $insertion_limit $result $macro_range]
}

# Tables
set stem $table_dir/clock_tree_$corner
set csv [open $stem.csv w]
puts $csv "corner,clock,flops,earliest_ns,latest_ns,skew_ns,skew_limit_ns,insertion_limit_ns,result,macro_pins_ns"
foreach row $rows { puts $csv [join $row ,] }
close $csv

set text [open $stem.txt w]
puts $text "Clock trees at $corner ([file tail $layout], parasitics $parasitics, late arrivals)"
puts $text "insertion = flop clock pin against the clock's own pad pin; falling-edge captures count from the falling edge"
puts $text ""
puts $text [format "%-6s %-9s %6s %9s %9s %7s %6s %6s  %-6s %s" corner clock flops earliest latest skew limit insert result "SRAM clock pins"]
foreach row $rows { puts $text [format "%-6s %-9s %6s %9s %9s %7s %6s %6s  %-6s %s" {*}$row] }
close $text

puts [read [set handle [open $stem.txt]]][close $handle]
puts "rows: $stem.csv"
if {$failed} {
    puts "clock trees: FAIL"
    exit 1
}
puts "clock trees: pass"
