# Abstract of a routed level for the level above
#
# Every layer that the level uses is blocked whole, so the level above
# routes over it only on the layers above.

source flow/common.tcl
read_kit
if {[info exists ::env(SRAM_LEFS)]} {
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
}
if {[info exists ::env(TILE_LEF)]} {
    read_lef $::env(TILE_LEF)
}
read_stage
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# The whole-layer obstructions also cover the pins, and reach past the
# edge, which leaves the router above no way in. They are written again
# from the edge, with the band of the pins along each edge open on each
# pin's track.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
    return [format %.3f [expr {$value / $::micron}]]
}

# Pin shapes by layer and edge, as {start end depth} along the edge
set pins {}
proc add_pin {layer edge shape} {
    global pins
    dict update pins $layer edges {
        dict lappend edges $edge $shape
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMin] == [$die yMin]} {
                add_pin $layer south [list [$box xMin] [$box xMax] [expr {[$box yMax] - [$die yMin]}]]
            } elseif {[$box yMax] == [$die yMax]} {
                add_pin $layer north [list [$box xMin] [$box xMax] [expr {[$die yMax] - [$box yMin]}]]
            } elseif {[$box xMin] == [$die xMin]} {
                add_pin $layer west [list [$box yMin] [$box yMax] [expr {[$box xMax] - [$die xMin]}]]
            } elseif {[$box xMax] == [$die xMax]} {
                add_pin $layer east [list [$box yMin] [$box yMax] [expr {[$die xMax] - [$box xMin]}]]
            } else {
                error "pin [$bterm getName] is not on an edge"
            }
        }
    }
}

# A rectangle in dbu, written in microns
proc rect {x0 y0 x1 y1} {
    return "     RECT [um $x0] [um $y0] [um $x1] [um $y1] ;\n"
}

# The obstructions of a band along one edge, open at each pin
proc band {edge shapes depth spacing} {
    global die
    set text ""
    set at [expr {$edge in {south north} ? [$die xMin] : [$die yMin]}]
    set end [expr {$edge in {south north} ? [$die xMax] : [$die yMax]}]
    lappend shapes [list [expr {$end + $spacing}] $end 0]
    foreach shape [lsort -integer -index 0 $shapes] {
        lassign $shape start stop
        if {$start - $spacing > $at} {
            set from $at
            set to [expr {$start - $spacing}]
            switch $edge {
                south { append text [rect $from [$die yMin] $to [expr {[$die yMin] + $depth}]] }
                north { append text [rect $from [expr {[$die yMax] - $depth}] $to [$die yMax]] }
                west { append text [rect [$die xMin] $from [expr {[$die xMin] + $depth}] $to] }
                east { append text [rect [expr {[$die xMax] - $depth}] $from [$die xMax] $to] }
            }
        }
        set at [expr {$stop + $spacing}]
    }
    return $text
}

set stream [open $::env(LEF)]
set text [read $stream]
close $stream
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> old]} {
    error "$::env(LEF) has no obstructions"
}
set obstructions "  OBS\n"
foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} $old] {
    append obstructions "    LAYER $layer ;\n"
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
    set bands ""
    if {[dict exists $pins $layer]} {
        set spacing [[$tech findLayer $layer] getSpacing]
        dict for {edge shapes} [dict get $pins $layer] {
            set depth [expr {[tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 2}]] + 2 * $spacing}]
            switch $edge {
                south { set y0 [expr {[$die yMin] + $depth}] }
                north { set y1 [expr {[$die yMax] - $depth}] }
                west { set x0 [expr {[$die xMin] + $depth}] }
                east { set x1 [expr {[$die xMax] - $depth}] }
            }
            append bands [band $edge $shapes $depth $spacing]
        }
    }
    append obstructions [rect $x0 $y0 $x1 $y1] $bands
}
append obstructions "  END\n"

regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text

# Pins inside the outline
# The supply straps end on their via stacks, a few nanometres past the die,
# and the abstract copies them as they are. Every pin shape is cut back to
# the outline, so that the level above sees no pin beyond the block's edge.
set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $value}]
lassign $die_um die_x0 die_y0 die_x1 die_y1
set clipped {}
set in_pin 0
foreach line [split $text \n] {
    if {[regexp {^  PIN } $line]} {
        set in_pin 1
    } elseif {[regexp {^  (END \S|OBS)} $line]} {
        set in_pin 0
    }
    if {$in_pin && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        set x0 [expr {max($x0, $die_x0)}]
        set y0 [expr {max($y0, $die_y0)}]
        set x1 [expr {min($x1, $die_x1)}]
        set y1 [expr {min($y1, $die_y1)}]
        if {$x0 >= $x1 || $y0 >= $y1} {
            error "a pin shape lies wholly outside the die: $line"
        }
        set line [format "%s%.3f %.3f %.3f %.3f%s" $head $x0 $y0 $x1 $y1 $tail]
    }
    lappend clipped $line
}
set text [join $clipped \n]

set stream [open $::env(LEF) w]
puts -nonewline $stream $text
close $stream
