# Receive strip: each port's front end at fixed places by its pads
#
# The per-port spread and sign-off's clock check take every picosecond of a
# capture path twice, so a port's balancing stages, clock mux, capture flops
# and capture branch are placed before global placement at places that
# follow from the pad ring alone, and fixed there. Each stage starts at the
# core edge in the row level with its own pad, the clock mux and the receive
# tree's first buffer follow the clock stage in its row, and the ten capture
# flops sit in a block of six rows at the core edge between the port's pads,
# with the capture branch in the block's middle row. Cells that the clock
# tree stage creates get sites of their own, wide enough for every size that
# a later stage may choose. Placement blockages cover every free site of the
# strip, so no other cell is legalized into it.

proc strip_stage_order {stage} {
    set cells [lmap inst [get_cells $stage.*] { sta::sta_to_db_inst $inst }]
    set ties {}
    set gates {}
    foreach inst $cells {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            lappend ties $inst
        } else {
            lappend gates $inst
        }
    }
    set ties [lsort $ties]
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

proc strip_master_width {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 120 "no cell $name in the libraries"
    }
    return [$master getWidth]
}

# Widest of a list of cells, for a site that a later stage may resize
proc strip_widest {names} {
    return [tcl::mathfunc::max {*}[lmap name $names { strip_master_width $name }]]
}

proc strip_row_y {y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    return [expr {[$core yMin] + round(double($y - [$core yMin]) / $height) * $height}]
}

