# Port buffers, electrical repair and detailed placement

source flow/common.tcl
read_kit
read_stage
read_constraints $::env(SDC)
load_wire_model

estimate_parasitics -placement
buffer_ports
repair_design_with_scan_enable
if {$::env(PLACE_REPAIR_TIMING)} {
    repair_timing -setup
}

detailed_placement
global_connect
check_placement

save_stage placed
write_def $::env(STAGE_DIR)/placed.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(STAGE_DIR)/placed.v
