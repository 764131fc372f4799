# Clock trees, then timing repair at both corners and in both modes

set timing_corners {slow fast}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 7_stitch
read_modes
protect_pad_paths
set_dont_use $::env(LAYOUT_DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FLOW_SCRIPTS)/strip.tcl
set strip [strip_plan]

# The clk_core stage in one row
#
# Placement pulls the last cells of the clk_core stage toward the thousands
# of sinks on its output, and the stage then drives long wires with its
# small cells (about 0.4 ns lost at slow). The stage is set out in one row
# from its first gate, in signal order, before the tree is built. The
# receive stages were fixed in the receive strip before placement.
proc place_row {cells x y} {
    foreach inst $cells {
        $inst setLocation $x $y
        incr x [[$inst getMaster] getWidth]
    }
    return $x
}
foreach stage $::env(TREE_ROOT_STAGES) {
    set cells [strip_stage_order $stage]
    lassign [[lindex $cells [llength [lsearch -all -glob [lmap inst $cells { [$inst getMaster] getName }] sg13g2_tie*]]] getLocation] x y
    place_row $cells $x $y
}

# Capture flops of each port, on its data and frame stages' outputs
set capture_flops {}
foreach port {0 1 2 3} {
    foreach stage [list u_balance_rx_frame$port u_balance_rx_data${port}_0 u_balance_rx_data${port}_1 \
                       u_balance_rx_data${port}_2 u_balance_rx_data${port}_3] {
        foreach iterm [[$block findNet $stage.out] getITerms] {
            if {[$iterm isInputSignal]} {
                dict lappend capture_flops $port [$iterm getInst]
            }
        }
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

# Capture branches, off the tree
#
# The capture clock's whole path from the pad counts twice in the per-port
# spread, through the derates, and a tree across the port's 170 sinks spends
# about 0.7 ns below the mux at slow. Each port's rising-edge capture flops
# and its falling-edge clock inverter are taken off the mux output while the
# tree is built, and then hang on a branch of their own at the mux output.
# The branch starts with a chain of CAPTURE_BUFFERS, which keeps the
# falling-edge flops within sign-off's 0.6 ns of their clock's mean arrival,
# and then splits into the inverter and a buffer for the rising-edge flops.
set capture_branches {}
set inverters {}
dict for {port flops} $capture_flops {
    set mux [$block findInst u_core.u_clocks.u_rx_clock_mux$port.u_cell]
    set root [[$mux findITerm X] getNet]
    set pins {}
    foreach flop $flops {
        set clock [[$flop findITerm CLK] getNet]
        if {$clock eq $root} {
            lappend pins [$flop findITerm CLK]
            continue
        }
        set inverter [[driver_of $clock] getInst]
        if {![string match sg13g2_inv_* [[$inverter getMaster] getName]] || [[$inverter findITerm A] getNet] ne $root} {
            utl::error FLW 88 "capture flop [$flop getName] is clocked neither by its mux nor by an inverter on it"
        }
        dict set inverters $port [$inverter findITerm A]
    }
    lappend pins [dict get $inverters $port]
    foreach pin $pins { $pin disconnect }
    dict set capture_branches $port [list $root $pins]
}

# Trees
#
# With the capture flops off, each receive tree is rooted at its mux output
# and spans its port's deserializer and queue write side. The tree builder
# follows clk_core through the muxes and hangs each mux's clk_core input at
# the level that balances the receive flops against the core flops in shift,
# which adds nothing to the board clock's path.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(LAYOUT_CTS_ARGS)
report_cts -out_file $report_dir/8_cts_tree.txt

# Each mux's clk_core input gets a buffer of its own where the tree builder
# hung it on a leaf with other loads, so that shift timing of one port does
# not move with another's wiring. It takes its site in the strip.
foreach port {0 1 2 3} {
    set pin [[$block findInst u_core.u_clocks.u_rx_clock_mux$port.u_cell] findITerm A1]
    if {[llength [[$pin getNet] getITerms]] > 2} {
        lassign [[$pin getInst] getLocation] x y
        insert_buffer -buffer_cell $::env(MUX_CORE_BUFFER) -load_pins [get_pins u_core.u_clocks.u_rx_clock_mux$port.u_cell/A1] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name rx_clock_mux${port}_core -net_name rx_clock_mux${port}_core
        set buffer [[driver_of [$pin getNet]] getInst]
        utl::info FLW 131 "port $port: mux clk_core input buffered by [$buffer getName]"
        strip_fill_site $strip $port rx_clock_mux${port}_core $buffer
    }
}

# First buffer of each receive tree
#
# The tree builder puts one buffer on each mux output. On ports whose queue
# write sides reach far east it puts that buffer at the mux and has it drive
# one trunk buffer at the sinks' centre (385 um east of the mux on port 3 in
# release 3.0's trials), which drives the branches back west and adds a
# level to the whole tree. The trunk's loads go onto the first buffer and
# the trunk is taken out, on every port that has one.
#
# The first buffer's cell and place set the edge at the mux output, where
# the capture branch starts, and the start of every tree path, so both are
# fixed: RX_FIRST_BUFFER on its site beside the mux. The tree builder's own
# choice followed the netlist (sg13g2_buf_8 on port 1 and the trunk's
# sg13g2_buf_16 on the others in release 4.0).
foreach port {0 1 2 3} {
    set mux [$block findInst u_core.u_clocks.u_rx_clock_mux$port.u_cell]
    set first {}
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend first [$iterm getInst]
        }
    }
    if {[llength $first] != 1 || ![string match sg13g2_buf_* [[[lindex $first 0] getMaster] getName]]} {
        utl::error FLW 129 "port $port: the tree builder put [llength $first] cells on the mux output, not one buffer"
    }
    set inst [lindex $first 0]
    set built_at [lmap value [$inst getLocation] { expr {$value / 1000.0} }]
    set built_master [[$inst getMaster] getName]

    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    set trunk [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$trunk getMaster] getName]]} {
        set trunk_master [[$trunk getMaster] getName]
        set trunk_net [[$trunk findITerm X] getNet]
        set moved 0
        foreach load [$trunk_net getITerms] {
            if {![$load isInputSignal]} continue
            $load disconnect
            $load connect $output
            incr moved
        }
        set trunk_at [lmap value [$trunk getLocation] { expr {$value / 1000.0} }]
        utl::info FLW 78 "port $port: trunk [$trunk getName] ($trunk_master, at $trunk_at) taken out under [$inst getName] (built at $built_at), $moved loads moved"
        odb::dbInst_destroy $trunk
        odb::dbNet_destroy $trunk_net
    }
    $inst swapMaster [$db findMaster $::env(RX_FIRST_BUFFER)]
    strip_fill_site $strip $port rx_tree_root$port $inst
    $inst setDoNotTouch 1
    set fanout 0
    foreach load [$output getITerms] {
        incr fanout [$load isInputSignal]
    }
    utl::info FLW 130 "port $port: first buffer [$inst getName] ($built_master at $built_at as built) now $::env(RX_FIRST_BUFFER) on its site, fanout $fanout"
}

