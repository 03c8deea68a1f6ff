# Global placement

source flow/engine/setup.tcl
read_stage
read_constraints $::env(SDC)
load_wire_model
source flow/engine/outline.tcl

# The broadcast, stall and collection registers stay in the east strip,
# between the input buffer and tile 0; other cells may share it
set block [ord::get_db_block]
set strip [odb::dbRegion_create $block east_strip]
odb::dbBox_create $strip [dbu $east_x] [dbu $core_margin] [dbu [expr {$tile_x - $halo}]] [dbu $core_top]
$strip setRegionType INCLUSIVE
set registers [odb::dbGroup_create $strip east_strip]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^(broadcast\.|staging\.(collect_|stall))} [$inst getName]]} {
        $registers addInst $inst
        incr members
    }
}
puts "East strip: $members cells"

# The spine holds only the buses' repeaters, which repair adds later. Left
# open, it drew the register arrays of the staging, the sink and the row
# statistics, whose wires then crowded the mouth of the spine.
set spine [odb::dbBlockage_create $block [dbu $tile_x] [dbu $core_margin] [dbu $tile_end] [dbu [expr {$tile_y - $halo}]]]
$spine setSoft

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage global
