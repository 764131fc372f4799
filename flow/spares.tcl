# Spare cell groups and the revision tie partners, added between global and
# detailed placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Row segments by height
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
    set row_height [$box dy]
}
set site_width [lindex [dict get $row_segments [lindex [dict keys $row_segments] 0]] 0 3]

# Clock domains
#
# A register or clock gate belongs to clk_core when its clock pin leads back,
# through buffers, inverters and clock gates, to the balancing stage behind
# the clk_core pad, and to receive port N (rxN) when it leads to that port's
# receive clock mux.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set name [$source getName]
        if {[lindex [split $name .] 0] in $::env(TREE_ROOT_STAGES)} {
            return core
        }
        if {[regexp {u_rx_clock_mux(\d+)\.} $name -> port]} {
            return rx$port
        }
        set master [[$source getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$source findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$source findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set registers {}
set receive_cells {}
set receive_registers [dict create]
set flop_masters [dict create]
set clock_loads [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master] && $master ne "sg13g2_slgcp_1"} {
        continue
    }
    set domain [clock_domain $inst]
    if {[regexp {^rx(\d+)$} $domain -> port]} {
        lappend receive_cells $inst
        if {$master ne "sg13g2_slgcp_1"} {
            dict lappend receive_registers $port $inst
        }
    } elseif {$domain eq "core" && $master ne "sg13g2_slgcp_1"} {
        lappend registers $inst
        dict incr flop_masters $master
        set clock [[$inst findITerm CLK] getNet]
        if {[lindex [split [[[driver_of $clock] getInst] getName] .] 0] in $::env(TREE_ROOT_STAGES)} {
            dict lappend clock_loads [$clock getName] $inst
        }
    }
}
if {[llength $registers] == 0 || [dict size $clock_loads] == 0} {
    utl::error FLW 100 "no clk_core register was found"
}

# Spare flop master against the scan swap's
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_masters] 0]
foreach master $::env(SPARE_FLOPS) {
    if {$master ne $flop_master} {
        utl::error FLW 101 "spare flop $master is not the design's scan flop $flop_master"
    }
}

