# Hand-off views of the final layout, one part a session (VIEW_PART)

set part $::env(VIEW_PART)
set ::env(CORE_PERIOD_NS) $::env(VIEW_PERIOD_NS)
if {$part in {liberty padding}} {
    set corner $::env(VIEW_CORNER)
    set timing_corners [list $corner]
}
if {$part ne "padding"} {
    source $::env(FLOW_SCRIPTS)/setup.tcl
    load_stage final
}
source $::env(FLOW_SCRIPTS)/view_timing.tcl
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
file mkdir $views $work
set top $::env(DESIGN_TOP)

# Subtract one rectangle from a list of rectangles, {x0 y0 x1 y1} each
proc cut_out {rects hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set kept {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
            lappend kept $rect
            continue
        }
        if {$x0 < $hx0} { lappend kept [list $x0 $y0 $hx0 $y1] }
        if {$hx1 < $x1} { lappend kept [list $hx1 $y0 $x1 $y1] }
        set left [expr {max($x0, $hx0)}]
        set right [expr {min($x1, $hx1)}]
        if {$y0 < $hy0} { lappend kept [list $left $y0 $right $hy0] }
        if {$hy1 < $y1} { lappend kept [list $left $hy1 $right $y1] }
    }
    return $kept
}

if {$part eq "abstract"} {
    # Abstract
    # The bond pads' own obstructions cover their pin shapes on the pin
    # layer, which would leave every pin of the abstract blocked. The pin
    # rectangles are therefore cut out of the obstructions of their layer.
    write_abstract_lef $work/$top.raw.lef
    set in [open $work/$top.raw.lef]
    set lines [split [read $in] "\n"]
    close $in
    set holes {}
    set section ""
    foreach line $lines {
        set words [string trim $line]
        if {[regexp {^PIN (\S+)$} $words -> name]} {
            set section pin
        } elseif {$words eq "OBS"} {
            set section obs
        } elseif {[regexp {^LAYER (\S+) ;$} $words -> layer]} {
        } elseif {$section eq "pin" && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $words -> x0 y0 x1 y1]} {
            dict lappend holes $layer [list $x0 $y0 $x1 $y1]
        }
    }
    set out [open $views/$top.lef w]
    set section ""
    set cut 0
    foreach line $lines {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set section obs
        } elseif {$section eq "obs" && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
        } elseif {$section eq "obs" && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $words -> x0 y0 x1 y1]} {
            set pieces [list [list $x0 $y0 $x1 $y1]]
            if {[dict exists $holes $layer]} {
                foreach hole [dict get $holes $layer] {
                    set pieces [cut_out $pieces $hole]
                }
            }
            if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x0 $y0 $x1 $y1]} {
                incr cut
            }
            foreach piece $pieces {
                puts $out "     RECT  [join $piece { }] ;"
            }
            continue
        } elseif {$words eq "END"} {
            set section ""
        }
        puts $out $line
    }
    close $out
    puts "abstract: [dict size $holes] pin layers, $cut obstructions cut around pins"

    # Netlist for simulation
    # The final netlist already leaves out the physical cells and fill, and
    # this copy also drops decaps and antenna diodes. The kit has no tap cell.
    write_verilog -remove_cells [concat $::env(PHYSICAL_CELLS) $::env(FILL_CELLS) $::env(SIM_REMOVED_CELLS)] \
        $views/${top}_sim.v
    exit
}

# Timing model, in a session of its own corner, on sign-off's parasitics of
# that corner. The board's driving cell would be counted into every arc, so
# the model's mode reads the functional constraints without it. The model
# is written raw and padded in a session of its own, below.
if {$part eq "liberty"} {
    set ::clock_tree_built 1
    set plain $work/func_without_drivers_$corner.sdc
    set in [open $::env(FLOW_SDC)]
    set out [open $plain w]
    foreach line [split [read $in] "\n"] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $out $line
        }
    }
    close $in
    close $out
    set_mode model
    read_constraints $plain
    define_scene model_$corner -mode model -liberty $::env([string toupper $corner]_LIB)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
    report_parasitic_annotation
    write_timing_model -scene model_$corner -library_name ${top}_$corner $work/${top}_$corner.raw.lib

    # Sign-off's slack on each receive arc: the endpoints that each edge of
    # a port's clock captures, as this timer finds them, at sign-off's slack
    set signoff_name ""
    foreach pair $::env(VIEW_CORNER_NAMES) {
        lassign [split $pair :] short name
        if {$short eq $corner} {
            set signoff_name $name
        }
    }
    set tsv $::env(SIGNOFF_OUT)/timing/func/$signoff_name/sta.tsv
    if {![file readable $tsv]} {
        utl::error FLW 91 "no sign-off timing at $corner: $tsv"
    }
    set file [open $tsv]
    set signed {}
    foreach line [split [read $file] "\n"] {
        lassign [split $line "\t"] tag side check - slack end start
        if {$tag eq "slack" && $check in {setup hold} && [regexp {^rx_(data|frame)} $start]} {
            dict set signed [list $start $check [string map {\\ {}} $end]] $slack
        }
    }
    close $file
    set out [open $work/signoff_arcs_$corner.txt w]
    set matched 0
    foreach port [lmap port [get_ports {rx_data* rx_frame*}] { get_name $port }] {
        set clock [receive_clock $port]
        foreach {check side} {setup max hold min} {
            foreach edge {rise fall} {
                set slacks {}
                foreach path [find_timing_paths -path_delay $side -from [get_ports $port] -${edge}_to [get_clocks $clock] \
                                  -group_path_count 1000 -endpoint_path_count 1] {
                    set key [list $port $check [string map {\\ {}} [get_full_name [get_property $path endpoint]]]]
                    if {![dict exists $signed $key]} {
                        utl::error FLW 92 "sign-off has no $check slack from $port to [lindex $key 2]"
                    }
                    lappend slacks [dict get $signed $key]
                    incr matched
                }
                if {[llength $slacks] == 0} {
                    utl::error FLW 93 "no $check path from $port for the $edge edge of $clock"
                }
                puts $out [list $port $check $edge $clock [tcl::mathfunc::min {*}$slacks]]
            }
        }
    }
    close $out
    if {$matched != [dict size $signed]} {
        utl::error FLW 94 "[expr {[dict size $signed] - $matched}] of sign-off's [dict size $signed] receive slacks belong to no arc"
    }
    puts "sign-off's receive arcs: $matched slacks from $signoff_name"
    exit
}

