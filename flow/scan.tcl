# Scan flop swap: every flop becomes its scan twin

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable comes from the core side of its pad
set enable_net ""
set port_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
foreach iterm [$port_net getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
        set enable_net [[$pad findITerm p2c] getNet]
    }
}
if {$enable_net eq "" || $enable_net eq "NULL"} {
    utl::error FLW 30 "no core-side net behind the $::env(SCAN_ENABLE_PORT) pad"
}

# Every flop of the kit is a plain D flop with a reset (sg13g2_dfrbp*), and
# its twin adds SCD and SCE. The instance keeps its name and connections.
# Until the chains are stitched, SCD reads the flop's own Q, so a shift
# holds each flop and the scan inputs sit on a known net.
set swapped [dict create]
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isSequential]} {
        continue
    }
    if {![string match sg13g2_df* $name]} {
        lappend others $name
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
    if {$twin eq "NULL"} {
        utl::error FLW 31 "flop [$inst getName] ($name) has no scan twin"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $connections Q]} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        dict set connections Q $net
    }
    set inst_name [$inst getName]
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $inst_name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $new
    }
    dict for {pin net} $connections {
        [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $enable_net
    [$new findITerm SCD] connect [dict get $connections Q]
    dict incr swapped "$name -> [$twin getName]"
}
global_connect

set file [open $report_dir/3_scan.txt w]
dict for {pair count} $swapped {
    puts $file [format "%6d  %s" $count $pair]
}
foreach name [lsort -unique $others] {
    puts $file [format "%6d  %s kept" [llength [lsearch -all $others $name]] $name]
}
close $file

save_stage 3_scan
