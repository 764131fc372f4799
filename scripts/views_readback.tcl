# Read-back of the hand-off views, one part a session (VIEW_READBACK)

set part $::env(VIEW_READBACK)
set ::env(CORE_PERIOD_NS) $::env(VIEW_PERIOD_NS)
set views $::env(VIEW_DIR)
set out_dir $::env(READBACK_OUT)
set signoff $::env(SIGNOFF_OUT)
set top $::env(DESIGN_TOP)
file mkdir $out_dir
set lines {}
set differ 0
source $::env(FLOW_SCRIPTS)/view_timing.tcl

proc note {text} {
    lappend ::lines "  $text"
}

proc agree {ok text} {
    if {$ok} {
        note "agrees: $text"
    } else {
        note "DIFFERS: $text"
        incr ::differ
    }
}

proc finish {} {
    lappend ::lines "$::part: [expr {$::differ ? "FAIL, $::differ disagreements" : "pass"}]"
    set file [open $::out_dir/$::part.txt w]
    puts $file [join $::lines "\n"]
    close $file
    puts [join $::lines "\n"]
    exit [expr {$::differ ? 1 : 0}]
}

proc existing {path} {
    if {![file readable $path]} {
        error "missing file $path"
    }
    return $path
}

proc sha256 {path} {
    lindex [exec sha256sum [existing $path]] 0
}

# One value of sign-off's report, by its key, read as text since the
# layout tool has no JSON reader
proc signoff_value {key} {
    set file [open [existing $::signoff/report.json]]
    set text [read $file]
    close $file
    if {![regexp "\"[string map {. \\.} $key]\": *(\"\[^\"\]*\"|\[-0-9.eE+\]+)" $text -> value]} {
        return ""
    }
    return [string trim $value \"]
}

# Sign-off's name of a view corner
proc signoff_corner {corner} {
    foreach pair $::env(VIEW_CORNER_NAMES) {
        lassign [split $pair :] short name
        if {$short eq $corner} {
            return $name
        }
    }
    error "no sign-off corner for $corner"
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Instances and their signal connections, one line each, sorted
proc listing {block} {
    set instances {}
    set pins {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        lappend instances "$name [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            lappend pins "$name [[$iterm getMTerm] getName] [string map {\\ {}} [$net getName]]"
        }
    }
    return [list [lsort $instances] [lsort $pins]]
}

proc compare_lists {what expected found} {
    set missing {}
    set extra {}
    set wanted [dict create]
    foreach item $expected {
        dict set wanted $item 1
    }
    set seen [dict create]
    foreach item $found {
        dict set seen $item 1
        if {![dict exists $wanted $item]} {
            lappend extra $item
        }
    }
    foreach item $expected {
        if {![dict exists $seen $item]} {
            lappend missing $item
        }
    }
    set ok [expr {[llength $missing] == 0 && [llength $extra] == 0}]
    agree $ok "$what: [llength $found] in the view, [llength $expected] in the database, [llength $missing] missing, [llength $extra] extra"
    foreach item [lrange $missing 0 4] {
        note "  missing: $item"
    }
    foreach item [lrange $extra 0 4] {
        note "  extra: $item"
    }
}

# Worst slack on each arc of the board links and the DAQ link, from the
# timer of this session, with the endpoints that the arc ends on. An rx arc
# is a port with one edge of its clock that captures it (rx_data0[1] setup
# rise), and a tx arc is a port with one check (tx_valid hold -), since
# sign-off gives no finer figure for the outputs.
proc arc_slacks {ports} {
    set found {}
    foreach port $ports {
        if {[string match rx_* $port]} {
            set clock [get_clocks [receive_clock $port]]
            set arcs [list rise [list -from [get_ports $port] -rise_to $clock] fall [list -from [get_ports $port] -fall_to $clock]]
        } else {
            set arcs [list - [list -to [get_ports $port]]]
        }
        foreach {check side} {setup max hold min} {
            dict for {edge selection} $arcs {
                set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 1000 -endpoint_path_count 1]
                if {[llength $paths] == 0} {
                    continue
                }
                set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
                set ends [lsort -unique [lmap path $paths { string map {\\ {}} [get_full_name [get_property $path endpoint]] }]]
                dict set found [list $port $check $edge] [list $slack $ends]
            }
        }
    }
    return $found
}

