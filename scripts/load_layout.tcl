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
