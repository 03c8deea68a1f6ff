# Spread of the core clock's arrival over every flip-flop of the flat engine,
# at the corner whose libraries are given

source scripts/flat_design.tcl
time_flat_design

set limit 100.0
set tiles [tile_instances]
foreach level [list top {*}$tiles] {
    set count($level) 0
}

# Late arrival of the rising edge at each flip-flop's clock pin. Macros are
# left out, and so are the clock gates' latches.
set earliest {}
set latest {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {![string match *_ASAP7_75t_* [get_property $instance ref_name]]} {
        continue
    }
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        error "clock skew: no clock arrival at $name"
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
    set level [lindex [split $name /] 0]
    incr count([expr {[info exists count($level)] ? $level : "top"}])
}

foreach level [list top {*}$tiles] {
    puts [format "%-16s %6d flip-flops" $level $count($level)]
    if {!$count($level)} {
        error "clock skew: no flip-flop on clk in $level"
    }
}

set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "earliest %8.1f ps  %s" {*}$earliest]
puts [format "latest   %8.1f ps  %s" {*}$latest]
puts [format "clock skew at %s: %.1f ps over %d flip-flops, limit %.0f ps" \
    $::env(CORNER) $spread [tcl::mathop::+ {*}[lmap {level number} [array get count] {set number}]] $limit]
if {$spread > $limit} {
    error [format "clock skew: %.1f ps is over %.0f ps" $spread $limit]
}
