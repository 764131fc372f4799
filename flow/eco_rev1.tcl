# Revision 1 on release 1.1's final database: the gate patch for the link
# time-out flag and the design revision, then hold padding, routing and fill
# of the changed nets alone

set timing_corners {slow fast}
source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_modes
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
protect_pad_paths
set_dont_use $::env(LAYOUT_DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]

# Start state
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set touched {}
set pending {}
set removed_fillers {}
set patch_cells {}
set repair_cells {}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 100 "no net $name in the start database"
    }
    return $net
}

proc driver_inst {net} {
    set iterm [driver_of $net]
    if {$iterm eq ""} {
        utl::error FLW 101 "net [$net getName] has no driver"
    }
    return [$iterm getInst]
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Every connection goes through here, so the nets whose pins change are known
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        dict set ::pending [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    dict set ::pending [$net getName] 1
}

# Sign-off reads the netlist flat, where a cell and a net must not share a
# name
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        utl::error FLW 102 "net $name would share its name"
    }
    return [odb::dbNet_create $::block $name]
}

proc new_cell {master name} {
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        utl::error FLW 114 "cell $name would share its name"
    }
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        utl::error FLW 103 "cell $name of $master could not be made"
    }
    return $cell
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cells_center {cells} {
    set xs {}
    set ys {}
    foreach inst $cells {
        lassign [center_of $inst] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {round([tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0)}] \
                 [expr {round([tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0)}]]
}

# Free sites
#
# The start database has filler cells in every free site. A new cell takes
# the run of fillers nearest to where it is wanted, only those fillers go,
# and filler_placement closes what is left of the run at the end.
set row_fillers {}
set row_orient {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set row_orient $row_y [$row getOrient]
    dict set row_fillers $row_y {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        lassign [$inst getLocation] x y
        dict lappend row_fillers $y [list $x [[$inst getMaster] getWidth] $inst]
    }
}
dict for {y fillers} $row_fillers {
    dict set row_fillers $y [lsort -integer -index 0 $fillers]
}

proc place_beside {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    dict for {row_y fillers} $::row_fillers {
        set rise [expr {abs($row_y + $::row_height / 2 - $y)}]
        if {$best ne "" && $rise >= [lindex $best 0]} {
            continue
        }
        set run_start ""
        set run_end ""
        foreach filler [concat $fillers [list {-1 0 ""}]] {
            lassign $filler fx fwidth
            if {$run_end ne "" && $fx == $run_end} {
                set run_end [expr {$fx + $fwidth}]
                continue
            }
            if {$run_end ne "" && $run_end - $run_start >= $width} {
                set left [expr {$x - $width / 2}]
                set left [expr {max($run_start, min($run_end - $width, $left))}]
                set left [expr {$run_start + (($left - $run_start) / $::site_width) * $::site_width}]
                set cost [expr {abs($left + $width / 2 - $x) + $rise}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row_y $left]
                }
            }
            set run_start $fx
            set run_end [expr {$fx + $fwidth}]
        }
    }
    if {$best eq ""} {
        utl::error FLW 104 "no free run of sites for [$inst getName]"
    }
    lassign $best cost row_y left
    set kept {}
    foreach filler [dict get $::row_fillers $row_y] {
        lassign $filler fx fwidth filler_inst
        if {$fx + $fwidth > $left && $fx < $left + $width} {
            lappend ::removed_fillers [$filler_inst getName]
            odb::dbInst_destroy $filler_inst
        } else {
            lappend kept $filler
        }
    }
    dict set ::row_fillers $row_y $kept
    $inst setOrient [dict get $::row_orient $row_y]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
}

