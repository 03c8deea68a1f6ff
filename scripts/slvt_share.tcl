# Share of SLVT cells over the flat engine, the top's cells and every tile's

source scripts/flat_design.tcl

set limit 35.0
tile_instances

# Standard cells by threshold voltage. Physical cells carry no logic and
# are left out, and so are the macros.
array set count {L 0 R 0 SL 0}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr count($flavor)
}

set total [expr {$count(L) + $count(R) + $count(SL)}]
if {!$total} {
    error "SLVT share: no standard cells found"
}
set share [expr {100.0 * $count(SL) / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d" $total $count(L) $count(R) $count(SL)]
puts [format "SLVT share %.2f%%, limit %.0f%%" $share $limit]
if {$share > $limit} {
    error [format "SLVT share: %.2f%% is over %.0f%%" $share $limit]
}