# Nets of the spare flops: the clk_core net of the ungated core flops ahead of
# the tree, their synchronized reset and the scan enable behind its pad
set clock_net_name [lindex [lsort -stride 2 -index 1 -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} -decreasing $clock_loads] 0]
set clock_net [$block findNet $clock_net_name]
set reset_count [dict create]
foreach inst [dict get $clock_loads $clock_net_name] {
    dict incr reset_count [[[$inst findITerm RESET_B] getNet] getName]
}
set reset_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_count] 0]]
set enable_net "NULL"
foreach iterm [[[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set enable_net [[[$iterm getInst] findITerm p2c] getNet]
    }
}
if {$enable_net eq "NULL"} {
    utl::error FLW 102 "no core-side net behind the $::env(SCAN_ENABLE_PORT) pad"
}

# Keep-outs
#
# A map of bins marks where no spare may go: each receive-domain register and
# clock gate and each cell that SPARE_KEEPOUT names, by its own box, and the
# capture strip and each band of SPARE_BANDS, by the box around all their
# cells, every box grown by SPARE_MARGIN.
set bin [expr {5 * $dbu}]
set margin [expr {round($::env(SPARE_MARGIN) * $dbu)}]
proc block_box {x0 y0 x1 y1} {
    for {set i [expr {($x0 - $::margin) / $::bin}]} {$i <= ($x1 + $::margin) / $::bin} {incr i} {
        for {set j [expr {($y0 - $::margin) / $::bin}]} {$j <= ($y1 + $::margin) / $::bin} {incr j} {
            set ::blocked($i,$j) 1
        }
    }
}

proc box_around {insts} {
    set boxes [lmap inst $insts { $inst getBBox }]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

set queue_x [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(QUEUE_RAM)} {
        set queue_x [expr {min($queue_x, [[$inst getBBox] xMin])}]
    }
}
block_box [$core xMin] [$core yMin] $queue_x [$core yMax]

set keepout $receive_cells
set bands [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $::env(SPARE_KEEPOUT) {
        if {[string match $pattern $name]} {
            lappend keepout $inst
        }
    }
    foreach {band patterns} $::env(SPARE_BANDS) {
        foreach pattern [split $patterns ,] {
            if {[string match $pattern $name]} {
                dict lappend bands $band $inst
            }
        }
    }
}
foreach inst $keepout {
    set box [$inst getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
dict for {band insts} $bands {
    block_box {*}[box_around $insts]
}

# Legal places
#
# A footprint is a list of spans (row offset, x offset, width) from an
# origin on a row and site. It fits where every span lies on one row
# segment, off the bins of the keep-outs (where they count) and off every
# cell placed here before.
set taken {}
proc segment_at {x y x1} {
    if {![dict exists $::row_segments $y]} {
        return ""
    }
    foreach segment [dict get $::row_segments $y] {
        lassign $segment start end
        if {$x >= $start && $x1 <= $end} {
            return $segment
        }
    }
    return ""
}

proc fits {footprint x y keepouts} {
    foreach span $footprint {
        lassign $span row offset width
        set y0 [expr {$y + $row * $::row_height}]
        set x0 [expr {$x + $offset}]
        set x1 [expr {$x0 + $width}]
        if {[segment_at $x0 $y0 $x1] eq ""} {
            return 0
        }
        if {$keepouts} {
            for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
                for {set j [expr {$y0 / $::bin}]} {$j <= ($y0 + $::row_height) / $::bin} {incr j} {
                    if {[info exists ::blocked($i,$j)]} {
                        return 0
                    }
                }
            }
        }
        foreach box $::taken {
            lassign $box a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y0 + $::row_height} {
                return 0
            }
        }
    }
    return 1
}

# Nearest origin to (x, y) that fits, with the centre inside the limits
proc nearest_place {footprint width height x y limits keepouts} {
    lassign $limits left bottom right top
    set rows [lsort -integer [dict keys $::row_segments]]
    set x_origin [lindex [dict get $::row_segments [lindex $rows 0]] 0 0]
    set candidates {}
    foreach row_y $rows {
        set center_y [expr {$row_y + $height / 2}]
        if {$center_y < $bottom || $center_y > $top} {
            continue
        }
        for {set column [expr {int(ceil(($left - $width / 2 - $x_origin) / double($::site_width)))}]} {1} {incr column 4} {
            set site_x [expr {$x_origin + $column * $::site_width}]
            if {$site_x + $width / 2 > $right} {
                break
            }
            lappend candidates [list [expr {hypot($site_x + $width / 2 - $x, $center_y - $y)}] $site_x $row_y]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance site_x row_y
        if {[fits $footprint $site_x $row_y $keepouts]} {
            return [list $site_x $row_y]
        }
    }
    return ""
}

# Cells fixed on a footprint's rows, so that legalization moves the others
proc place_cells {insts rows x y} {
    set offsets {}
    foreach inst $insts row $rows {
        set row_y [expr {$y + $row * $::row_height}]
        if {![dict exists $offsets $row]} {
            dict set offsets $row 0
        }
        set cell_x [expr {$x + [dict get $offsets $row]}]
        $inst setOrient [lindex [segment_at $cell_x $row_y $cell_x] 2]
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        dict incr offsets $row [[$inst getMaster] getWidth]
    }
    lappend ::taken [box_around $insts]
}

# Revision ties
#
# Synthesis keeps the tie of each revision bit that the revision reads. Its
# partner of the other polarity goes right beside it, so that a change of
# metal and vias alone can re-tie the bit. Both cells and their output nets
# are dont_touch, so no repair buffers or clones the revision nets.
set revision_report {}
for {set bit 0} {$bit < $::env(REVISION_BITS)} {incr bit} {
    set prefix "$::env(REVISION_TIES)\\\[$bit\\\]"
    set pair {}
    set added "none"
    foreach {polarity master pin} {high sg13g2_tiehi L_HI low sg13g2_tielo L_LO} {
        set inst [$block findInst $prefix.u_$polarity]
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block [$db findMaster $master] $prefix.u_$polarity]
            [$inst findITerm $pin] connect [odb::dbNet_create $block $prefix.$polarity]
            set added $polarity
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $prefix.$polarity]
            [$inst findITerm $pin] connect $net
        }
        dict set pair $polarity [list $inst $net [expr {[llength [$net getITerms]] > 1}]]
    }
    set used {}
    foreach polarity {high low} {
        if {[lindex [dict get $pair $polarity] 2]} {
            lappend used $polarity
        }
    }
    if {[llength $used] != 1} {
        utl::error FLW 103 "revision bit $bit has [llength $used] tie cells with loads"
    }
    set anchor [lindex [dict get $pair $used] 0]
    set insts [list [lindex [dict get $pair high] 0] [lindex [dict get $pair low] 0]]
    set width [tcl::mathop::+ {*}[lmap inst $insts { [$inst getMaster] getWidth }]]
    lassign [center_of $anchor] x y
    set search [expr {50 * $dbu}]
    set place [nearest_place [list [list 0 0 $width]] $width $row_height $x $y \
        [list [expr {$x - $search}] [expr {$y - $search}] [expr {$x + $search}] [expr {$y + $search}]] 0]
    if {$place eq ""} {
        utl::error FLW 104 "no room for the revision ties of bit $bit"
    }
    place_cells $insts {0 0} {*}$place
    foreach polarity {high low} {
        lassign [dict get $pair $polarity] inst net
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
    }
    lappend revision_report [format "bit %d: %s drives %s, pair at (%.2f, %.2f), tie added: %s" $bit [$anchor getName] \
        [[lindex [dict get $pair $used] 1] getName] {*}[lmap value $place { expr {$value / double($dbu)} }] $added]
}

