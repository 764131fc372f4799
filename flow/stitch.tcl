# Scan chains, stitched by location on the placed design

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 6_dplace
read_constraints
protect_pad_paths
set_dont_use $::env(LAYOUT_DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Clock domains
#
# Each flop's clock pin is traced back through buffers, inverters and clock
# gates to the root of its tree: a receive clock mux (port N) or the
# balancing stage behind the clk_core pad. An odd count of inverters on the
# way makes it a falling-edge flop.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            utl::error FLW 60 "the clock of [$inst getName] has no root"
        }
        set source [$driver getInst]
        set name [$source getName]
        set master [[$source getMaster] getName]
        if {[regexp {u_rx_clock_mux(\d+)\.} $name -> port]} {
            return [list rx$port $inverted]
        }
        if {[lindex [split $name .] 0] in $::env(TREE_ROOT_STAGES)} {
            return [list core $inverted]
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$source findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$source findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$source findITerm CLK] getNet]
        } else {
            utl::error FLW 61 "the clock of [$inst getName] passes $name ($master)"
        }
    }
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    lassign [clock_root $inst] root inverted
    set key $root
    if {$inverted} {
        set key ${root}_fall
    }
    lappend domain($key) $inst
}
if {[info exists domain(core_fall)]} {
    utl::error FLW 62 "[llength $domain(core_fall)] clk_core flops capture on the falling edge, and no chain has a place for them"
}
for {set port 0} {$port < $chains} {incr port} {
    foreach key [list rx$port rx${port}_fall] {
        if {![info exists domain($key)]} {
            utl::error FLW 63 "port $port has no flops in domain $key"
        }
    }
    foreach inst $domain(rx${port}_fall) {
        if {![string match u_core.u_rx$port.fall_* [$inst getName]]} {
            utl::error FLW 64 "[$inst getName] captures on the falling edge of rx_clk$port but is no capture flop"
        }
    }
}

# Synchronizers
#
# A first stage goes into its chain right before the flop that it feeds, so
# its output reaches that flop alone, on D and on the scan input, and no
# chain can end on it.
proc data_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
foreach inst $flops {
    set follower($inst) ""
}
foreach inst $flops {
    if {![regexp {\.stage(\[\d+\])?\$} [$inst getName]]} {
        continue
    }
    set next ""
    foreach load [data_loads [[$inst findITerm Q] getNet]] {
        if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
            set next [$load getInst]
        }
    }
    if {$next eq ""} {
        utl::error FLW 65 "synchronizer stage [$inst getName] feeds no second stage"
    }
    set follower($inst) $next
    set second($next) 1
}

# Units of a domain: a flop alone, or a first stage with its second stage
proc units_of {insts} {
    set units {}
    foreach inst $insts {
        if {[info exists ::second($inst)]} {
            continue
        }
        set unit [list $inst]
        if {$::follower($inst) ne ""} {
            lappend unit $::follower($inst)
        }
        lappend units [list {*}[center_of $inst] $unit]
    }
    return $units
}

