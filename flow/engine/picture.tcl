# Picture of a placed engine, from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) [list $::env(TILE_LEF)]] {
    read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins, without the supply grid and the taps
set hidden {Nets/Power Nets/Ground Instances/Physical/Welltap}
set options [concat {*}[lmap control $hidden {list -display_option [list $control false]}]]
lappend options -display_option [list "Misc/Detailed view" true]
save_image -width 3000 {*}$options $::env(IMAGE)
save_image -width 1200 {*}$options [file rootname $::env(IMAGE)]_small.png