# Group template
#
# The cells of a group go on SPARE_ROWS rows, widest first, each onto the
# row that is shortest so far, with tie cells enough for every gate input
# and flop D at SPARE_TIE_LOADS loads each. Antenna diodes have no input to
# tie.
set members {}
set inputs 0
foreach master_name [concat $::env(SPARE_CELLS) $::env(SPARE_FLOPS)] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 105 "no spare master $master_name"
    }
    lappend members $master
    if {$master_name in $::env(SPARE_FLOPS)} {
        incr inputs
    } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
    }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_count [expr {($inputs + $::env(SPARE_TIE_LOADS) - 1) / $::env(SPARE_TIE_LOADS)}]
for {set tie 0} {$tie < $tie_count} {incr tie} {
    lappend members $tie_master
}
set row_widths [lrepeat $::env(SPARE_ROWS) 0]
set member_rows {}
foreach master [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]} }}} $members] {
    set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
    lappend member_rows [list $master $row]
}
set footprint {}
for {set row 0} {$row < $::env(SPARE_ROWS)} {incr row} {
    lappend footprint [list $row 0 [lindex $row_widths $row]]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr {$::env(SPARE_ROWS) * $row_height}]

# One group with its origin at (x, y): cells named by group, kind and count,
# gate inputs and flop D on the group's tie cells, and the flops on the
# clock and reset of the core flops, or on those given, and on the scan
# enable. A group given its own name is left out of the core groups' list.
# SCD reads the flop's own Q until the chains are stitched. Gates and ties
# are dont_touch at once, the flops only once the tree is built, since the
# tree builder can't hang a dont_touch sink.
proc add_group {x y {prefix ""} {clock_net ""} {reset_net ""}} {
    set core_group [expr {$prefix eq ""}]
    if {$core_group} {
        set prefix [format "%s_%02d" $::env(SPARE_PREFIX) [llength $::group_centers]]
        set clock_net $::clock_net
        set reset_net $::reset_net
    }
    set insts {}
    set rows {}
    set kinds [dict create]
    foreach member $::member_rows {
        lassign $member master member_row
        set kind [regsub {_\d+$} [regsub {^sg13g2_} [$master getName] ""] ""]
        dict incr kinds $kind
        lappend insts [odb::dbInst_create $::block $master ${prefix}_${kind}_[expr {[dict get $kinds $kind] - 1}]]
        lappend rows $member_row
    }
    place_cells $insts $rows $x $y
    if {$core_group} {
        lappend ::group_centers [list [expr {$x + $::group_width / 2}] [expr {$y + $::group_height / 2}] $prefix]
    }

    set ties {}
    set gates {}
    set loads {}
    foreach inst $insts {
        set master [$inst getMaster]
        if {$master eq $::tie_master} {
            lappend ties $inst
        } elseif {[$master getName] in $::env(SPARE_FLOPS)} {
            set q_net [odb::dbNet_create $::block [$inst getName]_q]
            [$inst findITerm Q] connect $q_net
            [$inst findITerm SCD] connect $q_net
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm RESET_B] connect $reset_net
            [$inst findITerm SCE] connect $::enable_net
            lappend loads [$inst findITerm D]
        } else {
            lappend gates $inst
            if {[$master getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    lappend loads $iterm
                }
            }
        }
    }
    set per_tie $::env(SPARE_TIE_LOADS)
    foreach tie $ties index [lsearch -all $ties *] {
        set net [odb::dbNet_create $::block [$tie getName]_low]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $loads [expr {$index * $per_tie}] [expr {($index + 1) * $per_tie - 1}]] {
            $iterm connect $net
        }
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
    }
    foreach inst $gates {
        $inst setDoNotTouch 1
    }
}