proc link_ports {} {
    lmap port [get_ports {rx_data* rx_frame* tx_data* tx_valid}] { get_name $port }
}

lappend lines "$part:"

# Database: abstract, constraints and the instance listing
if {$part eq "database"} {
    source $::env(FLOW_SCRIPTS)/setup.tcl
    load_stage final
    set block [ord::get_db_block]
    set die [$block getDieArea]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
    set unit [$block getDbUnitsPerMicron]
    note "database: $::flow_dir/final.odb"

    # Abstract
    set lef [existing $views/$top.lef]
    read_lef -library $lef
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        error "$lef defines no macro $top"
    }
    note "abstract: $lef"
    agree [expr {[$master getWidth] == $die_x1 - $die_x0 && [$master getHeight] == $die_y1 - $die_y0}] \
        "size [expr {[$master getWidth] / double($unit)}] x [expr {[$master getHeight] / double($unit)}] um against the die"

    proc side_of {x0 y0 x1 y1} {
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set distances [list west [expr {$x - $::die_x0}] east [expr {$::die_x1 - $x}] \
                           south [expr {$y - $::die_y0}] north [expr {$::die_y1 - $y}]]
        set best ""
        foreach {side distance} $distances {
            if {$best eq "" || $distance < $nearest} {
                set best $side
                set nearest $distance
            }
        }
        return $best
    }

    set def_pins {}
    set def_shapes {}
    foreach bterm [$block getBTerms] {
        dict set def_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType]]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend def_shapes [list [$bterm getName] [[$box getTechLayer] getName] {*}$rect [side_of {*}$rect]]
            }
        }
    }
    set lef_pins {}
    set lef_shapes {}
    foreach mterm [$master getMTerms] {
        dict set lef_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType]]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend lef_shapes [list [$mterm getName] [[$box getTechLayer] getName] {*}$rect [side_of {*}$rect]]
            }
        }
    }
    compare_lists "pin names" [lsort [dict keys $def_pins]] [lsort [dict keys $lef_pins]]
    set kinds_differ {}
    dict for {name kind} $def_pins {
        if {[dict exists $lef_pins $name] && [dict get $lef_pins $name] ne $kind} {
            lappend kinds_differ "$name [dict get $lef_pins $name] against $kind"
        }
    }
    agree [expr {[llength $kinds_differ] == 0}] "use and direction of every pin ([llength $kinds_differ] differ)"
    foreach item [lrange $kinds_differ 0 4] {
        note "  $item"
    }
    compare_lists "pin shapes (name, layer, rectangle, side)" [lsort $def_shapes] [lsort $lef_shapes]
    set sides {}
    foreach shape $lef_shapes {
        dict incr sides [lindex $shape end]
    }
    note "pin shapes by side: [join [lmap {side count} $sides { list $side $count }] {, }]"

    # Every bond pad is one pin shape, and every supply pad's bond pad a
    # power or ground pin of its rail
    set pads {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name eq "bondpad_70x70"} {
            set box [$inst getBBox]
            dict set pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
    }
    set on_pads 0
    set covered_pads {}
    foreach shape $lef_shapes {
        if {[dict exists $pads [lrange $shape 2 5]]} {
            incr on_pads
            dict set covered_pads [lrange $shape 2 5] 1
        }
    }
    agree [expr {$on_pads == [llength $lef_shapes] && [dict size $covered_pads] == [dict size $pads]}] \
        "[dict size $pads] bond pads, [llength $lef_shapes] pin shapes, $on_pads of them exactly on a bond pad, [dict size $covered_pads] pads covered"
    foreach {pad rail use} {sg13g2_IOPadIOVdd IOVDD POWER sg13g2_IOPadIOVss IOVSS GROUND
                            sg13g2_IOPadVdd VDD POWER sg13g2_IOPadVss VSS GROUND} {
        set count [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] getName }] $pad]]
        set shapes [llength [lsearch -all -inline -index 0 $lef_shapes $rail]]
        set kind [expr {[dict exists $lef_pins $rail] ? [lindex [dict get $lef_pins $rail] 0] : "none"}]
        agree [expr {$count > 0 && $count == $shapes && $kind eq $use}] "$rail: $count $pad pads, $shapes pin shapes, use $kind"
    }

    # No obstruction may cover a pin on its own layer
    set covered 0
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        foreach shape $lef_shapes {
            lassign $shape name pin_layer x0 y0 x1 y1
            if {$pin_layer eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                incr covered
            }
        }
    }
    agree [expr {$covered == 0}] "obstructions over a pin on its layer: $covered"

    # Constraints, against the files that sign-off read
    foreach pair $::env(SIGNOFF_SDC) {
        lassign [split $pair :] mode source
        set view $views/${top}_$mode.sdc
        note "constraints: $view"
        set digest [sha256 $view]
        set signed [signoff_value $source]
        agree [expr {$digest eq $signed}] "sha256 $digest, sign-off read $source as $signed"
        set_mode $mode
        read_constraints $view
        set clocks [lsort [lmap clock [all_clocks] { format "%s %.3f" [get_name $clock] [get_property $clock period] }]]
        set tsv [existing $signoff/timing/$mode/[signoff_corner [lindex $::env(VIEW_CORNERS) 0]]/sta.tsv]
        set file [open $tsv]
        set signed_clocks {}
        foreach line [split [read $file] "\n"] {
            set fields [split $line "\t"]
            if {[lindex $fields 0] eq "clock"} {
                lappend signed_clocks [format "%s %.3f" [lindex $fields 1] [lindex $fields 2]]
            }
        }
        close $file
        agree [expr {$clocks eq [lsort $signed_clocks]}] "$mode clocks [join $clocks {, }] (ns), as sign-off timed them"
    }

    # Listing for the netlist parts
    lassign [listing $block] instances pins
    set file [open $out_dir/database_instances.txt w]
    puts $file [join $instances "\n"]
    close $file
    set file [open $out_dir/database_pins.txt w]
    puts $file [join $pins "\n"]
    close $file
    note "database listing: [llength $instances] instances, [llength $pins] signal connections"
    finish
}

