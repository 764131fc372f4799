# Procedures that the timing models and their read-back share

# The timing model as the one cell of a board, whose ports carry the names
# of the abstract's signal pins, so that the chip's own constraints apply
# unchanged. Returns the pins of the abstract that the model lacks.
proc load_model_board {top library board sdc} {
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        error "no abstract of $top is loaded"
    }
    set buses {}
    set directions {}
    set missing {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        if {[llength [get_lib_pins -quiet $library/$top/$pin]] == 0} {
            lappend missing $pin
        }
        set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
        if {[regexp {^(\S+)\[(\d+)\]$} $pin -> bus bit]} {
            dict lappend buses $bus $bit
            dict set directions $bus $direction
        } else {
            dict set buses $pin {}
            dict set directions $pin $direction
        }
    }

    set file [open $board w]
    puts $file "module ${top}_board ([join [dict keys $buses] {, }]);"
    dict for {bus bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $file "  [dict get $directions $bus] $range$bus;"
    }
    puts $file "  $top u_chip ([join [lmap bus [dict keys $buses] { format ".%s(%s)" $bus $bus }] {, }]);"
    puts $file "endmodule"
    close $file

    read_verilog $board
    link_design ${top}_board
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    return $missing
}

# The board clock that captures a receive port (rx_data2[1] on rx_clk2)
proc receive_clock {port} {
    if {![regexp {^rx_(?:data|frame)(\d+)} $port -> index]} {
        error "$port is no receive port"
    }
    return rx_clk$index
}
