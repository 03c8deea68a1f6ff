# Metal-only change on the base's routed layout
#
# The patch rewires spare cells and existing pins. No cell is added,
# removed, moved or resized, so only the touched nets are routed again.

source flow/engine/setup.tcl
read_stage
set ::clock_tree_built 1
read_constraints $::env(SDC)
load_wire_model

set block [ord::get_db_block]
lassign [split $::env(ROUTING_LAYERS) -] bottom top
set masters_before [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]}]

# The patch's two calls. A spare and its tie net are marked do-not-touch in
# the base, which also bars new connections, so the mark is lifted on the
# spare that the patch uses and put back on its tie net.
set touched {}
proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "the patch's net $name already exists"
    }
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco_connect {instance pin net_name} {
    global touched
    set block [ord::get_db_block]
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        error "the patch names no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "the patch names no pin $instance/$pin or no net $net_name"
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
        dict set touched [$old getName] 1
    }
    $iterm connect $net
    dict set touched $net_name 1
}

global_route -start_incremental
source $::env(PATCH)

# Repeaters on long new connections
# A patch net whose far loads lie more than REPEATER_DISTANCE um from its
# driver gets free spare buffers on the way, about that far apart, since an
# x1 spare output passes the slew limit at about 80 um. Loads near the
# driver stay on the first net.
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc spare_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_bufx2_* [$inst getName]]} {
            set net [[$inst findITerm A] getNet]
            if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
                lappend found $inst
            }
        }
    }
    return $found
}

set limit [ord::microns_to_dbu $::env(REPEATER_DISTANCE)]
set repeaters 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[string match spare_*_low $name] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
        continue
    }
    lassign [pin_place $driver] x0 y0
    set far {}
    foreach iterm $loads {
        lassign [pin_place $iterm] x y
        if {abs($x - $x0) + abs($y - $y0) > $limit} {
            lappend far [list $iterm $x $y]
        }
    }
    if {![llength $far]} {
        continue
    }
    # The chain runs toward the farthest load, and each far load hangs on
    # the chain's net whose driver stands nearest to it
    lassign [lindex [lsort -integer -decreasing -index 0 [lmap load $far {
        list [expr {abs([lindex $load 1] - $x0) + abs([lindex $load 2] - $y0)}] {*}[lrange $load 1 2]
    }]] 0] span x1 y1
    set hops [expr {int(ceil(double($span) / $limit))}]
    set current $net
    set stages [list [list $net $x0 $y0]]
    for {set k 1} {$k < $hops} {incr k} {
        set px [expr {$x0 + ($x1 - $x0) * $k / $hops}]
        set py [expr {$y0 + ($y1 - $y0) * $k / $hops}]
        set best ""
        foreach inst [spare_buffers] {
            lassign [$inst getLocation] bx by
            set distance [expr {abs($bx - $px) + abs($by - $py)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inst]
            }
        }
        if {$best eq ""} {
            error "no free spare buffer for the net $name"
        }
        set buffer [lindex $best 1]
        incr repeaters
        set next [eco_net eco_repeat_$repeaters]
        eco_connect [$buffer getName] A [$current getName]
        eco_connect [$buffer getName] Y [$next getName]
        lassign [$buffer getLocation] bx by
        lappend stages [list $next $bx $by]
        set current $next
    }
    foreach load $far {
        lassign $load iterm x y
        set nearest [lindex [lsort -integer -index 0 [lmap stage $stages {
            list [expr {abs([lindex $stage 1] - $x) + abs([lindex $stage 2] - $y)}] [lindex $stage 0]
        }]] 0 1]
        if {$nearest ne $net} {
            eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$nearest getName]
        }
    }
    puts [format "Net %s: %d repeaters to %d far loads" $name [expr {$hops - 1}] [llength $far]]
}
puts "Repeaters from spares: $repeaters"
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Nets routed again: [dict size $touched]"
global_route -end_incremental

set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set report $reports/change_drc.rpt
detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top

# Nets that the router left with a violation are routed once more from
# scratch, as in the base's last stage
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
global_connect

# The base layers are checked here as sign-off will: every cell of the base
# with its master and place
set masters_after [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]}]
if {[lsort $masters_before] ne [lsort $masters_after]} {
    error "the change added, removed, moved or resized a cell"
}

read_extracted_parasitics
foreach corner $corners {
    puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
save_stage change

set final $::env(STAGE_DIR)/final
file mkdir $final
write_db $final/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $final/$::env(DESIGN).v
