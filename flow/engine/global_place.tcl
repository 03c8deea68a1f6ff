# Global placement

source flow/engine/setup.tcl
read_db $::env(INPUT_DB)
read_constraints $::env(SDC)
load_wire_model

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage global
