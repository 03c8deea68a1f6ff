# SRAM placement

source flow/engine/setup.tcl
read_stage
source flow/engine/outline.tcl

proc expect_count {instances count what} {
    if {[llength $instances] != $count} {
        error "expected $count $what, found [llength $instances]"
    }
}

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set_macro_halo -macro_name [$inst getName] -halo [list $::halo $::halo $::halo $::halo]
    $inst setPlacementStatus FIRM
}

# Staging macros holding dS bits 0 to 127 go west, found by the mc_out_data
# bit that their first read-data pin reaches
proc staging_order {instances} {
    set keyed {}
    foreach inst $instances {
        set bit [nearest_port_bit [$inst findITerm {rd_out[0]}] mc_out_data output]
        lappend keyed [list [expr {$bit / 128}] [$inst getName] $inst]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -dictionary -index 1 $keyed]] {lindex $entry 2}]
}

# Input-buffer macros by column, found by the mc_in_data bit behind their
# first write-data pin, bank 0 first within a column
proc buffer_order {instances} {
    set keyed {}
    foreach inst $instances {
        set bit [nearest_port_bit [$inst findITerm {wd_in[0]}] mc_in_data input]
        lappend keyed [list [expr {($bit % 512) / 128}] [$inst getName] $inst]
    }
    set ordered [lsort -index 0 -integer [lsort -dictionary -index 1 $keyed]]
    foreach m {0 1 2 3} {
        if {[llength [lsearch -all -index 0 $ordered $m]] != 2} {
            error "input-buffer column $m does not hold two macros"
        }
    }
    return [lmap entry $ordered {lindex $entry 2}]
}

# Row statistics over the sink store, pins east
set rowstat [instances_of fakeram_256x64]
set sink [instances_of fakeram7_128x64]
expect_count $rowstat 1 "row-statistics macros"
expect_count $sink 1 "sink macros"
set rowstat_y [north_y $rowstat_h]
place_sram [lindex $rowstat 0] $stack_x $rowstat_y MY
place_sram [lindex $sink 0] $stack_x [expr {$rowstat_y - $sink_h - $stack_gap}] MY

# dS staging in a row, pins east
set staging [instances_of fakeram_256x128]
expect_count $staging 4 "staging macros"
foreach inst [staging_order $staging] k {0 1 2 3} {
    place_sram $inst [expr {$staging_x + $k * $staging_pitch}] [north_y $staging_h] MY
}

# Input buffer, column m over the pins of key columns 4m to 4m+3, bank 1 north
set buffer [instances_of fakeram7_64x256]
expect_count $buffer 8 "input-buffer macros"
set bank1_y [north_y $buffer_h]
set bank0_y [expr {$bank1_y - $buffer_h - $stack_gap}]
foreach {bank0 bank1} [buffer_order $buffer] m {0 1 2 3} {
    set x [expr {$buffer_x + $m * $buffer_pitch}]
    place_sram $bank0 $x $bank0_y MY
    place_sram $bank1 $x $bank1_y MY
}

# The top routes over the SRAMs on M5 to M7 only. Their M4 holds the
# supply stripes, so M4 is blocked over each, short of the pin edge.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set margin [dbu 0.3]
foreach inst [concat $rowstat $sink $staging $buffer] {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m4 [expr {[$box xMin] + $margin}] [$box yMin] \
        [expr {[$box xMax] - $margin}] [$box yMax]
}

save_stage macros
