# Port buffers, electrical repair and detailed placement

source flow/engine/setup.tcl
read_db $::env(INPUT_DB)
read_constraints $::env(SDC)
load_wire_model

estimate_parasitics -placement
buffer_ports

# The scan enable reaches every scan flip-flop and is held by case analysis,
# which repair passes over, so its tree is built with the case lifted
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

detailed_placement
optimize_mirroring
global_connect
check_placement

save_stage placed
write_def $::env(STAGE_DIR)/placed.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(STAGE_DIR)/placed.v
