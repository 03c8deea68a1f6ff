# Floorplan and scan targets of the placed engine

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) [list $::env(TILE_LEF)]] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set faults {}
set figures {}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# A figure from a flow report, which must be there
proc report_figure {file key} {
    if {![file exists $file]} {
        error "report $file is missing"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp -line "^$key\\s+(\[-0-9.\]+)" $text -> value]} {
        error "report $file has no $key"
    }
    return $value
}

proc layer_number {name} {
    if {![regexp {^M([0-9])$} $name -> number]} {
        error "'$name' is not a metal layer"
    }
    return $number
}

# Tile utilization
set tile_utilization [report_figure $::env(TILE_SUMMARY) utilization_pct]
lappend figures "tile utilization $tile_utilization%"
if {abs($tile_utilization - 60.0) > 5.0} {
    lappend faults "tile utilization is $tile_utilization%, not 60% within 5 points"
}
lappend figures "engine utilization [report_figure $::env(ENGINE_SUMMARY) utilization_pct]%"

# Macros and tiles: placed, in R0 or MY
set tiles {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lappend macros $inst
    if {[$master getName] eq "abe_tile"} {
        lappend tiles $inst
    }
    if {![$inst isPlaced]} {
        lappend faults "[$inst getName] is not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "[$inst getName] is in [$inst getOrient], not R0 or MY"
    }
}
if {[llength $macros] != 22 || [llength $tiles] != 8} {
    lappend faults "expected 14 SRAMs and 8 tiles, found [expr {[llength $macros] - [llength $tiles]}] and [llength $tiles]"
}

# Tiles in one row, with channels of at most 10 um
set row [lsort -integer -index 1 [lmap tile $tiles {list $tile [[$tile getBBox] xMin]}]]
set widest 0.0
foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set a [[lindex $left 0] getBBox]
    set b [[lindex $right 0] getBBox]
    set channel [um [expr {[$b xMin] - [$a xMax]}]]
    set widest [expr {max($widest, $channel)}]
    if {$channel > 10.0 || $channel < 0} {
        lappend faults [format "channel of %.2f um between %s and %s" $channel [[lindex $left 0] getName] [[lindex $right 0] getName]]
    }
    if {[$a yMin] != [$b yMin]} {
        lappend faults "[[lindex $right 0] getName] is not in the row of [[lindex $left 0] getName]"
    }
}
lappend figures [format "widest tile channel %.2f um" $widest]

# Keep-out: no cell within 1 um of a macro or tile
set keep_out [ord::microns_to_dbu 1.0]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set other [$macro getBBox]
        if {[$box xMax] > [$other xMin] - $keep_out && [$box xMin] < [$other xMax] + $keep_out
            && [$box yMax] > [$other yMin] - $keep_out && [$box yMin] < [$other yMax] + $keep_out} {
            if {[incr intruders] <= 5} {
                lappend faults "[$inst getName] lies within 1 um of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    lappend faults "and [expr {$intruders - 5}] more cells in keep-outs"
}

# Pin sides
set die [$block getDieArea]
proc pin_side {bterm die} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
        }
    }
    return none
}
set sides {
    {^mc_} south
    {^core_ready$} west
    {^rs_} north
    {^apb_} west
    {^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)} west
}
set top_layer [layer_number [lindex [split $::env(ROUTING_LAYERS) -] 1]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} {
            set expected $side
            break
        }
    }
    set side [pin_side $bterm $die]
    if {$expected eq "" || $side ne $expected} {
        lappend faults "pin $name is on the $side edge, not $expected"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[layer_number [[$box getTechLayer] getName]] > $top_layer} {
                lappend faults "pin $name is on [[$box getTechLayer] getName], above the top's routing"
            }
        }
    }
}

# Tile pins on the tile's south edge, and nothing of the tile above M5
set tile_master [[ord::get_db] findMaster abe_tile]
set tile_top [layer_number [lindex [split $::env(TILE_ROUTING_LAYERS) -] 1]]
if {$tile_top > 5} {
    lappend faults "the tile routes up to M$tile_top, above M5"
}
foreach mterm [$tile_master getMTerms] {
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {[[$box getTechLayer] getType] eq "ROUTING" && [layer_number $layer] > 5} {
                lappend faults "tile pin [$mterm getName] has a shape on $layer"
            }
            if {[$mterm getSigType] ni {POWER GROUND} && [$box yMin] > 0} {
                lappend faults "tile pin [$mterm getName] is off the tile's south edge"
            }
        }
    }
}
foreach box [$tile_master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > 5} {
        lappend faults "the tile has an obstruction on [$layer getName]"
    }
}
if {$top_layer > 7} {
    lappend faults "the top routes up to M$top_layer, above M7"
}
lappend figures "routing: tile $::env(TILE_ROUTING_LAYERS), top $::env(ROUTING_LAYERS)"

# Scan chains: each scan output leads back to its own scan input through
# scan flip-flops, buffers and delay cells and, for chains 0 to 3, chain k
# of tiles 7 down to 0
proc scan_source {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}
set on_chain {}
set scan_flops [llength [lmap inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} { set inst } else continue
}]]
for {set k 0} {$k < 5} {incr k} {
    set port [$block findBTerm scan_out\[$k\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend faults "scan_out\[$k\] is missing or open"
        continue
    }
    set net [$port getNet]
    set flops 0
    set tiles_seen {}
    set reached 0
    for {set step 0} {$step < 100000} {incr step} {
        if {[llength [lsearch -all -exact [lmap b [$net getBTerms] {$b getName}] scan_in\[$k\]]]} {
            set reached 1
            break
        }
        set driver [scan_source $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master]} {
            incr flops
            dict set on_chain [$inst getName] $k
            set net [[$inst findITerm SI] getNet]
        } elseif {$master eq "abe_tile"} {
            lappend tiles_seen [$inst getName]
            set net [[$inst findITerm scan_in\[$k\]] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[lindex [lmap p [$inst getITerms] {if {[$p isInputSignal]} {set p} else continue}] 0] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} {
            break
        }
    }
    if {!$reached} {
        lappend faults "scan_out\[$k\] does not lead back to scan_in\[$k\]"
    }
    set expected_tiles [expr {$k < 4 ? [lreverse [lmap entry $row {[lindex $entry 0] getName}]] : {}}]
    if {$tiles_seen ne $expected_tiles} {
        lappend faults "chain $k passes tiles {$tiles_seen}, not {$expected_tiles}"
    }
    lappend figures "chain $k: $flops flip-flops of the top, [llength $tiles_seen] tiles"
}
if {[dict size $on_chain] != $scan_flops} {
    lappend faults "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flip-flops are on no chain"
}

foreach figure $figures {
    puts $figure
}
if {[llength $faults]} {
    puts "FLOORPLAN CHECK FAILED"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
puts "Floorplan check passed: 5 chains, [llength $tiles] tiles, [expr {[llength $macros] - [llength $tiles]}] SRAMs"
