# Flat timing across the tile boundary with 5% OCV: setup and hold at SS,
# hold at FF, each corner in a session of its own

set corner $::env(CORNER)
switch $corner {
    SS {
        set checks {setup hold}
    }
    FF {
        set checks {hold}
        set results_file $::env(HOLD_FF_RESULTS)
        file delete $results_file
    }
    default {
        error "flat timing: no checks at corner $corner"
    }
}

source scripts/flat_design.tcl
time_flat_design

# Registers by role
set tiles [tile_instances]
set stall {}
set broadcast {}
set collection {}
foreach tile $tiles {
    set inside($tile) {}
}
foreach register [all_registers -cells -edge_triggered] {
    set name [get_full_name $register]
    if {[string match {staging.stall$*} $name]} {
        lappend stall $register
    } elseif {[string match {broadcast.*} $name]} {
        lappend broadcast $register
    } elseif {[string match {staging.collect_*} $name]} {
        lappend collection $register
    } else {
        set tile [lindex [split $name /] 0]
        if {[info exists inside($tile)]} {
            lappend inside($tile) $register
        }
    }
}
puts "stall registers: [llength $stall], broadcast registers: [llength $broadcast],\
    collection registers: [llength $collection]"
if {[llength $stall] != 1 || ![llength $broadcast] || ![llength $collection]} {
    error "flat timing: the stall, broadcast or collection registers were not found"
}
foreach tile $tiles {
    if {![llength $inside($tile)]} {
        error "flat timing: no registers found inside $tile"
    }
}

# Worst path of a group, and the number of endpoints it reaches
proc time_group {check title from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay [dict get {setup max hold min} $check] \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set label [format "%-5s %s  %-30s" $check $::corner $title]
    if {![llength $ends]} {
        puts "$label no paths"
        return {}
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    puts [format "%s %5d endpoints  worst %8.1f ps  %s -> %s" $label [llength $ends] $slack \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    return [list [llength $ends] $slack]
}

# Groups with no paths or a negative worst slack
set missing 0
set negative {}
proc judge {group} {
    if {![llength $group]} {
        incr ::missing
    } elseif {[lindex $group 1] < 0} {
        lappend ::negative [lindex $group 1]
    }
}

# Stall and broadcast registers into each tile, and each tile back into the
# collection register
set results {}
foreach check $checks {
    foreach tile $tiles {
        foreach source {stall broadcast} {
            set group [time_group $check "$source -> $tile" [set $source] $inside($tile)]
            dict set results "$check $corner" $tile $source $group
            judge $group
        }
    }
    foreach tile $tiles {
        judge [time_group $check "$tile -> collection" $inside($tile) $collection]
    }
}
set faults {}
if {$missing} {
    lappend faults "$missing groups with no paths"
}
if {[llength $negative]} {
    lappend faults [format "%d groups with negative slack, worst %.1f ps" [llength $negative] [tcl::mathfunc::min {*}$negative]]
}
if {[llength $faults]} {
    error "flat timing at $corner: [join $faults { and }]"
}

# Results at FF go to the SS session, which prints the table
if {$corner eq "FF"} {
    set output [open $results_file w]
    puts $output $results
    close $output
    puts "flat timing: every group met at FF"
    exit
}

# Table of both corners, in reStructuredText
set input [open [input_file HOLD_FF_RESULTS]]
set results [dict merge $results [read $input]]
close $input
set rule [format "%-4s  %-9s  %-9s  %-13s  %-12s  %-12s" ==== ========= ========= ============= ============ ============]
puts ""
puts $rule
puts [format "%-4s  %-9s  %-9s  %-13s  %-12s  %-12s" Tile From Endpoints "Setup SS (ps)" "Hold SS (ps)" "Hold FF (ps)"]
puts $rule
set total 0
set worst {}
foreach tile $tiles {
    regexp {\[(\d+)\]} $tile -> index
    foreach source {stall broadcast} {
        set endpoints [lindex [dict get $results {setup SS} $tile $source] 0]
        set row [list $index $source $endpoints]
        foreach column {{setup SS} {hold SS} {hold FF}} {
            if {![dict exists $results $column $tile $source]} {
                error "flat timing: no $column result for $source -> $tile"
            }
            lassign [dict get $results $column $tile $source] reached slack
            if {$reached != $endpoints} {
                error "flat timing: $column reaches $reached endpoints of $tile from $source, setup at SS $endpoints"
            }
            lappend row [format %+.1f $slack]
            dict lappend worst $column $slack
        }
        incr total $endpoints
        puts [format "%-4s  %-9s  %9d  %13s  %12s  %12s" {*}$row]
    }
}
puts [format "%-4s  %-9s  %9d  %13s  %12s  %12s" All both $total \
    {*}[lmap column {{setup SS} {hold SS} {hold FF}} {format %+.1f [tcl::mathfunc::min {*}[dict get $worst $column]]}]]
puts $rule
puts ""
puts "flat timing: $total endpoints in [llength $tiles] tiles from the stall and broadcast registers"

# Worst setup path into tile 7, the farthest from the top's registers
set farthest [lindex $tiles end]
puts "Worst setup path into $farthest"
report_checks -path_delay max -from [concat $stall $broadcast] -to $inside($farthest) -format full -digits 1

puts "flat timing: every group met at SS and FF"