# Grid
#
# The core is cut into SPARE_GRID columns and rows. Each cell of that grid
# that holds a clk_core register gets one group, as near its centre as the
# keep-outs allow and wholly inside it.
lassign $::env(SPARE_GRID) columns grid_rows
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($grid_rows)}]
set register_centers [lmap inst $registers { center_of $inst }]
set occupied [dict create]
foreach center $register_centers {
    lassign $center x y
    dict set occupied [expr {int(($x - [$core xMin]) / $pitch_x)}],[expr {int(($y - [$core yMin]) / $pitch_y)}] 1
}

set group_centers {}
set empty {}
if {[llength $::env(SPARE_PLACES)] > 0} {
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    foreach {x y} $::env(SPARE_PLACES) {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set place [nearest_place $footprint $group_width $group_height $x $y \
            [list [expr {$x - $group_width}] [expr {$y - $group_height}] [expr {$x + $group_width}] [expr {$y + $group_height}]] 1]
        if {$place eq ""} {
            utl::error FLW 110 [format "no room for the spare group kept at (%.2f, %.2f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        add_group {*}$place
    }
}
for {set row 0} {[llength $::env(SPARE_PLACES)] == 0 && $row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $occupied $column,$row]} {
            continue
        }
        set left [expr {round([$core xMin] + $column * $pitch_x)}]
        set bottom [expr {round([$core yMin] + $row * $pitch_y)}]
        set limits [list $left $bottom [expr {round($left + $pitch_x)}] [expr {round($bottom + $pitch_y)}]]
        set place [nearest_place $footprint $group_width $group_height \
            [expr {$left + $pitch_x / 2}] [expr {$bottom + $pitch_y / 2}] $limits 1]
        if {$place eq ""} {
            lappend empty "$column,$row"
            continue
        }
        add_group {*}$place
    }
}
if {[llength $group_centers] == 0} {
    utl::error FLW 106 "no spare group found room"
}
set grid_groups [llength $group_centers]

