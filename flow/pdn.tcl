# Power grid: core ring and straps on the top metals, Metal1 rails, Metal5 over the SRAMs

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 3_scan

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed from the supply pads alone
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) \
    -core_offsets $::env(RING_SPACING) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) \
    -pitch $::env(STRAP_PITCH) -offset [expr {$::env(STRAP_PITCH) / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(STRAP_WIDTH) \
    -pitch $::env(STRAP_PITCH) -offset [expr {$::env(STRAP_PITCH) / 2.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: their supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so
# Metal5 straps cross them and climb to the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) \
    -pitch $::env(SRAM_STRAP_PITCH) -offset [expr {$::env(SRAM_STRAP_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $report_dir/4_pdn_vias.txt

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/4_pdn_$net.txt
}

save_stage 4_pdn