# The leaf of a buffered net (clock, reset or scan enable) whose sinks lie
# nearest to a place and that can take one more load within the kit's fanout
# limit. The trees hold buffers and inverters, so a leaf must have the net's
# own polarity, and only a leaf as many stages deep as the net's own gives a
# new register the insertion delay of its neighbours. Leaves that clock an
# SRAM are left alone, since their hold margins into the macro are small.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return 0
    }
    if {[string match sg13g2_inv_* $master]} {
        return 1
    }
    return ""
}
proc nearest_branch {net x y} {
    set root $net
    set polarity 0
    set depth 0
    while {1} {
        set driver [driver_of $root]
        if {$driver eq "" || [repeater [$driver getInst]] eq ""} {
            break
        }
        set polarity [expr {$polarity ^ [repeater [$driver getInst]]}]
        incr depth
        set root [[[$driver getInst] findITerm A] getNet]
    }
    set best ""
    set pending [list $root 0 0]
    while {[llength $pending] > 0} {
        set pending [lassign $pending branch branch_polarity branch_depth]
        set loads 0
        set leaf 1
        foreach iterm [$branch getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set load [$iterm getInst]
            set kind [repeater $load]
            if {$kind ne "" && [[$iterm getMTerm] getName] eq "A"} {
                set leaf 0
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend pending [$out getNet] [expr {$branch_polarity ^ $kind}] [expr {$branch_depth + 1}]
                    }
                }
            }
        }
        set driver [driver_of $branch]
        if {$driver eq "" || !$leaf || $loads >= $::env(ECO_MAX_FANOUT) || $branch_polarity != $polarity
            || $branch_depth != $depth} {
            continue
        }
        set sinks {}
        set block_sink 0
        foreach iterm [$branch getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend sinks [$iterm getInst]
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set block_sink 1
                }
            }
        }
        if {$block_sink} {
            continue
        }
        lassign [cells_center $sinks] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $branch]
        }
    }
    if {$best eq ""} {
        utl::error FLW 105 "no leaf of [$root getName] can take another load"
    }
    return [lindex $best 1]
}

# Logic function of a net over given leaf nets, as a list of values for
# every leaf combination, or "" where the cone holds more than those leaves
set cone_memo {}
proc cone_values {net leaves depth} {
    set key [$net getName]
    if {[dict exists $::cone_memo $key]} {
        return [dict get $::cone_memo $key]
    }
    set values [cone_evaluate $net $leaves $depth]
    dict set ::cone_memo $key $values
    return $values
}
proc cone_evaluate {net leaves depth} {
    set index [lsearch -exact $leaves [$net getName]]
    set count [expr {1 << [llength $leaves]}]
    if {$index >= 0} {
        set values {}
        for {set value 0} {$value < $count} {incr value} {
            lappend values [expr {($value >> $index) & 1}]
        }
        return $values
    }
    set driver [driver_of $net]
    if {$driver eq "" || $depth == 0} {
        return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set function [get_property [lindex [get_lib_pins */$master/[[$driver getMTerm] getName]] 0] function]
    if {$function eq "" || [[$inst getMaster] isSequential]} {
        return ""
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set values [cone_values [$iterm getNet] $leaves [expr {$depth - 1}]]
            if {$values eq ""} {
                return ""
            }
            dict set inputs [[$iterm getMTerm] getName] $values
        }
    }
    set expression [string map {* " && " & " && " + " || " | " || " ^ " ^ "} $function]
    set expression [regsub -all {[A-Z][A-Z0-9_]*} $expression {$input(&)}]
    set values {}
    for {set value 0} {$value < $count} {incr value} {
        foreach {name input_values} $inputs {
            set input($name) [lindex $input_values $value]
        }
        lappend values [expr "($expression) ? 1 : 0"]
    }
    return $values
}

# Patch
global_route -start_incremental

# Time-out flag: a port that was in the merge in the last cycle and is timed
# out now has just timed out. The four cases are gathered into one register
# beside stat_error, which takes it as one more way to be set.
set active [lmap port {0 1 2 3} { find_net u_core.u_merger.port_active\[$port\] }]
set timed [lmap port {0 1 2 3} { find_net u_core.u_merger.timed_out\[$port\] }]
set error_flop [driver_inst [find_net u_core.u_status.stat_error]]
set error_next [pin_net $error_flop D]