# Netlists, linked on their own and held to the database's listing
if {$part in {netlist netlist_sim}} {
    source $::env(FLOW_SCRIPTS)/setup.tcl
    set removed [concat $::env(PHYSICAL_CELLS) $::env(FILL_CELLS)]
    set view $views/$top.v
    if {$part eq "netlist_sim"} {
        lappend removed {*}$::env(SIM_REMOVED_CELLS)
        set view $views/${top}_sim.v
    }
    note "netlist: $view, linked against the kit's views"
    load_netlist [existing $view]
    lassign [listing [ord::get_db_block]] instances pins

    set file [open [existing $out_dir/database_instances.txt]]
    set kept {}
    set left_out {}
    set expected_instances {}
    foreach line [split [string trim [read $file]] "\n"] {
        lassign $line name master
        if {[matches_any $master $removed]} {
            dict incr left_out $master
        } else {
            lappend expected_instances $line
            dict set kept $name 1
        }
    }
    close $file
    set file [open [existing $out_dir/database_pins.txt]]
    set expected_pins {}
    foreach line [split [string trim [read $file]] "\n"] {
        if {[dict exists $kept [lindex $line 0]]} {
            lappend expected_pins $line
        }
    }
    close $file
    note "left out of the view as the database holds them: [join [lmap {master count} $left_out { list $master $count }] {, }]"
    compare_lists "instances and masters" $expected_instances $instances
    compare_lists "signal connections" $expected_pins $pins
    if {$part eq "netlist"} {
        set digest [sha256 $view]
        agree [expr {$digest eq [sha256 $::flow_dir/final.v]}] "sha256 $digest, the same as $::flow_dir/final.v"
    }
    finish
}

