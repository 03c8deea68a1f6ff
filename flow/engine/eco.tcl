# Clock balance and hold on the routed engine, on extracted parasitics
#
# The tiles' branch runs along the crowded spine, whose global routes
# foretold it slower than the extracted wires show, so the top's registers
# came out later than the tiles'. The chain ahead of the top's tree is
# balanced once more on the extracted wires, the changed nets are routed
# again, and hold is then repaired on a second extraction.

source flow/engine/setup.tcl
read_stage
set ::clock_tree_built 1
read_constraints $::env(SDC)
port_hold_margin
load_wire_model

set block [ord::get_db_block]
lassign [split $::env(ROUTING_LAYERS) -] bottom top

# Pins of each signal net and where they stand
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set places [lmap pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            list [[$pin getInst] getName] [[$pin getMTerm] getName] $x $y
        }]
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# The wires of every net whose pins changed or moved since the snapshot are
# routed again
proc route_changes {before round} {
    global block bottom top
    set changed 0
    dict for {name places} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $places} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        }
    }
    puts "Nets routed again: $changed"
    global_route -end_incremental
    set report $::env(STAGE_DIR)/reports/eco_${round}_drc.rpt
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top

    # Nets that the router left with a violation are routed once more from
    # scratch
    set stream [open $report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    if {[llength $names]} {
        puts "Nets with violations, routed again: [join $names]"
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top
    }
}

remove_fillers

# Clock chain
# Each buffer of the chain takes its share of the chain's delay, so the
# number to take out or add follows from the gap in one step.
set gap [chain_gap -extracted]
set chain [chain_buffers]
set stage [expr {([get_property [get_pins [[lindex $chain end] getName]/Y] arrival_max_rise] \
    - [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]) / [llength $chain]}]
set steps [expr {round($gap / $stage)}]
puts [format "Chain of %d buffers at %.1f ps each, %+d to close a gap of %.1f ps" [llength $chain] $stage \
    [expr {-$steps}] $gap]

global_route -start_incremental
set before [net_pins]
for {set k 0} {$k < abs($steps)} {incr k} {
    if {$steps > 0} {
        shorten_chain
    } else {
        lengthen_chain
    }
}
detailed_placement
route_changes $before chain
set gap [chain_gap -extracted]

# Hold cells that the extracted wires no longer need, taken out before the
# repairs, which put back what a path still needs
global_route -start_incremental
set before [net_pins]
remove_spare_hold_cells
route_changes $before hold_removal
read_extracted_parasitics

# Slew and timing on the extracted wires. Some long nets came out over the
# slew limit there, while their global routes met it.
global_route -start_incremental
set before [net_pins]
repair_design_with_scan_enable
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
# A delay cell drives weakly, and one set at the tile end of a result wire
# left that wire 60 ps over the slew limit, so slew is repaired once more
# and hold again behind it
repair_design_with_scan_enable
repair_hold
# Hold padding at an end that a long path shares costs that path its setup
# (51 ps at one end of the input buffer), and a last setup pass wins it back
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Hold repair can size a port buffer down to a delay cell, which left one
# long wire from its pin 8 ps over the slew limit at SS, so slew is
# repaired last
repair_design_with_scan_enable
buffer_bare_ports
detailed_placement
global_connect
route_changes $before timing

# Nets of the failing paths whose wire runs more than twice the bounding
# box of their pins, with 10 um of allowance
proc detoured_nets {} {
    set block [ord::get_db_block]
    set names {}
    foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            set net [$pin net]
            if {$net ne "NULL"} {
                lappend names [get_full_name $net]
            }
        }
    }
    set detoured {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        foreach pin [$net getBTerms] {
            lassign [$pin getFirstPinLocation] found x y
            lappend xs $x
            lappend ys $y
        }
        set box [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        set length [um [[$net getWire] getLength]]
        if {$length > 2 * $box + 10} {
            puts [format "Detoured: %s, %.1f um of wire for %.1f um between its pins" $name $length $box]
            lappend detoured $net
        }
    }
    return $detoured
}

# Setup on the extracted wires, in rounds
# The reroute of the changed nets can take a long net far round a crowded
# channel. At 1.000 ns a read-bus net between input-buffer columns 2 and 3
# came out with 277 um of wire for 43 um between its pins and missed setup
# by 175 ps. Each round routes such nets of the failing paths again from
# scratch, repairs setup, hold and slew, and routes the changes, until the
# extracted wires meet setup with the margin, hold and the slew limits.
for {set round 1} {$round <= $::env(ECO_SETUP_ROUNDS)} {incr round} {
    read_extracted_parasitics
    set worst [worst_slack -max -corner slow]
    set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
    set slews [sta::max_slew_violation_count]
    puts [format "Round %d on the extracted wires: setup WNS %.1f ps at SS, hold WNS %.1f ps, %d slew violations" \
        $round $worst $hold $slews]
    if {$worst >= $::env(ECO_SETUP_MARGIN) && $hold >= 0 && $slews == 0} {
        break
    }
    global_route -start_incremental
    set before [net_pins]
    foreach net [detoured_nets] {
        odb::dbWire_destroy [$net getWire]
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_hold
    repair_design_with_scan_enable
    detailed_placement
    global_connect
    route_changes $before setup_$round
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_extracted_parasitics
foreach corner $corners {
    puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
save_stage eco

# Routed layout and netlist
set final $::env(STAGE_DIR)/final
file mkdir $final
write_db $final/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $final/$::env(DESIGN).v
