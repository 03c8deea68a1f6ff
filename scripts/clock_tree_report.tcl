# Clock insertion of the flat engine by segment, and the score inputs' hold
# paths, at the corner whose libraries are given

source scripts/flat_design.tcl
time_flat_design

set segments [dict create]
source [input_file CLOCK_SEGMENTS]
foreach name {pin chain tree trunk branch input stages} {
    if {![dict exists $segments $name]} {
        error "clock report: segment $name missing from $::env(CLOCK_SEGMENTS)"
    }
}
set corner $::env(CORNER)

proc arrival {name} {
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {[llength $object] != 1} {
        error "clock report: pin $name not found"
    }
    set value [get_property $object arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        error "clock report: no clock arrival at $name"
    }
    return $value
}

proc stats {values} {
    if {![llength $values]} {
        error "clock report: no arrivals to average"
    }
    set sorted [lsort -real $values]
    return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

proc is_macro {pin} {
    return [string match fakeram* [get_property [get_property [get_pins $pin] instance] ref_name]]
}

# Registers of the top and of each tile
set tiles [tile_instances]
set top_arrivals {}
set tile_arrivals {}
set tile_tree {}
set all_arrivals {}
foreach tile $tiles {
    set tile_pin($tile) [arrival $tile/clk]
}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![string match *_ASAP7_75t_* [get_property [get_property $pin instance] ref_name]]} {
        continue
    }
    set name [get_full_name $pin]
    set value [arrival $name]
    lappend all_arrivals $value
    set level [lindex [split $name /] 0]
    if {[info exists tile_pin($level)]} {
        lappend tile_arrivals $value
        lappend tile_tree [expr {$value - $tile_pin($level)}]
    } else {
        lappend top_arrivals $value
    }
}

# Segments
set rows {}
foreach name {pin chain trunk branch tree input} {
    set start [dict get $segments $name start]
    set end [dict get $segments $name end]
    if {![llength $start]} {
        lappend rows [list $name absent]
        continue
    }
    if {$name eq "tree" || $name eq "input"} {
        set sram [lmap pin $end {if {[is_macro $pin]} {set pin} else continue}]
        set end [lmap pin $end {if {![is_macro $pin]} {set pin} else continue}]
    }
    lassign [stats [lmap pin $start {arrival $pin}]] from
    lassign [stats [lmap pin $end {arrival $pin}]] to low high
    lappend rows [list $name $from $to $low $high [llength [dict get $segments $name cells]]]
    if {$name eq "tree" && [llength $sram]} {
        lassign [stats [lmap pin $sram {arrival $pin}]] sram_to sram_low sram_high
        lappend rows [list sram $from $sram_to $sram_low $sram_high 0]
    }
}
lassign [stats [lmap tile $tiles {set tile_pin($tile)}]] pins_mean
lassign [stats $tile_tree] tree_mean tree_low tree_high
lassign [stats $tile_arrivals] tile_mean tile_low tile_high
lappend rows [list tile_tree $pins_mean [expr {$pins_mean + $tree_mean}] [expr {$pins_mean + $tree_low}] \
    [expr {$pins_mean + $tree_high}] -]

puts ""
puts "Clock insertion at $corner, late arrival of the rising edge (ps)"
puts [format "%-10s %8s %8s %8s %8s %8s %6s" segment start end delay "end min" "end max" cells]
foreach row $rows {
    if {[lindex $row 1] eq "absent"} {
        puts [format "%-10s %8s" [lindex $row 0] absent]
        continue
    }
    lassign $row name from to low high cells
    puts [format "%-10s %8.1f %8.1f %8.1f %8.1f %8.1f %6s" $name $from $to [expr {$to - $from}] $low $high $cells]
}
puts ""
foreach row $rows {
    if {[lindex $row 1] eq "absent"} {
        puts "clock_${corner}_[lindex $row 0] absent"
        continue
    }
    lassign $row name from to low high cells
    puts [format "clock_%s_%s_start_ps %.1f" $corner $name $from]
    puts [format "clock_%s_%s_end_ps %.1f" $corner $name $to]
    puts [format "clock_%s_%s_delay_ps %.1f" $corner $name [expr {$to - $from}]]
    puts [format "clock_%s_%s_end_min_ps %.1f" $corner $name $low]
    puts [format "clock_%s_%s_end_max_ps %.1f" $corner $name $high]
}
puts [format "clock_%s_tile_tree_delay_min_ps %.1f" $corner $tree_low]
puts [format "clock_%s_tile_tree_delay_max_ps %.1f" $corner $tree_high]

# Mean arrivals and spread
lassign [stats $top_arrivals] top_mean top_low top_high
lassign [stats $all_arrivals] all_mean all_low all_high
puts ""
puts [format "clock_%s_top_registers %d" $corner [llength $top_arrivals]]
puts [format "clock_%s_top_mean_ps %.1f" $corner $top_mean]
puts [format "clock_%s_tile_registers %d" $corner [llength $tile_arrivals]]
puts [format "clock_%s_tile_mean_ps %.1f" $corner $tile_mean]
puts [format "clock_%s_skew_ps %.1f" $corner [expr {$all_high - $all_low}]]

# The mean once more without OCV, which is how the sign-off report's
# clock arrival reads
set_timing_derate -late -cell_delay 1.0
set_timing_derate -late -net_delay 1.0
set nominal {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *_ASAP7_75t_* [get_property [get_property $pin instance] ref_name]] \
        && ![info exists tile_pin([lindex [split $name /] 0])]} {
        lappend nominal [arrival $name]
    }
}
puts [format "clock_%s_top_mean_nominal_ps %.1f" $corner [lindex [stats $nominal] 0]]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Stages to the last tile and along the chain
foreach path {tile chain} {
    set pins [dict get $segments stages $path]
    if {[llength $pins] < 2} {
        puts "stages of $path: none"
        continue
    }
    puts ""
    puts "Stages to [lindex $pins end] at $corner (ps)"
    set previous ""
    set delays {}
    foreach pin $pins {
        set value [arrival $pin]
        if {$previous ne ""} {
            lappend delays [expr {$value - $previous}]
            puts [format "  %-28s %8.1f %7.1f" $pin $value [lindex $delays end]]
        } else {
            puts [format "  %-28s %8.1f" $pin $value]
        }
        set previous $value
    }
    lassign [stats $delays] mean low high
    puts [format "stages_%s_%s %d, mean %.1f ps, min %.1f ps, max %.1f ps" $corner $path [llength $delays] $mean $low $high]
}

# Hold of the score inputs
set scores [get_ports mc_in_data*]
if {![llength $scores]} {
    error "clock report: no mc_in_data ports"
}
set worst [lindex [find_timing_paths -path_delay min -from $scores -group_path_count 1] 0]
if {$worst eq ""} {
    error "clock report: no hold path from mc_in_data"
}
puts ""
puts [format "hold_%s_mc_in_data_worst_ps %.1f" $corner [get_property $worst slack]]
report_checks -path_delay min -from $scores -group_path_count 2 -endpoint_path_count 1 -fields {cap slew} -digits 1