# Receive tree cells
#
# Below the first buffer the tree builder picks each buffer's cell to level
# its own tree, and on two netlists of the same design it chose cells from
# sg13g2_buf_1 to sg13g2_buf_16 on the second level and moved each port's
# mean sink arrival by up to 55 ps, which sign-off's clock check takes in
# full. Each level of a receive tree takes one cell of RX_TREE_CELLS, the
# last for every deeper level, so the tree's delay follows its wires alone.
proc tree_levels {net level} {
    set counts {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set cells $::env(RX_TREE_CELLS)
        set master [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$::db findMaster $master]
        }
        dict incr counts $level
        dict for {deeper count} [tree_levels [[$inst findITerm X] getNet] [expr {$level + 1}]] {
            dict incr counts $deeper $count
        }
    }
    return $counts
}
foreach port {0 1 2 3} {
    set mux [$block findInst u_core.u_clocks.u_rx_clock_mux$port.u_cell]
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set first [$iterm getInst]
        }
    }
    set counts [tree_levels [[$first findITerm X] getNet] 0]
    utl::info FLW 132 "port $port: receive tree below the first buffer, buffers by level: [join [lmap {level count} $counts { list $count }] { / }]"
}

# Capture branches on their sites in the strip
set branch_objects {}
dict for {port branch} $capture_branches {
    lassign $branch root pins
    set input $root
    set stage 0
    foreach master $::env(CAPTURE_BUFFERS) {
        set net [odb::dbNet_create $block rx_capture_clock${port}_$stage]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block [$db findMaster $master] rx_capture_clock${port}_${stage}_buffer]
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $net
        strip_fill_site $strip $port rx_capture_clock${port}_${stage}_buffer $buffer
        lappend branch_objects $buffer $net
        set input $net
        incr stage
    }

    # The ECO stage sizes the inverter and the rising-edge buffer
    set inverter_pin [lindex $pins end]
    $inverter_pin connect $input
    [$inverter_pin getInst] swapMaster [$db findMaster $::env(CAPTURE_FALL_INVERTER)]
    set net [odb::dbNet_create $block rx_capture_clock${port}_rise]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CAPTURE_RISE_BUFFER)] rx_capture_clock${port}_rise_buffer]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    strip_fill_site $strip $port rx_capture_clock${port}_rise_buffer $buffer
    lappend branch_objects $buffer $net
    foreach pin [lrange $pins 0 end-1] { $pin connect $net }
}
foreach object $branch_objects {
    $object setDoNotTouch 1
}
strip_block $strip
detailed_placement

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

# Spare flops hang on the tree now, and stay as they are from here on
foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PREFIX)_* [$inst getName]] && [[$inst getMaster] getName] in $::env(SPARE_FLOPS)} {
        $inst setDoNotTouch 1
    }
}

estimate_parasitics -placement
stage_reports 8_cts
save_stage 8_cts
