# Global routing, with timing repaired on the routes

source flow/common.tcl
read_kit {slow fast}
read_stage
set ::clock_tree_built 1
read_constraints $::env(SDC)
load_wire_model

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Routes
# Global routing stops with an error if any overflow is left.
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -verbose -congestion_report_file $reports/congestion.rpt

# Repairs on the routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_with_scan_enable
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

# Detailed routing seldom recovers more than a few picoseconds, so a layout
# that misses by more is stopped here
set worst [worst_slack -max -corner slow]
if {$worst < -$::env(ROUTE_SLACK_FLOOR)} {
    error [format "setup misses by %.1f ps on the routes, more than the %s ps that detailed routing may recover" \
        [expr {-$worst}] $::env(ROUTE_SLACK_FLOOR)]
}

save_stage routes
