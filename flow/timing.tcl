# Setup timing and size of a placed stage at the slow corner

source flow/common.tcl
read_kit
read_db $::env(INPUT_DB)
read_constraints $::env(SDC)
load_wire_model
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
file mkdir $reports

# Size
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set area 0.0
set taps 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[string match $::env(PHYSICAL_CELLS) [$master getName]]} {
        set taps [expr {$taps + $size}]
    } else {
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
puts $summary [format "setup_wns_ps       %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps       %.1f" [total_negative_slack -max]]
close $summary

# Paths
report_checks -path_delay max -group_path_count 50 -format end > $reports/endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/paths.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 10 -format end > $reports/boundary.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 10 -format end >> $reports/boundary.rpt
report_checks -path_delay max -from [all_inputs] -fields {slew cap fanout} -digits 1 >> $reports/boundary.rpt
report_checks -path_delay max -to [all_outputs] -fields {slew cap fanout} -digits 1 >> $reports/boundary.rpt
