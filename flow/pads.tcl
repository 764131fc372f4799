# Die and pad ring: pads by side, supply pads between the signal groups, corners, fillers and bond pads

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pad_width [expr {[[$db findMaster sg13g2_IOPadIn] getWidth] / double($dbu)}]
set pad_depth [expr {[[$db findMaster sg13g2_IOPadIn] getHeight] / double($dbu)}]
set ring_start [expr {$::env(PAD_RING_OFFSET) + $pad_depth}]

# Some supply pads break the kit's rules where they touch another pad, so
# each gets a filler on both sides.
set supply_space $::env(PAD_SUPPLY_SPACE)

proc pad_of {port} {
    set term [$::block findBTerm $port]
    if {$term eq "NULL"} {
        utl::error FLW 10 "no port $port"
    }
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    utl::error FLW 11 "port $port has no pad"
}

proc pads_of {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    set pads {}
    foreach name [lsort -dictionary $names] {
        lappend pads [pad_of $name]
    }
    return $pads
}

# Signal groups of each side, pads in the order of rising x or y, each group
# with the index of the pad that is centred on its anchor
set groups(west) {}
for {set port 3} {$port >= 0} {incr port -1} {
    set data [pads_of rx_data$port*]
    set pads [concat [pad_of rx_frame$port] [lrange $data 0 1] [pad_of rx_clk$port] [lrange $data 2 end]]
    lappend groups(west) [list $pads 3 port$port]
}
set pads [lreverse [pads_of tx_data*]]
lappend pads [pad_of tx_valid]
set lower [expr {([llength $pads] + 1) / 2}]
set groups(east) [list [list [linsert $pads $lower [pad_of tx_clk]] $lower middle]]
set groups(north) [list [list [list [pad_of rst_n] [pad_of clk_core] [pad_of test_mode] [pad_of scan_en]] 1 middle]]
set pads [concat [lreverse [pads_of scan_in*]] [lreverse [pads_of scan_out*]] [lreverse [pads_of stat_link*]]]
lappend pads [pad_of stat_drop] [pad_of stat_error]
set groups(south) [list [list $pads [expr {([llength $pads] - 1) / 2.0}] middle]]

# Supply pads of each side come from the netlist by name (u_pad_vdd_west0
# and so on) and go into the gaps between the signal groups as the settings
# list them, in the side's own order
foreach side {west east north south} {
    set supplies($side) {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind] && [string match *_${side}* $name]} {
            dict lappend supplies($side) $kind $inst
        }
    }
}
set plan(west) [lreverse [split $::env(PADS_WEST) |]]
set plan(east) [split $::env(PADS_EAST) |]
set plan(north) [split $::env(PADS_NORTH) |]
set plan(south) [split $::env(PADS_SOUTH) |]
foreach side {west east north south} {
    if {[llength $plan($side)] != [llength $groups($side)] + 1} {
        utl::error FLW 12 "the $side side has [expr {[llength $groups($side)] + 1}] gaps, its supply plan lists [llength $plan($side)]"
    }
    set planned {}
    foreach gap $plan($side) {
        set kinds $gap
        if {$side eq "west"} {
            set kinds [lreverse $kinds]
        }
        set insts {}
        foreach kind $kinds {
            if {![dict exists $supplies($side) $kind] || [llength [dict get $supplies($side) $kind]] == 0} {
                utl::error FLW 13 "the $side side has no $kind pad left for its supply plan"
            }
            set list [dict get $supplies($side) $kind]
            lappend insts [lindex $list 0]
            dict set supplies($side) $kind [lrange $list 1 end]
        }
        lappend planned $insts
    }
    set gaps($side) $planned
    dict for {kind list} $supplies($side) {
        if {[llength $list] > 0} {
            utl::error FLW 14 "the $side side has [llength $list] $kind pads that its supply plan does not place"
        }
    }
}

# Length of ring that a side needs
proc side_length {side} {
    set length 0.0
    foreach group $::groups($side) {
        set length [expr {$length + [llength [lindex $group 0]] * $::pad_width}]
    }
    foreach gap $::gaps($side) {
        set length [expr {$length + [llength $gap] * ($::pad_width + 2 * $::supply_space)}]
    }
    return $length
}

# Die: the core with the pad ring around it, or, where a side holds more
# pads than the core's edge, the ring that those pads need
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set around [expr {$ring_start + $::env(CORE_TO_PADS)}]
set die_width [expr {ceil(max(2 * $around + $core_width, \
    2 * $ring_start + max([side_length north], [side_length south])))}]
