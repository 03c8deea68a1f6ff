# Timing and size of the routed engine, on extracted parasitics at SS and FF

source flow/engine/setup.tcl
read_stage
set ::clock_tree_built 1
read_constraints $::env(SDC)
load_wire_model

set reports $::env(REPORT_DIR)
file mkdir $reports
set block [ord::get_db_block]

# Wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $reports/extracted.spef
foreach corner $corners {
    read_spef -corner $corner $reports/extracted.spef
}

# Size
set cells 0
set area 0.0
set macros 0.0
set taps 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $size}]
    } elseif {[$master getName] eq $::env(TAP_CELL)} {
        set taps [expr {$taps + $size}]
    } elseif {![is_physical [$master getName]]} {
        incr cells
        set area [expr {$area + $size}]
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]

set summary [open $reports/summary.rpt w]
puts $summary [format "outline_um         %.3f x %.3f" [um [$die dx]] [um [$die dy]]]
puts $summary [format "placed_cells       %d" $cells]
puts $summary [format "cell_area_um2      %.1f" $area]
puts $summary [format "macro_area_um2     %.1f" $macros]
puts $summary [format "utilization_pct    %.1f" [expr {100 * ($area + $taps + $macros) / ([um [$core dx]] * [um [$core dy]])}]]
foreach corner $corners {
    puts $summary [format "%-18s %.1f" setup_wns_${corner}_ps [worst_slack -max -corner $corner]]
    puts $summary [format "%-18s %.1f" setup_tns_${corner}_ps [total_negative_slack -max -corner $corner]]
    puts $summary [format "%-18s %.1f" hold_wns_${corner}_ps [worst_slack -min -corner $corner]]
    puts $summary [format "%-18s %.1f" hold_tns_${corner}_ps [total_negative_slack -min -corner $corner]]
}
close $summary

# Paths
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 30 -format end > $reports/setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 30 -format end > $reports/hold_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/paths.rpt
report_clock_skew > $reports/clock.rpt
report_clock_latency >> $reports/clock.rpt
