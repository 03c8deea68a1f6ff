# Tile floorplan

source flow/common.tcl
read_kit
read_netlist
read_constraints $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tap [$db findMaster $::env(TAP_CELL)]
set row_height [expr {double([[$tap getSite] getHeight]) / $micron}]

# Cell area once the flip-flops carry their scan twins
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Spare groups, one in each square of the spare grid and those of the
# focus list, each a tie cell, the gate mix and its flip-flops
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set group_area [expr {[master_area $::env(SPARE_TIE)] + $::env(SPARE_FLOPS) * [master_area $::env(SPARE_FLOP)]}]
foreach {name count} $::env(SPARE_GATES) {
    set group_area [expr {$group_area + $count * [master_area $name]}]
}
set focus_groups 0
foreach {name pattern clock groups sync} $::env(SPARE_FOCUS) {
    incr focus_groups $groups
}
lassign $::env(SPARE_PITCH) pitch_x pitch_y

# Outline
# The height is set by the tile row of the engine, and the width follows
# from the area at the target utilization, taps and spares included. The
# width is a multiple of 0.432 um, which holds whole sites and whole M3 and
# M5 pitches.
set rows [expr {int(round($::env(TILE_HEIGHT) / $row_height))}]
set height [expr {$rows * $row_height}]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $micron / $micron}]
set width [expr {$cell_area / $::env(UTILIZATION) / $height}]
set taps_per_row [expr {2 + int($width / $::env(TAP_DISTANCE))}]
set groups [expr {max(1, round($width / $pitch_x)) * max(1, round($height / $pitch_y)) + $focus_groups}]
set spare_area [expr {$groups * $group_area}]
set width [expr {($cell_area + $spare_area + $rows * $taps_per_row * $tap_area) / $::env(UTILIZATION) / $height}]
set grid 0.432
set width [expr {ceil($width / $grid) * $grid}]
puts [format "Outline %.3f x %.3f um, %d rows, cell area %.1f um2 with scan, %d spare groups of %.2f um2" \
    $width $height $rows $cell_area $groups $group_area]

# The rows start two rows above the south edge. The pins fill the M3 tracks
# along that edge, and a rail on it could get no via stack to the straps.
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 [expr {2 * $row_height}] $width $height] -site $::env(SITE)
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# Pin order along the south edge, west to east
# Each lane's S and dP bits sit above it and the shared L, D and controls sit
# in the middle. Chain k of the scan stitch occupies the k-th quarter of the
# width, so its input and output pins bound that quarter.
proc bus {name} {
    set bits [lmap port [get_ports $name\[*\]] { get_full_name $port }]
    lsort -command {apply {{a b} {
        regexp {\[(\d+)\]$} $a -> x
        regexp {\[(\d+)\]$} $b -> y
        expr {$x - $y}
    }}} $bits
}
set s [bus bc_s]
set dp [bus bc_dp]
set ds [bus res_ds]
set data [concat \
    [lrange $s 0 31] [lrange $dp 0 31] [lrange $ds 0 15] [bus bc_l] \
    clk rst_n stall bc_valid res_valid scan_en test_mode \
    [bus bc_d] [lrange $ds 16 31] [lrange $dp 32 63] [lrange $s 32 63]]
set scan_in [bus scan_in]
set scan_out [bus scan_out]
set chains [llength $scan_in]
set order {}
set per_chain [expr {double([llength $data]) / $chains}]
for {set k 0} {$k < $chains} {incr k} {
    set first [expr {int(round($k * $per_chain))}]
    set last [expr {int(round(($k + 1) * $per_chain)) - 1}]
    lappend order [lindex $scan_in $k] {*}[lrange $data $first $last] [lindex $scan_out $k]
}

set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if {[lsort $order] ne $ports} {
    error "the pin order and the ports differ"
}

# Pins on M3 tracks, spread evenly with a margin at each end
set pitch 0.036
set offset 0.009
set margin 1.0
set step [expr {($width - 2 * $margin) / ([llength $order] - 1)}]
set index 0
foreach name $order {
    set x [expr {$margin + $index * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x 0] -force_to_die_boundary
    incr index
}

# Taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

save_stage floorplan