# Serpentine order: upright strips from west to east, walked down and up in
# turn, with the strip width that makes the walk shortest for an even spread
# of the units over their bounding box
proc serpentine {units} {
    if {[llength $units] < 2} {
        return $units
    }
    set xs [lmap unit $units { lindex $unit 0 }]
    set ys [lmap unit $units { lindex $unit 1 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
    set strip [expr {max(sqrt(3.0 * $width * $height / [llength $units]), 10.0 * $::dbu)}]
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set index [expr {int(($x - $x0) / $strip)}]
        set along [expr {$index % 2 ? $y : -$y}]
        lappend keyed [list $index $along $unit]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# Quarters of clk_core, by height, port 0's band at the top
set core_units [lsort -integer -decreasing -index 1 [units_of $domain(core)]]
set core_flops [llength $domain(core)]
set quarters {}
set quarter {}
set count 0
set chain 0
foreach unit $core_units {
    lappend quarter $unit
    incr count [llength [lindex $unit 2]]
    if {$chain < $chains - 1 && $count >= ($chain + 1) * $core_flops / double($chains)} {
        lappend quarters $quarter
        set quarter {}
        incr chain
    }
}
lappend quarters $quarter

# A lockup latch and its tie cell for one chain
proc lockup_latch {chain clock_net at} {
    set latch [odb::dbInst_create $::block [$::db findMaster sg13g2_dllrq_1] u_scan_lockup_$chain]
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] u_scan_lockup_${chain}_tie]
    set high [odb::dbNet_create $::block u_scan_lockup_${chain}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm Q] connect [odb::dbNet_create $::block u_scan_lockup_${chain}_q]
    foreach inst [list $latch $tie] {
        $inst setLocation {*}$at
        $inst setPlacementStatus PLACED
    }
    return $latch
}

proc pad_net {port pin} {
    set pad [$::block findInst u_pad_${port}]
    if {$pad eq "NULL"} {
        utl::error FLW 66 "no pad u_pad_${port}"
    }
    return [[$pad findITerm $pin] getNet]
}

# Chains
#
# Chain N: scan_in[N], port N's falling-edge capture flops, the rest of port
# N's rx_clkN domain, a lockup latch, a quarter of the clk_core flops and
# scan_out[N]. In shift every clock comes from clk_core, so the falling-edge
# flops go first (a falling-edge flop after a rising-edge one would take its
# bit in the same cycle) and the latch, transparent while rx_clkN is low,
# holds the last receive bit for half a cycle against the skew between the
# receive tree and the core tree.
set report [open $report_dir/scan_chains.txt w]
puts $report "# chain position clock instance"
set lockups {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order {}
    foreach unit [serpentine [units_of $domain(rx${chain}_fall)]] {
        foreach inst [lindex $unit 2] {
            lappend order $inst "fall_rx_clk$chain"
        }
    }
    foreach unit [serpentine [units_of $domain(rx$chain)]] {
        foreach inst [lindex $unit 2] {
            lappend order $inst "rx_clk$chain"
        }
    }
    set handover [expr {[llength $order] / 2}]

    # The first core flop takes the latch's output on its scan input, so it
    # must not be a synchronizer's first stage
    set core [serpentine [lindex $quarters $chain]]
    set first [lsearch -exact [lmap unit $core { llength [lindex $unit 2] }] 1]
    if {$first < 0} {
        utl::error FLW 67 "quarter $chain of clk_core holds synchronizers alone"
    }
    set core [linsert [lreplace $core $first $first] 0 [lindex $core $first]]

    # The pad shows the chain's last flop in normal operation too, into the
    # board's 10 pF, so the chain ends on a spare flop of its quarter, which
    # holds still. The one that adds the least wire between the last flop
    # and the pad is taken.
    lassign [center_of [$::block findInst u_pad_scan_out_$chain]] pad_x pad_y
    set spare -1
    set added 0
    set index 0
    foreach unit $core {
        set inst [lindex $unit 2 0]
        if {$index > 0 && [string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
            lassign $unit x y
            lassign [lindex $core end] last_x last_y
            set wire [expr {abs($x - $last_x) + abs($y - $last_y) + abs($x - $pad_x) + abs($y - $pad_y)}]
            if {$spare < 0 || $wire < $added} {
                set spare $index
                set added $wire
            }
        }
        incr index
    }
    if {$spare < 0} {
        utl::error FLW 68 "quarter $chain of clk_core holds no spare flop to end its chain on"
    }
    set core [linsert [lreplace $core $spare $spare] end [lindex $core $spare]]
    foreach unit $core {
        foreach inst [lindex $unit 2] {
            lappend order $inst clk_core
        }
    }

    set previous [pad_net scan_in_$chain p2c]
    set position 0
    foreach {inst clock} $order {
        if {$position == $handover} {
            set last [lindex $order [expr {2 * $handover - 2}]]
            set clock_net [[[$::block findInst u_core.u_clocks.u_rx_clock_mux$chain.u_cell] findITerm X] getNet]
            set latch [lockup_latch $chain $clock_net [$last getLocation]]
            [$latch findITerm D] connect $previous
            set previous [[$latch findITerm Q] getNet]
            lappend lockups [$latch getName]
            puts $report "# lockup latch [$latch getName] between positions [expr {$position - 1}] and $position"
        }
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $report "$chain $position $clock [string map {\\ {}} [$inst getName]]"
        incr position
    }

    # The RTL ties scan_out low. The pad now shows the chain's last flop.
    set out [$::block findInst u_pad_scan_out_$chain]
    set tied [[$out findITerm c2p] getNet]
    [$out findITerm c2p] disconnect
    [$out findITerm c2p] connect $previous
    lappend tie_nets $tied
    set length($chain) $position
}
close $report

# Tie cells and buffers that drove only the scan outputs
foreach net [lsort -unique $tie_nets] {
    while {$net ne "NULL" && [llength [data_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input "NULL"
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set input [[$inst findITerm A] getNet]
        } elseif {![regexp {^sg13g2_tie(lo|hi)$} $master]} {
            break
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Long scan wires, such as those to the south pads, get buffers
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose -report_file_name $report_dir/7_stitch_placement.txt

set file [open $report_dir/7_stitch.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $file "chain $chain: $length($chain) flops"
}
puts $file "lockup latches: [join $lockups {, }]"
close $file

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_stitch_electrical.txt
save_stage 7_stitch