# The new register takes the name that synthesis of the patched RTL gives it
set new_registers {}
set reference [open $::env(ECO_REFERENCE)]
while {[gets $reference line] >= 0} {
    if {[regexp {^\s*sg13g2_s?dfr\w*\s+\\?(\S+)\s+\(} $line -> name] && [$block findInst $name] eq "NULL"} {
        lappend new_registers $name
    }
}
close $reference
if {[llength $new_registers] != 1} {
    utl::error FLW 106 "the patched netlist has [llength $new_registers] registers that the start lacks: $new_registers"
}
set register_name [lindex $new_registers 0]
regexp {^(.*)\$_} $register_name -> register_net_name

set pairs {}
foreach first {0 2} {
    set second [expr {$first + 1}]
    set pair [new_cell sg13g2_a22oi_1 eco_timeout_pair_$first$second]
    attach $pair A1 [lindex $active $first]
    attach $pair A2 [lindex $timed $first]
    attach $pair B1 [lindex $active $second]
    attach $pair B2 [lindex $timed $second]
    attach $pair Y [new_net eco_timeout_none_$first$second]
    place_beside $pair {*}[cells_center [lmap net [concat [lrange $active $first $second] [lrange $timed $first $second]] { driver_inst $net }]]
    lappend pairs $pair
    lappend patch_cells $pair
}
set any [new_cell sg13g2_nand2_1 eco_timeout_gather]
attach $any A [pin_net [lindex $pairs 0] Y]
attach $any B [pin_net [lindex $pairs 1] Y]
attach $any Y [new_net eco_timeout_any]
place_beside $any {*}[cells_center $pairs]
lappend patch_cells $any

# The register joins scan chain of stat_error right after it, and its clock,
# reset and scan enable come from the nearest branches of stat_error's own
set chains [open $::flow_dir/reports/scan_chains_start.txt]
set chain_lines [split [string trim [read $chains]] "\n"]
close $chains
set error_line -1
foreach line $chain_lines {
    incr error_line
    if {[lindex $line 3] eq [$error_flop getName]} {
        break
    }
}
if {[lindex $chain_lines $error_line 3] ne [$error_flop getName]} {
    set error_line -1
}
if {$error_line < 0} {
    utl::error FLW 107 "[$error_flop getName] is in no scan chain"
}
lassign [lindex $chain_lines $error_line] chain position clock
lassign [lindex $chain_lines [expr {$error_line + 1}]] next_chain next_position next_clock next_name
if {$next_chain ne $chain} {
    utl::error FLW 108 "[$error_flop getName] ends its scan chain"
}
set next_flop [$block findInst $next_name]

# The register sits among the sinks of its clock leaf, the free leaf of
# stat_error's depth nearest to the gates that feed it, so that its clock
# wire stays short; its output runs to stat_error instead.
set register [new_cell [[$error_flop getMaster] getName] $register_name]
set clock_leaf [nearest_branch [pin_net $error_flop CLK] {*}[center_of $any]]
set leaf_sinks {}
foreach iterm [$clock_leaf getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend leaf_sinks [$iterm getInst]
    }
}
place_beside $register {*}[cells_center $leaf_sinks]
lassign [center_of $register] x y
attach $register D [pin_net $any Y]
attach $register CLK $clock_leaf
attach $register RESET_B [nearest_branch [pin_net $error_flop RESET_B] $x $y]
attach $register SCE [nearest_branch [pin_net $error_flop SCE] $x $y]
attach $register SCD [pin_net $next_flop SCD]
attach $register Q [new_net $register_net_name]
attach $next_flop SCD [pin_net $register Q]
lappend patch_cells $register

set error_set [new_cell sg13g2_or2_1 eco_error_set]
attach $error_set A $error_next
attach $error_set B [pin_net $register Q]
attach $error_set X [new_net eco_error_next]
attach $error_flop D [pin_net $error_set X]
place_beside $error_set {*}[center_of $error_flop]
lappend patch_cells $error_set

