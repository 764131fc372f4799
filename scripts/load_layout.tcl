# Layout, views and constraints at one corner, for the table scripts

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc existing {path} {
    if {![file readable $path]} { error "missing file $path" }
    return $path
}

set layout [existing [required_env EVB_LAYOUT]]
set corner [required_env EVB_CORNER]
set sdc [existing [expr {[info exists ::env(EVB_SDC)] ? $::env(EVB_SDC) : "constraints/func.sdc"}]]
set table_dir [expr {[info exists ::env(EVB_OUT)] ? $::env(EVB_OUT) : "build/sdc/tables"}]
file mkdir $table_dir

# Corner names: cells, pads, SRAMs
set views {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} { error "EVB_CORNER is slow, typ or fast, not $corner" }
lassign [dict get $views $corner] cell_corner pad_corner sram_corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}

# Views
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                 $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef] {
    read_lef [existing $lef]
}
foreach sram $srams { read_lef [existing $sram_dir/lef/$sram.lef] }
read_liberty [existing $platform/lib/sg13g2_stdcell_$cell_corner.lib]
read_liberty [existing $platform/lib/sg13g2_io_$pad_corner.lib]
foreach sram $srams { read_liberty [existing $sram_dir/lib/${sram}_$sram_corner.lib] }

