# Global routing, with timing repaired on the routes

source flow/engine/setup.tcl
read_stage
set ::clock_tree_built 1
read_constraints $::env(SDC)
port_hold_margin
load_wire_model

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Routes
# Global routing stops with an error if any overflow is left. The buses over
# the tiles have M6 as their only horizontal layer, and the detailed router
# fills M6 and M7 more closely than the lower layers, so less is kept back
# there. With a quarter kept back on every layer the broadcast bits to tiles
# 6 and 7 took detours through the spine and missed setup by 165 ps.
# The trunk's layers and rule, which the router takes from the database
trunk_rules
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(UPPER_LAYERS) $::env(UPPER_ROUTE_ADJUSTMENT)
global_route -verbose -congestion_report_file $reports/congestion.rpt

# The tiles' branch runs along the crowded spine and takes longer on the
# routes than the placement foretold, so the chain ahead of the top's tree
# is balanced again on them
global_route -start_incremental
estimate_parasitics -global_routing
balance_clock_chain -global_routing

# Repairs on the routes, in rounds
# Each round's new buffers and resized cells are routed again at its end.
# At 1.000 ns the first round's reroute around the input buffer's crossing
# gave the read buses detours that cost up to 200 ps, and the next rounds
# repair what the reroute moved. Slew and load are repaired in the first
# round alone: repeated, that repair kept adding buffers to nets that
# routing might lengthen, 640 of them under input-buffer columns 2 and 3,
# where detailed routing then left 422 violations.
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
    if {$round > 1} {
        global_route -start_incremental
    } else {
        repair_design_with_scan_enable
    }
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_hold
    # Hold padding at an end that a long path shares costs that path its
    # setup (51 ps at one end of the input buffer), and a last setup pass
    # wins it back
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    detailed_placement
    optimize_mirroring
    global_connect
    global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
    estimate_parasitics -global_routing
    set setup [worst_slack -max -corner slow]
    set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
    puts [format "Round %d: setup WNS %.1f ps, hold WNS %.1f ps" $round $setup $hold]
    if {$setup >= 0 && $hold >= 0} {
        break
    }
}
check_placement

estimate_parasitics -global_routing
foreach corner $corners {
    puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/routes_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/routes_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/routes_paths.rpt

# Detailed routing seldom recovers more than a few picoseconds, so a layout
# that misses by more is stopped here
set worst [worst_slack -max -corner slow]
if {$worst < -$::env(ROUTE_SLACK_FLOOR)} {
    error [format "setup misses by %.1f ps on the routes, more than the %s ps that detailed routing may recover" \
        [expr {-$worst}] $::env(ROUTE_SLACK_FLOOR)]
}

save_stage routes
