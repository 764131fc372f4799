# Floorplan: die, core, pad ring and SRAMs

source $::env(FLOW_SCRIPTS)/setup.tcl
load_netlist $flow_dir/1_synth.v
read_constraints

# Core size
#
# The core is 1 wide by 1.4 tall at 52% utilization, counted as the
# synthesized standard cells, with every flop at its scan twin's area, plus
# the SRAMs, over the core area. At WINDOW_DEPTH 24 synthesis gives 26,991
# standard cells, 6,407 of them flops, with 613,770 um2 at scan area. The
# SRAMs take 1,345,384 um2 (8 x 685.49 x 219.77 plus 416.64 x 336.46). The
# core is then (613,770 + 1,345,384) / 0.52 = 3,767,604 um2, or 1640.5 x
# 2296.7 um, and on the site grid 3,417 sites by 608 rows, 1640.16 x
# 2298.24 um (CORE_WIDTH and CORE_HEIGHT), at 51.97% and a ratio of 1.401.
# This stage reports the utilization that the current netlist gives.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Supply nets, joined as cells and pads come in
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

source $::env(FLOW_SCRIPTS)/pads.tcl

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Queue SRAMs
#
# Four bands down the west side, port 0 at the top, after a strip for the
# capture flops. In each band the upper SRAM is in R0 and the lower one in MX,
# so that both pin edges (all pins lie on the bottom edge in the LEF) face
# the channel between them.
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

set band [expr {$core_height / 4.0}]
set queue_x [snap [expr {$core_x + $::env(QUEUE_STRIP)}] $site_width]
set channel $::env(QUEUE_CHANNEL)
foreach inst [get_cells -hierarchical -filter "ref_name == $::env(QUEUE_RAM)"] {
    set name [get_full_name $inst]
    if {![regexp {u_queue(\d+)\.u_ram_(hi|lo)(\.|$)} $name -> port half]} {
        utl::error FLW 20 "queue SRAM $name is not named by port and half"
    }
    set master [$db findMaster $::env(QUEUE_RAM)]
    set height [expr {[$master getHeight] / double($dbu)}]
    set middle [expr {$core_y + (3.5 - $port) * $band}]
    if {$half eq "hi"} {
        set y [snap [expr {$middle + $channel / 2.0}] $row_height]
        set orientation R0
    } else {
        set y [expr {[snap [expr {$middle - $channel / 2.0}] $row_height] - $height}]
        set orientation MX
    }
    place_macro -macro_name $name -location [list $queue_x $y] -orientation $orientation
}

# Map SRAM
#
# North of the core's middle, east of the queue column, with its pins facing
# the window below it.
set map_inst [get_cells -hierarchical -filter "ref_name == $::env(MAP_RAM)"]
if {[llength $map_inst] != 1} {
    utl::error FLW 21 "expected one map SRAM, found [llength $map_inst]"
}
set master [$db findMaster $::env(MAP_RAM)]
set map_width [expr {[$master getWidth] / double($dbu)}]
set queue_width [expr {[[$db findMaster $::env(QUEUE_RAM)] getWidth] / double($dbu)}]
set east_start [expr {$queue_x + $queue_width}]
set east_end [expr {$core_x + $core_width}]
set map_x [snap [expr {($east_start + $east_end - $map_width) / 2.0}] $site_width]
set map_y [snap [expr {$core_y + $core_height / 2.0 + $::env(MAP_OFFSET)}] $row_height]
place_macro -macro_name [get_full_name $map_inst] -location [list $map_x $map_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep-outs: rows are cut around each SRAM, and slivers between bands go
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_height 20

# Every pin of the map SRAM lies on its south edge, and global routing found
# the tracks along that edge over-full with the cells packed up to the
# normal halo. Rows within MAP_HALO of the map are cut as well.
set map_box [[$block findInst [get_full_name $map_inst]] getBBox]
set halo [expr {round($::env(MAP_HALO) * $dbu)}]
set keep_x0 [expr {[$map_box xMin] - $halo}]
set keep_x1 [expr {[$map_box xMax] + $halo}]
set keep_y0 [expr {[$map_box yMin] - $halo}]
set keep_y1 [expr {[$map_box yMax] + $halo}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 || [$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} {
        continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set count [$row getSiteCount]
    odb::dbRow_destroy $row
    set left [expr {($keep_x0 - $x) / $step}]
    if {$left > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left $step
    }
    set start [expr {$x + int(ceil(($keep_x1 - $x) / double($step))) * $step}]
    set right [expr {$count - ($start - $x) / $step}]
    if {$right > 0} {
        odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $right $step
    }
}
global_connect

# Utilization as the floorplan rule counts it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
        if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
            set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu) / $dbu}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set file [open $report_dir/2_floorplan.txt w]
puts $file [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" $die_width $die_height $core_width $core_height $core_x $core_y]
puts $file [format "standard cells with scan twins %.0f um2, SRAMs %.0f um2" $cell_area $macro_area]
puts $file [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $file

save_stage 2_floorplan