# Parasitics beside the database
if {[regexp {^parasitics_(\S+)$} $part -> corner]} {
    set timing_corners [list $corner]
    source $::env(FLOW_SCRIPTS)/setup.tcl
    load_stage final
    set block [ord::get_db_block]
    set name [signoff_corner $corner]
    set view $views/${top}_$corner.spef
    note "parasitics: $view"
    set digest [sha256 $view]
    set signed [sha256 $signoff/parasitics/$name.spef]
    agree [expr {$digest eq $signed}] "sha256 $digest, sign-off's $name.spef $signed"

    utl::teeStringBegin
    read_spef $view
    report_parasitic_annotation
    set text [utl::teeStringEnd]
    set warnings [regexp -all -line {WARNING|Error|ERROR} $text]
    agree [expr {$warnings == 0}] "read by the timer beside the database with $warnings warnings"
    regexp {Found (\d+) unannotated drivers} $text -> unannotated

    # Nets of the file against the routed nets of the database
    set file [open $view]
    set names {}
    set nets {}
    set scale ""
    set total 0.0
    while {[gets $file line] >= 0} {
        if {[regexp {^\*C_UNIT (\S+) PF} $line -> scale]} {
        } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index net]} {
            dict set names $index $net
        } elseif {[regexp {^\*D_NET \*(\d+) (\S+)} $line -> index cap]} {
            lappend nets [string map {\\ {}} [dict get $names $index]]
            set total [expr {$total + $cap}]
        }
    }
    close $file
    if {$scale eq ""} {
        error "$view has no C_UNIT in pF"
    }
    set in_file [dict create]
    set unknown 0
    foreach net $nets {
        dict set in_file $net 1
        if {[$block findNet $net] eq "NULL"} {
            incr unknown
        }
    }
    set routed 0
    set unextracted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        incr routed
        if {![dict exists $in_file [string map {\\ {}} [$net getName]]]} {
            lappend unextracted [$net getName]
        }
    }
    agree [expr {$unknown == 0}] "[llength $nets] nets in the file, $unknown not in the database"
    agree [expr {[llength $unextracted] == 0}] "$routed routed signal nets in the database, [llength $unextracted] not in the file"
    foreach net [lrange $unextracted 0 4] {
        note "  not in the file: $net"
    }
    note "drivers without parasitics: $unannotated (unrouted pin-to-pin nets and unloaded SRAM outputs)"

    set tsv [existing $signoff/timing/func/$name/sta.tsv]
    set file [open $tsv]
    set loaded ""
    foreach line [split [read $file] "\n"] {
        if {[regexp {^loaded\t(\d+)$} $line -> loaded]} {
            break
        }
    }
    close $file
    agree [expr {$loaded eq [llength $nets]}] "sign-off loaded $loaded nets at $name"
    set wire [expr {$total * $scale}]
    set figure [signoff_value wire_capacitance_${name}_pf]
    if {$figure eq ""} {
        error "sign-off's report has no wire capacitance at $name"
    }
    agree [expr {abs($wire - $figure) <= 0.001 * $figure}] \
        [format "wire capacitance %.3f pF (%s x %.3f), sign-off %.3f pF, within 0.1%%" $wire $scale $total $figure]
    finish
}

# The database timed by this session's timer at one corner, on the views'
# constraints and parasitics, for the model's read-back
if {[regexp {^timing_(\S+)$} $part -> corner]} {
    set timing_corners [list $corner]
    source $::env(FLOW_SCRIPTS)/setup.tcl
    load_stage final
    set ::clock_tree_built 1
    set sdc $views/${top}_func.sdc
    note "database: $::flow_dir/final.odb, with [existing $sdc] and [existing $views/${top}_$corner.spef]"
    set_mode func
    read_constraints $sdc
    define_scene func_$corner -mode func -liberty $::env([string toupper $corner]_LIB)
    set_propagated_clock [all_clocks]
    read_spef $views/${top}_$corner.spef
    set arcs [arc_slacks [link_ports]]
    set file [open $out_dir/database_arcs_$corner.txt w]
    dict for {key found} $arcs {
        puts $file [concat $key $found]
    }
    close $file
    note "[dict size $arcs] arcs and their endpoints written for the model's read-back"
    finish
}

