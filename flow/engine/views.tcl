# Timing view and parasitics of the routed engine at one corner
#
# Only the one corner is loaded, because with several the fast view takes
# the slow clock-to-output delays. The view constraints leave out the input
# driver, which the timing model would otherwise add to every arc.

source flow/engine/setup.tcl
read_stage

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_constraints $::env(SDC)

write_timing_model -library_name $::env(DESIGN)_$::env(CORNERS) -cell_name $::env(DESIGN) $::env(LIBERTY)