# Layout
# A netlist alone (.v) is timed without wires, which serves only to try the
# tables before placement.
if {[string match *.odb $layout]} {
    read_db $layout
} elseif {[string match *.v $layout]} {
    read_verilog $layout
    link_design evb_chip
} else {
    read_def $layout
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
# Extracted parasitics are read where given. A placed layout gets the
# platform's wire estimate, so its figures are estimates.
if {[info exists ::env(EVB_SPEF)] && $::env(EVB_SPEF) ne ""} {
    read_spef [existing $::env(EVB_SPEF)]
    set parasitics "extracted"
} elseif {[string match *.v $layout]} {
    set parasitics "none (netlist only)"
} else {
    source [existing $platform/setRC.tcl]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Bond pads
# Sign-off's extraction leaves every port net bare, so the timer sees only the
# pad's Liberty pin capacitance, which holds the pad's ESD diodes and its own
# metal. The bond pad in front of it is a 70 x 70 um stack from Metal2 to
# TopMetal2, all one net, so it counts once, as its Metal2 plate and fringe to
# the substrate: about 0.11 pF at nominal, scaled by the corner factor of the
# SPEF that was read. The layout flow's extraction gives the same net about
# 1.6 pF because it takes every layer of the stack, and the pad cell's
# obstructions, as separate plates. The timer ignores set_load on an input
# port for that port's own driving cell, so the bond pad goes in as a small
# SPEF of its own, on every input net that the parasitics leave bare.
set bond_pad_capacitance 0.11
if {[info exists ::env(EVB_BOND_PAD_PF)]} { set bond_pad_capacitance $::env(EVB_BOND_PAD_PF) }
if {![string is double -strict $bond_pad_capacitance] || $bond_pad_capacitance < 0} {
    error "EVB_BOND_PAD_PF is a capacitance in pF, not $bond_pad_capacitance"
}

# {low high} of one capacitance line of the timer's net report
proc net_capacitance {net kind} {
    with_output_to_variable text [list report_net -digits 6 [get_full_name $net]]
    if {![regexp "$kind capacitance: (\[0-9.\]+)(-(\[0-9.\]+))?\n" $text -> low - high]} {
        error "unread $kind capacitance of net [get_full_name $net]"
    }
    if {$high eq ""} { set high $low }
    return [list $low $high]
}

set bond_pads {}
if {$parasitics eq "extracted" && $bond_pad_capacitance > 0} {
    foreach port [all_inputs] {
        set net [get_nets [get_full_name $port]]
        if {[lindex [net_capacitance $net Wire] 1] < $bond_pad_capacitance} { lappend bond_pads $port }
    }
}
if {[llength $bond_pads] > 0} {
    set capacitance_unit {}
    set handle [open $::env(EVB_SPEF)]
    while {$capacitance_unit eq "" && [gets $handle line] >= 0 && ![string match {\*D_NET*} $line]} {
        regexp {^\*C_UNIT ([0-9.]+) PF$} $line -> capacitance_unit
    }
    close $handle
    if {$capacitance_unit eq ""} { error "$::env(EVB_SPEF) gives no capacitance unit in pF" }

    set bond_spef $table_dir/bond_pads_$corner.spef
    set handle [open $bond_spef w]
    puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"evb_chip\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"load_layout.tcl\"\n*VERSION \"\""
    puts $handle "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
    puts $handle "*T_UNIT 1 NS\n*C_UNIT $capacitance_unit PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    foreach port $bond_pads {
        set name [get_full_name $port]
        set bond_pin {}
        set cell_pins {}
        foreach pin [get_pins -of_objects [get_nets $name]] {
            set pin_name "[get_full_name [$pin instance]]:[get_property $pin lib_pin_name]"
            if {[get_property [$pin instance] ref_name] eq "bondpad_70x70"} {
                set bond_pin $pin_name
            } else {
                lappend cell_pins $pin_name
            }
        }
        if {$bond_pin eq ""} { error "input $name has no bond pad" }
        puts $handle "*D_NET $name $bond_pad_capacitance\n*CONN\n*P $name I\n*I $bond_pin I"
        foreach pin $cell_pins { puts $handle "*I $pin I" }
        puts $handle "*CAP\n1 $bond_pin $bond_pad_capacitance\n*RES\n1 $name $bond_pin 0.01"
        set index 1
        foreach pin $cell_pins { puts $handle "[incr index] $bond_pin $pin 0.1" }
        puts $handle "*END\n"
    }
    close $handle
    read_spef $bond_spef
    foreach port $bond_pads {
        set wire [lindex [net_capacitance [get_nets [get_full_name $port]] Wire] 1]
        if {abs($wire - $bond_pad_capacitance * $capacitance_unit) > 0.001} {
            error "bond pad of [get_full_name $port] reads $wire pF, not $bond_pad_capacitance x $capacitance_unit"
        }
    }
    set bond_pad_capacitance [expr {$bond_pad_capacitance * $capacitance_unit}]
}
set port_nets [expr {[llength $bond_pads] > 0 ?
    "bond pad [format %.3f $bond_pad_capacitance] pF added to [llength $bond_pads] input nets" :
    "no bond pad added"}]

# Time the design once here, so that the timer's messages on reading the
# parasitics come out now and not inside a report that is parsed below
report_worst_slack -max

# {CLOCK EDGE} -> {rise {early late} fall {early late}}, from the timer's own report
proc arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set found {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        # a message of the timer's is passed on to the log, not read
        if {[regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} [string trim $line]]} {
            puts $line
            continue
        }
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock mark re rl fe fl]} {
            error "unread arrival line at [get_full_name $pin]: $line"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        dict set found [list $clock $edge] [dict create rise [list $re $rl] fall [list $fe $fl]]
    }
    return $found
}

# {early late} of one transition, or an error where the timer has none
proc arrival_of {found clock edge transition what} {
    if {![dict exists $found [list $clock $edge]]} { error "$what has no arrival from the $edge edge of $clock" }
    set pair [dict get $found [list $clock $edge] $transition]
    if {"---" in $pair} { error "$what has no $transition arrival from the $edge edge of $clock" }
    return $pair
}

# The I/O pad's own pin on the net of a top-level port (the bond pad beside
# it has no timing)
proc pad_pin {port} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets $port]] {
        if {[string match sg13g2_IOPad* [get_property [$pin instance] ref_name]]} { lappend pins $pin }
    }
    if {[llength $pins] != 1} { error "port $port reaches [llength $pins] I/O pad pins, not one" }
    return [lindex $pins 0]
}

proc format_ns {value} { format %.3f $value }