# Units
#
# A group stands beside the unit that most of its nearest registers belong
# to. A unit of SPARE_UNITS that no grid group stands beside gets a group of
# its own, at the legal place nearest to its densest register (the one with
# the most registers of the unit within 50 um).
proc unit_of {name} {
    return [join [lrange [split $name .] 0 1] .]
}
proc unit_beside {x y} {
    set distances {}
    foreach inst $::registers center $::register_centers {
        lassign $center register_x register_y
        lappend distances [list [expr {hypot($register_x - $x, $register_y - $y)}] [unit_of [$inst getName]]]
    }
    set counts [dict create]
    foreach item [lrange [lsort -real -index 0 $distances] 0 7] {
        dict incr counts [lindex $item 1]
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

set beside [dict create]
foreach group_center $group_centers {
    lassign $group_center x y prefix
    dict lappend beside [unit_beside $x $y] $prefix
}
set near [expr {50 * $dbu}]
set unplaced_units {}
foreach unit $::env(SPARE_UNITS) {
    if {[dict exists $beside $unit]} {
        continue
    }
    set centers {}
    foreach inst $registers center $register_centers {
        if {[unit_of [$inst getName]] eq $unit} {
            lappend centers $center
        }
    }
    set densest ""
    set most -1
    foreach center $centers {
        lassign $center x y
        set count 0
        foreach other $centers {
            if {hypot([lindex $other 0] - $x, [lindex $other 1] - $y) < $near} {
                incr count
            }
        }
        if {$count > $most} {
            set most $count
            set densest $center
        }
    }
    if {$densest eq ""} {
        lappend unplaced_units "$unit (no registers)"
        continue
    }
    lassign $densest x y
    set place [nearest_place $footprint $group_width $group_height $x $y \
        [list [expr {$x - $pitch_x / 2}] [expr {$y - $pitch_y / 2}] [expr {$x + $pitch_x / 2}] [expr {$y + $pitch_y / 2}]] 1]
    if {$place eq ""} {
        lappend unplaced_units "$unit (no room)"
        continue
    }
    add_group {*}$place
    lassign [lindex $group_centers end] x y prefix
    dict lappend beside [unit_beside $x $y] $prefix
}

# Reach
#
# Distance from each clk_core register to the nearest group, centre to
# centre, at the registers' places after global placement. A register
# farther than SPARE_MAX_DISTANCE gets a group at the legal place nearest to
# it, where that place lies within the distance, the farthest register first.
proc farthest_register {skipped} {
    set worst -1.0
    set worst_index -1
    set index 0
    foreach center $::register_centers {
        if {![dict exists $skipped $index]} {
            lassign $center x y
            set nearest Inf
            foreach group_center $::group_centers {
                set nearest [expr {min($nearest, hypot([lindex $group_center 0] - $x, [lindex $group_center 1] - $y))}]
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_index $index
            }
        }
        incr index
    }
    return [list $worst $worst_index]
}

set limit [expr {$::env(SPARE_MAX_DISTANCE) * $dbu}]
set unreachable [dict create]
set added_for_reach 0
while {1} {
    lassign [farthest_register $unreachable] worst index
    if {$worst <= $limit} {
        break
    }
    lassign [lindex $register_centers $index] x y
    set place [nearest_place $footprint $group_width $group_height $x $y \
        [list [expr {$x - $limit}] [expr {$y - $limit}] [expr {$x + $limit}] [expr {$y + $limit}]] 1]
    if {$place eq "" || hypot([lindex $place 0] + $group_width / 2 - $x, [lindex $place 1] + $group_height / 2 - $y) > $limit} {
        dict set unreachable $index 1
        continue
    }
    add_group {*}$place
    incr added_for_reach
}
set beside [dict create]
foreach group_center $group_centers {
    lassign $group_center x y prefix
    dict lappend beside [unit_beside $x $y] $prefix
}
lassign [farthest_register {}] worst index
set worst [expr {$worst / $dbu}]
set worst_register [[lindex $registers $index] getName]
set group [llength $group_centers]

# Receive groups
#
# Each port gets a group in its own receive clock domain, so that a metal
# fix in the deserializer or the queue write side finds gates and flops
# there. The flops hang on the port's clock mux output ahead of the tree,
# which then balances them with the port's receive registers (the capture
# flops leave that net only at the clock tree stage), and take the port's
# synchronized reset. The group goes to the legal place off the keep-outs
# whose farthest receive register of the port is nearest. Capture flops
# count at the core's west edge, level with their port's pads, where the
# clock tree stage sets them.
#
# Port 0's registers span nearly 1,000 um, from the capture flops to the
# Gray counts beside the core-side synchronizers, and the middle of its SRAM
# channel is full of receive registers. Where one group can't reach every
# register within SPARE_MAX_DISTANCE, a second group goes to the legal place
# nearest to the farthest register, and the first serves the registers that
# the second does not reach.
proc pad_level_of {flop} {
    set nets [list [[$flop findITerm D] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [lindex [center_of $inst] 1]
        }
        if {![string match u_balance_rx_* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return ""
}

# Farthest point from the nearest of some centres, and its index
proc reach_of {centers points} {
    set worst 0.0
    set worst_index 0
    set index 0
    foreach point $points {
        lassign $point x y
        set nearest Inf
        foreach center $centers {
            set nearest [expr {min($nearest, hypot([lindex $center 0] - $x, [lindex $center 1] - $y))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_index $index
        }
        incr index
    }
    return [list $worst $worst_index]
}

# Convex hull, on which the farthest point from any place lies
proc hull_of {points} {
    set sorted [lsort -unique [lsort -real -index 1 [lsort -real -index 0 $points]]]
    set sorted [lsort -real -index 0 [lsort -real -index 1 $sorted]]
    if {[llength $sorted] < 3} {
        return $sorted
    }
    set hull {}
    foreach pass {lower upper} {
        set chain {}
        foreach point [expr {$pass eq "lower" ? $sorted : [lreverse $sorted]}] {
            while {[llength $chain] >= 2} {
                lassign [lindex $chain end-1] ax ay
                lassign [lindex $chain end] bx by
                lassign $point cx cy
                if {($bx - $ax) * ($cy - $ay) - ($by - $ay) * ($cx - $ax) > 0} {
                    break
                }
                set chain [lrange $chain 0 end-1]
            }
            lappend chain $point
        }
        lappend hull {*}[lrange $chain 0 end-1]
    }
    return $hull
}

# The legal place, off the keep-outs and within SPARE_SEARCH of the point
# nearest to the farthest of the points, whose farthest point is nearest
proc receive_place {points} {
    set hull [hull_of $points]
    set xs [lmap point $hull { lindex $point 0 }]
    set ys [lmap point $hull { lindex $point 1 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set radius [lindex [reach_of [list [list $x $y]] $hull] 0]
    set step [expr {50.0 * $::dbu}]
    while {$step >= $::dbu} {
        set moved 0
        foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 -1 -1 1 -1 -1 1} {
            set distance [lindex [reach_of [list [list [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]] $hull] 0]
            if {$distance < $radius} {
                set radius $distance
                set x [expr {$x + $dx * $step}]
                set y [expr {$y + $dy * $step}]
                set moved 1
            }
        }
        if {!$moved} {
            set step [expr {$step / 2}]
        }
    }

    set search [expr {$::env(SPARE_SEARCH) * $::dbu}]
    set rows [lsort -integer [dict keys $::row_segments]]
    set x_origin [lindex [dict get $::row_segments [lindex $rows 0]] 0 0]
    set candidates {}
    foreach row_y $rows {
        set center_y [expr {$row_y + $::group_height / 2.0}]
        if {abs($center_y - $y) > $search} {
            continue
        }
        set first [expr {int(ceil(($x - $search - $::group_width / 2.0 - $x_origin) / double($::site_width)))}]
        for {set column $first} {1} {incr column 4} {
            set site_x [expr {$x_origin + $column * $::site_width}]
            set center_x [expr {$site_x + $::group_width / 2.0}]
            if {$center_x > $x + $search} {
                break
            }
            lappend candidates [list [lindex [reach_of [list [list $center_x $center_y]] $hull] 0] $site_x $row_y]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance site_x row_y
        if {[fits $::footprint $site_x $row_y 1]} {
            return [list $site_x $row_y]
        }
    }
    return ""
}

proc center_at {place} {
    lassign $place site_x row_y
    return [list [expr {$site_x + $::group_width / 2.0}] [expr {$row_y + $::group_height / 2.0}]]
}

# Root of a reset net, through buffers and inverters
proc reset_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Of the reset nets that the registers share behind one root, the one whose
# driver lies nearest to (x, y)
proc nearest_reset {registers root x y} {
    set chosen ""
    set nearest Inf
    foreach inst $registers {
        set net [[$inst findITerm RESET_B] getNet]
        if {[[reset_root $net] getName] ne $root} {
            continue
        }
        lassign [center_of [[driver_of $net] getInst]] driver_x driver_y
        set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set chosen $net
        }
    }
    return $chosen
}

set limit [expr {$::env(SPARE_MAX_DISTANCE) * $dbu}]
set receive_report {}
set receive_worst [dict create]
foreach port [lsort -integer [dict keys $receive_registers]] {
    set mux [$block findInst u_core.u_clocks.u_rx_clock_mux$port.u_cell]
    if {$mux eq "NULL"} {
        utl::error FLW 111 "no receive clock mux for port $port"
    }
    set port_clock [[$mux findITerm X] getNet]
    set port_registers [dict get $receive_registers $port]
    set roots [dict create]
    foreach inst $port_registers {
        dict incr roots [[reset_root [[$inst findITerm RESET_B] getNet]] getName]
    }
    set root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
    set root_driver [driver_of [$block findNet $root]]
    set root_source [expr {$root_driver eq "" ? $root : [string map {\\ {}} [[$root_driver getInst] getName]]}]

    # Receive registers, the capture flops at the west edge
    set captured {}
    set levels {}
    foreach inst $port_registers {
        set level [pad_level_of $inst]
        if {$level ne ""} {
            dict set captured $inst 1
            lappend levels $level
        }
    }
    set points {}
    foreach inst $port_registers {
        if {[dict exists $captured $inst]} {
            lappend points [list [expr {[$core xMin] + [[$inst getMaster] getWidth] / 2}] \
                [expr {[tcl::mathop::+ {*}$levels] / double([llength $levels])}]]
        } else {
            lappend points [center_of $inst]
        }
    }

    # One group, or two where one can't reach
    set places [list [receive_place $points]]
    if {[lindex $places 0] eq ""} {
        utl::error FLW 112 [format "no room for a receive spare group of port %d within %s um of its registers' middle" $port \
            $::env(SPARE_SEARCH)]
    }
    lassign [reach_of [list [center_at [lindex $places 0]]] $points] distance index
    if {$distance > $limit} {
        lassign [lindex $points $index] x y
        set far_place [nearest_place $footprint $group_width $group_height $x $y \
            [list [expr {$x - $limit}] [expr {$y - $limit}] [expr {$x + $limit}] [expr {$y + $limit}]] 1]
        if {$far_place eq ""} {
            utl::error FLW 112 [format "no room for a receive spare group of port %d within %s um of (%.2f, %.2f)" $port \
                $::env(SPARE_MAX_DISTANCE) [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
        set rest {}
        foreach point $points {
            if {[lindex [reach_of [list [center_at $far_place]] [list $point]] 0] > $limit} {
                lappend rest $point
            }
        }
        set places [list $far_place]
        if {[llength $rest] > 0} {
            set places [linsert $places 0 [receive_place $rest]]
        }
        if {[lindex $places 0] eq ""} {
            utl::error FLW 112 [format "no room for a receive spare group of port %d within %s um of the registers that its other group can't reach" \
                $port $::env(SPARE_SEARCH)]
        }
    }

    set port_groups {}
    foreach place $places {
        lassign [center_at $place] center_x center_y
        set prefix $::env(SPARE_PREFIX)_rx${port}_[llength $port_groups]
        set port_reset [nearest_reset $port_registers $root $center_x $center_y]
        add_group {*}$place $prefix $port_clock $port_reset
        lappend port_groups [list $center_x $center_y]
        lappend receive_report [format "%s at (%.2f, %.2f): clock %s, reset %s (behind %s)" $prefix \
            [expr {$center_x / $dbu}] [expr {$center_y / $dbu}] [$port_clock getName] [$port_reset getName] $root_source]
    }
    lassign [reach_of $port_groups $points] worst_distance index
    set worst_distance [expr {$worst_distance / $dbu}]
    set worst_name [string map {\\ {}} [[lindex $port_registers $index] getName]]
    dict set receive_worst $port [list $worst_distance $worst_name]
    lappend receive_report [format "port %d: groups %d, receive registers %d (%d capture flops counted at the west edge), farthest %.1f um, %s (limit %s um)" \
        $port [llength $port_groups] [llength $port_registers] [dict size $captured] $worst_distance $worst_name $::env(SPARE_MAX_DISTANCE)]
}
if {[dict size $receive_registers] == 0} {
    utl::error FLW 113 "no receive register was found"
}

set file [open $report_dir/6_dplace_spares.txt w]
puts $file "spare groups: $group on a grid of $columns x $grid_rows over the core ([format %.1f [expr {$pitch_x / $dbu}]] x [format %.1f [expr {$pitch_y / $dbu}]] um)"
puts $file "cells a group: [llength $member_rows] ([expr {[llength $member_rows] - $tie_count}] spares and $tie_count ties), in $::env(SPARE_ROWS) rows of [format %.2f [expr {$group_width / double($dbu)}]] um"
puts $file "grid cells with clk_core registers and no room: [expr {[llength $empty] ? [join $empty {, }] : {none}}]"
puts $file "groups added for units: [expr {$group - $added_for_reach - $grid_groups}], for reach: $added_for_reach"
puts $file "clock [$clock_net getName], reset [$reset_net getName], scan enable [$enable_net getName]"
puts $file [format "farthest clk_core register from a group: %.1f um, %s (limit %s um)" $worst [string map {\\ {}} $worst_register] $::env(SPARE_MAX_DISTANCE)]
foreach unit $::env(SPARE_UNITS) {
    puts $file "beside $unit: [expr {[dict exists $beside $unit] ? [join [dict get $beside $unit] {, }] : {none}}]"
}
foreach group_center $group_centers {
    lassign $group_center x y prefix
    puts $file [format "%s at (%.2f, %.2f)" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach line $receive_report {
    puts $file "receive $line"
}
foreach line $revision_report {
    puts $file "revision $line"
}
close $file
if {[llength $unplaced_units] > 0} {
    utl::error FLW 109 "no spare group beside [join $unplaced_units {, }]"
}
utl::info FLW 107 [format "%d spare groups, farthest clk_core register %.1f um away (%s)" $group $worst [string map {\\ {}} $worst_register]]
if {$worst > $::env(SPARE_MAX_DISTANCE)} {
    utl::error FLW 108 [format "clk_core register %s lies %.1f um from the nearest spare group, over %s um" \
        [string map {\\ {}} $worst_register] $worst $::env(SPARE_MAX_DISTANCE)]
}
dict for {port figures} $receive_worst {
    lassign $figures worst_distance worst_name
    utl::info FLW 114 [format "port %d's receive spare groups, farthest receive register %.1f um away (%s)" $port $worst_distance $worst_name]
    if {$worst_distance > $::env(SPARE_MAX_DISTANCE)} {
        utl::error FLW 115 [format "port %d's receive register %s lies %.1f um from its nearest spare group, over %s um" \
            $port $worst_name $worst_distance $::env(SPARE_MAX_DISTANCE)]
    }
}
