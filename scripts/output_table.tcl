# Output window of the DAQ link against the forwarded tx_clk

source [file join [file dirname [info script]] load_layout.tcl]

set window 1.5

# The table measures the window itself, so the clock uncertainty is left
# out and the outputs count from the falling edge of tx_clk at its pin.
set outputs [get_ports [list tx_data* tx_valid]]
set_clock_uncertainty 0 [all_clocks]
set_output_delay -clock tx_clk -clock_fall 0 $outputs

# One path per output and edge
proc worst_slack {port side transition} {
    set ends [find_timing_paths -${transition}_to [get_ports $port] -path_delay $side]
    if {[llength $ends] != 1} { error "$port has [llength $ends] $side paths ending in a $transition" }
    return [get_property [lindex $ends 0] slack]
}

set rows {}
set failed 0
set earliest {}
set latest {}
foreach port [lsort -dictionary [lmap one $outputs { get_full_name $one }]] {
    foreach transition {rise fall} {
        set latest_change [expr {-[worst_slack $port max $transition]}]
        set earliest_change [worst_slack $port min $transition]
        set result [expr {$earliest_change >= -$window && $latest_change <= $window ? "pass" : "FAIL"}]
        if {$result ne "pass"} { set failed 1 }
        lappend earliest $earliest_change
        lappend latest $latest_change
        lappend rows [list $corner $port $transition [format_ns $earliest_change] [format_ns $latest_change] $result]
    }
}
if {[llength $rows] == 0} { error "no DAQ outputs" }

# tx_clk at its pin
set clock [sta::find_clock tx_clk]
lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise_edge fall_edge
set period [sta::time_sta_ui [$clock period]]
lassign [arrival_of [arrivals [get_ports tx_clk]] tx_clk rise rise tx_clk] rise_early rise_late
lassign [arrival_of [arrivals [get_ports tx_clk]] tx_clk fall fall tx_clk] fall_early fall_late
set rise_at [expr {($rise_early + $rise_late) / 2}]
set fall_at [expr {($fall_early + $fall_late) / 2 - $period}]
set low_time [expr {$rise_at - $fall_at}]
set high_time [expr {$period - $low_time}]

# The DAQ samples on the rising edge of tx_clk, half a period from the
# falling edge that the window is centred on: 3.5 ns each side at 10 ns,
# 3.0 ns at 9.0 ns.
set daq_margin [format %.3f [expr {$period / 2 - $window}]]

# DAQ capture on the rising edge
set setup_margin [expr {$low_time - [tcl::mathfunc::max {*}$latest]}]
set hold_margin [expr {$high_time + [tcl::mathfunc::min {*}$earliest]}]
foreach margin [list $setup_margin $hold_margin] {
    if {$margin < $daq_margin} { set failed 1 }
}

# Tables
set stem $table_dir/output_table_$corner
set csv [open $stem.csv w]
puts $csv "corner,output,edge,earliest_change_ns,latest_change_ns,result"
foreach row $rows { puts $csv [join $row ,] }
close $csv

set text [open $stem.txt w]
puts $text "DAQ outputs at $corner, tx_clk period [format_ns $period] ns ([file tail $layout], parasitics $parasitics, 5% derates, 10 pF)"
puts $text "change = output edge at its pin minus the falling edge of tx_clk at its pin, window +-$window ns"
puts $text "input nets, clk_core included: the pad's Liberty pin capacitance and the wires read, $port_nets"
puts $text ""
puts $text [format "%-6s %-12s %-5s %10s %10s  %s" corner output edge earliest latest result]
foreach row $rows { puts $text [format "%-6s %-12s %-5s %10s %10s  %s" {*}$row] }
puts $text ""
puts $text [format "tx_clk at its pin: high %s ns, low %s ns (mean of early and late edges)" [format_ns $high_time] [format_ns $low_time]]
puts $text [format "DAQ margin before its rising edge: %s ns, after it: %s ns (at least %s)" \
    [format_ns $setup_margin] [format_ns $hold_margin] $daq_margin]
close $text

puts [read [set handle [open $stem.txt]]][close $handle]
puts "rows: $stem.csv"
if {$failed} {
    puts "output table: FAIL"
    exit 1
}
puts "output table: pass"
