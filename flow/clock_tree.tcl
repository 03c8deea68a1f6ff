# Clock tree, then setup and hold repair at the slow and fast corners

source flow/common.tcl
read_kit {slow fast}
read_stage
read_constraints $::env(SDC)
load_wire_model

# Clock gates
# Every register but three sits behind one of the RTL's gates, so the gate is
# a stage of every branch. The RTL's ICGx1 needs a buffer after it for any
# load, which costs a stage, so each gate is swapped for a stronger one of
# the same pins.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}
detailed_placement

# Tree
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    {*}[layout_options clock_tree]

# The port delays count from the mean arrival of the tree just built, so the
# constraints are read again now that they can measure it
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

report_clock_skew
report_clock_latency

# Repairs
# Hold is repaired with a margin at both corners, because flat timing of the
# engine reads hold inside the tile a few picoseconds worse than the tile
# alone does.
repair_design_with_scan_enable
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold

detailed_placement
global_connect
check_placement

foreach corner {slow fast} {
    puts [format "Corner %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

save_stage clock