# Design revision: status word 0 bit 10 is 1. Bit 10 of every status word
# reaches send_record[16] as the inverted A1 input of the o21ai that picks it
# or the event record's bit, so A1 is ANDed with the existing decode of a
# status index other than 0.
set send_flop [driver_inst [find_net u_core.u_framer.send_record\[16\]]]
set select [driver_inst [pin_net $send_flop D]]
if {[[$select getMaster] getName] ne "sg13g2_o21ai_1"} {
    utl::error FLW 109 "send_record\[16\] is driven by [[$select getMaster] getName], not the o21ai the patch was drawn for"
}
set event_side [driver_inst [pin_net $select B1]]
set event_inputs [lmap pin {A B} { [pin_net $event_side $pin] getName }]
if {[[$event_side getMaster] getName] ne "sg13g2_nand2_1" || [[pin_net $select A2] getName] ni $event_inputs} {
    utl::error FLW 110 "the event side of send_record\[16\] is not the nand2 on the o21ai's select"
}
set index_nets [lmap bit {0 1 2 3 4 5} { [find_net [format {u_core.u_framer.status_index[%d]} $bit]] getName }]
set nonzero {}
for {set value 0} {$value < 64} {incr value} {
    lappend nonzero [expr {$value != 0}]
}
set decode ""
set candidates {}
set front [lmap name $index_nets { find_net $name }]
for {set level 0} {$level < 5} {incr level} {
    set next_front {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![[[$out getInst] getMaster] isSequential]} {
                    lappend next_front [$out getNet]
                }
            }
        }
    }
    set front [lsort -unique $next_front]
    lappend candidates {*}$front
}
foreach net [lsort -unique -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $candidates] {
    if {[cone_values $net $index_nets 6] eq $nonzero} {
        set decode $net
        break
    }
}
if {$decode eq ""} {
    utl::error FLW 111 "no net of the status index decode is 1 for every index but 0"
}
set revision [new_cell sg13g2_and2_1 eco_revision_bit]
attach $revision A [pin_net $select A1]
attach $revision B $decode
attach $revision X [new_net eco_status_bit]
attach $select A1 [pin_net $revision X]
place_beside $revision {*}[center_of $select]
lappend patch_cells $revision

# From here on every start cell is locked and left as it is, so the repairs
# can only add cells
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
            $inst setDoNotTouch 1
        }
    }
}

# Routing of the changed nets
proc route_changed {} {
    dict for {name flag} $::pending {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set ::pending {}
    global_route -end_incremental
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    detailed_route -output_drc $::report_dir/eco_rev1_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
        {*}$::env(LAYOUT_ROUTE_ARGS) -verbose 1
}
route_changed

# Hold on the new paths, on extracted wires: a register pin on the patch
# that misses the margin gets a delay cell in front of it, and the round is
# routed again
proc patch_loads {} {
    set pins {}
    foreach inst [concat $::patch_cells $::repair_cells] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend pins $iterm
            }
        }
    }
    foreach {inst pin} [list $::next_flop SCD $::error_flop D $::select A1] {
        lappend pins [$inst findITerm $pin]
    }
    return $pins
}
proc worst_hold {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set side [expr {[[[$iterm getInst] getMaster] isSequential] ? "-to" : "-through"}]
    set worst ""
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        foreach path [find_timing_paths -path_delay min $side $pin -scenes $scene -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        utl::error FLW 112 "no timed path reaches [get_full_name $pin]"
    }
    return $worst
}
set rounds 0
while {1} {
    extract_wires $flow_dir/eco_rev1_round$rounds.spef
    set short {}
    foreach iterm [patch_loads] {
        set slack [worst_hold $iterm]
        puts "hold at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $slack ns"
        if {$slack < $::env(ECO_HOLD_MARGIN) && [[[$iterm getInst] getMaster] isSequential]} {
            lappend short $iterm
        }
    }
    if {[llength $short] == 0} {
        break
    }
    incr rounds
    if {$rounds > 2} {
        utl::error FLW 113 "hold on the patch still misses after two rounds of padding"
    }
    global_route -start_incremental
    foreach iterm $short {
        # The load keeps its size and place; dont_touch is lifted only while
        # its pin moves to the pad
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        set pad [insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) \
            -load_pins [get_pins [$load getName]/[[$iterm getMTerm] getName]] \
            -buffer_name eco_hold_pad -net_name eco_hold_net]
        $load setDoNotTouch $held
        if {[catch {sta::sta_to_db_inst $pad} pad_inst]} {
            set pad_inst $pad
        }
        place_beside $pad_inst {*}[center_of $load]
        foreach pad_iterm [$pad_inst getITerms] {
            if {[$pad_iterm getNet] ne "NULL" && [[$pad_iterm getNet] getSigType] eq "SIGNAL"} {
                dict set touched [[$pad_iterm getNet] getName] 1
                dict set pending [[$pad_iterm getNet] getName] 1
            }
        }
        $pad_inst setPlacementStatus LOCKED
        lappend repair_cells $pad_inst
    }
    route_changed
}