# Centre of the pad that drives a stage's first gate, on the row grid
proc strip_pad_level {stage_cells} {
    foreach inst $stage_cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [driver_of [$iterm getNet]]
            if {$driver ne "" && [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
                set box [$driver getBBox]
                return [strip_row_y [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    utl::error FLW 84 "no pad drives [[lindex $stage_cells 0] getName]"
}

# The plan: for each port a list of places {kind name x y width}, where
# kind is "cell" for a cell of the netlist and "site" for one that the clock
# tree stage puts in later, and the boxes that the strip covers
proc strip_plan {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_x [$core xMin]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set plan {}
    foreach port {0 1 2 3} {
        set places {}
        set boxes {}
        set levels {}
        set capture_flops {}
        foreach stage [list u_balance_rx_clk$port u_balance_rx_data${port}_3 u_balance_rx_data${port}_2 \
                           u_balance_rx_data${port}_1 u_balance_rx_data${port}_0 u_balance_rx_frame$port] {
            set cells [strip_stage_order $stage]
            set y [strip_pad_level $cells]
            lappend levels $y
            set x $core_x
            foreach inst $cells {
                lappend places [list cell [$inst getName] $x $y [[$inst getMaster] getWidth]]
                incr x [[$inst getMaster] getWidth]
            }
            set output [$block findNet $stage.out]
            if {$output eq "NULL"} {
                utl::error FLW 121 "balancing stage $stage has no output net $stage.out"
            }
            if {[string match *_clk* $stage]} {
                set mux [$block findInst u_core.u_clocks.u_rx_clock_mux$port.u_cell]
                if {$mux eq "NULL" || [[$mux findITerm A0] getNet] ne $output} {
                    utl::error FLW 86 "clock stage $stage does not drive the clock mux of port $port"
                }
                lappend places [list cell [$mux getName] $x $y [[$mux getMaster] getWidth]]
                incr x [[$mux getMaster] getWidth]
                set width [strip_widest $::env(RX_FIRST_BUFFER)]
                lappend places [list site rx_tree_root$port $x $y $width]
                incr x $width
                set width [strip_widest $::env(MUX_CORE_BUFFER)]
                lappend places [list site rx_clock_mux${port}_core $x $y $width]
                incr x $width
            } else {
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend capture_flops [$iterm getInst]
                    }
                }
            }
            lappend boxes [list $core_x $y $x [expr {$y + $row_height}]]
        }
        if {[llength $capture_flops] != 10} {
            utl::error FLW 87 "port $port has [llength $capture_flops] capture flops, not 10"
        }

        # Capture block: flop pairs by name in rows 0 to 2 and 4 to 5, the
        # branch in row 3 between the falling-edge flops below and the
        # rising-edge flops above
        set mean [expr {[tcl::mathop::+ {*}$levels] / [llength $levels]}]
        set bottom [strip_row_y [expr {$mean - 2 * $row_height}]]
        set flops [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $capture_flops]
        set right $core_x
        set row 0
        foreach {first second} $flops {
            if {$row == 3} { incr row }
            set y [expr {$bottom + $row * $row_height}]
            set x $core_x
            foreach inst [list $first $second] {
                lappend places [list cell [$inst getName] $x $y [[$inst getMaster] getWidth]]
                incr x [[$inst getMaster] getWidth]
            }
            set right [expr {max($right, $x)}]
            incr row
        }
        set y [expr {$bottom + 3 * $row_height}]
        set x $core_x
        set chain $::env(CAPTURE_BUFFERS)
        set last [expr {[llength $chain] - 1}]
        for {set stage 0} {$stage <= $last} {incr stage} {
            set choices [lindex $chain $stage]
            if {$stage == $last} {
                lappend choices {*}$::env(CAPTURE_CHAIN_BUFFERS)
            }
            set width [strip_widest $choices]
            lappend places [list site rx_capture_clock${port}_${stage}_buffer $x $y $width]
            incr x $width
        }
        set inverter [$block findInst u_core.u_rx$port.u_fall_clock.u_cell]
        if {$inverter eq "NULL"} {
            utl::error FLW 122 "port $port has no falling-edge capture inverter"
        }
        set width [strip_widest [concat [[$inverter getMaster] getName] $::env(CAPTURE_INVERTERS)]]
        lappend places [list cell [$inverter getName] $x $y $width]
        incr x $width
        set width [strip_widest [concat $::env(CAPTURE_RISE_BUFFER) $::env(CAPTURE_RISE_BUFFERS)]]
        lappend places [list site rx_capture_clock${port}_rise_buffer $x $y $width]
        incr x $width
        set right [expr {max($right, $x)}]
        set block_box [list $core_x $bottom $right [expr {$bottom + 6 * $row_height}]]
        foreach box $boxes {
            if {[lindex $box 1] < [lindex $block_box 3] && [lindex $block_box 1] < [lindex $box 3]} {
                utl::error FLW 123 "port $port: the capture block overlaps a balancing stage's row"
            }
        }
        lappend boxes $block_box
        dict set plan $port [list $places $boxes]
    }
    return $plan
}

# Row orientation at a height, so that a fixed cell meets the rails
proc strip_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        lassign [$row getOrigin] row_x row_y
        if {$row_y == $y} {
            return [$row getOrient]
        }
    }
    utl::error FLW 124 "no row at y [expr {$y / 1000.0}]"
}

