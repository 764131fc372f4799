# Every timed endpoint's worst path per path group, setup and hold

foreach name {EVB_LAYOUT EVB_CORNER EVB_SPEF EVB_SDC EVB_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set table_dir $::env(EVB_OUT)
file mkdir $table_dir

# Corner names: cells, pads, SRAMs
set views {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $::env(EVB_CORNER)] cell_corner pad_corner sram_corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}

# Views and layout
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                 $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef] {
    read_lef $lef
}
foreach sram $srams { read_lef $sram_dir/lef/$sram.lef }
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$pad_corner.lib
foreach sram $srams { read_liberty $sram_dir/lib/${sram}_$sram_corner.lib }
read_def $::env(EVB_LAYOUT)

# Constraints and parasitics, as sign-off reads them
read_sdc $::env(EVB_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(EVB_SPEF)
report_worst_slack -max

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} { return "-" }
    return [get_name $clock]
}

set out [open $table_dir/paths.tsv w]
foreach min_max {max min} {
    set ends [find_timing_paths -path_delay $min_max -group_path_count 10000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set kind check
        if {[$end is_output_delay]} { set kind output }
        if {[$end is_path_delay]} { set kind bound }
        if {[$end is_unconstrained]} { set kind none }
        set target [$end target_clk_edge]
        set edge_time [expr {$target eq "NULL" ? "-" : [format %.3f [sta::time_sta_ui [$target time]]]}]
        puts $out [join [list $min_max \
            [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]] \
            [clock_name [get_property $end startpoint_clock]] \
            [clock_name [get_property $end endpoint_clock]] \
            $kind $edge_time \
            [format %.4f [get_property $end slack]]] "\t"]
    }
    puts "$min_max: [llength $ends] path ends"
}
close $out

# Arcs that the timer does not follow, constants included
with_output_to_variable disabled { report_disabled_edges }
set out [open $table_dir/disabled.txt w]
puts $out $disabled
close $out
