# Scan chains stitched by location

source flow/engine/setup.tcl
read_stage

set block [ord::get_db_block]

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

proc output_net {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[[$pin getInst] getName]_[[$pin getMTerm] getName]_scan"]
        $pin connect $net
    }
    return $net
}

# Clock port behind a clock net, through buffers, inverters and clock gates
set clock_of {}
proc clock_port {net} {
    global clock_of
    set name [$net getName]
    if {[dict exists $clock_of $name]} {
        return [dict get $clock_of $name]
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} {
                continue
            }
            set inputs [lmap input [[$pin getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set input } else continue
            }]
            set clocks [lmap input $inputs {
                if {[[$input getMTerm] getSigType] eq "CLOCK"} { set input } else continue
            }]
            set through [lindex [expr {[llength $clocks] ? $clocks : $inputs}] 0]
            if {$through ne ""} {
                set port [clock_port [$through getNet]]
            }
        }
    }
    dict set clock_of $name $port
    return $port
}

# A net left with no reader goes, with the tie cell that drove it
proc remove_if_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
        lappend drivers [$pin getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {[regexp {^TIE} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

proc reconnect {pin net} {
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    remove_if_unread $old
}

# Scan flip-flops of each clock in a snake over 10 um columns, west to east
set column_width [dbu 10.0]
set domains {clk {} apb_clk {}}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        error "scan flip-flop [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    dict lappend domains $clock [list $inst $column $along]
}
foreach clock [dict keys $domains] {
    dict set domains $clock [lsort -integer -index 1 [lsort -integer -index 2 [dict get $domains $clock]]]
}

# Chains 0 to 3 each run from their west scan_in pin through their own
# chain of tiles 0 to 7 first, then back west through every fourth core
# flip-flop of the snake, and end on the flip-flop of that quarter nearest
# their scan_out pin. In the functional mode scan_out then follows a
# register beside its pin, while the long wires to and from the tiles reach
# only scan inputs. Chain 4 holds the APB domain.
proc pin_distance {inst port} {
    lassign [$inst getLocation] x y
    set box [[lindex [$port getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {abs($x - $px) + abs($y - $py)}]
}

set tiles [instances_of abe_tile]
set core_flops [dict get $domains clk]
for {set k 0} {$k < 5} {incr k} {
    set port [$block findBTerm scan_out\[$k\]]
    set previous [port_net scan_in\[$k\]]
    if {$k < 4} {
        set flops {}
        for {set i $k} {$i < [llength $core_flops]} {incr i 4} {
            set flops [linsert $flops 0 [lindex $core_flops $i 0]]
        }
        set last [lindex [lsort -integer -index 1 [lmap inst $flops {list $inst [pin_distance $inst $port]}]] 0 0]
        set flops [lsearch -all -inline -not -exact $flops $last]
        lappend flops $last
        foreach tile $tiles {
            reconnect [$tile findITerm scan_in\[$k\]] $previous
            set previous [output_net [$tile findITerm scan_out\[$k\]]]
        }
    } else {
        set flops [lmap entry [dict get $domains apb_clk] {lindex $entry 0}]
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN]]
    }
    set constant [$port getNet]
    $port disconnect
    $port connect $previous
    remove_if_unread $constant
    puts [format "Chain %d: %s%d flip-flops of the top, the last %.1f um from its pin" $k \
        [expr {$k < 4 ? "tiles 0 to 7, then " : ""}] [llength $flops] [um [pin_distance [lindex $flops end] $port]]]
}

save_stage stitched
