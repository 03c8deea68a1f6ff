# Detailed routing and filler

source flow/engine/setup.tcl
read_stage
set ::clock_tree_built 1
read_constraints $::env(SDC)
load_wire_model

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

lassign [split $::env(ROUTING_LAYERS) -] bottom top
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage routed
