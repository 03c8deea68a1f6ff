# Power of the clock network and the hold cells of one level at TT, from the
# workload's activity of the sign-off run

set_thread_count $::env(THREADS)

proc input_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "$name is missing: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
    }
    return $::env($name)
}

set level $::env(LEVEL)
set design [dict get {engine abe_engine tile abe_tile} $level]
set netlist [input_file NETLIST]
set sdc [input_file SDC]
set spef [input_file SPEF]
set activity [input_file ACTIVITY]

# Design at TT, the tiles by their typical view
foreach library $::env(LIBERTY) {
    read_liberty $library
}
if {$level eq "engine"} {
    read_liberty [input_file TILE_LIB]
}
read_verilog $netlist
if {[info exists ::env(TIMING_HOOKS)] && $::env(TIMING_HOOKS) ne ""} {
    source $::env(TIMING_HOOKS)
}
if {[llength [info procs timing_link]]} {
    if {![timing_link $design]} {
        error "$design does not link: a cell has no library or netlist"
    }
} else {
    link_design $design
}
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# Activity
# The activity file sets pins through the timer's pin and port setters. A
# timer that lacks them gets the same values through set_power_activity,
# whose density counts per library time unit (ps).
namespace eval ::so {}
if {![llength [info commands ::sta::set_power_pin_activity]]} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
    }
}
if {![llength [info commands ::sta::set_power_input_port_activity]]} {
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
    }
}
source $activity
if {![info exists ::so::activity(clk)]} {
    error "$activity gives no activity for clk"
}
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]

# Clock network from the clock port, through buffers and gates
set corner [sta::cmd_corner]
set clock_cells {}
set frontier [get_nets -of_objects [get_ports clk]]
set visited {}
while {[llength $frontier]} {
    set following {}
    foreach net $frontier {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_property $pin instance]
            set name [get_full_name $cell]
            if {[dict exists $visited $name] || ![regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]]} {
                continue
            }
            dict set visited $name 1
            lappend clock_cells $cell
            lappend following {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    set frontier $following
}
if {![llength $clock_cells]} {
    error "the clock port clk drives no buffer"
}

set tile_path {}
if {$level eq "engine"} {
    set segments [dict create]
    source [input_file CLOCK_SEGMENTS]
    set tile_path [concat [dict get $segments trunk cells] [dict get $segments branch cells]]
}

# Groups of cells
set groups [dict create]
foreach cell $clock_cells {
    set name [get_full_name $cell]
    if {[string match ICG* [get_property $cell ref_name]]} {
        dict lappend groups gates $cell
    } elseif {$name in $tile_path} {
        dict lappend groups tile_branch $cell
    } else {
        dict lappend groups buffers $cell
    }
}
set registers {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF)} $master]} {
        lappend registers $cell
    } elseif {[string match hold* [get_full_name $cell]]} {
        dict lappend groups hold $cell
    } elseif {$master eq "abe_tile"} {
        dict lappend groups tiles $cell
    } elseif {[string match fakeram* $master]} {
        dict lappend groups srams $cell
    }
}
if {![llength $registers]} {
    error "no flip-flops in $design"
}
dict set groups registers $registers

proc group_power {cells} {
    set sum {0 0 0 0}
    foreach cell $cells {
        set sum [lmap total $sum part [sta::instance_power $cell $::corner] {expr {$total + $part}}]
    }
    return $sum
}

set all [group_power [get_cells *]]
foreach group [dict keys $groups] {
    set power($group) [group_power [dict get $groups $group]]
}

# Clock pins of the flip-flops
# Every data, scan and output pin of the flip-flops is set still, so their
# internal power is what the clock alone spends in them
set still {}
foreach cell $registers {
    foreach pin [get_pins -of_objects $cell -filter "direction != input"] {
        lappend still $pin
    }
    foreach name {D SI SE} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {[llength $pin]} {
            lappend still $pin
        }
    }
}
set_power_activity -pins $still -density 0 -duty 0
set power(clock_pins) [group_power $registers]

puts ""
puts "Power at TT of $design, run with activity from $activity"
puts [string trim [lindex [regexp -inline {[^\n]*[Aa]nnotated[^\n]*} $annotation] 0]]
puts [format "%-12s %6s %10s %10s %10s %10s %6s" group cells "internal" "switching" "leakage" "total mW" "share"]
set total_mw [expr {[lindex $all 3] * 1e3}]
foreach group [list {*}[lsort [dict keys $groups]] clock_pins] {
    set count [llength [dict get $groups [expr {$group eq "clock_pins" ? "registers" : $group}]]]
    lassign [lmap watts $power($group) {expr {$watts * 1e3}}] internal switching leakage total
    puts [format "%-12s %6d %10.3f %10.3f %10.3f %10.3f %5.1f%%" $group $count $internal $switching $leakage $total \
        [expr {100 * $total / $total_mw}]]
}
puts [format "%-12s %6s %10.3f %10.3f %10.3f %10.3f" all "" {*}[lmap watts $all {expr {$watts * 1e3}}]]
puts ""
foreach group [list {*}[lsort [dict keys $groups]] clock_pins] {
    puts [format "power_%s_%s_mw %.4f" $level $group [expr {[lindex $power($group) 3] * 1e3}]]
}
puts [format "power_%s_total_mw %.4f" $level $total_mw]