set die_height [expr {ceil(max(2 * $around + $core_height, \
    2 * $ring_start + max([side_length west], [side_length east])))}]
set core_x [expr {round(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die_height - $core_height) / 2.0 / $row_height) * $row_height}]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site pad_corner_site -offset $::env(PAD_RING_OFFSET)

# Anchors: each port's clock pad at the middle of its SRAM band (the channel
# between the port's two queue SRAMs), the other sides' groups centred
set band [expr {$core_height / 4.0}]
for {set port 0} {$port < 4} {incr port} {
    set anchor(port$port) [expr {$core_y + (3.5 - $port) * $band}]
}
set anchor(middle,west) [expr {$die_height / 2.0}]
set anchor(middle,east) [expr {$die_height / 2.0}]
set anchor(middle,north) [expr {$die_width / 2.0}]
set anchor(middle,south) [expr {$die_width / 2.0}]
set row_end(west) [expr {$die_height - $ring_start}]
set row_end(east) [expr {$die_height - $ring_start}]
set row_end(north) [expr {$die_width - $ring_start}]
set row_end(south) [expr {$die_width - $ring_start}]

# Wanted places: each group around its anchor, each gap's supply pads side
# by side in the middle of the gap. Then every pad is pushed just far enough
# to clear its neighbours and the ends of the row.
foreach side {west east north south} {
    set items {}
    set edge $ring_start
    set index 0
    foreach group $groups($side) {
        lassign $group pads centre key
        if {$key eq "middle"} {
            set key middle,$side
        }
        set start [expr {$anchor($key) - ($centre + 0.5) * $pad_width}]
        set end [expr {$start + [llength $pads] * $pad_width}]
        set gap [lindex $gaps($side) $index]
        set gap_start [expr {($edge + $start) / 2.0 - [llength $gap] * ($pad_width + $supply_space) / 2.0}]
        foreach inst $gap {
            lappend items [list $inst [expr {$gap_start + $supply_space}] $supply_space]
            set gap_start [expr {$gap_start + $pad_width + $supply_space}]
        }
        foreach inst $pads {
            lappend items [list $inst $start 0]
            set start [expr {$start + $pad_width}]
        }
        set edge $end
        incr index
    }
    set gap [lindex $gaps($side) end]
    set gap_start [expr {($edge + $row_end($side)) / 2.0 - [llength $gap] * ($pad_width + $supply_space) / 2.0}]
    foreach inst $gap {
        lappend items [list $inst [expr {$gap_start + $supply_space}] $supply_space]
        set gap_start [expr {$gap_start + $pad_width + $supply_space}]
    }

    set count [llength $items]
    set places {}
    set last_end $ring_start
    set last_space 0
    foreach item $items {
        lassign $item inst wanted space
        set place [expr {max(ceil($wanted), ceil($last_end + max($space, $last_space)))}]
        lappend places $place
        set last_end [expr {$place + $pad_width}]
        set last_space $space
    }
    set next_start $row_end($side)
    set next_space 0
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        set space [lindex $items $i 2]
        set limit [expr {floor($next_start - max($space, $next_space)) - $pad_width}]
        if {[lindex $places $i] > $limit} {
            lset places $i $limit
        }
        set next_start [lindex $places $i]
        set next_space $space
    }
    if {[lindex $places 0] < $ring_start} {
        utl::error FLW 15 "the pads of the $side side do not fit its ring"
    }
    set row IO_[string toupper $side]
    foreach item $items place $places {
        place_pad -row $row -location $place [[lindex $item 0] getName]
    }
}

foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isPlaced]} {
        utl::error FLW 16 "pad [$inst getName] has no place in the ring"
    }
}

# Corners, fillers and bond pads
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
global_connect
connect_by_abutment

set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 -offset [list [expr {($pad_width - 70) / 2.0}] -70] {*}$pads
remove_io_rows

# Ports sit on their bond pads
set bond_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
        lappend bond_pins [get_pins [$inst getName]/pad]
    }
}
place_io_terminals $bond_pins

# The bond pad carries its pin on every layer from Metal2 up. Its terminal
# moves from TopMetal2 to the highest signal layer, so that no signal has a
# shape on the two layers that carry the grid.
set signal_top [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$signal_top getRoutingLevel]} {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbBox_destroy $box
                odb::dbBox_create $pin $signal_top {*}$rect
            }
        }
    }
}
