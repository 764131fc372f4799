# Capture flops and receive trees: the timer's figures at slow and the tree trim

# {early late} of one transition at a pin from one edge of a clock at slow,
# or an empty list where the timer has none
proc edge_times {pin clock edge transition} {
    set text [quiet_text [list report_arrival -scene slow -digits 6 [get_pins $pin]]]
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name mark rise_early rise_late fall_early fall_late]
            && $name eq $clock && ($mark eq "^") == ($edge eq "rise")} {
            set pair [expr {$transition eq "rise" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
            if {"---" in $pair} { return {} }
            return $pair
        }
    }
    return {}
}
proc edge_arrival {pin clock edge transition} {
    set pair [edge_times $pin $clock $edge $transition]
    if {$pair eq ""} {
        utl::error FLW 83 "$pin has no $transition arrival from the $edge edge of $clock"
    }
    return $pair
}

# Capture flops of a port, each with the pad of its data input
proc capture_flops {port} {
    set flops {}
    foreach {stage pad} [list u_balance_rx_frame$port u_pad_rx_frame$port/pad \
                             u_balance_rx_data${port}_0 u_pad_rx_data${port}_0/pad u_balance_rx_data${port}_1 u_pad_rx_data${port}_1/pad \
                             u_balance_rx_data${port}_2 u_pad_rx_data${port}_2/pad u_balance_rx_data${port}_3 u_pad_rx_data${port}_3/pad] {
        foreach iterm [[$::block findNet $stage.out] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend flops [[$iterm getInst] getName] $pad
            }
        }
    }
    if {[llength $flops] != 20} {
        utl::error FLW 89 "port $port has [expr {[llength $flops] / 2}] capture flop and edge pairs, not 10"
    }
    return $flops
}

# Register clock pins of a clock in func, each with the clock edge that makes
# its active edge. Macros and clock gates are no sinks of the tree.
proc clock_sinks {clock} {
    set sinks {}
    foreach {edge option} {rise -rise_clock fall -fall_clock} {
        foreach pin [all_registers $option [get_clocks $clock] -clock_pins] {
            set cell [$pin instance]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
            set gate 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $output]} { set gate 1 }
            }
            if {!$gate} {
                dict set sinks [get_full_name $pin] $edge
            }
        }
    }
    return $sinks
}

# Largest distance of a capture flop's clock arrival from the mean over the
# clock's sinks. As in sign-off's check, each arrival lies midway between
# early and late and counts from its own clock edge.
proc clock_distance {sinks port} {
    set clock rx_clk$port
    set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set arrivals {}
    dict for {pin edge} $sinks {
        set pair [edge_times $pin $clock $edge rise]
        if {$pair eq ""} {
            set pair [edge_arrival $pin $clock $edge fall]
        }
        dict set arrivals $pin [expr {[tcl::mathop::+ {*}$pair] / 2.0 - ($edge eq "fall" ? $half_period : 0.0)}]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set distance 0.0
    foreach {flop pad} [capture_flops $port] {
        set arrival [dict get $arrivals [get_full_name [get_pins $flop/CLK]]]
        set distance [expr {max($distance, abs($arrival - $mean))}]
    }
    return $distance
}

# Receive tree trim
#
# Sign-off's clock check follows the mean arrival of the whole receive tree,
# and the tree builder's second level changes with the placement (four to
# six buffers under the first buffer, with three to seven loads each), which
# moved a port's mean by up to 25 ps between two netlists with the capture
# branch held. Each port's second-level buffers are sized one step at a time,
# the step that brings the capture flops' distance from the mean nearest
# RX_TREE_DISTANCE (sign-off's figure, less the timer's offset) first, until
# no step brings it nearer. It runs on the global routes and again on the
# extracted wires of the last stage, whose capture trim starts from it.
proc tree_mids {port} {
    set mux [[ord::get_db_block] findInst u_core.u_clocks.u_rx_clock_mux$port.u_cell]
    set mids {}
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
        set first [$iterm getInst]
        if {![$iterm isInputSignal] || [string match rx_capture_clock* [$first getName]]} continue
        foreach load [[[$first findITerm X] getNet] getITerms] {
            if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                lappend mids [[$load getInst] getName]
            }
        }
    }
    return [lsort $mids]
}

proc tree_trim {report} {
    set block [ord::get_db_block]
    set tree_report [open $report w]
    puts $tree_report "Receive tree trim at slow: the capture flops' distance from their clock's mean arrival, ns, timed and"
    puts $tree_report "with $::env(CAPTURE_CLOCK_OFFSET) added, against RX_TREE_DISTANCE $::env(RX_TREE_DISTANCE), and the second-level buffers resized"
    set tree_trims {}
    set target [expr {$::env(RX_TREE_DISTANCE) - $::env(CAPTURE_CLOCK_OFFSET)}]
    set sizes $::env(RX_TREE_TRIM_CELLS)
    foreach port {0 1 2 3} {
        set sinks [clock_sinks rx_clk$port]
        set mids [tree_mids $port]
        set start [clock_distance $sinks $port]
        set error [expr {abs($start - $target)}]
        while {1} {
            set best ""
            foreach mid $mids {
                set master [[[$block findInst $mid] getMaster] getName]
                set index [lsearch -exact $sizes $master]
                foreach step {-1 1} {
                    set other [lindex $sizes [expr {$index + $step}]]
                    if {$index < 0 || $index + $step < 0 || $other eq ""} continue
                    replace_cell $mid $other
                    set moved [expr {abs([clock_distance $sinks $port] - $target)}]
                    replace_cell $mid $master
                    if {$moved < $error - 0.0005 && ($best eq "" || $moved < [lindex $best 2])} {
                        set best [list $mid $other $moved]
                    }
                }
            }
            if {$best eq ""} break
            lassign $best mid other error
            replace_cell $mid $other
            dict set tree_trims $mid $other
        }
        set end [clock_distance $sinks $port]
        puts $tree_report [format "port %d: %d second-level buffers, distance %.3f before and %.3f after, %s" $port [llength $mids] \
            [expr {$start + $::env(CAPTURE_CLOCK_OFFSET)}] [expr {$end + $::env(CAPTURE_CLOCK_OFFSET)}] \
            [join [lmap mid $mids { format "%s %s" $mid [[[$block findInst $mid] getMaster] getName] }] ", "]]
    }
    close $tree_report
    return $tree_trims
}
