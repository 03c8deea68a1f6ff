# Abstract of the routed tile for the engine
#
# Every layer that the tile uses is blocked whole, so the engine routes
# over the tile on M6 and M7 alone.

source flow/common.tcl
read_kit
read_stage
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# The whole-layer obstructions also cover the pins, and reach below the
# tile's edge, which leaves the engine's router no way in. They are written
# again from the edge, with the band of the pins open on each pin's track.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $micron}]
set height [expr {[$die dy] / $micron}]

set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] != [$die yMin]} {
                error "pin [$bterm getName] is not on the south edge"
            }
            dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box xMax] [$box yMax]]
        }
    }
}

proc um {value} {
    return [format %.3f [expr {$value / $::micron}]]
}

set obstructions "  OBS\n"
set stream [open $::env(LEF)]
set text [read $stream]
close $stream
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> old]} {
    error "$::env(LEF) has no obstructions"
}
foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} $old] {
    append obstructions "    LAYER $layer ;\n"
    if {![dict exists $pins $layer]} {
        append obstructions "     RECT 0 0 $width $height ;\n"
        continue
    }
    set spacing [[$tech findLayer $layer] getSpacing]
    set shapes [lsort -integer -index 0 [dict get $pins $layer]]
    set band [expr {[tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 2}]] + 2 * $spacing}]
    append obstructions "     RECT 0 [um $band] $width $height ;\n"
    set x [$die xMin]
    foreach shape $shapes {
        lassign $shape x0 x1
        if {$x0 - $spacing > $x} {
            append obstructions "     RECT [um $x] 0 [um [expr {$x0 - $spacing}]] [um $band] ;\n"
        }
        set x [expr {$x1 + $spacing}]
    }
    if {$x < [$die xMax]} {
        append obstructions "     RECT [um $x] 0 $width [um $band] ;\n"
    }
}
append obstructions "  END\n"

regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text
set stream [open $::env(LEF) w]
puts -nonewline $stream $text
close $stream
