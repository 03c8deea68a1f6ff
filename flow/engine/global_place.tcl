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

# The link's ready register stays in the west strip's pin channel beside
# the mc_in_ pins. Placed by its other loads at the east end of the input
# buffer, it drew the accept gate there, and the path from mc_in_valid to
# the port registers' clock gates at the west end ran 170 um east and back,
# which at 1.000 ns missed setup by 35 ps on the global routes.
set link [odb::dbRegion_create $block link]
odb::dbBox_create $link [dbu [expr {$buffer_x - $west_channel}]] [dbu $core_margin] [dbu $buffer_x] \
    [dbu [expr {$core_margin + 20}]]
$link setRegionType INCLUSIVE
set link_registers [odb::dbGroup_create $link link]
foreach inst [$block getInsts] {
    if {[string match {input_buffer.ready_q*} [$inst getName]]} {
        $link_registers addInst $inst
    }
}
if {[llength [$link_registers getInsts]] != 1} {
    error "the link region holds [llength [$link_registers getInsts]] registers, not the ready register alone"
}

# The spine holds only the buses' repeaters, which repair adds later. Left
# open, it drew the register arrays of the staging, the sink and the row
# statistics, whose wires then crowded the mouth of the spine.
set spine [odb::dbBlockage_create $block [dbu $tile_x] [dbu $core_margin] [dbu $tile_end] [dbu [expr {$tile_y - $halo}]]]
$spine setSoft

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage global
