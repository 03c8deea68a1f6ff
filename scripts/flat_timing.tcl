# Flat setup timing across the tile boundary at SS with 5% OCV

source scripts/flat_design.tcl
time_flat_design

# Registers by role
set tiles [tile_instances]
set sources {}
set collection {}
foreach tile $tiles {
    set inside($tile) {}
}
foreach register [all_registers -cells -edge_triggered] {
    set name [get_full_name $register]
    if {[string match {staging.stall$*} $name] || [string match {broadcast.*} $name]} {
        lappend sources $register
    } elseif {[string match {staging.collect_*} $name]} {
        lappend collection $register
    } else {
        set tile [lindex [split $name /] 0]
        if {[info exists inside($tile)]} {
            lappend inside($tile) $register
        }
    }
}
puts "stall and broadcast registers: [llength $sources], collection registers: [llength $collection]"
if {![llength $sources] || ![llength $collection]} {
    error "flat timing: the stall, broadcast or collection registers were not found"
}

# Worst setup path of each group, and the number of endpoints it reaches
proc report_group {title from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts [format "%-34s no paths" $title]
        return 0
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    puts [format "%-34s %5d endpoints  worst %8.1f ps  %s -> %s" $title [llength $ends] $slack \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    return [expr {$slack >= 0}]
}

set failed 0
foreach tile $tiles {
    if {![llength $inside($tile)]} {
        error "flat timing: no registers found inside $tile"
    }
    if {![report_group "stall, broadcast -> $tile" $sources $inside($tile)]} {
        incr failed
    }
}
foreach tile $tiles {
    if {![report_group "$tile -> collection" $inside($tile) $collection]} {
        incr failed
    }
}
if {$failed} {
    error "flat timing: $failed path groups with negative setup slack or no paths"
}
puts "flat timing: every group met"
