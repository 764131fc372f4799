# Hand-off views of the final layout, one part a session (VIEW_PART)

set part $::env(VIEW_PART)
if {$part eq "liberty"} {
    set corner $::env(VIEW_CORNER)
    set timing_corners [list $corner]
}
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage final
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

if {$part ne "liberty"} {
    utl::error FLW 90 "VIEW_PART is abstract or liberty, not $part"
}

# Timing model, in a session of its own corner, on sign-off's parasitics of
# that corner. The board's driving cell would be counted into every arc, so
# the model's mode reads the functional constraints without it.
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
write_timing_model -scene model_$corner -library_name ${top}_$corner $views/${top}_$corner.lib
