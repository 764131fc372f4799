# Routed wires extracted with the kit's rules, for the last stage's repairs.
# The router's own extraction read wire resistance about a third low against
# the open extractor on the same layout (run 018), and a path 0.23 ns short
# of its slack at slow, so the last stage times this one instead.

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(PAD_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
