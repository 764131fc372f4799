# Power grid: core ring and straps on the top metals, Metal1 rails, Metal5 over the SRAMs

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 3_scan

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed from the supply pads alone
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} \
    -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) \
    -core_offsets $::env(RING_CORE_OFFSET) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) \
    -pitch $::env(STRAP_PITCH) -offset [expr {$::env(STRAP_PITCH) / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(STRAP_WIDTH) \
    -pitch $::env(STRAP_PITCH) -offset [expr {$::env(STRAP_PITCH) / 2.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: their supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so
# Metal5 straps cross them and climb to the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) \
    -pitch $::env(SRAM_STRAP_PITCH) -offset [expr {$::env(SRAM_STRAP_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $report_dir/4_pdn_vias.txt

# North and south supply pads
#
# pdngen joins the ring to the pads of the west and east sides only, where its
# TopMetal2 straps run in their own direction. The core supply pads of the
# north and south sides get straps of their own. VDD, the outer ring, runs on
# TopMetal2 into the TopMetal2 pin of its pad. VSS runs on TopMetal1 under the
# VDD ring into the pad's TopMetal1 rail (the rail nearest the core), with
# vias onto the VSS ring. Each strap keeps clear of the other net's straps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set cut [$tech findVia TopVia2EWNS]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set pad_width [expr {round($::env(PAD_STRAP_WIDTH) * $dbu)}]
set min_width [expr {round(10 * $dbu)}]
set cut_pitch [expr {round(1.96 * $dbu)}]
set cut_margin [expr {round(1.5 * $dbu)}]

# Ring segment of a net on TopMetal2 on one side: {xMin yMin xMax yMax}
proc ring_band {net side} {
    set band {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING" || [$box getTechLayer] ne $::top_metal2} {
                continue
            }
            if {($side eq "north") == ([$box yMin] > $::die_middle)} {
                set band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $band
}

# Stretches of {low high}, at least min_width wide, clear of the other supply
# net's shapes on that layer in the band {bottom top}
proc free_spans {layer other bottom top low high min_width} {
    set space [expr {round(2 * $::dbu)}]
    set taken {}
    foreach swire [[$::block findNet $other] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMax] > $bottom && [$box yMin] < $top} {
                lappend taken [list [expr {[$box xMin] - $space}] [expr {[$box xMax] + $space}]]
            }
        }
    }
    set spans {}
    set start $low
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span from to
        if {$to <= $start || $from >= $high} {
            continue
        }
        if {$from - $start >= $min_width} {
            lappend spans [list $start $from]
        }
        set start [expr {max($start, $to)}]
    }
    if {$high - $start >= $min_width} {
        lappend spans [list $start $high]
    }
    return $spans
}

set pad_straps 0
set beyond {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    set box [$inst getBBox]
    if {[$box dy] < [$box dx]} {
        continue
    }
    if {[$box yMin] > $die_middle} {
        set side north
    } else {
        set side south
    }
    # Pad places counted from its outer edge, as its LEF draws them
    if {$side eq "north"} {
        set outer [$box yMax]
        set sign -1
    } else {
        set outer [$box yMin]
        set sign 1
    }
    set low [expr {[$box xMin] + round(7.5 * $dbu)}]
    set high [expr {[$box xMax] - round(7.5 * $dbu)}]
    if {$master eq "sg13g2_IOPadVdd"} {
        set net VDD
        set other VSS
        set layer $top_metal2
        set reach [expr {$outer + $sign * round(149 * $dbu)}]
    } else {
        set net VSS
        set other VDD
        set layer $top_metal1
        set reach [expr {$outer + $sign * round(169 * $dbu)}]
    }
    lassign [ring_band $net $side] ring_left ring_low ring_right ring_high
    set low [expr {max($low, $ring_left)}]
    set high [expr {min($high, $ring_right)}]
    if {$high - $low < $min_width} {
        lappend beyond [$inst getName]
        continue
    }
    if {$side eq "north"} {
        set bottom $ring_low
        set top $reach
    } else {
        set bottom $reach
        set top $ring_high
    }
    set spans [free_spans $layer $other $bottom $top $low $high $min_width]
    if {[llength $spans] == 0} {
        utl::error FLW 50 "no room for a supply strap to [$inst getName]"
    }
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach span $spans {
        lassign $span x end
        set end [expr {min($end, $x + $pad_width)}]
        odb::dbSBox_create $swire $layer $x $bottom $end $top STRIPE
        if {$net eq "VSS"} {
            for {set cut_x [expr {$x + $cut_margin}]} {$cut_x <= $end - $cut_margin} {incr cut_x $cut_pitch} {
                for {set cut_y [expr {$ring_low + $cut_margin}]} {$cut_y <= $ring_high - $cut_margin} {incr cut_y $cut_pitch} {
                    odb::dbSBox_create $swire $cut $cut_x $cut_y STRIPE
                }
            }
        }
    }
    incr pad_straps
}
utl::info FLW 51 "$pad_straps north and south supply pads strapped to the ring"
if {[llength $beyond] > 0} {
    utl::warn FLW 52 "beyond the ring's ends, fed through the pad ring alone: [join $beyond {, }]"
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/4_pdn_$net.txt
}

save_stage 4_pdn