# Rerouted nets can break the antenna rules again
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"
            && [[$inst getMaster] getName] eq $::env(ANTENNA_CELL)} {
            place_beside $inst {*}[center_of $inst]
            $inst setPlacementStatus LOCKED
            lappend repair_cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
        }
    }
    detailed_route -output_drc $report_dir/eco_rev1_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
        {*}$::env(LAYOUT_ROUTE_ARGS) -verbose 1
    incr antenna_rounds
}
set router [detailed_route_num_drvs]
filler_placement -prefix $::env(ECO_FILLER_PREFIX) $::env(FILL_CELLS)
global_connect
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose -report_file_name $report_dir/final_placement.txt

# Scan chains with the new register after stat_error
set chains [open $report_dir/scan_chains.txt w]
foreach line $chain_lines {
    if {[string match "#*" $line]} {
        puts $chains $line
        continue
    }
    lassign $line line_chain line_position line_clock line_name
    if {$line_chain == $chain && $line_position > $position} {
        incr line_position
    }
    puts $chains "$line_chain $line_position $line_clock $line_name"
    if {$line_name eq [$error_flop getName]} {
        puts $chains "$chain [expr {$position + 1}] $clock $register_name"
    }
}
close $chains

# What changed
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        if {![string match $::env(ECO_FILLER_PREFIX)* $name]} {
            lappend added $name
        }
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
set file [open $report_dir/eco_rev1.txt w]
puts $file "start: $::env(ECO_START)"
puts $file "patch cells: [llength $patch_cells]"
foreach inst $patch_cells {
    puts $file "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $file "repair cells: [llength $repair_cells] (hold padding rounds $rounds, antenna rounds $antenna_rounds)"
foreach inst $repair_cells {
    puts $file "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $file "other cells added: [expr {[llength $added] - [llength $patch_cells] - [llength $repair_cells]}]"
puts $file "start cells moved: [llength $moved] $moved"
puts $file "start cells resized: [llength $resized] $resized"
puts $file "filler cells removed: [llength $removed_fillers]"
foreach name [lsort $removed_fillers] {
    puts $file "  $name"
}
puts $file "status index decode: [$decode getName]"
puts $file "nets whose pins changed: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $file "  $name"
}
puts $file "router violations: $router"
puts $file "antenna violations: [check_antennas -report_file $report_dir/final_antennas.txt]"
close $file

# Final files, written ahead of extraction, which drops the router's patches
write_verilog -remove_cells [concat $::env(PHYSICAL_CELLS) $::env(FILL_CELLS)] $flow_dir/final.v
save_stage final

extract_wires $flow_dir/final.spef
stage_reports final

# The patch may only add ends that meet timing: a changed leaf can move the
# clock of every sink on it
set failing {}
foreach side {max min} {
    set count 0
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        incr count [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]]
    }
    lappend failing $count
}
set file [open $report_dir/eco_rev1.txt a]
puts $file "failing ends after the ECO (own extraction, all scenes): [lindex $failing 0] setup, [lindex $failing 1] hold"
close $file
if {[lindex $failing 0] + [lindex $failing 1] > 0} {
    utl::error FLW 115 "the patched layout has failing ends: [lindex $failing 0] setup, [lindex $failing 1] hold"
}