# Receive arcs padded to sign-off
# The layout tool's timer, which writes the model, gives the RC-loaded nets
# inside the receive balancing stages other slews than sign-off's timer does,
# so the raw model reads the rx window optimistic by a few picoseconds that
# differ from arc to arc (up to 25 ps at slow in run 012). Each rx setup and
# hold arc is therefore raised by its own optimism against sign-off's slack
# on this layout at this corner, plus half a picosecond, rounded up to whole
# picoseconds. It is measured at every build, so it follows the layout.
if {$part ne "padding"} {
    utl::error FLW 90 "VIEW_PART is abstract, liberty or padding, not $part"
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $views/$top.lef
read_liberty [lindex $::env([string toupper $corner]_LIB) 0]
set raw $work/${top}_$corner.raw.lib
read_liberty $raw
set missing [load_model_board $top ${top}_$corner $work/board_$corner.v $::env(FLOW_SDC)]
if {[llength $missing] > 0} {
    utl::error FLW 95 "the model has no pins [join $missing {, }]"
}

set pads {}
set file [open $work/signoff_arcs_$corner.txt]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line port check edge clock signed
    set paths [find_timing_paths -path_delay [dict get {setup max hold min} $check] -from [get_ports $port] \
                   -${edge}_to [get_clocks $clock] -group_path_count 1]
    if {[llength $paths] == 0} {
        utl::error FLW 96 "the model has no $check arc at $port for the $edge edge of $clock"
    }
    set optimism [expr {[tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]] - $signed}]
    set pad [expr {max(0, ceil(($optimism + 0.0005) * 1000)) / 1000.0}]
    set type ${check}_[dict get {rise rising fall falling} $edge]
    puts [format "%s %s %s: model %+.1f ps against sign-off, padded by %.0f ps" $port $clock $type \
              [expr {$optimism * 1000}] [expr {$pad * 1000}]]
    if {$pad > 0} {
        dict set pads [list $port $clock $type] $pad
    }
}
close $file

# Constraint tables of the padded arcs, all of whose values move by the pad
set in [open $raw]
set lines [split [read -nonewline $in] "\n"]
close $in
set out [open $views/${top}_$corner.lib w]
set pin ""
set related ""
set type ""
set pad 0
set tables {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line]} {
        set arc [list $pin $related $type]
        set pad [expr {[dict exists $pads $arc] ? [dict get $pads $arc] : 0}]
        if {$pad > 0} {
            dict incr tables $arc
        }
    } elseif {$pad > 0 && [regexp {^\s*(values\()?"} $line]} {
        set numbers [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [string map {\\ \\\\ [ \\[ ] \\] $ \\$} $line] \
                         "\[format %.6f \[expr {&+$pad}\]\]"]
        set line [subst $numbers]
    } elseif {[string match *\}* $line]} {
        set pad 0
    }
    puts $out $line
    if {[regexp {^library \(} $line]} {
        puts $out "  /* rx setup and hold arcs padded to sign-off's slack on this layout: */"
        dict for {arc value} $pads {
            puts $out [format "  /* padded %s %s %s %.0f ps */" {*}$arc [expr {$value * 1000}]]
        }
    }
}
close $out
dict for {arc value} $pads {
    if {![dict exists $tables $arc]} {
        utl::error FLW 97 "no constraint table of [join $arc { }] found in $raw"
    }
}
puts [format "padding: %d arcs, up to %.0f ps" [dict size $pads] [expr {[tcl::mathfunc::max 0 {*}[dict values $pads]] * 1000}]]
