# Setup timing, size and wire demand of the placed engine at the slow corner

source flow/engine/setup.tcl
read_stage
read_constraints $::env(SDC)
load_wire_model
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
file mkdir $reports
set block [ord::get_db_block]

# Size
set cells 0
set area 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $size}]
    } elseif {[is_physical [$master getName]]} {
        set taps [expr {$taps + $size}]
    } else {
        incr cells
        set area [expr {$area + $size}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die [$block getDieArea]

set summary [open $reports/summary.rpt w]
puts $summary [format "outline_um         %.3f x %.3f" [um [$die dx]] [um [$die dy]]]
puts $summary [format "placed_cells       %d" $cells]
puts $summary [format "cell_area_um2      %.1f" $area]
puts $summary [format "macro_area_um2     %.1f" $macros]
puts $summary [format "utilization_pct    %.1f" [expr {100 * ($area + $taps + $macros) / $core_area}]]
puts $summary [format "free_area_use_pct  %.1f" [expr {100 * ($area + $taps) / ($core_area - $macros)}]]
puts $summary [format "setup_wns_ps       %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps       %.1f" [total_negative_slack -max]]
puts $summary [format "tile_timing        %s" [file tail $::env(TILE_SLOW_LIB)]]

# Static drop, an estimate: cell activities are the defaults, each SRAM
# draws the power that the locked limits give it, and the tiles draw none
# here, since their abstract has no grid to spread it. The kit gives M8 and
# M9 no resistance, so they take the extraction rules' values here.
set stream [open $::env(LIMITS)]
set limits [read $stream]
close $stream
if {![regexp -line {^macro_mw\s*=\s*\{(.*)\}} $limits -> table]} {
    error "$::env(LIMITS) gives no macro_mw"
}
foreach {master power} [string map {= " " , " "} $table] {
    foreach inst [instances_of $master] {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power / 1000.0}]
    }
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    utl::teeStringBegin
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/$net.voltage.csv
    set log [utl::teeStringEnd]
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $log -> drop]} {
        error "no static drop reported for $net"
    }
    puts $summary [format "ir_drop_%s_pct     %.2f" [string tolower $net] $drop]
}
close $summary

# Paths
report_checks -path_delay max -group_path_count 50 -format end > $reports/endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/paths.rpt

# Wire demand at global routing, counted 1 um inside the west edge of each
# tile, where the top has M6 over the whole height and M2 and M4 only in
# the spine
source flow/engine/outline.tcl
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
write_global_route_segments $reports/route.segments

set segments {}
set stream [open $reports/route.segments]
while {[gets $stream line] >= 0} {
    if {$line eq "(" || $line eq ")"} {
        continue
    }
    if {[llength $line] == 1} {
        set net $line
    } else {
        lassign $line x0 y0 layer x1 y1 other
        if {$layer eq $other && $y0 == $y1} {
            lappend segments [list $net [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $y0 $layer]
        }
    }
}
close $stream

set spine_top [expr {$tile_y - $halo}]
proc tracks {layer from to} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set count 0
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lassign [$grid getGridPatternY $i] origin lines step
        for {set k 0} {$k < $lines} {incr k} {
            set y [um [expr {$origin + $k * $step}]]
            if {$y >= $from && $y <= $to} {
                incr count
            }
        }
    }
    return $count
}
set m6_tracks [tracks M6 $core_margin $core_top]
set m2_tracks [tracks M2 $core_margin $spine_top]
set m4_tracks [tracks M4 $core_margin $spine_top]

# M6 tracks that pass a supply via stack somewhere over a tile cannot carry
# a wire across it, so they are taken off that tile's tracks
proc supply_via_bands {x0 x1} {
    set bands {}
    foreach name {VDD VSS} {
        foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] || [$box xMax] < $x0 || [$box xMin] > $x1} {
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {"M6" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                    lappend bands [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    return $bands
}
proc blocked_m6_tracks {x0 x1} {
    global core_margin core_top
    set m6 [[ord::get_db_tech] findLayer M6]
    set clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
    set bands [supply_via_bands $x0 $x1]
    set grid [[ord::get_db_block] findTrackGrid $m6]
    lassign [$grid getGridPatternY 0] origin lines step
    set blocked 0
    for {set k 0} {$k < $lines} {incr k} {
        set y [expr {$origin + $k * $step}]
        if {$y < [dbu $core_margin] || $y > [dbu $core_top]} {
            continue
        }
        foreach band $bands {
            if {$y > [lindex $band 0] - $clearance && $y < [lindex $band 1] + $clearance} {
                incr blocked
                break
            }
        }
    }
    return $blocked
}

set wires [open $reports/wires.rpt w]
puts $wires [format "%-8s %6s %6s %6s %7s %7s" cut M6 M2 M4 tracks use_pct]
foreach tile [instances_of abe_tile] t {0 1 2 3 4 5 6 7} {
    set box [$tile getBBox]
    set x [expr {[$box xMin] + [dbu 1.0]}]
    set crossing {M6 {} M2 {} M4 {}}
    foreach segment $segments {
        lassign $segment net x0 x1 y layer
        if {![dict exists $crossing $layer] || $x0 >= $x || $x1 <= $x} {
            continue
        }
        dict set crossing $layer $net 1
    }
    set m6 [dict size [dict get $crossing M6]]
    set m2 [dict size [dict get $crossing M2]]
    set m4 [dict size [dict get $crossing M4]]
    set total [expr {$m6_tracks - [blocked_m6_tracks [$box xMin] [$box xMax]] + $m2_tracks + $m4_tracks}]
    puts $wires [format "%-8s %6d %6d %6d %7d %7.1f" "tile $t" $m6 $m2 $m4 $total [expr {100.0 * ($m6 + $m2 + $m4) / $total}]]
}
puts $wires [format "tracks: M6 %d over the core height less those that pass a supply via over the tile, M2 %d and M4 %d in the spine" \
    $m6_tracks $m2_tracks $m4_tracks]
close $wires
