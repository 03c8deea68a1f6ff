# Picture of a layout, from its DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Cells, clock and signal wires, without the supply grid and the fill
set hidden {Nets/Power Nets/Ground {Instances/Physical/Fill cell}}
set options [concat {*}[lmap control $hidden {list -display_option [list $control false]}]]
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
