# Global placement

source flow/common.tcl
read_kit
read_stage
read_constraints $::env(SDC)
load_wire_model

global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage global
