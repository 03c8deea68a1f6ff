# Port buffers, electrical repair and detailed placement

source flow/engine/setup.tcl
read_stage
read_constraints $::env(SDC)
load_wire_model

estimate_parasitics -placement
buffer_ports
repair_design_with_scan_enable
repair_timing -setup

detailed_placement
optimize_mirroring
global_connect
check_placement

save_stage placed
write_def $::env(STAGE_DIR)/placed.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(STAGE_DIR)/placed.v
