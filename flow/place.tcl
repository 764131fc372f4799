# Global placement, timing driven

source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage 4_pdn
read_constraints

protect_pad_paths
set_dont_use $::env(LAYOUT_DONT_USE)

# Receive strip, fixed before anything else is placed
source $::env(FLOW_SCRIPTS)/strip.tcl
set strip [strip_plan]
strip_place $strip
utl::info FLW 128 "receive strip: [strip_block $strip] blockages over its free sites"

# Room for the spare groups at their kept places, freed again when the
# groups go in at detailed placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SPARE_RESERVE) reserve_width reserve_height
foreach {x y} $::env(SPARE_PLACES) {
    odb::dbBlockage_create $block [expr {round(($x - $reserve_width / 2.0) * $dbu)}] [expr {round(($y - $reserve_height / 2.0) * $dbu)}] \
        [expr {round(($x + $reserve_width / 2.0) * $dbu)}] [expr {round(($y + $reserve_height / 2.0) * $dbu)}]
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_wns > $report_dir/5_gplace_wns.txt
report_tns > $report_dir/5_gplace_tns.txt

save_stage 5_gplace
