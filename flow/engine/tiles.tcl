# Tile row

source flow/engine/setup.tcl
read_stage
source flow/engine/outline.tcl

# Tiles 0 to 7 from west to east, pins on their south edges over the spine
set tiles [instances_of abe_tile]
if {[llength $tiles] != 8} {
    error "expected 8 tiles, found [llength $tiles]"
}

foreach inst $tiles t {0 1 2 3 4 5 6 7} {
    place_macro -macro_name [$inst getName] -location [list [expr {$tile_x + $t * $tile_pitch}] $tile_y] -orientation R0
    $inst setPlacementStatus FIRM
}

save_stage tiles
