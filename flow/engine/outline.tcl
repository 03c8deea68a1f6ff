# Engine outline from the macro sizes and the placed tile

lassign [master_size fakeram7_64x256] buffer_w buffer_h
lassign [master_size fakeram_256x128] staging_w staging_h
lassign [master_size fakeram_256x64] rowstat_w rowstat_h
lassign [master_size fakeram7_128x64] sink_w sink_h
lassign [master_size abe_tile] tile_w tile_h

set site_w 0.054
set row_h 0.27

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Margins in um
set core_margin 1.08
set halo 1.08
# Gap between stacked SRAMs, so that the router reaches the end pins of
# each pin edge without touching the macro above
set stack_gap 0.54
set spine_height 22.14

# Pin channels, each sized for the port logic and five hold buffers per
# macro input on the edge it faces
set west_channel 12.0
set staging_channel 8.0
set buffer_channel 10.0

# Broadcast, stall and collection registers
set east_strip 24.0

# Lower left corner of a macro of height h whose top meets the core's top,
# on a row boundary
proc north_y {height} {
    global core_top core_margin row_h
    return [expr {$core_margin + [snap_down [expr {$core_top - $core_margin - $height}] $row_h]}]
}

# Height: the tile row over its spine, which also fits an input-buffer
# column over the mc_in_ port registers
set core_h [snap_up [expr {$tile_h + $halo + $spine_height}] $row_h]
set die_h [expr {$core_h + 2 * $core_margin}]
set core_top [expr {$core_margin + $core_h}]

# West strip: row statistics over the sink store, pins east
set stack_x $core_margin
set west_end [expr {$stack_x + max($rowstat_w, $sink_w) + $west_channel}]

# Input buffer, four columns of two, pins east
# Over a column of two stacked macros only M6 runs east, so the buffer lies
# west of the staging, whose macros leave room below them for M2 and M4.
# The read data then crosses the staging, and the 256 dS bits from the east
# strip reach the staging without crossing the input buffer.
set buffer_x $west_end
set buffer_pitch [expr {$buffer_w + $buffer_channel}]
set buffer_end [expr {$buffer_x + 4 * $buffer_pitch}]

# dS staging, pins east
set staging_x $buffer_end
set staging_pitch [expr {$staging_w + $staging_channel}]
set staging_end [expr {$staging_x + 4 * $staging_pitch}]

# East strip and the tile row
# The chip keeps the outline of the first releases, so the width is fixed
# and the channels between the tiles take what the eight tiles leave.
set die_w $::env(ENGINE_WIDTH)
set core_w [expr {$die_w - 2 * $core_margin}]
set east_x $staging_end
set tile_x [expr {$east_x + $east_strip}]
set tile_channel [snap_down [expr {($core_margin + $core_w - $tile_x - 8 * $tile_w) / 7}] $site_w]
if {$tile_channel < 0 || $tile_channel > 10} {
    error [format "tile channels of %.3f um, outside 0 to 10 um, in an outline %.3f um wide" $tile_channel $die_w]
}
set tile_pitch [expr {$tile_w + $tile_channel}]
set tile_end [expr {$tile_x + 8 * $tile_w + 7 * $tile_channel}]
set tile_y [north_y $tile_h]
