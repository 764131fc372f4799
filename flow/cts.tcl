# Clock trees, then timing repair at both corners and in both modes

set timing_corners {slow fast}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 7_stitch
read_modes
protect_pad_paths
set_dont_use $::env(LAYOUT_DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]

# Balancing stages in one row
#
# Placement pulls the last cells of the clk_core stage toward the thousands
# of sinks on its output, and the stage then drives long wires with its
# small cells (about 0.4 ns lost at slow). Each stage is set out in one row
# from its first gate, in signal order, before the tree is built.
proc stage_in_order {stage} {
    set cells [lmap inst [get_cells $stage.*] { sta::sta_to_db_inst $inst }]
    set ties [lsort [lmap inst $cells { expr {[string match sg13g2_tie* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
    set gates [lmap inst $cells { expr {[string match sg13g2_tie* [[$inst getMaster] getName]] ? [continue] : $inst} }]
    set ordered {}
    foreach gate $gates {
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [[driver_of [$iterm getNet]] getInst] ni $cells} { set first $gate }
        }
    }
    if {![info exists first]} {
        utl::error FLW 70 "balancing stage $stage has no gate driven from outside it"
    }
    set gate $first
    while {$gate ne ""} {
        lappend ordered $gate
        set output ""
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        set gate ""
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [$load getInst] in $gates} { set gate [$load getInst] }
        }
    }
    if {[llength $ordered] != [llength $gates]} {
        utl::error FLW 77 "balancing stage $stage is not one chain of gates"
    }
    return [concat $ties $ordered]
}

#
# A receive stage's last gate is a NOR, whose slow rising output is what
# balances the pad, and its delay follows the wire that it drives. Those
# stages end next to their loads (the two capture flops or the clock mux),
# and the pad drives the longer wire to the first gate instead.
foreach stage [lsort -unique [lmap inst [get_cells $::env(KEEP_INSTANCES)] { lindex [split [get_full_name $inst] .] 0 }]] {
    set cells [stage_in_order $stage]
    set ties [llength [lsearch -all -glob [lmap inst $cells { [$inst getMaster] getName }] sg13g2_tie*]]
    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    if {$stage in $::env(TREE_ROOT_STAGES)} {
        lassign [[lindex $cells $ties] getLocation] x y
    } else {
        set loads {}
        foreach iterm [[$block findNet $stage.out] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getLocation] }
        }
        if {[llength $loads] == 0} {
            utl::error FLW 82 "balancing stage $stage drives nothing"
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]) - $width}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads])}]
    }
    foreach inst $cells {
        $inst setLocation $x $y
        incr x [[$inst getMaster] getWidth]
    }
}
detailed_placement

# Output leaf
#
# The tx_data and tx_valid flops and the tx_clk inverter hang on one branch
# of their own, so the output window sees the tree only below its root
# buffer. The fanout limit of 8 keeps a single buffer from driving all 18
# pins, so the branch root drives three leaf buffers of 6 pins each, split by
# height along the east pads. The branch is dont_touch, and the tree builder
# balances the rest of the tree against its delay.
proc source_flop {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            utl::error FLW 71 "[$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            return $inst
        }
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $inst
        }
    }
}

proc pad_of {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 75 "port $port has no pad"
}

set sinks {}
foreach port [lmap port [get_ports {tx_data* tx_valid tx_clk}] { get_full_name $port }] {
    set net [[[pad_of $port] findITerm c2p] getNet]
    if {$port eq "tx_clk"} {
        set flop [[driver_of $net] getInst]
        if {![string match sg13g2_inv_* [[$flop getMaster] getName]]} {
            utl::error FLW 72 "tx_clk comes from [$flop getName], not from an inverter"
        }
        set iterm [$flop findITerm A]
    } else {
        set flop [source_flop $net]
        if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
            utl::error FLW 73 "$port comes from [$flop getName], not from a flop"
        }
        set iterm [$flop findITerm CLK]
    }
    lassign [$flop getLocation] x y
    lappend sinks [list $y $x $iterm]
}
set sinks [lsort -integer -index 0 $sinks]
set clock_net [[lindex $sinks 0 2] getNet]
foreach sink $sinks {
    if {[[lindex $sink 2] getNet] ne $clock_net} {
        utl::error FLW 74 "the output flops and the tx_clk inverter are not on one clock net"
    }
}

# The buffer and its output net get different names, since a netlist reader
# refuses a cell and a net of one name.
proc clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
    set output [odb::dbNet_create $::block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::tx_branch $inst $output
    return $output
}

set tx_branch {}
set leaves $::env(TX_LEAVES)
set per_leaf [expr {([llength $sinks] + $leaves - 1) / $leaves}]
set xs [lmap sink $sinks { lindex $sink 1 }]
set ys [lmap sink $sinks { lindex $sink 0 }]
set root_net [clock_buffer tx_clock_root $::env(TX_ROOT_BUFFER) \
    [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}] $clock_net]
for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set group [lrange $sinks [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 0 }]
    set leaf_net [clock_buffer tx_clock_leaf_$leaf $::env(TX_LEAF_BUFFER) \
        [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}] $root_net]
    foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $leaf_net
    }
}
foreach object $tx_branch {
    $object setDoNotTouch 1
}
detailed_placement

# Trees
#
# The tree builder follows clk_core through the receive clock muxes whatever
# their select, so it builds one tree. The receive flops hang below their
# muxes and are balanced against the core flops, as shift needs, and each
# receive tree below its mux is balanced in itself for its board clock.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(LAYOUT_CTS_ARGS)
report_cts -out_file $report_dir/8_cts_tree.txt

# The tree builder can leave a clock of ten registers or fewer with no
# buffer, which sign-off refuses: such a net gets one.
set bare {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        set pin CLK
    } elseif {$master eq "sg13g2_dllrq_1"} {
        set pin GATE_N
    } else {
        continue
    }
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![regexp {^sg13g2_(buf_|inv_|slgcp_)} [[[$iterm getInst] getMaster] getName]]} {
            lappend bare [$net getName]
        }
    }
}
foreach net [lsort -unique $bare] {
    insert_buffer -buffer_cell $::env(TX_LEAF_BUFFER) -net $net -buffer_name clkbuf_bare -net_name clknet_bare
    utl::warn FLW 76 "clock net $net had no tree and got one buffer"
}

# Constraints again, now that port budgets can count from the built tree
set ::clock_tree_built 1
read_modes
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Repair: setup, then hold with a margin, at both corners of both modes
estimate_parasitics -placement
timing_summary $report_dir/8_cts_before_timing.txt
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
check_placement -verbose -report_file_name $report_dir/8_cts_placement.txt

estimate_parasitics -placement
stage_reports 8_cts
save_stage 8_cts
