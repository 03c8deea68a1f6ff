# Clock tree, then setup and hold repair at the slow and fast corners

source flow/engine/setup.tcl
read_stage
read_constraints $::env(SDC)
load_wire_model

set block [ord::get_db_block]

# SRAM clock pins come off the clock net while the tree is built. The tree
# builder would otherwise put them on one tree with the tiles, balanced
# against the tiles' insertion delay, and clock them far earlier than the
# registers that feed them.
set srams [concat {*}[lmap master $sram_masters {instances_of $master}]]
set sram_roots {}
foreach inst $srams {
    set pin [$inst findITerm clk]
    dict set sram_roots [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# Tree
# The tiles are sinks with the insertion delay that their timing view gives
# (max_clock_tree_path), so the tree reaches their clock pins that much
# earlier than the top's registers.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    {*}[layout_options clock_tree]

# Nets of a tree below a root net, through buffers and inverters but not
# through clock gates, with the register clock pins that each drives
proc tree_leaves {root} {
    set leaves {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set registers 0
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} {
                    continue
                }
                set master [[$pin getInst] getMaster]
                if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    foreach output [[$pin getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$pin getMTerm] getSigType] eq "CLOCK"} {
                    incr registers
                }
            }
            if {$registers} {
                lappend leaves $net
            }
        }
        set frontier $next
    }
    return $leaves
}

proc driver_pin {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    error "net [$net getName] has no driving cell"
}

# Late arrival at a pin, ps
proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# An SRAM's clock buffer onto another net of the tree, beside its driver
proc feed_sram_clock {buffer net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    lassign [[driver_pin $net] getAvgXY] found x y
    $buffer setLocation $x $y
}

# Each SRAM gets a clock buffer of its own. It is fed from the register
# tree a few levels ahead of the nearest leaf, at the first level at which
# the macro is clocked SRAM_CLOCK_LEAD ahead of every register that drives
# its inputs. Their paths then meet the macro's 50 ps of hold without
# buffers, and the read data gains as much time. The macro's own read data,
# with about 200 ps from the clock, has hold to spare. The buffer stands
# beside the driver of the net that feeds it, so that the tree above sees
# one more input and not the wire to the macro.
estimate_parasitics -placement
foreach inst $srams {
    set name [$inst getName]
    set root [$block findNet [dict get $sram_roots $name]]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf [tree_leaves $root] {
        lassign [[driver_pin $leaf] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    if {$best eq ""} {
        error "no register leaf of [$root getName] for $name"
    }

    set arrivals {}
    foreach register [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
            -startpoints_only -only_cells] {
        foreach clock_pin [get_pins -of_objects $register -filter "name == CLK"] {
            lappend arrivals [late_arrival $clock_pin]
        }
    }
    if {![llength $arrivals]} {
        error "no register drives the inputs of $name"
    }
    set target [expr {[tcl::mathfunc::min {*}$arrivals] - $::env(SRAM_CLOCK_LEAD)}]

    set leaf_driver [[driver_pin [lindex $best 1]] getInst]
    set feed [[$leaf_driver findITerm A] getNet]
    $pin connect $feed
    lassign [[driver_pin $feed] getAvgXY] found feed_x feed_y
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [$feed getName] \
        -load_pins [get_pins $name/clk] -location [list [um $feed_x] [um $feed_y]] \
        -buffer_name sram_clock -net_name sram_clock]
    set buffer [$block findInst [get_full_name $buffer]]

    # Up the tree one level at a time until the macro is early enough, then
    # back one level if that one came nearer the aim. A macro clocked much
    # earlier would break hold on its own read data.
    set level 1
    set previous ""
    while 1 {
        estimate_parasitics -placement
        set arrival [late_arrival [get_pins $name/clk]]
        set driver [[driver_pin $feed] getInst]
        set upper [[$driver findITerm A] getNet]
        if {$arrival <= $target || [llength [$upper getBTerms]]} {
            break
        }
        set previous [list $feed $arrival]
        feed_sram_clock $buffer $upper
        set feed $upper
        incr level
    }
    if {$previous ne "" && [lindex $previous 1] - $target < $target - $arrival} {
        lassign $previous feed arrival
        feed_sram_clock $buffer $feed
        incr level -1
    }
    puts [format "SRAM %s: clock %.1f ps, %d levels above the leaf %s, registers from %.1f ps" \
        $name $arrival $level [[lindex $best 1] getName] [tcl::mathfunc::min {*}$arrivals]]
}

# The port delays count from the mean arrival of the tree just built, so the
# constraints are read again now that they can measure it
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

report_clock_skew
report_clock_latency

# Repairs
# The score and statistics inputs have no hold budget, and their registers
# are clocked about 550 ps late at SS, so OCV alone takes some 50 ps of hold
# from each. Their buffers exceed the repair's default share of the cells.
repair_design_with_scan_enable
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40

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
