# Per-port skew of the receive capture flops against the specification's spread

source [file join [file dirname [info script]] load_layout.tcl]

set spread_limit 0.6
set register_data [lmap pin [all_registers -edge_triggered -data_pins] { get_full_name $pin }]
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clocks [get_full_name [$pin instance]] $pin
}

# Port-net totals of the layout flow's own extraction, where its SPEF is given
set flow_totals {}
if {[info exists ::env(EVB_FLOW_SPEF)] && $::env(EVB_FLOW_SPEF) ne ""} {
    set wanted [lmap one [get_ports [list rx_data* rx_frame* rx_clk*]] { get_full_name $one }]
    set codes {}
    set unit 1.0
    set handle [open [existing $::env(EVB_FLOW_SPEF)]]
    while {[gets $handle line] >= 0} {
        if {![string match {\**} $line]} continue
        if {[regexp {^\*C_UNIT ([0-9.]+) PF$} $line -> unit]} continue
        if {[regexp {^\*([0-9]+) (\S+)$} $line -> code name] && $name in $wanted} {
            dict set codes *$code $name
        } elseif {[regexp {^\*D_NET (\S+) ([0-9.eE+-]+)} $line -> code total] && [dict exists $codes $code]} {
            dict set flow_totals [dict get $codes $code] [expr {$total * $unit}]
        }
    }
    close $handle
    foreach name $wanted {
        if {![dict exists $flow_totals $name]} { error "$::env(EVB_FLOW_SPEF) has no net $name" }
    }
}

set rows {}
set summary {}
set nets {}
set bond_pad_names [lmap one $bond_pads { get_full_name $one }]
set failed 0
foreach port {0 1 2 3} {
    set clock rx_clk$port

    # Port nets and the edge at each pad pin
    foreach one [get_ports [list rx_data$port* rx_frame$port rx_clk$port]] {
        set name [get_full_name $one]
        set pad [pad_pin $name]
        set added [expr {$name in $bond_pad_names ? $bond_pad_capacitance : 0}]
        set flow_total [expr {[dict exists $flow_totals $name] ? [format %.3f [dict get $flow_totals $name]] : "-"}]
        lappend nets [list $corner $name [format %.3f [lindex [net_capacitance [get_nets $name] Pin] 1]] \
            [format %.3f [lindex [net_capacitance [get_nets $name] Wire] 1]] [format %.3f $added] $flow_total \
            [format_ns [get_property $pad slew_max_rise]] [format_ns [get_property $pad slew_max_fall]]]
    }
    set clock_pad [pad_pin $clock]
    set clock_at_pad [arrivals $clock_pad]
    set lows {}
    set highs {}
    set flops {}
    foreach data [get_ports [list rx_data$port* rx_frame$port]] {
        set data_name [get_full_name $data]
        set data_at_pad [arrivals [pad_pin $data_name]]
        set captures {}
        foreach pin [get_fanout -from $data -endpoints_only -flat] {
            if {[get_full_name $pin] in $register_data} { lappend captures $pin }
        }
        if {[llength $captures] == 0} { error "$data_name reaches no register" }

        foreach capture $captures {
            set flop [get_full_name [$capture instance]]
            if {![dict exists $register_clocks $flop]} { error "$flop has no clock pin" }
            set clock_at_flop [arrivals [dict get $register_clocks $flop]]

            # The active edge at every flop clock pin of this library is a rise,
            # so the port edge that makes it names the capture.
            set edges {}
            foreach edge {rise fall} {
                if {[catch {arrival_of $clock_at_flop $clock $edge rise $flop}] == 0} { lappend edges $edge }
            }
            if {[llength $edges] != 1} { error "$flop is clocked by [llength $edges] edges of $clock" }
            set edge [lindex $edges 0]
            lassign [arrival_of $clock_at_flop $clock $edge rise $flop] clock_early clock_late
            lassign [arrival_of $clock_at_pad $clock $edge $edge $clock] pad_early pad_late
            set clock_early [expr {$clock_early - $pad_early}]
            set clock_late [expr {$clock_late - $pad_late}]

            foreach transition {rise fall} {
                lassign [arrival_of [arrivals $capture] $clock rise $transition [get_full_name $capture]] data_early data_late
                lassign [arrival_of $data_at_pad $clock rise $transition $data_name] pad_early pad_late
                set data_early [expr {$data_early - $pad_early}]
                set data_late [expr {$data_late - $pad_late}]
                set low [expr {$data_early - $clock_late}]
                set high [expr {$data_late - $clock_early}]
                lappend lows $low
                lappend highs $high
                lappend rows [list $corner $port $flop $edge $data_name $transition \
                    [format_ns $data_early] [format_ns $data_late] [format_ns $clock_early] [format_ns $clock_late] \
                    [format_ns $low] [format_ns $high]]
            }
            lappend flops $flop
        }
    }
    set spread [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
    set result [expr {$spread <= $spread_limit ? "pass" : "FAIL"}]
    if {$result ne "pass"} { set failed 1 }
    lappend summary [list $corner $port [llength [lsort -unique $flops]] \
        [format_ns [tcl::mathfunc::min {*}$lows]] [format_ns [tcl::mathfunc::max {*}$highs]] \
        [format_ns $spread] $spread_limit $result]
}

# Tables
set stem $table_dir/port_skew_$corner
set csv [open $stem.csv w]
puts $csv "corner,port,flop,capture_edge,data_port,data_edge,data_early_ns,data_late_ns,clock_early_ns,clock_late_ns,skew_low_ns,skew_high_ns"
foreach row $rows { puts $csv [join $row ,] }
close $csv
set csv [open ${stem}_nets.csv w]
puts $csv "corner,net,pad_pin_pf,wires_pf,bond_pad_pf,flow_extraction_pf,edge_rise_ns,edge_fall_ns"
foreach row $nets { puts $csv [join $row ,] }
close $csv

set text [open $stem.txt w]
puts $text "Per-port skew at $corner ([file tail $layout], parasitics $parasitics, 5% derates)"
puts $text "skew = data pad-to-D minus clock pad-to-CK; low = early data against late clock, high = late data against early clock"
puts $text "port nets: the pad's Liberty pin capacitance and the wires read, $port_nets"
puts $text ""
puts $text [format "%-6s %-5s %6s %10s %10s %10s %8s  %s" corner port flops "low (ns)" "high (ns)" "spread" limit result]
foreach row $summary { puts $text [format "%-6s %-5s %6s %10s %10s %10s %8s  %s" {*}$row] }
puts $text ""
puts $text "Port nets in pF (pad pin at its largest, wires as read, of which bond pad, layout flow's extraction)"
puts $text "and the board edge at the pad pin in ns (10 to 90%, late)"
puts $text ""
puts $text [format "%-6s %-12s %8s %8s %8s %8s %8s %8s" corner net "pad pin" wires "bond pad" "flow" "rise" "fall"]
foreach row $nets { puts $text [format "%-6s %-12s %8s %8s %8s %8s %8s %8s" {*}$row] }
close $text

puts [read [set handle [open $stem.txt]]][close $handle]
puts "rows: $stem.csv"
if {$failed} {
    puts "port skew: FAIL"
    exit 1
}
puts "port skew: pass"
