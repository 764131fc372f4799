# Metal-only change on a base layout's final database: the design revision
# is re-tied to ECO_REVISION by moving each changed bit's net from one tie
# cell of its pair to the other, and only those nets are routed again. No
# cell is added, moved, resized or removed, so the stage runs no repair and
# no filler placement, and stops on any failing end or rule instead.

set timing_corners {slow fast}
source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_modes
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

# Start state
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Tie pairs by bit
set pairs {}
foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> index polarity]} {
        dict set pairs $index $polarity $inst
    }
}
if {[lsort -integer [dict keys $pairs]] ne {0 1 2 3 4 5}} {
    utl::error FLW 120 "the start has tie pairs for revision bits [lsort -integer [dict keys $pairs]], not 0 to 5"
}

# Re-tie
set revision $::env(ECO_REVISION)
set changed {}
set start_revision 0
global_route -start_incremental
# A bit is driven by the tie cell whose net has loads. The other cell's
# output is open or on a net of its own with no load, and the two swap nets.
# Both cells and their nets are dont_touch in the base layout, which the
# database holds against any change of connection, so that is lifted for the
# swap alone.
proc loads_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}
dict for {index pair} $pairs {
    if {[dict size $pair] != 2} {
        utl::error FLW 121 "revision bit $index has no tie pair ([dict keys $pair])"
    }
    set high [[dict get $pair high] findITerm L_HI]
    set low [[dict get $pair low] findITerm L_LO]
    set high_loads [loads_of $high]
    set low_loads [loads_of $low]
    if {($high_loads > 0) == ($low_loads > 0)} {
        utl::error FLW 122 "revision bit $index has loads on [expr {$high_loads > 0 ? "both" : "neither"}] of its tie cells"
    }
    set now [expr {$high_loads > 0}]
    set start_revision [expr {$start_revision | ($now << $index)}]
    set wanted [expr {($revision >> $index) & 1}]
    if {$now == $wanted} {
        continue
    }
    set from [expr {$now ? $high : $low}]
    set to [expr {$now ? $low : $high}]
    set net [$from getNet]
    set spare_net [$to getNet]
    set held {}
    foreach object [list [$from getInst] [$to getInst] $net $spare_net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    $from disconnect
    if {$spare_net ne "NULL"} {
        $to disconnect
        $from connect $spare_net
        dict set changed [$spare_net getName] $spare_net
    }
    $to connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    dict set changed [$net getName] $net
    puts "revision bit $index: [$net getName] moved to [[$to getInst] getName]"
}
if {[dict size $changed] == 0} {
    utl::error FLW 123 "the start already reads revision $revision"
}

# Routing of the re-tied nets alone
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $report_dir/eco_revision_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    {*}$::env(LAYOUT_ROUTE_ARGS) -verbose 1
set router [detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/final_antennas.txt]

# What changed in the cells
set added {}
set moved {}
set resized {}
set names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set names $name 1
    if {![dict exists $start_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
set removed [lmap name [dict keys $start_cells] { expr {[dict exists $names $name] ? [continue] : $name} }]

set file [open $report_dir/eco_revision.txt w]
puts $file "start: $::env(ECO_START), revision $start_revision"
puts $file "revision: $revision"
puts $file "cells added: [llength $added] $added"
puts $file "cells moved: [llength $moved] $moved"
puts $file "cells resized: [llength $resized] $resized"
puts $file "cells removed: [llength $removed] $removed"
puts $file "nets whose pins changed: [dict size $changed]"
foreach name [lsort [dict keys $changed]] {
    puts $file "  $name"
}
puts $file "router violations: $router"
puts $file "antenna violations: $antennas"
close $file

if {[llength $added] + [llength $moved] + [llength $resized] + [llength $removed] > 0} {
    utl::error FLW 124 "the metal-only change touched cells, see $report_dir/eco_revision.txt"
}
if {$router > 0 || $antennas > 0} {
    utl::error FLW 125 "the re-tied nets leave $router router and $antennas antenna violations"
}

# Final files, written ahead of extraction, which drops the router's patches
write_verilog -remove_cells [concat $::env(PHYSICAL_CELLS) $::env(FILL_CELLS)] $flow_dir/final.v
save_stage final

extract_wires $flow_dir/final.spef
stage_reports final

set failing {}
foreach side {max min} {
    set count 0
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        incr count [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]]
    }
    lappend failing $count
}
set file [open $report_dir/eco_revision.txt a]
puts $file "failing ends after the change (own extraction, all scenes): [lindex $failing 0] setup, [lindex $failing 1] hold"
close $file
if {[lindex $failing 0] + [lindex $failing 1] > 0} {
    utl::error FLW 126 "the changed layout has failing ends: [lindex $failing 0] setup, [lindex $failing 1] hold"
}