proc strip_fix {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setOrient [strip_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

# Cells of the netlist onto their places
proc strip_place {plan} {
    set block [ord::get_db_block]
    dict for {port entry} $plan {
        foreach place [lindex $entry 0] {
            lassign $place kind name x y
            if {$kind eq "cell"} {
                strip_fix [$block findInst $name] $x $y
            }
        }
    }
}

# A cell of the clock tree stage onto its site
proc strip_fill_site {plan port site inst} {
    foreach place [lindex [dict get $plan $port] 0] {
        lassign $place kind name x y width
        if {$kind eq "site" && $name eq $site} {
            if {[[$inst getMaster] getWidth] > $width} {
                utl::error FLW 125 "[$inst getName] ([[$inst getMaster] getName]) is wider than its site $site"
            }
            strip_fix $inst $x $y
            return
        }
    }
    utl::error FLW 126 "port $port has no site $site"
}

proc strip_boxes {plan} {
    set boxes {}
    dict for {port entry} $plan {
        lappend boxes {*}[lindex $entry 1]
    }
    return $boxes
}

proc strip_inside {box outer} {
    lassign $box x0 y0 x1 y1
    lassign $outer a0 b0 a1 b1
    return [expr {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1}]
}

# Blockages off the strip, before fill cells go in
proc strip_unblock {plan} {
    set block [ord::get_db_block]
    set boxes [strip_boxes $plan]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach outer $boxes {
            if {[strip_inside $rect $outer]} {
                odb::dbBlockage_destroy $blockage
                break
            }
        }
    }
}

# Blockages on every site of the strip that no fixed cell takes. A blockage
# may not lie over a fixed cell, so each row of a box gets one for each gap.
# Cells that global placement left there are legalized out.
proc strip_block {plan} {
    set block [ord::get_db_block]
    strip_unblock $plan
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set boxes [strip_boxes $plan]
    set taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "LOCKED"} continue
        set box [$inst getBBox]
        foreach outer $boxes {
            lassign $outer a0 b0 a1 b1
            if {[$box xMin] < $a1 && $a0 < [$box xMax] && [$box yMin] < $b1 && $b0 < [$box yMax]} {
                dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
            }
        }
    }
    set count 0
    foreach outer $boxes {
        lassign $outer a0 b0 a1 b1
        for {set y $b0} {$y < $b1} {incr y $row_height} {
            set x $a0
            set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
            foreach span $spans {
                lassign $span start end
                if {$end <= $a0 || $start >= $a1} continue
                if {$start > $x} {
                    odb::dbBlockage_create $block $x $y $start [expr {$y + $row_height}]
                    incr count
                }
                set x [expr {max($x, $end)}]
            }
            if {$x < $a1} {
                odb::dbBlockage_create $block $x $y $a1 [expr {$y + $row_height}]
                incr count
            }
        }
    }
    return $count
}

# Routing layers
#
# Of two layouts with the same cells in the strip, the router took a mux
# output on Metal2 and Metal3 in one and on Metal4 and Metal5 in the other,
# and put 31 um of a frame stage's output on Metal2 in one only, which moved
# that port's capture clock and its frame data by 11 and 12 ps at slow. The
# nets between the strip's cells and from the pads keep to
# STRIP_ROUTING_LAYERS, and the nets of each receive tree from the first
# buffer down keep to RX_TREE_ROUTING_LAYERS, so that only their lengths
# can change between layouts.
proc strip_routing {plan} {
    set block [ord::get_db_block]
    set boxes [strip_boxes $plan]
    set cells {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "LOCKED"} continue
        set box [$inst getBBox]
        foreach outer $boxes {
            if {[strip_inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $outer]} {
                dict set cells $inst 1
                break
            }
        }
    }
    set strip_nets {}
    set roots {}
    dict for {inst -} $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set inside 1
            foreach pin [$net getITerms] {
                set other [$pin getInst]
                if {![dict exists $cells $other] && ![string match sg13g2_IOPad* [[$other getMaster] getName]]} {
                    set inside 0
                }
            }
            if {$inside} {
                dict set strip_nets [$net getName] $net
            }
        }
    }
    dict for {port entry} $plan {
        set mux [$block findInst u_core.u_clocks.u_rx_clock_mux$port.u_cell]
        foreach iterm [[[$mux findITerm X] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![string match rx_capture_clock* [$inst getName]]} {
                lappend roots [[$inst findITerm X] getNet]
            }
        }
    }
    set tree_nets {}
    while {[llength $roots] > 0} {
        set net [lindex $roots 0]
        set roots [lrange $roots 1 end]
        dict set tree_nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend roots [[$inst findITerm X] getNet]
            }
        }
    }
    source $::env(LAYOUT_HOOKS)
    keep_net_layers $::env(STRIP_ROUTING_LAYERS) [get_nets [dict keys $strip_nets]]
    keep_net_layers $::env(RX_TREE_ROUTING_LAYERS) [get_nets [dict keys $tree_nets]]
    utl::info FLW 133 "routing layers set on [dict size $strip_nets] strip nets and [dict size $tree_nets] receive tree nets"
}
