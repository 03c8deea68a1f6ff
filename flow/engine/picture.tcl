# Picture of the engine, from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) [list $::env(TILE_LEF)]] {
    read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins, without the supply grid and the taps. A floorplan
# picture of a routed engine also leaves out the wires and the fill, so that
# the channels and the spine show.
set hidden {Nets/Power Nets/Ground Instances/Physical/Welltap}
if {[info exists ::env(HIDE_ROUTING)] && $::env(HIDE_ROUTING)} {
    lappend hidden Nets/Signal Nets/Clock {Instances/Physical/Fill cell}
}
set options [concat {*}[lmap control $hidden {list -display_option [list $control false]}]]
lappend options -display_option [list "Misc/Detailed view" true]
save_image -width 3000 {*}$options $::env(IMAGE)
save_image -width 1200 {*}$options [file rootname $::env(IMAGE)]_small.png
