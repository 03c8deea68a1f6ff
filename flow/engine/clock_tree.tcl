# Clock tree, then setup and hold repair at the slow and fast corners

source flow/engine/setup.tcl
read_stage
source flow/engine/outline.tcl
read_constraints $::env(SDC)
load_wire_model

set block [ord::get_db_block]

# Clock gates
# The RTL's gates have the smallest drive, and each drives the root of its
# own subtree. On global routes that wire took 70 ps and 110 ps of slew at
# one gate, so every gate is swapped for a stronger one of the same pins.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "Clock gates: $gates swapped for $::env(CLOCK_GATE_CELL)"
detailed_placement

# Top tree
# The tiles come off the clock while the tree builder makes the top's tree.
# With them on it, the builder delays the top's registers against the
# tiles' insertion delay by long detours through the spine, which global
# routing then stretches unevenly. The SRAMs are sinks with the insertion
# delay of their copied view (max_clock_tree_path), so the tree reaches them
# SRAM_CLOCK_LEAD ahead of the registers that feed them. Those paths then
# meet the macros' 50 ps of hold without buffers, and the read data gains
# the time. The macros' own read data, about 200 ps after the clock, has
# hold to spare.
set port_net [[$block findBTerm clk] getNet]
set tiles [instances_of abe_tile]
foreach tile $tiles {
    [$tile findITerm clk] disconnect
}
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
    {*}[layout_options clock_tree]
set top_root [lindex [get_pins -of_objects [get_nets clk] -filter "direction == input"] 0]

# Tile branch
# A repeated trunk from the clock pin along the strip under the macros to
# the east strip, up into the spine and along it to the middle of the tile
# row, then a binary branch whose wires are equal for every tile, since the
# tiles and their clock pins stand on one pitch. The trunk and branch nets
# run on the top's upper layers with double spacing, and a stage of 100 um
# costs about 40 ps at SS.
proc clock_pin_location {tile} {
    lassign [[$tile findITerm clk] getAvgXY] found x y
    return [list [um $x] [um $y]]
}

proc branch_buffer {net tiles x y} {
    set pins [lmap tile $tiles {get_pins [$tile getName]/clk}]
    insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net $net -load_pins $pins \
        -location [list $x $y] -buffer_name tile_clock -net_name tile_clock
    return [get_full_name [get_nets -of_objects [lindex $pins 0]]]
}

foreach tile $tiles {
    [$tile findITerm clk] connect $port_net
}
lassign [clock_pin_location [lindex $tiles 0]] first_pin_x pin_y
lassign [clock_pin_location [lindex $tiles end]] last_pin_x
set trunk_y [expr {$pin_y - 3.0}]
set middle [expr {($first_pin_x + $last_pin_x) / 2}]
set port [[$block findBTerm clk] getBBox]
set port_x [um [$port xMax]]
set port_y [um [expr {([$port yMin] + [$port yMax]) / 2}]]
set net [branch_buffer clk $tiles [expr {$port_x + 2.0}] $port_y]

# From the west pin the trunk keeps to the strip under the macros as far as
# the east strip, and only there rises into the spine, so that every
# repeater stands in a row of its own beside the macros
set turn_x [expr {$east_x + $east_strip / 2}]
set x [expr {$port_x + 2.0}]
set y $port_y
foreach {next_x next_y} [list $turn_x $port_y $turn_x $trunk_y $middle $trunk_y] {
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set steps [expr {int(round($length / $::env(CLOCK_TRUNK_STEP)))}]
    for {set k 1} {$k <= $steps} {incr k} {
        set net [branch_buffer $net $tiles [expr {$x + ($next_x - $x) * $k / $steps}] \
            [expr {$y + ($next_y - $y) * $k / $steps}]]
    }
    set x $next_x
    set y $next_y
}

# Branch, down to groups of CLOCK_BRANCH_GROUP tiles, whose pins the last
# buffer drives along the spine
proc branch {net tiles y} {
    set half [expr {[llength $tiles] / 2}]
    foreach group [list [lrange $tiles 0 $half-1] [lrange $tiles $half end]] {
        lassign [clock_pin_location [lindex $group 0]] first
        lassign [clock_pin_location [lindex $group end]] last
        set next [branch_buffer $net $group [expr {($first + $last) / 2}] $y]
        if {[llength $group] > $::env(CLOCK_BRANCH_GROUP)} {
            branch $next $group $y
        }
    }
}
branch $net $tiles $trunk_y
trunk_rules

# The top's tree waits for the tiles behind a chain of buffers at its root,
# whose cell delays follow the corners as the tiles' own trees do
balance_clock_chain -placement

# The port delays count from the mean arrival of the tree just built, so the
# constraints are read again now that they can measure it
set ::clock_tree_built 1
read_constraints $::env(SDC)
port_hold_margin
estimate_parasitics -placement

report_clock_skew
report_clock_latency

# Repairs
# The score and statistics inputs have no hold budget. It counts from a
# register near the mean arrival, about 470 ps at SS on the extracted wires,
# and the port paths share none of the tree with their registers, so OCV
# takes 5% of it twice and each input needs about 45 ps of delay at SS and
# 35 ps at FF.
repair_design_with_scan_enable
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold

detailed_placement
optimize_mirroring
global_connect
check_placement

estimate_parasitics -placement
foreach corner $corners {
    puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

save_stage clock