# Timing model, in a board of its own at one corner, against sign-off's
# timing of the database at the ports
if {[regexp {^liberty_(\S+)$} $part -> corner]} {
    set name [signoff_corner $corner]
    set model $views/${top}_$corner.lib
    set sdc $views/${top}_func.sdc
    note "timing model: $model, with $sdc and the view's abstract"
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef [existing $views/$top.lef]
    read_liberty [existing [lindex $::env([string toupper $corner]_LIB) 0]]
    read_liberty [existing $model]
    set library [get_name [lindex [get_libs ${top}_$corner] 0]]
    set missing [load_model_board $top $library $out_dir/board_$corner.v [existing $sdc]]
    agree [expr {[llength $missing] == 0}] "every signal pin of the abstract is a pin of the model ([llength $missing] not)"

    # Sign-off's slack at each endpoint of the board links and the DAQ link,
    # by port, check and endpoint (an output's endpoint is its port)
    set tsv [existing $signoff/timing/func/$name/sta.tsv]
    set file [open $tsv]
    set signed {}
    foreach line [split [read $file] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "slack"} {
            continue
        }
        lassign $fields - side kind - slack end start
        set end [string map {\\ {}} $end]
        if {$kind in {setup hold} && [regexp {^rx_(data|frame)} $start]} {
            set key [list $start $kind $end]
        } elseif {$kind in {{output setup} {output hold}} && [regexp {^tx_(data|valid)} $end]} {
            set key [list $end [lindex $kind 1] $end]
        } else {
            continue
        }
        if {![dict exists $signed $key] || $slack < [dict get $signed $key]} {
            dict set signed $key $slack
        }
    }
    close $file

    # Sign-off's slack on each arc, over the endpoints that the layout
    # tool's timing of the database puts on that arc
    set file [open [existing $out_dir/database_arcs_$corner.txt]]
    set database_slacks {}
    set signed_arcs {}
    set used {}
    set off 0
    foreach line [split [string trim [read $file]] "\n"] {
        lassign $line port check edge slack ends
        set key [list $port $check $edge]
        dict set database_slacks $key $slack
        set slacks {}
        foreach end $ends {
            if {[dict exists $signed [list $port $check $end]]} {
                lappend slacks [dict get $signed [list $port $check $end]]
                dict set used [list $port $check $end] 1
            } else {
                note "  $port $check $edge: sign-off has no slack at $end"
                incr off
            }
        }
        if {[llength $slacks] > 0} {
            dict set signed_arcs $key [tcl::mathfunc::min {*}$slacks]
        }
    }
    close $file
    dict for {key slack} $signed {
        if {![dict exists $used $key]} {
            note "  [join $key { }]: sign-off's slack lies on no arc of the database"
            incr off
        }
    }

    # Padding that the model states for its receive arcs
    set padding {}
    set file [open $model]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*/\* padded (\S+) \S+ (setup|hold)_\S+ (\d+) ps \*/} $line -> port check value]} {
            dict lappend padding "[string range $port 0 1] $check" $value
        }
    }
    close $file

    # Model slack minus sign-off slack, in ns, on every arc. A negative
    # difference is pessimism, which is safe for the parent, and a positive
    # one is optimism, which no arc may have. Any other pin class fails.
    #
    # tx pessimism: the model's output arcs start at the clk_core pin, so a
    # parent derates the whole arc by 5% and cannot credit the clock path
    # that the output flops and tx_clk share. Sign-off credits 0.308 ns on
    # that path at slow (10% of it, clock reconvergence on tx_data[10]).
    # The path lies inside the 3.5 ns clk_core insertion limit from the pad,
    # plus the board driver's own delay at the clk_core pin, about 0.57 ns for
    # the sg13g2_buf_2 at slow, so the lost credit stays below 0.41 ns. The
    # other 50 ps cover the model's table interpolation. Run 007 measured up
    # to 328 ps with the sg13g2_buf_8, and run 011 419 ps with the buf_2.
    #
    # rx pessimism: the build pads every rx arc to between 0.5 and 1.5 ps
    # below sign-off's slack, and an arc that was already pessimistic keeps
    # its own figure. The bound is the 10 ps of table interpolation.
    set pessimism_bound {rx 0.010 tx 0.460}
    set model_slacks [arc_slacks [lsort -unique [lmap key [dict keys $signed_arcs] { lindex $key 0 }]]]
    set differences {}
    set own_differences {}
    set window {}
    dict for {key slack} $signed_arcs {
        lassign $key port check edge
        set class [string range $port 0 1]
        if {![dict exists $pessimism_bound $class]} {
            note "  $port $check: no bound for pin class $class"
            incr off
            continue
        }
        if {![dict exists $model_slacks $key]} {
            note "  [join $key { }]: no path through the model"
            incr off
            continue
        }
        set found [lindex [dict get $model_slacks $key] 0]
        set difference [expr {$found - $slack}]
        set group "$class $check"
        dict lappend differences $group $difference
        dict lappend own_differences $group [expr {$found - [dict get $database_slacks $key]}]
        if {$difference > 0 || $difference < -[dict get $pessimism_bound $class]} {
            incr off
            note [format "  %s: model %.4f ns, sign-off %.4f ns, %s by %.1f ps" [join $key { }] $found $slack \
                      [expr {$difference > 0 ? "OPTIMISTIC" : "pessimistic"}] [expr {abs($difference) * 1000}]]
        }
        dict lappend window "$group model" $found
        dict lappend window "$group signoff" $slack
    }
    dict for {key found} $model_slacks {
        if {![dict exists $signed_arcs $key]} {
            note "  [join $key { }]: an arc of the model without sign-off's slack"
            incr off
        }
    }
    set bounds [join [lmap class [dict keys $pessimism_bound] {
        format "%s up to %.0f ps pessimistic" $class [expr {[dict get $pessimism_bound $class] * 1000}]
    }] {, }]
    agree [expr {$off == 0}] "[dict size $signed_arcs] arcs none optimistic against sign-off and within their bounds ($bounds), $off not"
    foreach group [lsort [dict keys $differences]] {
        set model [tcl::mathfunc::min {*}[dict get $window "$group model"]]
        set signed_worst [tcl::mathfunc::min {*}[dict get $window "$group signoff"]]
        set values [dict get $differences $group]
        set own [dict get $own_differences $group]
        set padded [expr {[dict exists $padding $group] ? [dict get $padding $group] : {}}]
        set pads [expr {[llength $padded] ? "[llength $padded] arcs padded by [tcl::mathfunc::min {*}$padded] to [tcl::mathfunc::max {*}$padded] ps" : "no arc padded"}]
        set least [expr {-[tcl::mathfunc::max {*}$values] * 1000}]
        set most [expr {-[tcl::mathfunc::min {*}$values] * 1000}]
        set spread [expr {$least < 0 ? [format "OPTIMISTIC by up to %.1f ps" [expr {-$least}]] : [format "pessimism %.1f to %.1f ps" $least $most]}]
        note [format "%s: %d arcs, worst slack %.3f ns in the model, %.3f ns at sign-off, %s, %s (%+.1f to %+.1f ps against the layout tool's timing of the database)" \
                  $group [llength $values] $model $signed_worst $spread $pads \
                  [expr {[tcl::mathfunc::min {*}$own] * 1000}] [expr {[tcl::mathfunc::max {*}$own] * 1000}]]
    }

    # The DAQ window at the pins, from the output checks (1.5 ns either side
    # of tx_clk's falling edge, less the setup and hold uncertainty)
    foreach source {model signoff} {
        if {![dict exists $window "tx setup $source"] || ![dict exists $window "tx hold $source"]} {
            agree 0 "DAQ window from the output checks ($source has none)"
            continue
        }
        set latest [expr {1.5 - 0.3 - [tcl::mathfunc::min {*}[dict get $window "tx setup $source"]]}]
        set earliest [expr {[tcl::mathfunc::min {*}[dict get $window "tx hold $source"]] - 1.5 + 0.05}]
        note [format "DAQ outputs change %+.3f to %+.3f ns about tx_clk's falling edge (%s)" $earliest $latest $source]
    }
    note "not compared: rst_n, scan_in, test_mode, scan_en and the status and scan outputs, which the functional mode bounds by set_max_delay or holds by case analysis, and which the model leaves out"
    finish
}

error "VIEW_READBACK is database, netlist, netlist_sim, parasitics_CORNER, timing_CORNER or liberty_CORNER, not $part"
