# Checks on the placed design: constraints, placement, SRAMs and supplies

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 6_dplace

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Constraints read without a warning, and nothing left unconstrained
read_constraints
check_constraints $report_dir/checks_setup.txt

# Legal placement
check_placement -verbose -report_file_name $report_dir/checks_placement.txt

# SRAMs inside the core, on the manufacturing grid, fixed and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Every supply pin on a supply net, and each core supply net whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/checks_grid_$net.txt} message]} {
        lappend faults "$net: $message"
    }
}

set file [open $report_dir/checks_faults.txt w]
foreach fault $faults {
    puts $file $fault
}
close $file
if {[llength $faults] > 0} {
    utl::error FLW 40 "[llength $faults] faults, see $report_dir/checks_faults.txt"
}

set file [open $report_dir/checks.txt w]
puts $file "constraints, placement, [llength $macros] SRAMs and supplies checked"
close $file
