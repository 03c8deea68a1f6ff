# Engine floorplan: outline, rows and tracks

source flow/engine/setup.tcl
read_netlist
read_constraints $::env(SDC)

source flow/engine/outline.tcl

initialize_floorplan \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] $core_top] \
    -site $::env(SITE)
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

puts [format "Outline %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]
puts [format "Strips: west %.2f, input buffer %.2f, staging %.2f, east %.2f, tiles %.2f um" \
    [expr {$west_end - $stack_x}] [expr {$buffer_end - $buffer_x}] \
    [expr {$staging_end - $staging_x}] $east_strip [expr {$tile_end - $tile_x}]]

save_stage floorplan
