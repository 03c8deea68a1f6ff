# Spare cells of the base, in groups over the standard-cell area

if {[info exists ::env(TILE_LEF)]} {
    source flow/engine/setup.tcl
} else {
    source flow/common.tcl
    read_kit
}
read_stage

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# The grid's squares divide the core evenly, near the pitch asked for
lassign $::env(SPARE_PITCH) pitch_x pitch_y
if {$pitch_y eq ""} {
    set pitch_y $pitch_x
}
set columns [expr {max(1, round([ord::dbu_to_microns [$core dx]] / $pitch_x))}]
set rows [expr {max(1, round([ord::dbu_to_microns [$core dy]] / $pitch_y))}]
set pitch_x [expr {[$core dx] / $columns + 1}]
set pitch_y [expr {[$core dy] / $rows + 1}]

# Macros with their halo, which no group may touch
set halo [ord::microns_to_dbu $::env(SPARE_HALO)]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc blocked {x0 y0 x1 y1} {
    global keepouts core
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        return 1
    }
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# The nearest place to a site where a group of the given size clears every
# macro, searched on rings of growing distance
proc clear_site {x y width height} {
    if {![blocked $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
        return [list $x $y]
    }
    set step [ord::microns_to_dbu 0.54]
    for {set ring 1} {$ring < 400} {incr ring} {
        set best ""
        for {set k -$ring} {$k <= $ring} {incr k} {
            foreach {dx dy} [list $k $ring $k -$ring $ring $k -$ring $k] {
                set cx [expr {$x + $dx * $step}]
                set cy [expr {$y + $dy * $step}]
                if {![blocked $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]]} {
                    set distance [expr {abs($dx) + abs($dy)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $cx $cy]
                    }
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    error "no place clear of the macros near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# Placed logic cells, for the groups' sites
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical [$master getName]] || ![$inst isPlaced]} {
        continue
    }
    lappend logic [list $inst {*}[$inst getLocation]]
}

proc centroid {cells} {
    set x 0
    set y 0
    foreach cell $cells {
        set x [expr {$x + [lindex $cell 1]}]
        set y [expr {$y + [lindex $cell 2]}]
    }
    return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# One group in each square of the grid that holds logic, at the centroid of
# that logic, so that no group lands on a macro or an empty channel
set squares {}
foreach cell $logic {
    lassign $cell inst x y
    set key [list [expr {($x - [$core xMin]) / $pitch_x}] [expr {($y - [$core yMin]) / $pitch_y}]]
    dict lappend squares $key $cell
}
set sites {}
foreach key [lsort -dictionary [dict keys $squares]] {
    set cells [dict get $squares $key]
    if {[llength $cells] >= $::env(SPARE_MIN_CELLS)} {
        lappend sites [list grid [centroid $cells] $::env(SPARE_CLOCK) 0]
    }
}
set spread [llength $sites]

set focus_cells {}

# Extra groups beside the logic most likely to change, split along its
# longer side when it has more than one. Where that logic holds crossings,
# its groups also get plain flip-flops for a synchronizer, since no chain
# passes through one.
foreach {name pattern clock count synchronizer} $::env(SPARE_FOCUS) {
    set cells [lmap cell $logic {
        expr {[regexp $pattern [[lindex $cell 0] getName]] ? $cell : [continue]}
    }]
    if {![llength $cells]} {
        error "spare focus $name matches no placed cell"
    }
    set xs [lmap cell $cells {lindex $cell 1}]
    set ys [lmap cell $cells {lindex $cell 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set cells [lsort -integer -index $axis $cells]
    set share [expr {double([llength $cells]) / $count}]
    for {set k 0} {$k < $count} {incr k} {
        set part [lrange $cells [expr {int($k * $share)}] [expr {int(($k + 1) * $share) - 1}]]
        lappend sites [list $name [centroid $part] $clock $synchronizer]
    }
    dict set focus_cells $name $cells
}

# Each group: a tie cell, the gates with every input on it and the output
# open, and flip-flops with D tied, SE on scan_en and the clock on the
# clock port's net, which the tree builder then takes as a sink. The chains
# are stitched after this stage, so the flip-flops join them.
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set cells 0
set area 0.0
set number 0
set placed_sites {}
foreach site $sites {
    lassign $site name at clock synchronizer
    lassign $at x y
    set group [format spare_%s_%02d $name $number]
    incr number
    set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE)] ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {master_name count} $::env(SPARE_GATES) {
        for {set k 0} {$k < $count} {incr k} {
            set kind [string tolower [lindex [split $master_name _] 0]]
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${group}_${kind}_$k]
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    $pin connect $tie_net
                }
            }
            lappend members $inst
        }
    }
    set clock_net [[$block findBTerm $clock] getNet]
    for {set k 0} {$k < $::env(SPARE_FLOPS)} {incr k} {
        set inst [odb::dbInst_create $block [$db findMaster $::env(SPARE_FLOP)] ${group}_flop_$k]
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect $clock_net
        lappend members $inst
    }
    for {set k 0} {$k < $synchronizer} {incr k} {
        set inst [odb::dbInst_create $block [$db findMaster $::env(SPARE_SYNC_FLOP)] ${group}_sync_$k]
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        lappend members $inst
    }
    $tie_net setDoNotTouch 1

    # Two rows of cells, clear of the macros, so that legalization keeps
    # the group together
    set row_width 0
    foreach inst $members {
        incr row_width [[$inst getMaster] getWidth]
    }
    set row_width [expr {$row_width / 2 + [ord::microns_to_dbu 2.0]}]
    lassign [clear_site [expr {$x - $row_width / 2}] [expr {$y - $y % $row_height}] $row_width [expr {2 * $row_height}]] x0 y0
    set y0 [expr {$y0 - ($y0 - [$core yMin]) % $row_height}]
    set column $x0
    set row $y0
    foreach inst $members {
        if {$column + [[$inst getMaster] getWidth] > $x0 + $row_width} {
            set column $x0
            set row [expr {$row + $row_height}]
        }
        $inst setLocation $column $row
        $inst setPlacementStatus PLACED
        set column [expr {$column + [[$inst getMaster] getWidth]}]
        if {![regexp {_(flop|sync)_} [$inst getName]]} {
            $inst setDoNotTouch 1
        }
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    }
    lappend placed_sites [list $name [expr {$x0 + $row_width / 2}] [expr {$y0 + $row_height}]]
}

# Distance from each block of likely changes to its nearest group
dict for {name members} $focus_cells {
    set farthest 0
    set far 0
    foreach cell $members {
        lassign $cell inst x y
        set nearest ""
        foreach site $placed_sites {
            if {[lindex $site 0] eq $name} {
                set distance [expr {abs($x - [lindex $site 1]) + abs($y - [lindex $site 2])}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
        }
        set farthest [expr {max($farthest, $nearest)}]
        if {$nearest > [ord::microns_to_dbu 25]} {
            incr far
        }
    }
    puts [format "Spare focus %s: %d registers, %d beyond 25 um of its groups, the farthest %.1f um" $name \
        [llength $members] $far [ord::dbu_to_microns $farthest]]
}

set logic_area 0.0
foreach cell $logic {
    set master [[lindex $cell 0] getMaster]
    set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "Spare groups: %d spread, %d beside likely changes" $spread [expr {[llength $sites] - $spread}]]
puts [format "Spare cells: %d (%.2f%% of %d), %.1f um2 (%.2f%% of %.1f um2)" $cells \
    [expr {100.0 * $cells / [llength $logic]}] [llength $logic] $area [expr {100.0 * $area / $logic_area}] $logic_area]

save_stage spares
