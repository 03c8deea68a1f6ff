# Placement checks: constraints, macros and supplies

source flow/common.tcl
read_kit
read_stage
read_constraints $::env(SDC)

set block [ord::get_db_block]
set faults {}

# Every endpoint and port is constrained
if {![check_setup -verbose]} {
    lappend faults "constraints leave paths or ports untimed in $::env(SDC)"
}

# Macros lie in the core, on the grid, in R0 or MY, and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend faults "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name is outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "macro $name is in [$inst getOrient], not R0 or MY"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {[$other getName] > $name
            && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
            && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}

# Every supply pin is on its supply net, and each net is one grid
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend faults "supply net [$net getName]: $message"
        }
    }
}

if {[llength $faults]} {
    puts "FLOW CHECK FAILED"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
puts "Flow check passed: [llength $macros] macros, constraints of $::env(SDC)"
