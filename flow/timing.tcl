# Timing and size of a stage: setup at the slow corner with ideal clocks
# before the tree, and setup and hold at both corners after it

source flow/common.tcl
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
read_kit $corners
read_stage
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_constraints $::env(SDC)
load_wire_model

set reports $::env(REPORT_DIR)
file mkdir $reports

# Wires
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
        write_spef $reports/extracted.spef
        read_spef $reports/extracted.spef
    }
}

# Size
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set area 0.0
set taps 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master getName] eq $::env(TAP_CELL)} {
        set taps [expr {$taps + $size}]
    } elseif {![is_physical [$master getName]]} {
        incr cells
        set area [expr {$area + $size}]
    }
}
set core [$block getCoreArea]
set width [expr {[$core dx] / $micron}]
set height [expr {[$core dy] / $micron}]

set summary [open $reports/summary.rpt w]
puts $summary [format "outline_um         %.3f x %.3f" $width $height]
puts $summary [format "placed_cells       %d" $cells]
puts $summary [format "cell_area_um2      %.1f" $area]
puts $summary [format "utilization_pct    %.1f" [expr {100 * ($area + $taps) / ($width * $height)}]]
if {[llength $corners] == 1} {
    puts $summary [format "setup_wns_ps       %.1f" [worst_slack -max]]
    puts $summary [format "setup_tns_ps       %.1f" [total_negative_slack -max]]
} else {
    foreach corner $corners {
        puts $summary [format "%-18s %.1f" setup_wns_${corner}_ps [worst_slack -max -corner $corner]]
        puts $summary [format "%-18s %.1f" setup_tns_${corner}_ps [total_negative_slack -max -corner $corner]]
        puts $summary [format "%-18s %.1f" hold_wns_${corner}_ps [worst_slack -min -corner $corner]]
        puts $summary [format "%-18s %.1f" hold_tns_${corner}_ps [total_negative_slack -min -corner $corner]]
    }
}
close $summary

# Paths
report_checks -path_delay max -group_path_count 50 -format end > $reports/endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/paths.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 10 -format end > $reports/boundary.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 10 -format end >> $reports/boundary.rpt
report_checks -path_delay max -from [all_inputs] -fields {slew cap fanout} -digits 1 >> $reports/boundary.rpt
report_checks -path_delay max -to [all_outputs] -fields {slew cap fanout} -digits 1 >> $reports/boundary.rpt
if {[info exists ::clock_tree_built]} {
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
    report_clock_skew > $reports/clock.rpt
    report_clock_latency >> $reports/clock.rpt
}
